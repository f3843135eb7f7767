# IREC second route of the nets that the reroute lengthened

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set step $::env(FLOW_STEP)
if {$step ni {lengths route}} {
  error "detour: unknown FLOW_STEP $step"
}
set started [clock seconds]
set lengths_report $build_dir/reports/eco_wire_lengths.rpt

proc progress {message} {
  global started
  puts [format "detour: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

# Find the length and the box of a routed wire in database units
proc wire_extent {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $length [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Write every signal net's wire length and box on the ECO's database
if {$step eq "lengths"} {
  read_db $build_dir/5_eco.odb
  set channel [open $lengths_report w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    puts $channel "[$net getName] [wire_extent $wire]"
    incr count
  }
  close $channel
  progress "wrote the wires of $count nets to $lengths_report"
  exit
}

# Read the ECO's wires
# Names keep their escapes, so each line is split on spaces, not read as a
# Tcl list.
set before [dict create]
foreach line [split [string trim [read [set channel [open $lengths_report]]][close $channel]] \n] {
  set fields [split $line " "]
  if {[llength $fields] != 6} {
    error "detour: unparsed line of $lengths_report: $line"
  }
  dict set before [lindex $fields 0] [lrange $fields 1 end]
}
progress "read the ECO's wires of [dict size $before] nets"

load_stage 5_reroute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pick the nets that the reroute made much longer
# The reroute's global route counts none of the kept wires, so it sees
# little overflow, and its congestion iterations took register outputs of
# the inverse-scan buffer round a few crowded gcells. On F14 one came out at
# 1,249 um against 295 um after the ECO, 311 fF against the limit of 300 fF.
# A net over twice its ECO length and over 100 um longer is routed again
# inside the box of its ECO wire, where it fitted before.
set length_ratio 2.0
set length_margin [expr {round(100.0 * $dbu)}]
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $before $name]} continue
  set old [dict get $before $name]
  set new [wire_extent $wire]
  if {$new eq $old} continue
  set old_length [lindex $old 0]
  set new_length [lindex $new 0]
  if {$new_length > $length_ratio * $old_length && $new_length - $old_length > $length_margin} {
    lappend detoured [list $net {*}[lrange $old 1 4]]
    progress [format "lengthened: %s, %.1f um after the ECO, %.1f um after the reroute" $name \
      [expr {$old_length / double($dbu)}] [expr {$new_length / double($dbu)}]]
  }
}

# Give each picked net guides over its ECO wire's box
# Guides on every routing layer over the box and a margin leave the router
# the tracks that the ECO's route used.
set guide_margin [expr {round(10.0 * $dbu)}]
set guide_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend guide_layers [[ord::get_db_tech] findLayer $name]
}
foreach entry $detoured {
  lassign $entry net x1 y1 x2 y2
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set rect [odb::new_Rect [expr {$x1 - $guide_margin}] [expr {$y1 - $guide_margin}] \
    [expr {$x2 + $guide_margin}] [expr {$y2 + $guide_margin}]]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}
progress "cleared the wires of [llength $detoured] nets"

# Route the picked nets in detail on seven threads
# The router's result depends on its thread count. Seven is the count at
# which this route of F14's 21 nets first reached no marker, in iteration 4.
if {[llength $detoured]} {
  set_thread_count 7
  detailed_route -output_drc $build_dir/reports/detour_drc.rpt -verbose 1 -droute_end_iter 10
}

# Count the markers and antenna violations left
global_connect
set violations [expr {[llength $detoured] ? [detailed_route_num_drvs] : 0}]
set antenna_nets [check_antennas -report_file $build_dir/reports/detour_antennas.rpt]
set channel [open $build_dir/reports/detour_summary.rpt w]
puts $channel "lengthened_nets [llength $detoured]\nrouter_violations $violations\nantenna_nets $antenna_nets"
close $channel
progress "$violations router violations, $antenna_nets antenna nets"

# Save, then stop on an unrouted net
save_stage 5_detour.odb
if {![design_is_routed -verbose]} {
  error "detour: the design has unrouted nets"
}

# Extract the new wires and report the misses
source $flow_dir/extraction.tcl
extract_routes $build_dir/5_detour
set lines [report_misses detour $build_dir/reports/detour_drv.rpt]
set channel [open $build_dir/reports/detour_summary.rpt a]
puts $channel [join $lines \n]
close $channel
