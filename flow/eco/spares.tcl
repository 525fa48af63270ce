# ----------------------------------------------------------------------
# spares.tcl: spare cell clusters on the ECO 1 top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/eco/eco_lib.tcl
set ::clock_tree_built 1

set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set report $::env(REPORT)
set phase  $::env(PHASE)
if {$phase ni {edit final}} {
  utl::error FLW 101 "PHASE must be edit or final, not '$phase'"
}

# One cluster, in placement order: kind and count
set cluster_kinds {
  sdfrbpq_1     2
  buf_8         1
  mux2_1        1
  dlygate4sd3_1 1
  buf_4         1
  xor2_1        1
  xnor2_1       1
  a21o_1        1
  and2_1        1
  or2_1         1
  a21oi_1       1
  o21ai_1       1
  nand2_1       2
  nor2_1        2
  inv_1         2
  antennanp     2
}
set tie_loads 8

# ----------------------------------------------------------------------
# Edit phase
# ----------------------------------------------------------------------

if {$phase eq "edit"} {
file delete $report
set eco_cells {}

# The spares go into a routed top's final database. A top released before
# the stage must rebuild the same from its commit, and its DEF is held to
# the released MD5. A top that the same run has just built is not.
set start_def $::env(START_DEF)
set start_md5 [lindex [exec md5sum $start_def] 0]
if {$::env(START_MD5) eq "same_run"} {
  utl::report "start DEF MD5 $start_md5, built in the same run"
} elseif {$start_md5 ne $::env(START_MD5)} {
  utl::error FLW 107 "$start_def has MD5 $start_md5, not the released start's $::env(START_MD5)"
}
set start_places {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------

# Logic cells of the top by query: standard cells other than fill, decap,
# diodes and ties. The AHB register file is found as the registers of
# CTRL, the window registers and the error counters.
set register_file {enable reverse zero close_request bin_width* hysteresis* encoder_errors* link_errors*}
set handle [open $stage/8_spare_cells.txt w]
set file_x 0.0
set file_y 0.0
set file_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} continue
  lassign [centre $inst] x y
  puts $handle "$x $y"
  if {![$master isSequential] || ![regexp {^u_ahb/([a-z_]+)} [$inst getName] -> register]} continue
  foreach pattern $register_file {
    if {[string match $pattern $register]} {
      set file_x [expr {$file_x + $x}]
      set file_y [expr {$file_y + $y}]
      incr file_registers
      break
    }
  }
}
close $handle
if {!$file_registers} { utl::error FLW 140 "no register of the AHB register file found" }

# Two clusters stand either side of the register file's centroid, across
# or along the rows, whichever keeps both in a free area, because a fix
# there can need more than one cluster's a21o and mux.
set file_x [expr {$file_x / $file_registers}]
set file_y [expr {$file_y / $file_registers}]
set free_areas [free_areas]
set keep_outs [keep_outs]
set fixed {}
foreach {dx dy} {40.0 0.0 0.0 40.0} {
  set pair [list [expr {$file_x - $dx}] [expr {$file_y - $dy}] [expr {$file_x + $dx}] [expr {$file_y + $dy}]]
  set free 1
  foreach {x y} $pair {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    if {![usable $x $y $x $y]} { set free 0 }
  }
  if {$free} { set fixed $pair; break }
}
if {![llength $fixed]} { utl::error FLW 144 "no free pair of sites beside the register file" }
set handle [open $stage/8_spare_areas.txt w]
foreach {x y} $fixed { puts $handle [format "FIXED %.2f %.2f" $x $y] }
foreach {x0 y0 x1 y1} $free_areas {
  puts $handle "AREA [join [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]]"
}
foreach box $keep_outs {
  puts $handle "FENCE [join [lmap value $box {ord::dbu_to_microns $value}]]"
}
close $handle

# Sites are planned 25 um inside the 200 um reach, for the spread of a
# cluster's cells around its site.
set plan_radius 175.0
utl::report [exec python3 $::env(SCRIPTS_DIR)/spare_clusters.py plan $stage/8_spare_cells.txt \
  $stage/8_spare_areas.txt $plan_radius $stage/8_spare_sites.txt]
