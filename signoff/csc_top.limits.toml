# Top level (csc_top): four csc_bank and one csc_miss partition, and the top's own logic.
# Figures from the statement of work: ASAP7, core clock 1.05 GHz, backing-store clock
# 800 MHz asynchronous to it, scan shift 100 MHz, setup uncertainty 30 ps, hold
# uncertainty 8 ps, 5% OCV (the default derate), top routing to M7 with M8 and M9 for
# power, static IR drop shared out as 2.0% for the top and 1.0% for each partition
# (3% per rail in all), 8 operations per cycle on hits, hit latency at most 10 cycles.
# A ready or credit-return port takes the budget of its interface's data.

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: about 28,000 cells; the ceiling is twice that.
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Backing-store clock, functional mode.
[[timing.clock]]
name = "bs_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress request updates and configuration packets, west edge.
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Fabric grants, notch edges.
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Eligibility, credit-return and configuration-response output, notch edges.
[[timing.port]]
name = "elig_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Backing-store fill and evict, south edge, on bs_clk.
[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clocks, resets and scan ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput on hits, from the testbench's sustained workload.
[[goal]]
figure = "bench_hit_ops_per_cycle"
min = 8.0

# Hit latency port to port, without contention, from the same run.
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Outline fixed at RTL freeze from the partition footprints and channels:
# an L inside 313.52 x 442.6 um, whose bounding box is 138,764 um2.
[[goal]]
figure = "die_area_um2"
max = 138770
