kind = "block"
kit = "asap7"
cells = 36000                       # twice the partition's estimate of 18,000 cells

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Stand-in for the power and IR checks, which stop on the specification's 0.0 mW here. The
# requirements' 1.5 mW per SRAM is added to the 5 mW of its Liberty view, so the figures are high
# by that much and a pass here holds with nothing added.
macro_mw.fakeregfile_32x46 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# OUTLINE
# The base outline, which gives the partition 53% utilization on its base netlist, frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9640.0
