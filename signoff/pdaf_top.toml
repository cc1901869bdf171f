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

# Commit and status handshakes, and the core reset seen by the ring side,
# each a level into a sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_commit_core.ack", "u_control.u_commit_core.busy", "u_control.u_commit_ring.request", "u_control.u_status_core.ack", "u_control.u_status_ring.request", "u_control.u_core_tree.local_n"]
reason = "request, acknowledge and busy levels of the commit and status handshakes, and the core reset that aborts a pending commit"

# Configuration copied into the core domain when the commit completes;
# ring writes are refused while the request stands, so the words hold still
[[crossing]]
scheme = "other"
from = ["u_control.smooth_v", "u_control.smooth_h", "u_control.edge_shift"]
to = ["u_control.cfg_smooth_v", "u_control.cfg_smooth_h", "u_control.cfg_edge_shift"]
reason = "ring-domain configuration, held while the commit request stands and copied once the commit completes"

# Status copied into the ring domain on the synchronized status request
[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_core.snapshot"]
to = ["u_control.u_status_ring.status"]
reason = "held core-domain snapshot, read only while the synchronized request stands"

# Normalizer saturation, which no stream reaches
[[coverage.exclude]]
module = "top_normalizer"
text = ["end else if (!in_range) begin", "out_depth = final_negative ? 16'h8000 : 16'h7fff;"]
reason = "SN / SC of the vertical state is a confidence-weighted mean of raw depths, at most 1280 in magnitude, so the quotient never leaves the 16-bit range: the specification leaves the saturation to direct tests of the divide"
