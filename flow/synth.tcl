# ----------------------------------------------------------------------
# synth.tcl: Yosys synthesis of the partition or the top
# ----------------------------------------------------------------------

yosys -import

set design $::env(DESIGN)
set out    $::env(STAGE_DIR)

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib     $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# ----------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $cell_lib

set stat_libs [list -liberty $cell_lib]
foreach master $sram_masters {
  set sram_lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -lib $sram_lib
  lappend stat_libs -liberty $sram_lib
}

# The top sees the hardened partition as a black box.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
if {$design ne "vsa_part"} {
  lappend slang_args --blackboxed-module vsa_part
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Units keep their own hierarchy so that the floorplan finds their cells by
# instance path. Wrappers are dissolved into the unit around them.
set wrappers {vsa_sram_* vsa_clkgate* vsa_sync* vsa_rst_sync*}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set unit [expr {$module ne $design}]
  foreach pattern $wrappers {
    if {[string match $pattern $module]} { set unit 0 }
  }
  if {$unit} { setattr -mod -set keep_hierarchy 1 $module }
}

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# The top skips the generic ABC pass, which turns its 32- and 34-bit
# adders into ripple chains that miss the cycle across the die.
set generic_args {}
if {$design ne "vsa_part"} {
  lappend generic_args -noabc
}
synth -flatten -top $design -run :fine
opt -purge
synth -flatten {*}$generic_args -top $design -run fine:check
chformal -remove
delete t:\$print

# Flops take the name of the register they drive, so that scan, placement
# and timing reports can find them.
yosys rename -wire t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------
# Mapping at the slow corner
# ----------------------------------------------------------------------

set dont_use {}
foreach pattern {
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dlygate*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
} {
  lappend dont_use -dont_use $pattern
}

techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# Delay mapping with area recovery. Its buffers are removed at the floorplan.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------
# Checks, reports and netlist
# ----------------------------------------------------------------------

check -assert -mapped
tee -o $out/reports/1_synth.rpt stat -top $design {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
