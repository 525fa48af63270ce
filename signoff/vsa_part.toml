# ----------------------------------------------------------------------
# vsa_part.toml: sign-off configuration of the hardened partition
# ----------------------------------------------------------------------

include = "signoff/vsa_part.limits.toml"
design  = "designs/vsa_part.json"

[files]
synth = "build/vsa_part/1_synth.v"
odb   = "build/vsa_part/7_final.odb"
gds   = "build/vsa_part/7_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vsa_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsa_part.shift.sdc"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# Scan is stitched after placement, so the RTL's scan ports are rewired
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement"

# ----------------------------------------------------------------------
# Port budgets, moved once from the flat run
# ----------------------------------------------------------------------

# The loosest maximum of each direction stands for every port, and each
# group's own entry below holds it to its moved budget. The minimum
# allows 300 ps of skew between the two trees plus OCV, so the partition
# pads its side.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.35, 3.10]
output_ns = [-0.35, 3.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [-0.35, 3.55]

[[timing.port]]
name      = "ctl_*"
modes     = ["func"]
input_ns  = [-0.35, 3.55]

[[timing.port]]
name      = "dr_req"
modes     = ["func"]
input_ns  = [-0.35, 3.70]

[[timing.port]]
name      = "dr_credit"
modes     = ["func"]
input_ns  = [-0.35, 3.70]

[[timing.port]]
name      = "dr_valid"
modes     = ["func"]
output_ns = [-0.35, 4.85]

[[timing.port]]
name      = "dr_last"
modes     = ["func"]
output_ns = [-0.35, 4.85]

[[timing.port]]
name      = "dr_data*"
modes     = ["func"]
output_ns = [-0.35, 4.85]

[[timing.port]]
name      = "cfg_valid"
modes     = ["func"]
input_ns  = [-0.35, 3.65]

[[timing.port]]
name      = "cfg_write"
modes     = ["func"]
input_ns  = [-0.35, 3.65]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["func"]
input_ns  = [-0.35, 3.65]

[[timing.port]]
name      = "cfg_wdata*"
modes     = ["func"]
input_ns  = [-0.35, 3.65]

[[timing.port]]
name      = "cfg_rvalid"
modes     = ["func"]
output_ns = [-0.35, 4.25]

[[timing.port]]
name      = "cfg_rdata*"
modes     = ["func"]
output_ns = [-0.35, 4.25]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.35, 4.40]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [-0.35, 4.40]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [-0.35, 4.40]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.35, 4.85]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.35, 10.0]
output_ns = [-0.35, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
