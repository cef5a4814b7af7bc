include = "signoff/isq_top_1000.limits.toml"
design = "designs/isq_top_1000.json"
patience = 3

[files]
synth = "build/g1000/isq_top/synth/isq_top.v"
def = "build/g1000/isq_top/9_finish.def"
gds = "build/g1000/isq_top/9_finish.gds"

# SLOT OF THE 900 MHZ BLOCK
# The 900 MHz final top of the same build, whose outline, pins and pin order the grade keeps.
[frozen]
start = "build/final/isq_top/9_finish.def"

# MODES
[[mode]]
name = "func"
sdc = ["build/g1000/src/constraints/isq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1000/src/constraints/isq_top_shift.sdc"]

# MACROS
# The platform's model of this SRAM has the wrong ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "isq_bank"
lef = "build/g1000/isq_bank/10_views_isq_bank.lef"
gds = "build/g1000/isq_bank/9_finish.gds"
report = "build/signoff-runs/isq_bank_1000/report.json"
lib = { slow = "build/g1000/isq_bank/10_views_SS.lib", typical = "build/g1000/isq_bank/10_views_TT.lib", fast = "build/g1000/isq_bank/10_views_FF.lib" }

[[macro]]
name = "isq_steer"
lef = "build/g1000/isq_steer/10_views_isq_steer.lef"
gds = "build/g1000/isq_steer/9_finish.gds"
report = "build/signoff-runs/isq_steer_1000/report.json"
lib = { slow = "build/g1000/isq_steer/10_views_SS.lib", typical = "build/g1000/isq_steer/10_views_TT.lib", fast = "build/g1000/isq_steer/10_views_FF.lib" }

# REGISTER PORT
[[allow]]
what = "unread_input"
names = [
    "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]",
    "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
    "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
    "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
    "reg_wdata[30]", "reg_wdata[31]",
]
reason = "CTRL holds bits 4:0 and MODE bit 0, the only bits that take writes, and the other write-data bits are ignored"

# FINAL REVISION
# Every micro-op that reaches an issue port rests on no open load, since the staging register
# squashes the cancelled ones, so the issue shadow stays low in this revision too.
[[allow]]
what = "constant_output"
names = ["iss_shadow"]
reason = "the squash in the issue staging register settles every shadow before the issue port"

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
scheme = "synchroniser"
from = ["u_regport_cfg.spec_off"]
reason = "MODE[0], the speculation-off bit, a level held on cfg_clk between writes"

[[crossing]]
scheme = "qualified"
from = ["u_regport_cfg.access_we", "u_regport_cfg.access_addr", "u_regport_cfg.access_wdata"]
reason = "loaded only as the request rises and held until it falls; the core reads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport_core.access_rdata"]
reason = "loaded before the acknowledge rises and held until the next request; the cfg_clk side reads it only behind its synchronized acknowledge"

