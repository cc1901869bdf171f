# Changed top at 1.2 GHz: release 1.5's routed top with the confidence of
# malformed groups changed in metal alone, on its spare cells
include = "signoff/pdaf_top_1200_eco.limits.toml"
design = "designs/pdaf_top_1200_eco.json"

[vars]
tile = "build/g1200/pdaf_tile"

# The changed RTL synthesised again with release 1.5's settings, and the
# changed layout
[files]
synth = "build/g1200/eco/pdaf_top/synth/pdaf_top.v"
def = "build/g1200/eco/pdaf_top/5_final.def"
gds = "build/g1200/eco/pdaf_top/5_final.gds"

# Release 1.5's routed top, which make rebuilds and the change stage holds
# to its recorded SHA-256. The change wires on M2 to M7 and cuts V1 to V6
# (eco/wire_diff.py on the development build), and its VIA12 on the cells'
# pins draw on M1, so M8, M9 and the cuts V7 to V9 stay as released.
[frozen]
start = "build/g1200/pdaf_top/5_final.def"
layers = ["M8", "M9", "V7", "V8", "V9"]

# No more nets rerouted than the patch touches: eight confidence
# registers' outputs, the malformed bit, the eight confidence nets and the
# four used groups' tie nets (eco/top_confidence.tcl lists them)
[[goal]]
figure = "nets_rerouted"
max = 25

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

# The grade's period, crossing bound (833.33 ps in both modes) and tile
# port budget reach the constraints as mode variables

# Functional mode: scan and clock-gate test enables held off
[[mode]]
name = "func"
sdc = ["constraints/pdaf_top.sdc"]
vars = { SDC_MODE = "func", SDC_CORE_PERIOD = "833.33", SDC_CROSSING_BOUND = "833.33", SDC_PORT_BUDGET = "375" }

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/pdaf_top.sdc"]
vars = { SDC_MODE = "shift", SDC_CORE_PERIOD = "833.33", SDC_CROSSING_BOUND = "833.33", SDC_PORT_BUDGET = "375" }

# Scan flops and the chains' ends through the top come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_out*", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and continue the tiles' chains, stitched by location after global placement"

