include = "signoff/isq_top.limits.toml"
design = "designs/isq_top.json"
patience = 3

[files]
synth = "build/isq_top/synth/isq_top.v"
def = "build/isq_top/9_finish.def"
gds = "build/isq_top/9_finish.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/isq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isq_top_shift.sdc"]

# MACROS
# The platform's model of this SRAM has the wrong ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "isq_bank"
lef = "build/isq_bank/10_views_isq_bank.lef"
gds = "build/isq_bank/9_finish.gds"
report = "build/signoff-runs/isq_bank/report.json"
lib = { slow = "build/isq_bank/10_views_SS.lib", typical = "build/isq_bank/10_views_TT.lib", fast = "build/isq_bank/10_views_FF.lib" }

[[macro]]
name = "isq_steer"
lef = "build/isq_steer/10_views_isq_steer.lef"
gds = "build/isq_steer/9_finish.gds"
report = "build/signoff-runs/isq_steer/report.json"
lib = { slow = "build/isq_steer/10_views_SS.lib", typical = "build/isq_steer/10_views_TT.lib", fast = "build/isq_steer/10_views_FF.lib" }

# BASE REVISION
# Every pin of the final revision exists at base. The load-shadow inputs and the cancel line are
# unread, and the shadow outputs are tied low, until the final revision's load-hit wakeup.
[[allow]]
what = "unread_input"
names = ["ld_cancel"]
reason = "load-shadow inputs and ld_cancel, read only by the final revision's speculative wakeup"

[[allow]]
what = "constant_output"
names = ["iss_shadow"]
reason = "shadow outputs, low at base and driven by the final revision's speculative wakeup"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the chains, and chain 4 is stitched on cfg_clk, after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and enter only their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are chain elements, and the resets are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_cfg.access_req"]
reason = "the register port's request, a level held on cfg_clk until the core's acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_core.access_ack"]
reason = "the core's acknowledge, a level held on clk until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n_q"]
reason = "the core-in-reset status, a level that the cfg_clk side shows in STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_regport_cfg.access_we", "u_regport_cfg.access_addr", "u_regport_cfg.access_wdata"]
reason = "loaded only as the request rises and held until it falls; the core reads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport_core.access_rdata"]
reason = "loaded before the acknowledge rises and held until the next request; the cfg_clk side reads it only behind its synchronized acknowledge"

# POWER
# The bumps of each rail stand in two columns 50 um apart along the whole strip, as the plan
# places them. Each bump feeds the top's nearest M7 strap of its rail.
[power]
sources.VDD = [
    ["M7", 19.28, 25.0], ["M7", 19.28, 75.0], ["M7", 19.28, 125.0], ["M7", 19.28, 175.0],
    ["M7", 19.28, 225.0], ["M7", 19.28, 275.0], ["M7", 19.28, 325.0], ["M7", 19.28, 375.0],
    ["M7", 19.28, 425.0], ["M7", 19.28, 475.0], ["M7", 73.28, 25.0], ["M7", 73.28, 75.0],
    ["M7", 73.28, 125.0], ["M7", 73.28, 175.0], ["M7", 73.28, 225.0], ["M7", 73.28, 275.0],
    ["M7", 73.28, 325.0], ["M7", 73.28, 375.0], ["M7", 73.28, 425.0], ["M7", 73.28, 475.0],
]
sources.VSS = [
    ["M7", 13.88, 2.0], ["M7", 13.88, 50.0], ["M7", 13.88, 100.0], ["M7", 13.88, 150.0],
    ["M7", 13.88, 200.0], ["M7", 13.88, 250.0], ["M7", 13.88, 300.0], ["M7", 13.88, 350.0],
    ["M7", 13.88, 400.0], ["M7", 13.88, 450.0], ["M7", 67.88, 2.0], ["M7", 67.88, 50.0],
    ["M7", 67.88, 100.0], ["M7", 67.88, 150.0], ["M7", 67.88, 200.0], ["M7", 67.88, 250.0],
    ["M7", 67.88, 300.0], ["M7", 67.88, 350.0], ["M7", 67.88, 400.0], ["M7", 67.88, 450.0],
]
