# Correlator tile, hardened partition of pdaf_top
kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of one tile
cells = 56000

[limits]
# 3% per rail in total, 0.5% of it inside the tile
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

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

# latency from a window's last pair in to its estimate out
[[goal]]
figure = "bench_latency_cycles"
min = 20
max = 20

# outline frozen with the RTL: 58% starting utilization of the full-size tile
[[goal]]
figure = "die_area_um2"
max = 4808

# power at the functional clock and the typical corner, over the whole of
# the random-window run, as in releases 1.0 to 1.3
[power]
mode = "func"
corner = "TT"
workload = "test=random,seed=1"
