include = "signoff/pdaf_top.limits.toml"
design = "design.json"

[vars]
tile = "build/pdaf_tile"

[files]
synth = "build/pdaf_top/synth/pdaf_top.v"
def = "build/pdaf_top/5_final.def"
gds = "build/pdaf_top/5_final.gds"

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

# Supplies fed at the chip's bumps, as the integration notes assume: VDD and
# VSS bumps each on a 50 um pitch, staggered, with three feed points on each
# M9 strap under each 16 um pad (flow/pdaf_top/bumps.py from the final DEF)
[power]
sources.VDD = [
  ["M9", 31.860, 19.000],
  ["M9", 31.860, 25.000],
  ["M9", 31.860, 31.000],
  ["M9", 21.060, 19.000],
  ["M9", 21.060, 25.000],
  ["M9", 21.060, 31.000],
  ["M9", 75.060, 19.000],
  ["M9", 75.060, 25.000],
  ["M9", 75.060, 31.000],
  ["M9", 129.060, 19.000],
  ["M9", 129.060, 25.000],
  ["M9", 129.060, 31.000],
  ["M9", 118.260, 19.000],
  ["M9", 118.260, 25.000],
  ["M9", 118.260, 31.000],
  ["M9", 172.260, 19.000],
  ["M9", 172.260, 25.000],
  ["M9", 172.260, 31.000],
  ["M9", 226.260, 19.000],
  ["M9", 226.260, 25.000],
  ["M9", 226.260, 31.000],
  ["M9", 280.260, 19.000],
  ["M9", 280.260, 25.000],
  ["M9", 280.260, 31.000],
  ["M9", 269.460, 19.000],
  ["M9", 269.460, 25.000],
  ["M9", 269.460, 31.000],
  ["M9", 323.460, 19.000],
  ["M9", 323.460, 25.000],
  ["M9", 323.460, 31.000],
  ["M9", 377.460, 19.000],
  ["M9", 377.460, 25.000],
  ["M9", 377.460, 31.000],
  ["M9", 31.860, 69.000],
  ["M9", 31.860, 75.000],
  ["M9", 31.860, 81.000],
  ["M9", 21.060, 69.000],
  ["M9", 21.060, 75.000],
  ["M9", 21.060, 81.000],
  ["M9", 75.060, 69.000],
  ["M9", 75.060, 75.000],
  ["M9", 75.060, 81.000],
  ["M9", 129.060, 69.000],
  ["M9", 129.060, 75.000],
  ["M9", 129.060, 81.000],
  ["M9", 118.260, 69.000],
  ["M9", 118.260, 75.000],
  ["M9", 118.260, 81.000],
  ["M9", 172.260, 69.000],
  ["M9", 172.260, 75.000],
  ["M9", 172.260, 81.000],
  ["M9", 226.260, 69.000],
  ["M9", 226.260, 75.000],
  ["M9", 226.260, 81.000],
  ["M9", 280.260, 69.000],
  ["M9", 280.260, 75.000],
  ["M9", 280.260, 81.000],
  ["M9", 269.460, 69.000],
  ["M9", 269.460, 75.000],
  ["M9", 269.460, 81.000],
  ["M9", 323.460, 69.000],
  ["M9", 323.460, 75.000],
  ["M9", 323.460, 81.000],
  ["M9", 377.460, 69.000],
  ["M9", 377.460, 75.000],
  ["M9", 377.460, 81.000],
  ["M9", 31.860, 119.000],
  ["M9", 31.860, 125.000],
  ["M9", 31.860, 131.000],
  ["M9", 21.060, 119.000],
  ["M9", 21.060, 125.000],
  ["M9", 21.060, 131.000],
  ["M9", 75.060, 119.000],
  ["M9", 75.060, 125.000],
  ["M9", 75.060, 131.000],
  ["M9", 129.060, 119.000],
  ["M9", 129.060, 125.000],
  ["M9", 129.060, 131.000],
  ["M9", 118.260, 119.000],
  ["M9", 118.260, 125.000],
  ["M9", 118.260, 131.000],
  ["M9", 172.260, 119.000],
  ["M9", 172.260, 125.000],
  ["M9", 172.260, 131.000],
  ["M9", 226.260, 119.000],
  ["M9", 226.260, 125.000],
  ["M9", 226.260, 131.000],
  ["M9", 280.260, 119.000],
  ["M9", 280.260, 125.000],
  ["M9", 280.260, 131.000],
  ["M9", 269.460, 119.000],
  ["M9", 269.460, 125.000],
  ["M9", 269.460, 131.000],
  ["M9", 323.460, 119.000],
  ["M9", 323.460, 125.000],
  ["M9", 323.460, 131.000],
  ["M9", 377.460, 119.000],
  ["M9", 377.460, 125.000],
  ["M9", 377.460, 131.000],
  ["M9", 31.860, 169.000],
  ["M9", 31.860, 175.000],
  ["M9", 31.860, 181.000],
  ["M9", 21.060, 169.000],
  ["M9", 21.060, 175.000],
  ["M9", 21.060, 181.000],
  ["M9", 75.060, 169.000],
  ["M9", 75.060, 175.000],
  ["M9", 75.060, 181.000],
  ["M9", 129.060, 169.000],
  ["M9", 129.060, 175.000],
  ["M9", 129.060, 181.000],
  ["M9", 118.260, 169.000],
  ["M9", 118.260, 175.000],
  ["M9", 118.260, 181.000],
  ["M9", 172.260, 169.000],
  ["M9", 172.260, 175.000],
  ["M9", 172.260, 181.000],
  ["M9", 226.260, 169.000],
  ["M9", 226.260, 175.000],
  ["M9", 226.260, 181.000],
  ["M9", 280.260, 169.000],
  ["M9", 269.460, 169.000],
  ["M9", 323.460, 169.000],
  ["M9", 377.460, 169.000],
  ["M9", 31.860, 219.000],
  ["M9", 31.860, 225.000],
  ["M9", 31.860, 231.000],
  ["M9", 21.060, 219.000],
  ["M9", 21.060, 225.000],
  ["M9", 21.060, 231.000],
  ["M9", 75.060, 219.000],
  ["M9", 75.060, 225.000],
  ["M9", 75.060, 231.000],
  ["M9", 129.060, 219.000],
  ["M9", 129.060, 225.000],
  ["M9", 129.060, 231.000],
  ["M9", 118.260, 219.000],
  ["M9", 118.260, 225.000],
  ["M9", 118.260, 231.000],
  ["M9", 172.260, 219.000],
  ["M9", 172.260, 225.000],
  ["M9", 172.260, 231.000],
  ["M9", 226.260, 219.000],
  ["M9", 226.260, 225.000],
  ["M9", 226.260, 231.000],
  ["M9", 31.860, 269.000],
  ["M9", 31.860, 275.000],
  ["M9", 31.860, 281.000],
  ["M9", 21.060, 269.000],
  ["M9", 21.060, 275.000],
  ["M9", 21.060, 281.000],
  ["M9", 75.060, 269.000],
  ["M9", 75.060, 275.000],
  ["M9", 75.060, 281.000],
  ["M9", 129.060, 269.000],
  ["M9", 129.060, 275.000],
  ["M9", 129.060, 281.000],
  ["M9", 118.260, 269.000],
  ["M9", 118.260, 275.000],
  ["M9", 118.260, 281.000],
  ["M9", 172.260, 269.000],
  ["M9", 172.260, 275.000],
  ["M9", 172.260, 281.000],
  ["M9", 226.260, 269.000],
  ["M9", 226.260, 275.000],
  ["M9", 226.260, 281.000],
]
sources.VSS = [
  ["M9", 48.060, 44.000],
  ["M9", 48.060, 50.000],
  ["M9", 48.060, 56.000],
  ["M9", 102.060, 44.000],
  ["M9", 102.060, 50.000],
  ["M9", 102.060, 56.000],
  ["M9", 156.060, 44.000],
  ["M9", 156.060, 50.000],
  ["M9", 156.060, 56.000],
  ["M9", 145.260, 44.000],
  ["M9", 145.260, 50.000],
  ["M9", 145.260, 56.000],
  ["M9", 199.260, 44.000],
  ["M9", 199.260, 50.000],
  ["M9", 199.260, 56.000],
  ["M9", 253.260, 44.000],
  ["M9", 253.260, 50.000],
  ["M9", 253.260, 56.000],
  ["M9", 242.460, 44.000],
  ["M9", 242.460, 50.000],
  ["M9", 242.460, 56.000],
  ["M9", 307.260, 44.000],
  ["M9", 307.260, 50.000],
  ["M9", 307.260, 56.000],
  ["M9", 296.460, 44.000],
  ["M9", 296.460, 50.000],
  ["M9", 296.460, 56.000],
  ["M9", 350.460, 44.000],
  ["M9", 350.460, 50.000],
  ["M9", 350.460, 56.000],
  ["M9", 48.060, 94.000],
  ["M9", 48.060, 100.000],
  ["M9", 48.060, 106.000],
  ["M9", 102.060, 94.000],
  ["M9", 102.060, 100.000],
  ["M9", 102.060, 106.000],
  ["M9", 156.060, 94.000],
  ["M9", 156.060, 100.000],
  ["M9", 156.060, 106.000],
  ["M9", 145.260, 94.000],
  ["M9", 145.260, 100.000],
  ["M9", 145.260, 106.000],
  ["M9", 199.260, 94.000],
  ["M9", 199.260, 100.000],
  ["M9", 199.260, 106.000],
  ["M9", 253.260, 94.000],
  ["M9", 253.260, 100.000],
  ["M9", 253.260, 106.000],
  ["M9", 242.460, 94.000],
  ["M9", 242.460, 100.000],
  ["M9", 242.460, 106.000],
  ["M9", 307.260, 94.000],
  ["M9", 307.260, 100.000],
  ["M9", 307.260, 106.000],
  ["M9", 296.460, 94.000],
  ["M9", 296.460, 100.000],
  ["M9", 296.460, 106.000],
  ["M9", 350.460, 94.000],
  ["M9", 350.460, 100.000],
  ["M9", 350.460, 106.000],
  ["M9", 48.060, 144.000],
  ["M9", 48.060, 150.000],
  ["M9", 48.060, 156.000],
  ["M9", 102.060, 144.000],
  ["M9", 102.060, 150.000],
  ["M9", 102.060, 156.000],
  ["M9", 156.060, 144.000],
  ["M9", 156.060, 150.000],
  ["M9", 156.060, 156.000],
  ["M9", 145.260, 144.000],
  ["M9", 145.260, 150.000],
  ["M9", 145.260, 156.000],
  ["M9", 199.260, 144.000],
  ["M9", 199.260, 150.000],
  ["M9", 199.260, 156.000],
  ["M9", 253.260, 144.000],
  ["M9", 253.260, 150.000],
  ["M9", 253.260, 156.000],
  ["M9", 242.460, 144.000],
  ["M9", 242.460, 150.000],
  ["M9", 242.460, 156.000],
  ["M9", 307.260, 144.000],
  ["M9", 307.260, 150.000],
  ["M9", 307.260, 156.000],
  ["M9", 296.460, 144.000],
  ["M9", 296.460, 150.000],
  ["M9", 296.460, 156.000],
  ["M9", 350.460, 144.000],
  ["M9", 350.460, 150.000],
  ["M9", 350.460, 156.000],
  ["M9", 48.060, 194.000],
  ["M9", 48.060, 200.000],
  ["M9", 48.060, 206.000],
  ["M9", 102.060, 194.000],
  ["M9", 102.060, 200.000],
  ["M9", 102.060, 206.000],
  ["M9", 156.060, 194.000],
  ["M9", 156.060, 200.000],
  ["M9", 156.060, 206.000],
  ["M9", 145.260, 194.000],
  ["M9", 145.260, 200.000],
  ["M9", 145.260, 206.000],
  ["M9", 199.260, 194.000],
  ["M9", 199.260, 200.000],
  ["M9", 199.260, 206.000],
  ["M9", 253.260, 194.000],
  ["M9", 253.260, 200.000],
  ["M9", 253.260, 206.000],
  ["M9", 242.460, 194.000],
  ["M9", 242.460, 200.000],
  ["M9", 242.460, 206.000],
  ["M9", 48.060, 244.000],
  ["M9", 48.060, 250.000],
  ["M9", 48.060, 256.000],
  ["M9", 102.060, 244.000],
  ["M9", 102.060, 250.000],
  ["M9", 102.060, 256.000],
  ["M9", 156.060, 244.000],
  ["M9", 156.060, 250.000],
  ["M9", 156.060, 256.000],
  ["M9", 145.260, 244.000],
  ["M9", 145.260, 250.000],
  ["M9", 145.260, 256.000],
  ["M9", 199.260, 244.000],
  ["M9", 199.260, 250.000],
  ["M9", 199.260, 256.000],
  ["M9", 253.260, 244.000],
  ["M9", 253.260, 250.000],
  ["M9", 253.260, 256.000],
  ["M9", 242.460, 244.000],
  ["M9", 242.460, 250.000],
  ["M9", 242.460, 256.000],
]