set handle [open $stage/8_spare_sites.txt]
set sites [split [string trim [read $handle]] "\n"]
close $handle

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# Each spare takes the nearest fill run whose sites keep its pins clear
# of other nets' Metal1 and Metal2 wires, searched out to 150 um from its
# site. A wire within 0.4 um of a pin across the tracks leaves no room
# for an access via's landing and its spacing, and the held-net route
# then left 30 spacing markers at such pins.
# The inputs that flank an output (bridged_pins in eco_lib.tcl) keep the
# same clearance from other nets' Metal3 too: in run release-9 the tie
# route of nor2_1 spare_c06_nor2_1_a, under a clock net's Metal3 along
# its pin row, and of a21oi_1 spare_c25_a21oi_1_a ran Metal2 across the
# open Y between the inputs, and the stage stopped (3 shorts against the
# covers).
set obstacles [wire_obstacles {} upper_obstacles]
set pin_clearance {0.4 0.2}
set fill_rows [fill_index]
set fill_removed 0
set letters {a b c d e f g h i j k l m n o p}

# Within each reach a cell with bridged inputs takes a site with Metal3
# room over them where one exists, and otherwise a site with the Metal1
# and Metal2 clearance alone, which is counted: with Metal3 room demanded
# at every reach, c34's nand2_1 found no site within 150 um of its
# cluster's site near the ring SRAMs (first trial of this rule, on run
# top-route-14's database).
set relaxed_spares {}
proc place_near {cell x y} {
  foreach reach {30.0 60.0 90.0 120.0 150.0} {
    foreach ::upper_check {1 0} {
      set spot [free_spot [$cell getMaster] $x $y $reach]
      if {![llength $spot]} continue
      set bridged [llength [bridged_pins [$cell getMaster]]]
      if {$bridged && !$::upper_check} { lappend ::relaxed_spares [$cell getName] }
      set ::upper_check 1
      return [place_at $cell $spot]
    }
  }
  set ::upper_check 1
  utl::error FLW 141 "no free run for [$cell getName] within 150 um of ($x, $y)"
}

set clusters {}
set number 0
proc place_clusters {sites} {
  foreach site $sites {
    incr ::number
    lassign $site x y
    set name [format c%02d $::number]
    set members {}
    foreach {kind count} $::cluster_kinds {
      for {set index 0} {$index < $count} {incr index} {
        set cell [new_cell sg13g2_$kind spare_${name}_${kind}_[lindex $::letters $index]]
        incr ::fill_removed [place_near $cell $x $y]
        lappend members $cell
      }
    }
    dict set ::clusters $name [list $x $y $members]
  }
}
proc write_placed {path} {
  set handle [open $path w]
  dict for {name cluster} $::clusters {
    foreach cell [lindex $cluster 2] {
      regexp {^spare_c\d+_(.*)_[a-z]$} [$cell getName] -> kind
      puts $handle "$name $kind [join [centre $cell]]"
    }
  }
  close $handle
}
place_clusters $sites

