include = "signoff/pdaf_tile.limits.toml"
design = "designs/pdaf_tile.json"

[files]
synth = "build/pdaf_tile/synth/pdaf_tile.v"
def = "build/pdaf_tile/2_3_place_detail.def"

# Functional mode: scan and clock-gate test enables held off
[[mode]]
name = "func"
sdc = ["constraints/pdaf_tile.sdc"]
vars = { SDC_MODE = "func" }

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/pdaf_tile.sdc"]
vars = { SDC_MODE = "shift" }

# Scan flops, chains and lockup latches come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
