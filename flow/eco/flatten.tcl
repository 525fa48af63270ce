# ----------------------------------------------------------------------
# flatten.tcl: flat JSON netlist of a synthesized top
# ----------------------------------------------------------------------

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_liberty -lib $::env(PART_LIB)
read_verilog $::env(NETLIST)
hierarchy -check -top vsa_top
flatten
opt_clean
write_json $::env(JSON)
