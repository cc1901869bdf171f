# Flat timing bad input: the top's constraints with 400 ps of hold uncertainty
source constraints/pdaf_top.sdc
set_clock_uncertainty -hold 400 [all_clocks]
