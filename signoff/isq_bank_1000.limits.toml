kind = "block"
kit = "asap7"
cells = 44000                       # twice the partition's estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
# Speed grade 1000: the final revision with register MODE at 1.0 GHz, in the 900 MHz block's slot
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                   # 1000 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]
