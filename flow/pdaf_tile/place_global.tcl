# Correlator tile global placement

source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl

global_placement -timing_driven -density $place_density
source flow/common/scan_stitch.tcl

save_stage $output