# A cluster's cells can spread further from its site than the plan's
# 25 um: on release 1.7's top one spare of c25 stood 67 um south of its
# site, and one logic cell at the notch was left 202.7 um from a full
# cluster.
# The cluster nearest to serving such a cell then moves its spare of each
# kind that lies beyond 200 um of the cell (the nearer one, for a kind
# with two) to a free run near the midpoint of its site and the cell, and
# the reach is judged again, up to three rounds. A new cluster at the
# notch found no room for its scan flops in trials, and an added spare
# would break the cluster list (specification, section 12.1).
set kinds [join [dict keys $cluster_kinds] ,]
set moved_spares 0
for {set round 1} {1} {incr round} {
  write_placed $stage/8_spare_placed.txt
  file delete $stage/8_spare_unreached.txt
  if {![catch {exec python3 $::env(SCRIPTS_DIR)/spare_clusters.py verify $stage/8_spare_cells.txt \
    $stage/8_spare_placed.txt $kinds 200 $stage/8_spare_unreached.txt} line]} break
  if {![file exists $stage/8_spare_unreached.txt] || ![file size $stage/8_spare_unreached.txt]} {
    utl::error FLW 145 "reach of the spare clusters not judged: $line"
  }
  if {$round > 3} {
    utl::error FLW 146 "spare clusters out of reach after three rounds of moves: $line"
  }
  utl::report "spare reach, round $round: [lindex [split $line "\n"] 0]"
  set handle [open $stage/8_spare_unreached.txt]
  set unreached [split [string trim [read $handle]] "\n"]
  close $handle
  set served {}
  foreach entry $unreached {
    if {[llength $entry] != 4} { utl::error FLW 148 "unparsed line of 8_spare_unreached.txt: '$entry'" }
    lassign $entry x y name far_kinds
    lassign [dict get $clusters $name] site_x site_y members
    # One move serves every cell of the same cluster and kind a round
    foreach kind [split $far_kinds ,] {
      if {[dict exists $served $name,$kind]} continue
      dict set served $name,$kind 1
      set nearest ""
      foreach cell $members {
        if {![regexp "^spare_${name}_${kind}_\[a-z\]\$" [$cell getName]]} continue
        lassign [centre $cell] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $cell $distance] }
      }
      if {$nearest eq ""} { utl::error FLW 149 "cluster $name has no $kind" }
      set cell [lindex $nearest 0]
      set from [centre $cell]
      incr fill_removed [place_near $cell [expr {($site_x + $x) / 2}] [expr {($site_y + $y) / 2}]]
      incr moved_spares
      utl::report "[$cell getName] moved from ([join $from {, }]) to ([join [centre $cell] {, }]) for the cell at ($x, $y)"
    }
  }
}
utl::report "spares placed: [dict size $eco_cells] in [dict size $clusters] clusters, $moved_spares moved for cells out of reach"
utl::report "spares with bridged inputs placed without Metal3 room over them: [llength $relaxed_spares][expr {[llength $relaxed_spares] ? " ([join $relaxed_spares {, }])" : ""}]"

write_db $stage/8_spare_1_cells.odb

# ----------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------

# Every input of a spare but a diode's is tied low, so the spare flops
# hold 0 with their reset asserted. A cluster's inputs are taken in row
# order, a tie cell for each eight that do not split a cell, placed at
# their centroid.
set tie_cells {}
set tie_nets {}
dict for {name cluster} $clusters {
  set members [lindex $cluster 2]
  set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
  }}} $members]
  set groups {}
  set group {}
  foreach cell $ordered {
    if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
    set inputs {}
    foreach iterm [$cell getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
    if {[llength $group] + [llength $inputs] > $tie_loads} {
      lappend groups $group
      set group {}
    }
    lappend group {*}$inputs
  }
  if {[llength $group]} { lappend groups $group }

  set index 0
  foreach group $groups {
    set letter [lindex $letters $index]
    set tie [new_cell sg13g2_tielo spare_${name}_tielo_$letter]
    set net [new_net spare_${name}_tie_$letter]
    connect $tie L_LO $net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr fill_removed [place_near $tie [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend tie_cells $tie
    lappend tie_nets [$net getName]
    incr index
  }
}
utl::report "tie cells: [llength $tie_cells], tie nets: [llength $tie_nets]"

write_db $stage/8_spare_2_ties.odb

# ----------------------------------------------------------------------
# Legalization and fill
# ----------------------------------------------------------------------

legalize
set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
}
if {[llength $moved]} {
  utl::error FLW 142 "[llength $moved] start cells moved or removed, first [lrange $moved 0 4]"
}

set fill_added [refill SPARE_FILL_]
global_connect
check_placement -verbose

write_db $stage/8_spare_3_fill.odb

# ----------------------------------------------------------------------
# Reach of the clusters
# ----------------------------------------------------------------------

# Every logic cell must have a cluster with every kind within 200 um.
write_placed $stage/8_spare_placed.txt
set reach_line [exec python3 $::env(SCRIPTS_DIR)/spare_clusters.py verify $stage/8_spare_cells.txt \
  $stage/8_spare_placed.txt $kinds 200]
utl::report $reach_line

# ----------------------------------------------------------------------
# Open pins
# ----------------------------------------------------------------------

# The tie route jogged Metal2 over the open outputs and diode pins of
# the spares beside its loads (209 pins in the first run), and a Metal2
# obstruction did not stop it. Each open pin's shape is written out, and
# the held-net DEF gets a special net of the same rectangles that the
# router must keep clear of, as of any held net.
set open_pins 0
set handle [open $stage/8_spare_covers.txt w]
foreach inst [dict keys $eco_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$inst getLocation] x y
    foreach box [pin_boxes [$inst getMaster] $x $y [$inst getOrient] [[$iterm getMTerm] getName]] {
      puts $handle $box
    }
    incr open_pins
  }
}
close $handle
utl::report "open pins to cover in the route: $open_pins"