# Correlator tile, hardened from its own configuration and signed off in
# its own run on the same GDS and RTL
[[macro]]
name = "pdaf_tile"
lef = "$tile/views/pdaf_tile.lef"
gds = "$tile/5_final.gds"
lib = { slow = "$tile/views/pdaf_tile_SS.lib", typical = "$tile/views/pdaf_tile_TT.lib", fast = "$tile/views/pdaf_tile_FF.lib" }
model = ["rtl/pdaf_pkg.sv", "rtl/sync_2ff.sv", "rtl/commit_core_side.sv", "rtl/commit_ring_side.sv", "rtl/ring_node.sv",
  "rtl/status_core_side.sv", "rtl/status_ring_side.sv", "rtl/tile_control.sv", "rtl/clock_gate.sv",
  "rtl/tile_confidence_divider.sv", "rtl/tile_delay_lines.sv", "rtl/tile_difference_unit.sv", "rtl/tile_min_select.sv",
  "rtl/tile_min_tree.sv", "rtl/tile_offset_divider.sv", "rtl/tile_texture_unit.sv", "rtl/tile_datapath.sv", "rtl/pdaf_tile.sv"]

# Estimate bank SRAM, with its own model; the kit's view is typical only
# and has no layout
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

# State SRAM, with its own model, since the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Lockup latches at the chains' tails, added by the stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the tail of each chain keep shift timing free of the skew between the levels"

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
