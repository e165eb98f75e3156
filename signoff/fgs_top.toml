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
    ["M9", 23.760, 20.640],
    ["M9", 18.360, 20.640],
    ["M9", 12.960, 20.640],
    ["M9", 120.960, 20.640],
    ["M9", 115.560, 20.640],
    ["M9", 110.160, 20.640],
    ["M9", 223.560, 20.640],
    ["M9", 218.160, 20.640],
    ["M9", 212.760, 20.640],
    ["M9", 320.760, 20.640],
    ["M9", 315.360, 20.640],
    ["M9", 309.960, 20.640],
    ["M9", 423.360, 20.640],
    ["M9", 417.960, 20.640],
    ["M9", 412.560, 20.640],
    ["M9", 520.560, 20.640],
    ["M9", 515.160, 20.640],
    ["M9", 509.760, 20.640],
    ["M9", 623.160, 20.640],
    ["M9", 617.760, 20.640],
    ["M9", 612.360, 20.640],
    ["M9", 72.360, 70.640],
    ["M9", 66.960, 70.640],
    ["M9", 61.560, 70.640],
    ["M9", 169.560, 70.640],
    ["M9", 164.160, 70.640],
    ["M9", 158.760, 70.640],
    ["M9", 272.160, 70.640],
    ["M9", 266.760, 70.640],
    ["M9", 261.360, 70.640],
    ["M9", 369.360, 70.640],
    ["M9", 363.960, 70.640],
    ["M9", 358.560, 70.640],
    ["M9", 471.960, 70.640],
    ["M9", 466.560, 70.640],
    ["M9", 461.160, 70.640],
    ["M9", 569.160, 70.640],
    ["M9", 563.760, 70.640],
    ["M9", 558.360, 70.640],
    ["M9", 671.760, 70.640],
    ["M9", 666.360, 70.640],
    ["M9", 660.960, 70.640],
    ["M9", 23.760, 120.640],
    ["M9", 18.360, 120.640],
    ["M9", 12.960, 120.640],
    ["M9", 120.960, 120.640],
    ["M9", 115.560, 120.640],
    ["M9", 110.160, 120.640],
    ["M9", 223.560, 120.640],
    ["M9", 218.160, 120.640],
    ["M9", 212.760, 120.640],
    ["M9", 320.760, 120.640],
    ["M9", 315.360, 120.640],
    ["M9", 309.960, 120.640],
    ["M9", 423.360, 120.640],
    ["M9", 417.960, 120.640],
    ["M9", 412.560, 120.640],
    ["M9", 520.560, 120.640],
    ["M9", 515.160, 120.640],
    ["M9", 509.760, 120.640],
    ["M9", 623.160, 120.640],
    ["M9", 617.760, 120.640],
    ["M9", 612.360, 120.640],
    ["M9", 72.360, 170.640],
    ["M9", 66.960, 170.640],
    ["M9", 61.560, 170.640],
    ["M9", 169.560, 170.640],
    ["M9", 164.160, 170.640],
    ["M9", 158.760, 170.640],
    ["M9", 272.160, 170.640],
    ["M9", 266.760, 170.640],
    ["M9", 261.360, 170.640],
    ["M9", 369.360, 170.640],
    ["M9", 363.960, 170.640],
    ["M9", 358.560, 170.640],
    ["M9", 471.960, 170.640],
    ["M9", 466.560, 170.640],
    ["M9", 461.160, 170.640],
    ["M9", 569.160, 170.640],
    ["M9", 563.760, 170.640],
    ["M9", 558.360, 170.640],
    ["M9", 671.760, 170.640],
    ["M9", 666.360, 170.640],
    ["M9", 660.960, 170.640],
    ["M9", 23.760, 220.640],
    ["M9", 18.360, 220.640],
    ["M9", 12.960, 220.640],
    ["M9", 120.960, 220.640],
    ["M9", 115.560, 220.640],
    ["M9", 110.160, 220.640],
    ["M9", 223.560, 220.640],
    ["M9", 218.160, 220.640],
    ["M9", 212.760, 220.640],
    ["M9", 320.760, 220.640],
    ["M9", 315.360, 220.640],
    ["M9", 309.960, 220.640],
    ["M9", 423.360, 220.640],
    ["M9", 417.960, 220.640],
    ["M9", 412.560, 220.640],
    ["M9", 520.560, 220.640],
    ["M9", 515.160, 220.640],
    ["M9", 509.760, 220.640],
    ["M9", 623.160, 220.640],
    ["M9", 617.760, 220.640],
    ["M9", 612.360, 220.640],
    ["M9", 72.360, 270.640],
    ["M9", 66.960, 270.640],
    ["M9", 61.560, 270.640],
    ["M9", 169.560, 270.640],
    ["M9", 164.160, 270.640],
    ["M9", 158.760, 270.640],
    ["M9", 272.160, 270.640],
    ["M9", 266.760, 270.640],
    ["M9", 261.360, 270.640],
    ["M9", 369.360, 270.640],
    ["M9", 363.960, 270.640],
    ["M9", 358.560, 270.640],
    ["M9", 471.960, 270.640],
    ["M9", 466.560, 270.640],
    ["M9", 461.160, 270.640],
    ["M9", 569.160, 270.640],
    ["M9", 563.760, 270.640],
    ["M9", 558.360, 270.640],
    ["M9", 671.760, 270.640],
    ["M9", 666.360, 270.640],
    ["M9", 660.960, 270.640],
    ["M9", 23.760, 320.640],
    ["M9", 18.360, 320.640],
    ["M9", 12.960, 320.640],
    ["M9", 120.960, 320.640],
    ["M9", 115.560, 320.640],
    ["M9", 110.160, 320.640],
    ["M9", 223.560, 320.640],
    ["M9", 218.160, 320.640],
    ["M9", 212.760, 320.640],
    ["M9", 320.760, 320.640],
    ["M9", 315.360, 320.640],
    ["M9", 309.960, 320.640],
    ["M9", 423.360, 320.640],
    ["M9", 417.960, 320.640],
    ["M9", 412.560, 320.640],
    ["M9", 520.560, 320.640],
    ["M9", 515.160, 320.640],
    ["M9", 509.760, 320.640],
    ["M9", 623.160, 320.640],
    ["M9", 617.760, 320.640],
    ["M9", 612.360, 320.640],
]
sources.VSS = [
    ["M9", 69.660, 20.640],
    ["M9", 64.260, 20.640],
    ["M9", 58.860, 20.640],
    ["M9", 172.260, 20.640],
    ["M9", 166.860, 20.640],
    ["M9", 161.460, 20.640],
    ["M9", 269.460, 20.640],
    ["M9", 264.060, 20.640],
    ["M9", 258.660, 20.640],
    ["M9", 372.060, 20.640],
    ["M9", 366.660, 20.640],
    ["M9", 361.260, 20.640],
    ["M9", 469.260, 20.640],
    ["M9", 463.860, 20.640],
    ["M9", 458.460, 20.640],
    ["M9", 571.860, 20.640],
    ["M9", 566.460, 20.640],
    ["M9", 561.060, 20.640],
    ["M9", 669.060, 20.640],
    ["M9", 663.660, 20.640],
    ["M9", 21.060, 70.640],
    ["M9", 15.660, 70.640],
    ["M9", 10.260, 70.640],
    ["M9", 123.660, 70.640],
    ["M9", 118.260, 70.640],
    ["M9", 112.860, 70.640],
    ["M9", 220.860, 70.640],
    ["M9", 215.460, 70.640],
    ["M9", 210.060, 70.640],
    ["M9", 323.460, 70.640],
    ["M9", 318.060, 70.640],
    ["M9", 312.660, 70.640],
    ["M9", 420.660, 70.640],
    ["M9", 415.260, 70.640],
    ["M9", 409.860, 70.640],
    ["M9", 523.260, 70.640],
    ["M9", 517.860, 70.640],
    ["M9", 512.460, 70.640],
    ["M9", 620.460, 70.640],
    ["M9", 615.060, 70.640],
    ["M9", 609.660, 70.640],
    ["M9", 69.660, 120.640],
    ["M9", 64.260, 120.640],
    ["M9", 58.860, 120.640],
    ["M9", 172.260, 120.640],
    ["M9", 166.860, 120.640],
    ["M9", 161.460, 120.640],
    ["M9", 269.460, 120.640],
    ["M9", 264.060, 120.640],
    ["M9", 258.660, 120.640],
    ["M9", 372.060, 120.640],
    ["M9", 366.660, 120.640],
    ["M9", 361.260, 120.640],
    ["M9", 469.260, 120.640],
    ["M9", 463.860, 120.640],
    ["M9", 458.460, 120.640],
    ["M9", 571.860, 120.640],
    ["M9", 566.460, 120.640],
    ["M9", 561.060, 120.640],
    ["M9", 669.060, 120.640],
    ["M9", 663.660, 120.640],
    ["M9", 21.060, 170.640],
    ["M9", 15.660, 170.640],
    ["M9", 10.260, 170.640],
    ["M9", 123.660, 170.640],
    ["M9", 118.260, 170.640],
    ["M9", 112.860, 170.640],
    ["M9", 220.860, 170.640],
    ["M9", 215.460, 170.640],
    ["M9", 210.060, 170.640],
    ["M9", 323.460, 170.640],
    ["M9", 318.060, 170.640],
    ["M9", 312.660, 170.640],
    ["M9", 420.660, 170.640],
    ["M9", 415.260, 170.640],
    ["M9", 409.860, 170.640],
    ["M9", 523.260, 170.640],
    ["M9", 517.860, 170.640],
    ["M9", 512.460, 170.640],
    ["M9", 620.460, 170.640],
    ["M9", 615.060, 170.640],
    ["M9", 609.660, 170.640],
    ["M9", 69.660, 220.640],
    ["M9", 64.260, 220.640],
    ["M9", 58.860, 220.640],
    ["M9", 172.260, 220.640],
    ["M9", 166.860, 220.640],
    ["M9", 161.460, 220.640],
    ["M9", 269.460, 220.640],
    ["M9", 264.060, 220.640],
    ["M9", 258.660, 220.640],
    ["M9", 372.060, 220.640],
    ["M9", 366.660, 220.640],
    ["M9", 361.260, 220.640],
    ["M9", 469.260, 220.640],
    ["M9", 463.860, 220.640],
    ["M9", 458.460, 220.640],
    ["M9", 571.860, 220.640],
    ["M9", 566.460, 220.640],
    ["M9", 561.060, 220.640],
    ["M9", 669.060, 220.640],
    ["M9", 663.660, 220.640],
    ["M9", 21.060, 270.640],
    ["M9", 15.660, 270.640],
    ["M9", 10.260, 270.640],
    ["M9", 123.660, 270.640],
    ["M9", 118.260, 270.640],
    ["M9", 112.860, 270.640],
    ["M9", 220.860, 270.640],
    ["M9", 215.460, 270.640],
    ["M9", 210.060, 270.640],
    ["M9", 323.460, 270.640],
    ["M9", 318.060, 270.640],
    ["M9", 312.660, 270.640],
    ["M9", 420.660, 270.640],
    ["M9", 415.260, 270.640],
    ["M9", 409.860, 270.640],
    ["M9", 523.260, 270.640],
    ["M9", 517.860, 270.640],
    ["M9", 512.460, 270.640],
    ["M9", 620.460, 270.640],
    ["M9", 615.060, 270.640],
    ["M9", 609.660, 270.640],
    ["M9", 69.660, 320.640],
    ["M9", 64.260, 320.640],
    ["M9", 58.860, 320.640],
    ["M9", 172.260, 320.640],
    ["M9", 166.860, 320.640],
    ["M9", 161.460, 320.640],
    ["M9", 269.460, 320.640],
    ["M9", 264.060, 320.640],
    ["M9", 258.660, 320.640],
    ["M9", 372.060, 320.640],
    ["M9", 366.660, 320.640],
    ["M9", 361.260, 320.640],
    ["M9", 469.260, 320.640],
    ["M9", 463.860, 320.640],
    ["M9", 458.460, 320.640],
    ["M9", 571.860, 320.640],
    ["M9", 566.460, 320.640],
    ["M9", 561.060, 320.640],
    ["M9", 669.060, 320.640],
    ["M9", 663.660, 320.640],
]
