# ----------------------------------------------------------------------
# common.tcl: OpenROAD libraries, corners and routing setup
# ----------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram

set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

# A checkpoint carries its own technology and cells.
if {![info exists ::env(IN_DB)]} {
  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

# Setup is closed at slow, hold at slow and fast. A session that writes a
# timing view loads one corner only.
set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast typ}}]

set cell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
set sram_views {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}

# The standard cells' timing views are the flow platform's, which the
# sign-off reads: the kit's own Liberty is a later revision (0.1.4
# against 0.1.3). On the routed top of run top-route-2, with the
# sign-off's capacitance factors, the kit's views gave -0.599 ns of slow
# setup and the platform's -0.498 ns, the sign-off's figure. The SRAMs
# keep the kit's views, which equal the sign-off's copies; the
# platform's state their outputs' max_capacitance in farads under a
# unit of pF (6.4e-14), which stops the repair (RSZ-0169). Synthesis
# keeps the kit's slow view for mapping.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $lib_dir/[dict get $cell_views $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
  }
  set extra_libs EXTRA_LIBS_[string toupper $corner]
  foreach lib [expr {[info exists ::env($extra_libs)] ? $::env($extra_libs) : {}}] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# A stage starts from the netlist or from the previous checkpoint.
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Clock gates are instantiated by hand, antenna diodes and fill are placed
# by their own steps, and the double-drive reset flop has no scan twin.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------------

# Per-layer values of the platform's correlation, in kohm and pF per um,
# with the capacitance raised 1.85 times. Over the 401 signal nets of
# more than 300 um in the top's routed trial (run top-route-2), the
# kit's pattern-rule extraction read 1.89 times the wire capacitance of
# the global-route estimate (median; 1.09 at the tenth percentile, 2.54
# at the ninetieth), and both levels lost 1.3 to 3.5 ns of setup from
# global route to the routed database, on small gates that the repair
# had left on long wires. TopMetal1 takes its LEF values, raised alike.
# The placement estimate takes 0.30 fF/um, as the extraction gives long
# nets. Clock wires keep the platform's values.
#
# The sign-off extracts the slow corner with 1.12 times the nominal
# capacitance and the fast corner with 0.88 times (the C_UNIT of its
# SPEFs; 'signoff help timing', corners and parasitics: about 11% from
# nominal). The flow read one nominal SPEF at every corner until run
# top-route-2, whose final report gave +0.064 ns of slow setup where the
# sign-off gave -0.498 ns on the same wires: a21oi_2 u_bcast/_1111_ saw
# 0.301 pF against 0.337 pF. Each corner's estimate and each corner's
# reading of an extracted SPEF now take the sign-off's factor.
set cap_scale {slow 1.12 fast 0.88 typ 1.0}

foreach corner $corner_names {
  set k [dict get $cap_scale $corner]
  foreach {layer ohms farads} {
    Metal1    8.54576E-03 1e-10
    Metal2    2.53519E-03 3.13E-04
    Metal3    1.54329E-03 3.38E-04
    Metal4    6.31424E-04 3.08E-04
    Metal5    6.84051E-04 1.59E-04
    TopMetal1 1.28049E-05 2.05E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $k}]
  }
  foreach {via ohms} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -corner $corner -via $via -resistance $ohms
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {3.0E-04 * $k}]
  set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $k}]
}

# Reads an extracted SPEF at every loaded corner, each through a copy
# whose C_UNIT carries the corner's factor of cap_scale. A SPEF without
# a C_UNIT line stops the stage.
proc read_corner_spef {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
    utl::error FLW 5 "$spef has no C_UNIT line"
  }
  set nominal [string range $text {*}$value]
  set unit [string range $text {*}$unit]
  # The scaled copies go to a folder of this session's own, so that two
  # sessions reading one SPEF never share a copy.
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    spef_[pid]_[clock microseconds]]
  file mkdir $scratch
  foreach corner $::corner_names {
    set k [dict get $::cap_scale $corner]
    set copy [file join $scratch [file tail [file rootname $spef]].$corner.spef]
    set handle [open $copy w]
    puts -nonewline $handle [string replace $text {*}$line "*C_UNIT [expr {$nominal * $k}] $unit"]
    close $handle
    read_spef -corner $corner $copy
    file delete $copy
  }
  file delete -force $scratch
  utl::report "read $spef at [join $::corner_names {, }] with capacitance factors [join [lmap c $::corner_names {dict get $::cap_scale $c}] {, }]"
}

# ----------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------

# Signal layers and global-route capacity. Crowded Metal2 pin access
# slows the detailed router, so the global router leaves most of Metal2
# and half of Metal3 to it.
proc routing_layers {} {
  set top [expr {[info exists ::env(TOP_SIGNAL_LAYER)] ? $::env(TOP_SIGNAL_LAYER) : "Metal5"}]
  set_routing_layers -signal Metal2-$top -clock Metal2-$top
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top 0.15
}

# Tracks on the cell grid: 0.48 um across and 0.42 um up on Metal1 to
# Metal5. The thick top metals keep the pitches of the technology LEF.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Reads a constraint file and stops on any object that it names but that
# the design lacks, which the timer reports only as a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $text]
  if {$unmatched} {
    utl::error FLW 2 "$sdc names $unmatched objects that the design lacks"
  }
}

# Stops on any timing endpoint without a constraint.
proc check_constrained {report} {
  utl::teeStringBegin
  report_checks -unconstrained -path_delay max -format end -group_path_count 20
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock
  set text [utl::teeStringEnd]
  set handle [open $report a]
  puts $handle $text
  close $handle
  if {[regexp -line {Warning: There (is|are) \d+ unconstrained endpoints?} $text]
      || [regexp -line {unclocked register|no clock|unconstrained endpoint} $text]} {
    utl::error FLW 3 "unconstrained endpoints or unclocked registers, see $report"
  }
}

# Every supply pin of every instance must be on a net.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 4 "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
}

# A checkpoint already has its tracks.
if {[info exists ::env(IN_DB)]} {
  routing_layers
}
