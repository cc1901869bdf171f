include = "signoff/pdaf_top.limits.toml"
design = "design.json"

[vars]
tile = "build/pdaf_tile"

[files]
synth = "build/pdaf_top/synth/pdaf_top.v"
def = "build/pdaf_top/2_3_place_detail.def"

# Scan chains on the west edge, 100 ps outside: the inputs run without a
# top register into the tiles' head latches, and the outputs leave lockup
# latches that open on the falling edge
[[timing.port]]
name = "scan_core_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_core_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# The streams keep their functional budgets in shift mode
[[timing.port]]
name = "s_axis_pix_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "m_axis_est_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# Functional mode: scan and clock-gate test enables held off
[[mode]]
name = "func"
sdc = ["constraints/pdaf_top.sdc"]
vars = { SDC_MODE = "func" }

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/pdaf_top.sdc"]
vars = { SDC_MODE = "shift" }

# Scan flops and the chains' ends through the top come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_out*", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and continue the tiles' chains, stitched by location after global placement"

# Correlator tile, hardened from its own configuration
[[macro]]
name = "pdaf_tile"
lef = "$tile/views/pdaf_tile.lef"
lib = { slow = "$tile/views/pdaf_tile_SS.lib", typical = "$tile/views/pdaf_tile_TT.lib", fast = "$tile/views/pdaf_tile_FF.lib" }

# Estimate bank SRAM, with its own model; the kit's view is typical only
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# State SRAM, with its own model, since the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Both resets are asynchronous at the pins and enter through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized to its own clock"

# In shift mode the synchronizers' flops take the scan chain, not the pins
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan shift replaces the synchronizers' data inputs by the chain; no reset bypass exists"
