# Correlator tile at 1.125 GHz
include = "signoff/pdaf_tile.limits.toml"
design = "designs/pdaf_tile.json"

[files]
synth = "build/pdaf_tile/synth/pdaf_tile.v"
def = "build/pdaf_tile/5_final.def"
gds = "build/pdaf_tile/5_final.gds"


# Scan outputs leave a lockup latch that opens on the falling edge
[[timing.port]]
name = "scan_*_out*"
modes = ["func", "shift"]
output_ns = [-0.03, 0.2]

# Every port is a flop at the spine edge, facing a top flop across the
# spine; each side keeps 400 ps and 30 ps of hold margin
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [-0.03, 0.4]
output_ns = [-0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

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

# Spare cells (spare_g*) stand in the layout for a later change in metal
# alone, with tied inputs and open outputs (the specification's section on
# spare cells). Sign-off's structure check reports no constant output
# among them (run on the spare-cell tile), and an allowance that matches no
# finding fails that check, so none is listed.

# Lockup latches at each scan chain's ends, added by the stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the head and tail of each chain keep shift timing free of the skew between the levels"

# The estimate word's top bits are zero by the interface
[[allow]]
what = "constant_output"
names = ["est_data[27]", "est_data[28]", "est_data[29]", "est_data[30]", "est_data[31]"]
reason = "bits 31:27 of the estimate word are zero, as the specification's output format gives them"

# Scan flops, chains and lockup latches come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Commit and status handshakes: four-phase levels, each into a sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_commit_core.ack", "u_control.u_commit_core.busy", "u_control.u_commit_ring.request", "u_control.u_status_core.ack", "u_control.u_status_ring.request"]
reason = "request, acknowledge and busy levels of the commit and status handshakes"

# The core reset, seen by the ring domain through its own sync_2ff
[[crossing]]
scheme = "reset"
from = ["u_control.core_rst_n"]
modes = ["func"]
reason = "a core reset aborts a pending commit on the ring side"

# Configuration copied into the core domain on cfg_apply, which the top
# issues only once every node's synchronized request stands; ring writes
# to a node are refused while its request is up, so the words hold still
[[crossing]]
scheme = "other"
from = ["u_control.texture_min", "u_control.noise"]
to = ["u_control.cfg_texture_min", "u_control.cfg_noise"]
reason = "ring-domain configuration, held while the commit request stands and copied on the top's cfg_apply"

# Status copied into the ring domain on the synchronized status request
[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_core.snapshot"]
to = ["u_control.u_status_ring.status"]
reason = "held core-domain snapshot, read only while the synchronized request stands"
