# Bank partition (csc_bank), placed four times in csc_top.
# Figures from the statement of work: ASAP7, core clock 1.05 GHz, scan shift 100 MHz,
# setup uncertainty 30 ps, hold uncertainty 8 ps, 5% OCV (the default derate),
# partition routing on M1 to M6, static IR drop shared out as 1.0% for each partition
# and 2.0% for the top (3% per rail in all), 4 mW per macro.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 cells; the ceiling is twice that.
cells = 100000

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

# Outline fixed at RTL freeze from 58% utilization of the base netlist
# (67.88 x 174.8 um = 11,865.4 um2); the drop keeps it, at about 63%.
[[goal]]
figure = "die_area_um2"
max = 11870
