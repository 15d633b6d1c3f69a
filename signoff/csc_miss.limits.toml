# Miss partition (csc_miss), placed once in csc_top.
# Figures from the statement of work: ASAP7, core clock 1.05 GHz, scan shift 100 MHz,
# setup uncertainty 30 ps, hold uncertainty 8 ps, 5% OCV (the default derate),
# partition routing on M1 to M6, static IR drop shared out as 1.0% for each partition
# and 2.0% for the top (3% per rail in all), 4 mW per macro.

kind = "block"
kit = "asap7"

# Planned size: about 40,000 cells; the ceiling is twice that.
cells = 80000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0


# Core clock, functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze from 62% utilization
# (117.18 x 118.10 um, 13,839.2 um2 as measured).
[[goal]]
figure = "die_area_um2"
max = 13845
