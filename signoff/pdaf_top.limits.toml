# Konstanz-PDAF top level, with eight pdaf_tile partitions and 18 SRAMs
kind = "block"
kit = "asap7"

# twice the planned 18,000 cells of the top's own logic
cells = 36000

[limits]
# 3% per rail in total, 2.5% of it at the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.88889

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# core clock during scan shift, 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# configuration ring clock, 100 MHz
[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# pixel stream, sensor receiver adjacent
[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# estimate stream, tracking block across the die
[[timing.port]]
name = "m_axis_est_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
load_ff = 10.0

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# power at the functional clock and the typical corner, over the whole of
# the sustained workload run; each SRAM adds 2.0 mW, as for IR analysis
[power]
mode = "func"
corner = "TT"
workload = "test=workload,seed=1"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# one pixel beat accepted every cycle over the workload
[[goal]]
figure = "bench_input_beats_per_kcycle"
min = 1000

# outline frozen with the RTL: bounding box of the L at 52% starting
# utilization, with the PHY's notch (35% of the width, 40% of the height)
[[goal]]
figure = "die_area_um2"
max = 122070

# power at TT on the workload, about 21% under release 1.3's 171.6 mW
[[goal]]
figure = "power_mw"
max = 135