# Supplies fed at the chip's bumps, as the integration notes assume: VDD and
# VSS bumps each on a 50 um pitch, staggered, with three feed points on each
# M9 strap under each 16 um pad (written by flow/pdaf_top/bumps.py from the
# final DEF)
[power]
sources.VDD = [
  ["M9", 21.060, 11.000],
  ["M9", 21.060, 17.000],
  ["M9", 21.060, 23.000],
  ["M9", 10.260, 11.000],
  ["M9", 10.260, 17.000],
  ["M9", 10.260, 23.000],
  ["M9", 64.260, 11.000],
  ["M9", 64.260, 17.000],
  ["M9", 64.260, 23.000],
  ["M9", 118.260, 11.000],
  ["M9", 118.260, 17.000],
  ["M9", 118.260, 23.000],
  ["M9", 107.460, 11.000],
  ["M9", 107.460, 17.000],
  ["M9", 107.460, 23.000],
  ["M9", 172.260, 11.000],
  ["M9", 172.260, 17.000],
  ["M9", 172.260, 23.000],
  ["M9", 161.460, 11.000],
  ["M9", 161.460, 17.000],
  ["M9", 161.460, 23.000],
  ["M9", 215.460, 11.000],
  ["M9", 215.460, 17.000],
  ["M9", 215.460, 23.000],
  ["M9", 269.460, 11.000],
  ["M9", 269.460, 17.000],
  ["M9", 269.460, 23.000],
  ["M9", 258.660, 11.000],
  ["M9", 258.660, 17.000],
  ["M9", 258.660, 23.000],
  ["M9", 312.660, 11.000],
  ["M9", 312.660, 17.000],
  ["M9", 312.660, 23.000],
  ["M9", 366.660, 11.000],
  ["M9", 366.660, 17.000],
  ["M9", 366.660, 23.000],
  ["M9", 21.060, 61.000],
  ["M9", 21.060, 67.000],
  ["M9", 21.060, 73.000],
  ["M9", 10.260, 61.000],
  ["M9", 10.260, 67.000],
  ["M9", 10.260, 73.000],
  ["M9", 64.260, 61.000],
  ["M9", 64.260, 67.000],
  ["M9", 64.260, 73.000],
  ["M9", 118.260, 61.000],
  ["M9", 118.260, 67.000],
  ["M9", 118.260, 73.000],
  ["M9", 107.460, 61.000],
  ["M9", 107.460, 67.000],
  ["M9", 107.460, 73.000],
  ["M9", 172.260, 61.000],
  ["M9", 172.260, 67.000],
  ["M9", 172.260, 73.000],
  ["M9", 161.460, 61.000],
  ["M9", 161.460, 67.000],
  ["M9", 161.460, 73.000],
  ["M9", 215.460, 61.000],
  ["M9", 215.460, 67.000],
  ["M9", 215.460, 73.000],
  ["M9", 269.460, 61.000],
  ["M9", 269.460, 67.000],
  ["M9", 269.460, 73.000],
  ["M9", 258.660, 61.000],
  ["M9", 258.660, 67.000],
  ["M9", 258.660, 73.000],
  ["M9", 312.660, 61.000],
  ["M9", 312.660, 67.000],
  ["M9", 312.660, 73.000],
  ["M9", 366.660, 61.000],
  ["M9", 366.660, 67.000],
  ["M9", 366.660, 73.000],
  ["M9", 21.060, 111.000],
  ["M9", 21.060, 117.000],
  ["M9", 21.060, 123.000],
  ["M9", 10.260, 111.000],
  ["M9", 10.260, 117.000],
  ["M9", 10.260, 123.000],
  ["M9", 64.260, 111.000],
  ["M9", 64.260, 117.000],
  ["M9", 64.260, 123.000],
  ["M9", 118.260, 111.000],
  ["M9", 118.260, 117.000],
  ["M9", 118.260, 123.000],
  ["M9", 107.460, 111.000],
  ["M9", 107.460, 117.000],
  ["M9", 107.460, 123.000],
  ["M9", 172.260, 111.000],
  ["M9", 172.260, 117.000],
  ["M9", 172.260, 123.000],
  ["M9", 161.460, 111.000],
  ["M9", 161.460, 117.000],
  ["M9", 161.460, 123.000],
  ["M9", 215.460, 111.000],
  ["M9", 215.460, 117.000],
  ["M9", 215.460, 123.000],
  ["M9", 269.460, 111.000],
  ["M9", 269.460, 117.000],
  ["M9", 269.460, 123.000],
  ["M9", 258.660, 111.000],
  ["M9", 258.660, 117.000],
  ["M9", 258.660, 123.000],
  ["M9", 312.660, 111.000],
  ["M9", 312.660, 117.000],
  ["M9", 312.660, 123.000],
  ["M9", 366.660, 111.000],
  ["M9", 366.660, 117.000],
  ["M9", 366.660, 123.000],
  ["M9", 21.060, 161.000],
  ["M9", 21.060, 167.000],
  ["M9", 21.060, 173.000],
  ["M9", 10.260, 161.000],
  ["M9", 10.260, 167.000],
  ["M9", 10.260, 173.000],
  ["M9", 64.260, 161.000],
  ["M9", 64.260, 167.000],
  ["M9", 64.260, 173.000],
  ["M9", 118.260, 161.000],
  ["M9", 118.260, 167.000],
  ["M9", 118.260, 173.000],
  ["M9", 107.460, 161.000],
  ["M9", 107.460, 167.000],
  ["M9", 107.460, 173.000],
  ["M9", 172.260, 161.000],
  ["M9", 172.260, 167.000],
  ["M9", 172.260, 173.000],
  ["M9", 161.460, 161.000],
  ["M9", 161.460, 167.000],
  ["M9", 161.460, 173.000],
  ["M9", 215.460, 161.000],
  ["M9", 215.460, 167.000],
  ["M9", 215.460, 173.000],
  ["M9", 269.460, 161.000],
  ["M9", 269.460, 167.000],
  ["M9", 269.460, 173.000],
  ["M9", 258.660, 161.000],
  ["M9", 258.660, 167.000],
  ["M9", 258.660, 173.000],
  ["M9", 312.660, 161.000],
  ["M9", 312.660, 167.000],
  ["M9", 312.660, 173.000],
  ["M9", 366.660, 161.000],
  ["M9", 366.660, 167.000],
  ["M9", 366.660, 173.000],
  ["M9", 21.060, 211.000],
  ["M9", 21.060, 217.000],
  ["M9", 21.060, 223.000],
  ["M9", 10.260, 211.000],
  ["M9", 10.260, 217.000],
  ["M9", 10.260, 223.000],
  ["M9", 64.260, 211.000],
  ["M9", 64.260, 217.000],
  ["M9", 64.260, 223.000],
  ["M9", 118.260, 211.000],
  ["M9", 118.260, 217.000],
  ["M9", 118.260, 223.000],
  ["M9", 107.460, 211.000],
  ["M9", 107.460, 217.000],
  ["M9", 107.460, 223.000],
  ["M9", 172.260, 211.000],
  ["M9", 172.260, 217.000],
  ["M9", 172.260, 223.000],
  ["M9", 161.460, 211.000],
  ["M9", 161.460, 217.000],
  ["M9", 161.460, 223.000],
  ["M9", 215.460, 211.000],
  ["M9", 215.460, 217.000],
  ["M9", 215.460, 223.000],
  ["M9", 21.060, 261.000],
  ["M9", 21.060, 267.000],
  ["M9", 21.060, 273.000],
  ["M9", 10.260, 261.000],
  ["M9", 10.260, 267.000],
  ["M9", 10.260, 273.000],
  ["M9", 64.260, 261.000],
  ["M9", 64.260, 267.000],
  ["M9", 64.260, 273.000],
  ["M9", 118.260, 261.000],
  ["M9", 118.260, 267.000],
  ["M9", 118.260, 273.000],
  ["M9", 107.460, 261.000],
  ["M9", 107.460, 267.000],
  ["M9", 107.460, 273.000],
  ["M9", 172.260, 261.000],
  ["M9", 172.260, 267.000],
  ["M9", 172.260, 273.000],
  ["M9", 161.460, 261.000],
  ["M9", 161.460, 267.000],
  ["M9", 161.460, 273.000],
  ["M9", 215.460, 261.000],
  ["M9", 215.460, 267.000],
  ["M9", 215.460, 273.000],
]
sources.VSS = [
  ["M9", 37.260, 36.000],
  ["M9", 37.260, 42.000],
  ["M9", 37.260, 48.000],
  ["M9", 91.260, 36.000],
  ["M9", 91.260, 42.000],
  ["M9", 91.260, 48.000],
  ["M9", 145.260, 36.000],
  ["M9", 145.260, 42.000],
  ["M9", 145.260, 48.000],
  ["M9", 134.460, 36.000],
  ["M9", 134.460, 42.000],
  ["M9", 134.460, 48.000],
  ["M9", 188.460, 36.000],
  ["M9", 188.460, 42.000],
  ["M9", 188.460, 48.000],
  ["M9", 242.460, 36.000],
  ["M9", 242.460, 42.000],
  ["M9", 242.460, 48.000],
  ["M9", 296.460, 36.000],
  ["M9", 296.460, 42.000],
  ["M9", 296.460, 48.000],
  ["M9", 285.660, 36.000],
  ["M9", 285.660, 42.000],
  ["M9", 285.660, 48.000],
  ["M9", 339.660, 36.000],
  ["M9", 339.660, 42.000],
  ["M9", 339.660, 48.000],
  ["M9", 393.660, 36.000],
  ["M9", 393.660, 42.000],
  ["M9", 393.660, 48.000],
  ["M9", 382.860, 36.000],
  ["M9", 382.860, 42.000],
  ["M9", 382.860, 48.000],
  ["M9", 37.260, 86.000],
  ["M9", 37.260, 92.000],
  ["M9", 37.260, 98.000],
  ["M9", 91.260, 86.000],
  ["M9", 91.260, 92.000],
  ["M9", 91.260, 98.000],
  ["M9", 145.260, 86.000],
  ["M9", 145.260, 92.000],
  ["M9", 145.260, 98.000],
  ["M9", 134.460, 86.000],
  ["M9", 134.460, 92.000],
  ["M9", 134.460, 98.000],
  ["M9", 188.460, 86.000],
  ["M9", 188.460, 92.000],
  ["M9", 188.460, 98.000],
  ["M9", 242.460, 86.000],
  ["M9", 242.460, 92.000],
  ["M9", 242.460, 98.000],
  ["M9", 296.460, 86.000],
  ["M9", 296.460, 92.000],
  ["M9", 296.460, 98.000],
  ["M9", 285.660, 86.000],
  ["M9", 285.660, 92.000],
  ["M9", 285.660, 98.000],
  ["M9", 339.660, 86.000],
  ["M9", 339.660, 92.000],
  ["M9", 339.660, 98.000],
  ["M9", 393.660, 86.000],
  ["M9", 393.660, 92.000],
  ["M9", 393.660, 98.000],
  ["M9", 382.860, 86.000],
  ["M9", 382.860, 92.000],
  ["M9", 382.860, 98.000],
  ["M9", 37.260, 136.000],
  ["M9", 37.260, 142.000],
  ["M9", 37.260, 148.000],
  ["M9", 91.260, 136.000],
  ["M9", 91.260, 142.000],
  ["M9", 91.260, 148.000],
  ["M9", 145.260, 136.000],
  ["M9", 145.260, 142.000],
  ["M9", 145.260, 148.000],
  ["M9", 134.460, 136.000],
  ["M9", 134.460, 142.000],
  ["M9", 134.460, 148.000],
  ["M9", 188.460, 136.000],
  ["M9", 188.460, 142.000],
  ["M9", 188.460, 148.000],
  ["M9", 242.460, 136.000],
  ["M9", 242.460, 142.000],
  ["M9", 242.460, 148.000],
  ["M9", 296.460, 136.000],
  ["M9", 296.460, 142.000],
  ["M9", 296.460, 148.000],
  ["M9", 285.660, 136.000],
  ["M9", 285.660, 142.000],
  ["M9", 285.660, 148.000],
  ["M9", 339.660, 136.000],
  ["M9", 339.660, 142.000],
  ["M9", 339.660, 148.000],
  ["M9", 393.660, 136.000],
  ["M9", 393.660, 142.000],
  ["M9", 393.660, 148.000],
  ["M9", 382.860, 136.000],
  ["M9", 382.860, 142.000],
  ["M9", 382.860, 148.000],
  ["M9", 37.260, 186.000],
  ["M9", 37.260, 192.000],
  ["M9", 37.260, 198.000],
  ["M9", 91.260, 186.000],
  ["M9", 91.260, 192.000],
  ["M9", 91.260, 198.000],
  ["M9", 145.260, 186.000],
  ["M9", 145.260, 192.000],
  ["M9", 145.260, 198.000],
  ["M9", 134.460, 186.000],
  ["M9", 134.460, 192.000],
  ["M9", 134.460, 198.000],
  ["M9", 188.460, 186.000],
  ["M9", 188.460, 192.000],
  ["M9", 188.460, 198.000],
  ["M9", 242.460, 186.000],
  ["M9", 242.460, 192.000],
  ["M9", 242.460, 198.000],
  ["M9", 37.260, 236.000],
  ["M9", 37.260, 242.000],
  ["M9", 37.260, 248.000],
  ["M9", 91.260, 236.000],
  ["M9", 91.260, 242.000],
  ["M9", 91.260, 248.000],
  ["M9", 145.260, 236.000],
  ["M9", 145.260, 242.000],
  ["M9", 145.260, 248.000],
  ["M9", 134.460, 236.000],
  ["M9", 134.460, 242.000],
  ["M9", 134.460, 248.000],
  ["M9", 188.460, 236.000],
  ["M9", 188.460, 242.000],
  ["M9", 188.460, 248.000],
  ["M9", 242.460, 236.000],
  ["M9", 242.460, 242.000],
  ["M9", 242.460, 248.000],
  ["M9", 37.260, 286.000],
  ["M9", 37.260, 292.000],
  ["M9", 91.260, 286.000],
  ["M9", 91.260, 292.000],
  ["M9", 145.260, 286.000],
  ["M9", 145.260, 292.000],
  ["M9", 134.460, 286.000],
  ["M9", 134.460, 292.000],
  ["M9", 188.460, 286.000],
  ["M9", 188.460, 292.000],
  ["M9", 242.460, 286.000],
  ["M9", 242.460, 292.000],
]

