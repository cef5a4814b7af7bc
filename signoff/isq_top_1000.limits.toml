kind = "block"
kit = "asap7"
cells = 20000                       # twice the top's own estimate of 10,000 cells

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"

# SPEED GRADE 1000
# The final revision with register MODE at 1.0 GHz, in the 900 MHz block's slot: the final top
# of the 900 MHz build, as the project names it in its own configuration (frozen.start), gives
# the outline, the pins and their order. The base layers are new.
[frozen]
keep = ["pins", "pin_order", "outline"]
reason = "the 1000 MHz grade takes the 900 MHz final block's slot in the core: same outline, pins and pin order"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                   # 1000 MHz at SS, 0.63 V, 100 C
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
# The neighbours run at 1.0 GHz too, so each budget keeps its 900 MHz share of the period:
# dispatch 500 of 1,111 ps (45%), load tags and cancel 555 (50%), completion tags and issue
# ports 445 (40%).
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_pct = [0, 45]                 # 450 ps
output_pct = [0, 45]                # 450 ps
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_pct = [0, 50]                 # 500 ps
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_pct = [0, 40]                 # 400 ps
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_pct = [0, 40]                # 400 ps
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
# The 900 MHz strip, kept by the frozen table
[[goal]]
figure = "die_area_um2"
max = 46080.0