# A tie net's Metal2 also crossed tied inputs of another tie net of its
# cluster (3 pins after the covers above). The tie nets are routed in
# rounds, one tie net of each cluster in a round, with every pin of the
# other rounds' tie nets covered as well.
set rounds {}
foreach name [lsort $tie_nets] {
  regexp {_([a-z])$} $name -> letter
  dict lappend rounds $letter $name
}
set handle [open $stage/8_spare_rounds.txt w]
puts $handle [join [dict keys $rounds] "\n"]
close $handle
foreach letter [dict keys $rounds] {
  set handle [open $stage/8_spare_round_${letter}_nets.txt w]
  puts $handle [join [dict get $rounds $letter] "\n"]
  close $handle
  file copy -force $stage/8_spare_covers.txt $stage/8_spare_round_${letter}_covers.txt
  set handle [open $stage/8_spare_round_${letter}_covers.txt a]
  foreach tie $tie_cells {
    set net [[$tie findITerm L_LO] getNet]
    if {[string match *_$letter [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      foreach box [pin_boxes [$inst getMaster] $x $y [$inst getOrient] [[$iterm getMTerm] getName]] {
        puts $handle $box
      }
    }
  }
  close $handle
}

# ----------------------------------------------------------------------
# Edited database
# ----------------------------------------------------------------------

set handle [open $stage/8_spare_nets.txt w]
puts $handle [join [lsort $tie_nets] "\n"]
close $handle

write_db $stage/8_spare_edit.odb
write_def $stage/8_spare_edit.def

set spread {}
dict for {name cluster} $clusters {
  lassign $cluster x y members
  set far 0.0
  foreach cell $members {
    lassign [centre $cell] cx cy
    set far [expr {max($far, hypot($cx - $x, $cy - $y))}]
  }
  lappend spread [format "%s  site (%7.1f, %7.1f)  cells %2d  farthest %5.1f um" $name $x $y [llength $members] $far]
}

utl::teeFileBegin $report
puts "==== Spare cells ===="
puts [format "clusters: %d, spares: %d, tie cells: %d, tie nets: %d" [dict size $clusters] \
  [expr {[dict size $eco_cells] - [llength $tie_cells]}] [llength $tie_cells] [llength $tie_nets]]
puts "fill and decap cells removed: $fill_removed, fill cells added: $fill_added"
puts "AHB register file centroid: ([format %.1f $file_x], [format %.1f $file_y]) from $file_registers registers"
puts $reach_line
puts "\nClusters"
puts [join $spread "\n"]
utl::teeFileEnd
}

# ----------------------------------------------------------------------
# Final phase
# ----------------------------------------------------------------------

# The session starts from the edited database or the last round's, and
# the round's tie nets' wires are copied into it from the held-net
# route's DEF, as in ECO 1. The last round extracts.
if {$phase eq "final"} {
set routed_wires [def_wires $::env(ROUTED_DEF)]
set handle [open $::env(NETS_FILE)]
set tie_nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $tie_nets {
  if {![dict exists $routed_wires $name]} { utl::error FLW 128 "$name has no wiring in $::env(ROUTED_DEF)" }
  encode_wire [find_net $name] [dict get $routed_wires $name]
}
utl::report "wires copied from the tie route: [llength $tie_nets] nets"

# Rounds before the last write a partial database, so that a stage that
# stops leaves no final one.
rename_clashing_nets
if {!$::env(LAST_ROUND)} {
  write_db $stage/8_spare_partial.odb
  write_def $stage/8_spare_partial.def
  exit
}
write_db $stage/8_spare.odb
write_def $stage/8_spare.def

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8} $stage/8_spare.v

extract_corners $stage/8_spare
read_constraints $::env(SDC)

utl::teeFileAppendBegin $report
puts "\n==== Routed spares, extracted ===="
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd
}