# Correlator tile of the grade, hardened from its own configuration and
# signed off in its own run (pdaf_tile_1200) on the same GDS and RTL
[[macro]]
name = "pdaf_tile"
lef = "$tile/views/pdaf_tile.lef"
gds = "$tile/5_final.gds"
lib = { slow = "$tile/views/pdaf_tile_SS.lib", typical = "$tile/views/pdaf_tile_TT.lib", fast = "$tile/views/pdaf_tile_FF.lib" }
model = ["rtl/pdaf_pkg.sv", "rtl/sync_2ff.sv", "rtl/commit_core_side.sv", "rtl/commit_ring_side.sv", "rtl/ring_node.sv",
  "rtl/status_core_side.sv", "rtl/status_ring_side.sv", "rtl/tile_control.sv", "rtl/clock_gate.sv",
  "rtl/tile_confidence_divider.sv", "rtl/tile_delay_lines.sv", "rtl/tile_difference_unit.sv", "rtl/tile_min_select.sv",
  "rtl/tile_min_tree.sv", "rtl/tile_offset_divider.sv", "rtl/tile_texture_unit.sv", "rtl/tile_datapath.sv", "rtl/pdaf_tile.sv"]
report = "build/signoff/pdaf_tile_1200/report.json"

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

# Spare cells (spare_g*) stand in the layout for a later change in metal
# alone, with tied inputs and open outputs (the specification's section on
# spare cells). Sign-off's structure check reports no constant output
# among them (run on the spare-cell tile), and an allowance that matches no
# finding fails that check, so none is listed.

# The estimate word's bits 31 and 47 are zero by its format
[[allow]]
what = "constant_output"
names = ["m_axis_est_tdata[31]", "m_axis_est_tdata[47]"]
reason = "bits 31 and 47 of the estimate word are zero, as the specification's output word gives them"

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
