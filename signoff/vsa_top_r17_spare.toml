# ----------------------------------------------------------------------
# vsa_top_r17_spare.toml: sign-off of release 1.7's top with spare cells
# ----------------------------------------------------------------------

include  = "signoff/vsa_top.limits.toml"
name     = "vsa_top_r17_spare"
design   = "designs/vsa_top_r17.json"
patience = 4

[files]
synth = "build/vsa_top_r17/1_synth.v"
odb   = "build/vsa_top_r17_spare/8_spare.odb"
gds   = "build/vsa_top_r17_spare/8_spare.gds"

# Spare cells on release 1.7's routed top (specification, section 12).
# The spare flops have a clock pin, tied low, so the clock_tree comparison
# counts them as sinks.
[frozen]
start  = "build/vsa_top_r17/7_final.odb"
keep   = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "the spare flops' clock pins are tied low, and the clock_tree comparison counts every cell with a clock pin as a sink (specification, section 12.4)"

[[mode]]
name = "func"
sdc  = ["constraints/vsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsa_top.shift.sdc"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/vsa_top_r17/src/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/vsa_top_r17/src/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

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
to     = ["u_ahb.access_valid", "u_ahb.capture_new"]
reason = "address-phase flags cleared by the rst_n pin; the bus is idle while rst_n is low, so D is 0 at release"

# Both resets are asserted at their pins at once and released through a
# two-stage synchronizer of their own clock (specification, section 10.2).
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "rst_n released to clk through u_rst_core"

[[crossing]]
scheme = "reset"
from   = ["fl_rst_n"]
to     = ["u_rst_link.stage1", "u_rst_link.stage2"]
reason = "fl_rst_n released to fl_clk through u_rst_link"

# The intake FIFO between fl_clk and clk: Gray write and read pointers,
# the start toggle, the two-bit Gray tag-acknowledge count and the live
# flags, each through a two-stage synchronizer (specification, section
# 3.4). Release 1.7's Gray write pointer is registered from the binary
# one an edge later, so synthesis no longer merges its top bit into
# write_ptr[3], which release 1.6 listed here. The read pointer's
# synchronizer is cleared while the reader is not live.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_intake.ack_gray", "u_intake.read_gray", "u_intake.reader_running",
            "u_intake.start_toggle", "u_intake.u_writer_live.d", "u_intake.write_gray",
            "u_intake.link_alive"]
gated_by = ["u_intake.reader_live"]
reason   = "Gray pointers, start toggle, Gray acknowledge count and live flags of the intake FIFO"

# FIFO words are written in fl_clk and held until the synchronized write
# pointer shows them to clk.
[[crossing]]
scheme = "qualified"
from   = ["u_intake.g_entry[*].word_q"]
to     = ["u_intake.link_error", "u_intake.ring_commit", "u_intake.ring_data", "u_intake.word_index"]
reason = "intake FIFO words, read only behind the synchronized write pointer"

# AHB-Lite inputs that the slave has no use for (interface definition,
# sections 3.2 and 4): offsets come from haddr[15:0], the registers hold
# at most 16 bits of hwdata, hburst, hprot and hmastlock are ignored, and
# every transfer is taken as single, so htrans[1] alone tells an access.
[[allow]]
what   = "unread_input"
names  = ["haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
          "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
          "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite inputs that the register map and the single-transfer slave leave unused"

# Targets of the spare stage (specification, sections 12.5 and 14.4):
# 19 counted spares and at most 8 tie cells in each cluster, and at most
# 8 tie nets, for the 44 clusters that the stage plans on release 1.7's
# top (37 on release 1.5's gave 999 and 296)
[[goal]]
figure = "cells_added"
max    = 1188

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 352
