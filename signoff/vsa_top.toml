# ----------------------------------------------------------------------
# vsa_top.toml: sign-off configuration of the assembler top
# ----------------------------------------------------------------------

include  = "signoff/vsa_top.limits.toml"
design   = "designs/vsa_top.json"
patience = 4

[files]
synth = "build/vsa_top/1_synth.v"
odb   = "build/vsa_top/7_final.odb"
gds   = "build/vsa_top/7_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsa_top.shift.sdc"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "vsa_part"
lef  = "build/vsa_part/views/vsa_part.lef"
gds  = "build/vsa_part/7_final.gds"
lib  = { slow = "build/vsa_part/views/vsa_part_slow.lib", typical = "build/vsa_part/views/vsa_part_typ.lib", fast = "build/vsa_part/views/vsa_part_fast.lib" }

# Scan ports keep a budget in the functional mode too, where they reach
# the scan inputs of the first flops with scan_en held low
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement"

# Quadrature encoder pins from outside the chip
[[crossing]]
scheme = "synchroniser"
from   = ["enc_a", "enc_b"]
reason = "asynchronous encoder inputs, each through two flip-flops"

# The AHB slave's address-phase flags are cleared by the rst_n pin, not
# by the synchronized reset, so that an access made just after rst_n rises
# is kept (interface definition, section 3.2). The master keeps the bus
# idle while rst_n is low, so the flags' D input is 0 when the pin
# releases them, and their release cannot be metastable.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_ahb.capture_valid", "u_ahb.capture_new"]
reason = "address-phase flags cleared by the rst_n pin; the bus is idle while rst_n is low, so D is 0 at release"