# POWER
# The bumps stand in two columns, at x = 18 and 68 um, each rail every 50 um along the whole
# strip, as the plan places them. A bump's 16 um pad lands on its rail's M9 strap, which runs
# under the column, so each bump feeds that strap at nine points 2 um apart across the pad.
[power]
sources.VDD = [
    ["M9", 20.8, 17.0], ["M9", 20.8, 19.0], ["M9", 20.8, 21.0], ["M9", 20.8, 23.0], ["M9", 20.8, 25.0],
    ["M9", 20.8, 27.0], ["M9", 20.8, 29.0], ["M9", 20.8, 31.0], ["M9", 20.8, 33.0], ["M9", 20.8, 67.0],
    ["M9", 20.8, 69.0], ["M9", 20.8, 71.0], ["M9", 20.8, 73.0], ["M9", 20.8, 75.0], ["M9", 20.8, 77.0],
    ["M9", 20.8, 79.0], ["M9", 20.8, 81.0], ["M9", 20.8, 83.0], ["M9", 20.8, 117.0], ["M9", 20.8, 119.0],
    ["M9", 20.8, 121.0], ["M9", 20.8, 123.0], ["M9", 20.8, 125.0], ["M9", 20.8, 127.0], ["M9", 20.8, 129.0],
    ["M9", 20.8, 131.0], ["M9", 20.8, 133.0], ["M9", 20.8, 167.0], ["M9", 20.8, 169.0], ["M9", 20.8, 171.0],
    ["M9", 20.8, 173.0], ["M9", 20.8, 175.0], ["M9", 20.8, 177.0], ["M9", 20.8, 179.0], ["M9", 20.8, 181.0],
    ["M9", 20.8, 183.0], ["M9", 20.8, 217.0], ["M9", 20.8, 219.0], ["M9", 20.8, 221.0], ["M9", 20.8, 223.0],
    ["M9", 20.8, 225.0], ["M9", 20.8, 227.0], ["M9", 20.8, 229.0], ["M9", 20.8, 231.0], ["M9", 20.8, 233.0],
    ["M9", 20.8, 267.0], ["M9", 20.8, 269.0], ["M9", 20.8, 271.0], ["M9", 20.8, 273.0], ["M9", 20.8, 275.0],
    ["M9", 20.8, 277.0], ["M9", 20.8, 279.0], ["M9", 20.8, 281.0], ["M9", 20.8, 283.0], ["M9", 20.8, 317.0],
    ["M9", 20.8, 319.0], ["M9", 20.8, 321.0], ["M9", 20.8, 323.0], ["M9", 20.8, 325.0], ["M9", 20.8, 327.0],
    ["M9", 20.8, 329.0], ["M9", 20.8, 331.0], ["M9", 20.8, 333.0], ["M9", 20.8, 367.0], ["M9", 20.8, 369.0],
    ["M9", 20.8, 371.0], ["M9", 20.8, 373.0], ["M9", 20.8, 375.0], ["M9", 20.8, 377.0], ["M9", 20.8, 379.0],
    ["M9", 20.8, 381.0], ["M9", 20.8, 383.0], ["M9", 20.8, 417.0], ["M9", 20.8, 419.0], ["M9", 20.8, 421.0],
    ["M9", 20.8, 423.0], ["M9", 20.8, 425.0], ["M9", 20.8, 427.0], ["M9", 20.8, 429.0], ["M9", 20.8, 431.0],
    ["M9", 20.8, 433.0], ["M9", 20.8, 467.0], ["M9", 20.8, 469.0], ["M9", 20.8, 471.0], ["M9", 20.8, 473.0],
    ["M9", 20.8, 475.0], ["M9", 20.8, 477.0], ["M9", 20.8, 479.0], ["M9", 70.8, 17.0], ["M9", 70.8, 19.0],
    ["M9", 70.8, 21.0], ["M9", 70.8, 23.0], ["M9", 70.8, 25.0], ["M9", 70.8, 27.0], ["M9", 70.8, 29.0],
    ["M9", 70.8, 31.0], ["M9", 70.8, 33.0], ["M9", 70.8, 67.0], ["M9", 70.8, 69.0], ["M9", 70.8, 71.0],
    ["M9", 70.8, 73.0], ["M9", 70.8, 75.0], ["M9", 70.8, 77.0], ["M9", 70.8, 79.0], ["M9", 70.8, 81.0],
    ["M9", 70.8, 83.0], ["M9", 70.8, 117.0], ["M9", 70.8, 119.0], ["M9", 70.8, 121.0], ["M9", 70.8, 123.0],
    ["M9", 70.8, 125.0], ["M9", 70.8, 127.0], ["M9", 70.8, 129.0], ["M9", 70.8, 131.0], ["M9", 70.8, 133.0],
    ["M9", 70.8, 167.0], ["M9", 70.8, 169.0], ["M9", 70.8, 171.0], ["M9", 70.8, 173.0], ["M9", 70.8, 175.0],
    ["M9", 70.8, 177.0], ["M9", 70.8, 179.0], ["M9", 70.8, 181.0], ["M9", 70.8, 183.0], ["M9", 70.8, 217.0],
    ["M9", 70.8, 219.0], ["M9", 70.8, 221.0], ["M9", 70.8, 223.0], ["M9", 70.8, 225.0], ["M9", 70.8, 227.0],
    ["M9", 70.8, 229.0], ["M9", 70.8, 231.0], ["M9", 70.8, 233.0], ["M9", 70.8, 267.0], ["M9", 70.8, 269.0],
    ["M9", 70.8, 271.0], ["M9", 70.8, 273.0], ["M9", 70.8, 275.0], ["M9", 70.8, 277.0], ["M9", 70.8, 279.0],
    ["M9", 70.8, 281.0], ["M9", 70.8, 283.0], ["M9", 70.8, 317.0], ["M9", 70.8, 319.0], ["M9", 70.8, 321.0],
    ["M9", 70.8, 323.0], ["M9", 70.8, 325.0], ["M9", 70.8, 327.0], ["M9", 70.8, 329.0], ["M9", 70.8, 331.0],
    ["M9", 70.8, 333.0], ["M9", 70.8, 367.0], ["M9", 70.8, 369.0], ["M9", 70.8, 371.0], ["M9", 70.8, 373.0],
    ["M9", 70.8, 375.0], ["M9", 70.8, 377.0], ["M9", 70.8, 379.0], ["M9", 70.8, 381.0], ["M9", 70.8, 383.0],
    ["M9", 70.8, 417.0], ["M9", 70.8, 419.0], ["M9", 70.8, 421.0], ["M9", 70.8, 423.0], ["M9", 70.8, 425.0],
    ["M9", 70.8, 427.0], ["M9", 70.8, 429.0], ["M9", 70.8, 431.0], ["M9", 70.8, 433.0], ["M9", 70.8, 467.0],
    ["M9", 70.8, 469.0], ["M9", 70.8, 471.0], ["M9", 70.8, 473.0], ["M9", 70.8, 475.0], ["M9", 70.8, 477.0],
    ["M9", 70.8, 479.0],
]
sources.VSS = [
    ["M9", 15.2, 2.0], ["M9", 15.2, 4.0], ["M9", 15.2, 6.0], ["M9", 15.2, 8.0], ["M9", 15.2, 42.0],
    ["M9", 15.2, 44.0], ["M9", 15.2, 46.0], ["M9", 15.2, 48.0], ["M9", 15.2, 50.0], ["M9", 15.2, 52.0],
    ["M9", 15.2, 54.0], ["M9", 15.2, 56.0], ["M9", 15.2, 58.0], ["M9", 15.2, 92.0], ["M9", 15.2, 94.0],
    ["M9", 15.2, 96.0], ["M9", 15.2, 98.0], ["M9", 15.2, 100.0], ["M9", 15.2, 102.0], ["M9", 15.2, 104.0],
    ["M9", 15.2, 106.0], ["M9", 15.2, 108.0], ["M9", 15.2, 142.0], ["M9", 15.2, 144.0], ["M9", 15.2, 146.0],
    ["M9", 15.2, 148.0], ["M9", 15.2, 150.0], ["M9", 15.2, 152.0], ["M9", 15.2, 154.0], ["M9", 15.2, 156.0],
    ["M9", 15.2, 158.0], ["M9", 15.2, 192.0], ["M9", 15.2, 194.0], ["M9", 15.2, 196.0], ["M9", 15.2, 198.0],
    ["M9", 15.2, 200.0], ["M9", 15.2, 202.0], ["M9", 15.2, 204.0], ["M9", 15.2, 206.0], ["M9", 15.2, 208.0],
    ["M9", 15.2, 242.0], ["M9", 15.2, 244.0], ["M9", 15.2, 246.0], ["M9", 15.2, 248.0], ["M9", 15.2, 250.0],
    ["M9", 15.2, 252.0], ["M9", 15.2, 254.0], ["M9", 15.2, 256.0], ["M9", 15.2, 258.0], ["M9", 15.2, 292.0],
    ["M9", 15.2, 294.0], ["M9", 15.2, 296.0], ["M9", 15.2, 298.0], ["M9", 15.2, 300.0], ["M9", 15.2, 302.0],
    ["M9", 15.2, 304.0], ["M9", 15.2, 306.0], ["M9", 15.2, 308.0], ["M9", 15.2, 342.0], ["M9", 15.2, 344.0],
    ["M9", 15.2, 346.0], ["M9", 15.2, 348.0], ["M9", 15.2, 350.0], ["M9", 15.2, 352.0], ["M9", 15.2, 354.0],
    ["M9", 15.2, 356.0], ["M9", 15.2, 358.0], ["M9", 15.2, 392.0], ["M9", 15.2, 394.0], ["M9", 15.2, 396.0],
    ["M9", 15.2, 398.0], ["M9", 15.2, 400.0], ["M9", 15.2, 402.0], ["M9", 15.2, 404.0], ["M9", 15.2, 406.0],
    ["M9", 15.2, 408.0], ["M9", 15.2, 442.0], ["M9", 15.2, 444.0], ["M9", 15.2, 446.0], ["M9", 15.2, 448.0],
    ["M9", 15.2, 450.0], ["M9", 15.2, 452.0], ["M9", 15.2, 454.0], ["M9", 15.2, 456.0], ["M9", 15.2, 458.0],
    ["M9", 65.2, 2.0], ["M9", 65.2, 4.0], ["M9", 65.2, 6.0], ["M9", 65.2, 8.0], ["M9", 65.2, 42.0],
    ["M9", 65.2, 44.0], ["M9", 65.2, 46.0], ["M9", 65.2, 48.0], ["M9", 65.2, 50.0], ["M9", 65.2, 52.0],
    ["M9", 65.2, 54.0], ["M9", 65.2, 56.0], ["M9", 65.2, 58.0], ["M9", 65.2, 92.0], ["M9", 65.2, 94.0],
    ["M9", 65.2, 96.0], ["M9", 65.2, 98.0], ["M9", 65.2, 100.0], ["M9", 65.2, 102.0], ["M9", 65.2, 104.0],
    ["M9", 65.2, 106.0], ["M9", 65.2, 108.0], ["M9", 65.2, 142.0], ["M9", 65.2, 144.0], ["M9", 65.2, 146.0],
    ["M9", 65.2, 148.0], ["M9", 65.2, 150.0], ["M9", 65.2, 152.0], ["M9", 65.2, 154.0], ["M9", 65.2, 156.0],
    ["M9", 65.2, 158.0], ["M9", 65.2, 192.0], ["M9", 65.2, 194.0], ["M9", 65.2, 196.0], ["M9", 65.2, 198.0],
    ["M9", 65.2, 200.0], ["M9", 65.2, 202.0], ["M9", 65.2, 204.0], ["M9", 65.2, 206.0], ["M9", 65.2, 208.0],
    ["M9", 65.2, 242.0], ["M9", 65.2, 244.0], ["M9", 65.2, 246.0], ["M9", 65.2, 248.0], ["M9", 65.2, 250.0],
    ["M9", 65.2, 252.0], ["M9", 65.2, 254.0], ["M9", 65.2, 256.0], ["M9", 65.2, 258.0], ["M9", 65.2, 292.0],
    ["M9", 65.2, 294.0], ["M9", 65.2, 296.0], ["M9", 65.2, 298.0], ["M9", 65.2, 300.0], ["M9", 65.2, 302.0],
    ["M9", 65.2, 304.0], ["M9", 65.2, 306.0], ["M9", 65.2, 308.0], ["M9", 65.2, 342.0], ["M9", 65.2, 344.0],
    ["M9", 65.2, 346.0], ["M9", 65.2, 348.0], ["M9", 65.2, 350.0], ["M9", 65.2, 352.0], ["M9", 65.2, 354.0],
    ["M9", 65.2, 356.0], ["M9", 65.2, 358.0], ["M9", 65.2, 392.0], ["M9", 65.2, 394.0], ["M9", 65.2, 396.0],
    ["M9", 65.2, 398.0], ["M9", 65.2, 400.0], ["M9", 65.2, 402.0], ["M9", 65.2, 404.0], ["M9", 65.2, 406.0],
    ["M9", 65.2, 408.0], ["M9", 65.2, 442.0], ["M9", 65.2, 444.0], ["M9", 65.2, 446.0], ["M9", 65.2, 448.0],
    ["M9", 65.2, 450.0], ["M9", 65.2, 452.0], ["M9", 65.2, 454.0], ["M9", 65.2, 456.0], ["M9", 65.2, 458.0],
]
