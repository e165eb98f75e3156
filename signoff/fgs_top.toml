# ===========================================================================
# fgs_top.toml - sign-off configuration of the top
# ===========================================================================

include = "signoff/fgs_top.limits.toml"
design  = "design.json"

[files]
synth = "build/fgs_top/synth.v"
def   = "build/fgs_top/final.def"
gds   = "build/fgs_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fgs_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fgs_top_capture.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fgs_grain"
lef  = "build/fgs_grain/fgs_grain.lef"
gds  = "build/fgs_grain/final.gds"
lib  = { slow = "build/fgs_grain/fgs_grain_slow.lib", typical = "build/fgs_grain/fgs_grain_typical.lib", fast = "build/fgs_grain/fgs_grain_fast.lib" }

# Budgets that the specification leaves open: the scan ports carry no data
# in functional mode and get a nominal tenth of the clk period outside, and
# the functional ports take the scan ports' budgets in the test modes
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.074]
output_ns = [0.0, 0.074]

[[timing.port]]
name      = "pix_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "reg_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts at once and releases through a two-stage synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request*", "u_regport.done*"]
reason = "request and done of the register port's four-phase handshake, each through two stages"

[[crossing]]
scheme = "other"
from   = ["reg_write", "reg_addr", "reg_wdata"]
modes  = ["func"]
reason = "held by the master from reg_req until reg_ack, and taken through a clock gate that the synchronized request opens, with no reg_clk register on the way"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_grain*.scan_in"]
modes  = ["func"]
reason = "the chain inputs carry no value in the functional mode: scan_en is held at 0, so no flop takes its scan input, as the equivalence proof of the layout with scan_en at 0 shows"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata*"]
reason = "held from done until the next access, and taken through a clock gate that the synchronized done opens"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops and stitched into chains 64 to 67 in layout"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.5

