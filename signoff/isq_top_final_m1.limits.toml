kind = "block"
kit = "asap7"
cells = 20000                       # twice the top's own estimate of 10,000 cells

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"

# METAL-ONLY CHANGE
# The m1 revision of the final top changes wires and vias only: the final top of the same build,
# as the project names it in its own configuration (frozen.start), keeps its cells, their places
# and fill, its pins, pin order and outline.
[frozen]
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of the final revision: the base layers of the final top are kept"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0                    # register port, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# FUNCTIONAL PORTS
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"        # clocks and resets
load_ff = 4.0

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_uops_per_cycle"     # FIGURE uops_per_cycle from the sustained workload run
min = 4.0

# OUTLINE
# The base strip, the partitions with channels of at most 12 um, frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 46080.0
