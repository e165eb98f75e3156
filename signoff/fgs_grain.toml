# ===========================================================================
# fgs_grain.toml - sign-off configuration of the partition
# ===========================================================================

include = "signoff/fgs_grain.limits.toml"
design  = "designs/fgs_grain.json"

[files]
synth = "build/fgs_grain/synth.v"
def   = "build/fgs_grain/final.def"
gds   = "build/fgs_grain/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fgs_grain_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fgs_grain_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fgs_grain_capture.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Port budgets: the top's side of a pixel link or the admission flag takes
# 490 ps of the functional cycle (its register and 600 um of repeated wire),
# other ports half the cycle, and every port half the cycle in test
[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "stat_pic_ready"
modes     = ["func"]
output_ns = [0.0, 0.490]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[allow]]
what   = "unread_input"
names  = [
    "gauss_rdata[12]", "gauss_rdata[13]", "gauss_rdata[14]", "gauss_rdata[15]",
    "gauss_rdata[28]", "gauss_rdata[29]", "gauss_rdata[30]", "gauss_rdata[31]",
    "gauss_rdata[44]", "gauss_rdata[45]", "gauss_rdata[46]", "gauss_rdata[47]",
    "gauss_rdata[60]", "gauss_rdata[61]", "gauss_rdata[62]", "gauss_rdata[63]",
    "gauss_rdata[76]", "gauss_rdata[77]", "gauss_rdata[78]", "gauss_rdata[79]",
    "gauss_rdata[92]", "gauss_rdata[93]", "gauss_rdata[94]", "gauss_rdata[95]",
    "gauss_rdata[108]", "gauss_rdata[109]", "gauss_rdata[110]", "gauss_rdata[111]",
    "gauss_rdata[124]", "gauss_rdata[125]", "gauss_rdata[126]", "gauss_rdata[127]",
    "param_data[63]",
]
reason = "a Gaussian entry uses bits 16k+11:16k of its word, and bit 63 of every parameter word is reserved"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains in layout"

[power]
macro_mw.fakeram_256x128 = 4.0
