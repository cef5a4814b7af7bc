include = "signoff/isq_steer.limits.toml"
design = "designs/isq_steer_final.json"

[files]
synth = "build/final/isq_steer/synth/isq_steer.v"
def = "build/final/isq_steer/9_finish.def"
gds = "build/final/isq_steer/9_finish.gds"

# FROZEN FLOORPLAN
# The final revision is laid out on the base floorplan, so its pins and outline are the base's.
[frozen]
start = "build/isq_steer/9_finish.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision keeps the base revision's outline and pins, as chip integration placed them"

# MODES
[[mode]]
name = "func"
sdc = ["build/final/src/constraints/isq_steer.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/src/constraints/isq_steer_shift.sdc"]

# MACROS
# The platform's model of this SRAM has the wrong ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# FINAL REVISION
# A registered grant can rest on no load of the cycle just before it, so bit 0 of each slot's
# shadow is always 0 and the top drives it low.
[[allow]]
what = "unread_input"
names = [
    "wake_shadow[0]", "wake_shadow[2]", "wake_shadow[4]", "wake_shadow[6]",
    "wake_shadow[8]", "wake_shadow[10]", "wake_shadow[12]", "wake_shadow[14]",
]
reason = "bit 0 of every registered grant's shadow names a load cycle that no grant rests on, and the top drives it 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# Derived in the partition's constraints from the plan's wire and logic estimates.
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "alloc_*"
modes = ["func"]
output_ns = [0.0, 0.881]

[[timing.port]]
name = "wake_*"
modes = ["func"]
input_ns = [0.0, 0.830]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.855]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.745]

[[timing.port]]
name = "credit"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.831]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