# Feed points of the bumps, as the power stage writes them to
# build/fgs_top/power_sources.toml (make power-sources)
sources.VDD = [
    ["M9", 23.760, 21.720],
    ["M9", 18.360, 21.720],
    ["M9", 12.960, 21.720],
    ["M9", 126.360, 21.720],
    ["M9", 120.960, 21.720],
    ["M9", 115.560, 21.720],
    ["M9", 223.560, 21.720],
    ["M9", 218.160, 21.720],
    ["M9", 212.760, 21.720],
    ["M9", 326.160, 21.720],
    ["M9", 320.760, 21.720],
    ["M9", 315.360, 21.720],
    ["M9", 423.360, 21.720],
    ["M9", 417.960, 21.720],
    ["M9", 412.560, 21.720],
    ["M9", 525.960, 21.720],
    ["M9", 520.560, 21.720],
    ["M9", 515.160, 21.720],
    ["M9", 623.160, 21.720],
    ["M9", 617.760, 21.720],
    ["M9", 612.360, 21.720],
    ["M9", 72.360, 71.720],
    ["M9", 66.960, 71.720],
    ["M9", 61.560, 71.720],
    ["M9", 174.960, 71.720],
    ["M9", 169.560, 71.720],
    ["M9", 164.160, 71.720],
    ["M9", 272.160, 71.720],
    ["M9", 266.760, 71.720],
    ["M9", 261.360, 71.720],
    ["M9", 374.760, 71.720],
    ["M9", 369.360, 71.720],
    ["M9", 363.960, 71.720],
    ["M9", 471.960, 71.720],
    ["M9", 466.560, 71.720],
    ["M9", 461.160, 71.720],
    ["M9", 574.560, 71.720],
    ["M9", 569.160, 71.720],
    ["M9", 563.760, 71.720],
    ["M9", 671.760, 71.720],
    ["M9", 666.360, 71.720],
    ["M9", 660.960, 71.720],
    ["M9", 23.760, 121.720],
    ["M9", 18.360, 121.720],
    ["M9", 12.960, 121.720],
    ["M9", 126.360, 121.720],
    ["M9", 120.960, 121.720],
    ["M9", 115.560, 121.720],
    ["M9", 223.560, 121.720],
    ["M9", 218.160, 121.720],
    ["M9", 212.760, 121.720],
    ["M9", 326.160, 121.720],
    ["M9", 320.760, 121.720],
    ["M9", 315.360, 121.720],
    ["M9", 423.360, 121.720],
    ["M9", 417.960, 121.720],
    ["M9", 412.560, 121.720],
    ["M9", 525.960, 121.720],
    ["M9", 520.560, 121.720],
    ["M9", 515.160, 121.720],
    ["M9", 623.160, 121.720],
    ["M9", 617.760, 121.720],
    ["M9", 612.360, 121.720],
    ["M9", 72.360, 171.720],
    ["M9", 66.960, 171.720],
    ["M9", 61.560, 171.720],
    ["M9", 174.960, 171.720],
    ["M9", 169.560, 171.720],
    ["M9", 164.160, 171.720],
    ["M9", 272.160, 171.720],
    ["M9", 266.760, 171.720],
    ["M9", 261.360, 171.720],
    ["M9", 374.760, 171.720],
    ["M9", 369.360, 171.720],
    ["M9", 363.960, 171.720],
    ["M9", 471.960, 171.720],
    ["M9", 466.560, 171.720],
    ["M9", 461.160, 171.720],
    ["M9", 574.560, 171.720],
    ["M9", 569.160, 171.720],
    ["M9", 563.760, 171.720],
    ["M9", 671.760, 171.720],
    ["M9", 666.360, 171.720],
    ["M9", 660.960, 171.720],
    ["M9", 23.760, 221.720],
    ["M9", 18.360, 221.720],
    ["M9", 12.960, 221.720],
    ["M9", 126.360, 221.720],
    ["M9", 120.960, 221.720],
    ["M9", 115.560, 221.720],
    ["M9", 223.560, 221.720],
    ["M9", 218.160, 221.720],
    ["M9", 212.760, 221.720],
    ["M9", 326.160, 221.720],
    ["M9", 320.760, 221.720],
    ["M9", 315.360, 221.720],
    ["M9", 423.360, 221.720],
    ["M9", 417.960, 221.720],
    ["M9", 412.560, 221.720],
    ["M9", 525.960, 221.720],
    ["M9", 520.560, 221.720],
    ["M9", 515.160, 221.720],
    ["M9", 623.160, 221.720],
    ["M9", 617.760, 221.720],
    ["M9", 612.360, 221.720],
    ["M9", 72.360, 271.720],
    ["M9", 66.960, 271.720],
    ["M9", 61.560, 271.720],
    ["M9", 174.960, 271.720],
    ["M9", 169.560, 271.720],
    ["M9", 164.160, 271.720],
    ["M9", 272.160, 271.720],
    ["M9", 266.760, 271.720],
    ["M9", 261.360, 271.720],
    ["M9", 374.760, 271.720],
    ["M9", 369.360, 271.720],
    ["M9", 363.960, 271.720],
    ["M9", 471.960, 271.720],
    ["M9", 466.560, 271.720],
    ["M9", 461.160, 271.720],
    ["M9", 574.560, 271.720],
    ["M9", 569.160, 271.720],
    ["M9", 563.760, 271.720],
    ["M9", 671.760, 271.720],
    ["M9", 666.360, 271.720],
    ["M9", 660.960, 271.720],
    ["M9", 23.760, 321.720],
    ["M9", 18.360, 321.720],
    ["M9", 12.960, 321.720],
    ["M9", 126.360, 321.720],
    ["M9", 120.960, 321.720],
    ["M9", 115.560, 321.720],
    ["M9", 223.560, 321.720],
    ["M9", 218.160, 321.720],
    ["M9", 212.760, 321.720],
    ["M9", 326.160, 321.720],
    ["M9", 320.760, 321.720],
    ["M9", 315.360, 321.720],
    ["M9", 423.360, 321.720],
    ["M9", 417.960, 321.720],
    ["M9", 412.560, 321.720],
    ["M9", 525.960, 321.720],
    ["M9", 520.560, 321.720],
    ["M9", 515.160, 321.720],
    ["M9", 623.160, 321.720],
    ["M9", 617.760, 321.720],
    ["M9", 612.360, 321.720],
]
sources.VSS = [
    ["M9", 75.060, 21.720],
    ["M9", 69.660, 21.720],
    ["M9", 64.260, 21.720],
    ["M9", 172.260, 21.720],
    ["M9", 166.860, 21.720],
    ["M9", 161.460, 21.720],
    ["M9", 274.860, 21.720],
    ["M9", 269.460, 21.720],
    ["M9", 264.060, 21.720],
    ["M9", 372.060, 21.720],
    ["M9", 366.660, 21.720],
    ["M9", 361.260, 21.720],
    ["M9", 474.660, 21.720],
    ["M9", 469.260, 21.720],
    ["M9", 463.860, 21.720],
    ["M9", 571.860, 21.720],
    ["M9", 566.460, 21.720],
    ["M9", 561.060, 21.720],
    ["M9", 674.460, 21.720],
    ["M9", 669.060, 21.720],
    ["M9", 663.660, 21.720],
    ["M9", 21.060, 71.720],
    ["M9", 15.660, 71.720],
    ["M9", 123.660, 71.720],
    ["M9", 118.260, 71.720],
    ["M9", 112.860, 71.720],
    ["M9", 226.260, 71.720],
    ["M9", 220.860, 71.720],
    ["M9", 215.460, 71.720],
    ["M9", 323.460, 71.720],
    ["M9", 318.060, 71.720],
    ["M9", 312.660, 71.720],
    ["M9", 426.060, 71.720],
    ["M9", 420.660, 71.720],
    ["M9", 415.260, 71.720],
    ["M9", 523.260, 71.720],
    ["M9", 517.860, 71.720],
    ["M9", 512.460, 71.720],
    ["M9", 625.860, 71.720],
    ["M9", 620.460, 71.720],
    ["M9", 615.060, 71.720],
    ["M9", 75.060, 121.720],
    ["M9", 69.660, 121.720],
    ["M9", 64.260, 121.720],
    ["M9", 172.260, 121.720],
    ["M9", 166.860, 121.720],
    ["M9", 161.460, 121.720],
    ["M9", 274.860, 121.720],
    ["M9", 269.460, 121.720],
    ["M9", 264.060, 121.720],
    ["M9", 372.060, 121.720],
    ["M9", 366.660, 121.720],
    ["M9", 361.260, 121.720],
    ["M9", 474.660, 121.720],
    ["M9", 469.260, 121.720],
    ["M9", 463.860, 121.720],
    ["M9", 571.860, 121.720],
    ["M9", 566.460, 121.720],
    ["M9", 561.060, 121.720],
    ["M9", 674.460, 121.720],
    ["M9", 669.060, 121.720],
    ["M9", 663.660, 121.720],
    ["M9", 21.060, 171.720],
    ["M9", 15.660, 171.720],
    ["M9", 123.660, 171.720],
    ["M9", 118.260, 171.720],
    ["M9", 112.860, 171.720],
    ["M9", 226.260, 171.720],
    ["M9", 220.860, 171.720],
    ["M9", 215.460, 171.720],
    ["M9", 323.460, 171.720],
    ["M9", 318.060, 171.720],
    ["M9", 312.660, 171.720],
    ["M9", 426.060, 171.720],
    ["M9", 420.660, 171.720],
    ["M9", 415.260, 171.720],
    ["M9", 523.260, 171.720],
    ["M9", 517.860, 171.720],
    ["M9", 512.460, 171.720],
    ["M9", 625.860, 171.720],
    ["M9", 620.460, 171.720],
    ["M9", 615.060, 171.720],
    ["M9", 75.060, 221.720],
    ["M9", 69.660, 221.720],
    ["M9", 64.260, 221.720],
    ["M9", 172.260, 221.720],
    ["M9", 166.860, 221.720],
    ["M9", 161.460, 221.720],
    ["M9", 274.860, 221.720],
    ["M9", 269.460, 221.720],
    ["M9", 264.060, 221.720],
    ["M9", 372.060, 221.720],
    ["M9", 366.660, 221.720],
    ["M9", 361.260, 221.720],
    ["M9", 474.660, 221.720],
    ["M9", 469.260, 221.720],
    ["M9", 463.860, 221.720],
    ["M9", 571.860, 221.720],
    ["M9", 566.460, 221.720],
    ["M9", 561.060, 221.720],
    ["M9", 674.460, 221.720],
    ["M9", 669.060, 221.720],
    ["M9", 663.660, 221.720],
    ["M9", 21.060, 271.720],
    ["M9", 15.660, 271.720],
    ["M9", 123.660, 271.720],
    ["M9", 118.260, 271.720],
    ["M9", 112.860, 271.720],
    ["M9", 226.260, 271.720],
    ["M9", 220.860, 271.720],
    ["M9", 215.460, 271.720],
    ["M9", 323.460, 271.720],
    ["M9", 318.060, 271.720],
    ["M9", 312.660, 271.720],
    ["M9", 426.060, 271.720],
    ["M9", 420.660, 271.720],
    ["M9", 415.260, 271.720],
    ["M9", 523.260, 271.720],
    ["M9", 517.860, 271.720],
    ["M9", 512.460, 271.720],
    ["M9", 625.860, 271.720],
    ["M9", 620.460, 271.720],
    ["M9", 615.060, 271.720],
    ["M9", 75.060, 321.720],
    ["M9", 69.660, 321.720],
    ["M9", 64.260, 321.720],
    ["M9", 172.260, 321.720],
    ["M9", 166.860, 321.720],
    ["M9", 161.460, 321.720],
    ["M9", 274.860, 321.720],
    ["M9", 269.460, 321.720],
    ["M9", 264.060, 321.720],
    ["M9", 372.060, 321.720],
    ["M9", 366.660, 321.720],
    ["M9", 361.260, 321.720],
    ["M9", 474.660, 321.720],
    ["M9", 469.260, 321.720],
    ["M9", 463.860, 321.720],
    ["M9", 571.860, 321.720],
    ["M9", 566.460, 321.720],
    ["M9", 561.060, 321.720],
    ["M9", 674.460, 321.720],
    ["M9", 669.060, 321.720],
    ["M9", 663.660, 321.720],
]
