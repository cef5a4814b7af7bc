include = "signoff/isq_bank_1000.limits.toml"
design = "designs/isq_bank_1000.json"

[files]
synth = "build/g1000/isq_bank/synth/isq_bank.v"
def = "build/g1000/isq_bank/9_finish.def"
gds = "build/g1000/isq_bank/9_finish.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/g1000/src/constraints/isq_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1000/src/constraints/isq_bank_shift.sdc"]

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
# Derived in the partition's constraints from the grade's placed top and routed bank.
[[timing.port]]
name = "alloc_uop"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = "wake_*"
modes = ["func"]
input_ns = [0.0, 0.418]

[[timing.port]]
name = "ld_valid"
modes = ["func"]
input_ns = [0.0, 0.609]

[[timing.port]]
name = "ld_tag"
modes = ["func"]
input_ns = [0.0, 0.609]

[[timing.port]]
name = "ld_cancel"
modes = ["func"]
input_ns = [0.0, 0.724]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.577]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.594]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
output_ns = [0.0, 0.115]

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.180]

[[timing.port]]
name = "free_count"
modes = ["func"]
output_ns = [0.0, 0.737]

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
