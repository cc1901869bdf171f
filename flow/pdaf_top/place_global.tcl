# Konstanz-PDAF global placement

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

global_placement -timing_driven -density $place_density

save_stage $output
