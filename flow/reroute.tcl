# IREC reroute of the router's last markers

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set started [clock seconds]

proc progress {message} {
  global started
  puts [format "reroute: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

load_stage 5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the markers that the ECO's router left
set markers {}
set text [read [set channel [open $build_dir/reports/eco_drc.rpt]]][close $channel]
foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry \
      match x1 y1 x2 y2 layer]} {
    error "reroute: a marker of eco_drc.rpt has no bounding box: [string range $entry 0 200]"
  }
  set names {}
  if {[regexp -line {srcs:(.*)$} $entry match sources]} {
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
  }
  lappend markers [list $x1 $y1 $x2 $y2 $layer $names]
}
progress "read [llength $markers] markers"

# Pass a clean route on unchanged
if {[llength $markers] == 0} {
  save_stage 5_reroute.odb
  set channel [open $build_dir/reports/reroute_summary.rpt w]
  puts $channel "markers_before 0\ncleared_nets 0"
  close $channel
  exit
}

# Grow each marker into a window and merge the windows that overlap
# The router did not clear these spots in twelve iterations of the full
# route or six of the ECO, with the neighbours' wires held. Every signal
# net with a wire within 1 um of a marker loses it and is routed afresh. A
# margin of 10 um cleared 710 nets on F13's ECO, whose new routes detoured
# round the inverse-scan buffer and took setup to -0.617 ns.
set reroute_margin 1.0
set windows {}
foreach marker $markers {
  lassign $marker x1 y1 x2 y2
  lappend windows [list [expr {$x1 - $reroute_margin}] [expr {$y1 - $reroute_margin}] \
    [expr {$x2 + $reroute_margin}] [expr {$y2 + $reroute_margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach window $windows {
    set placed 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] a1 b1 a2 b2
      lassign $window x1 y1 x2 y2
      if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
        lset result $index [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] \
          [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
        set placed 1
        set merged 1
        break
      }
    }
    if {!$placed} {
      lappend result $window
    }
  }
  set windows $result
}
foreach window $windows {
  progress [format "window %.1f %.1f %.1f %.1f um" {*}$window]
}

# Tell whether a wire segment from one point to another touches a window
proc touches_window {x1 y1 x2 y2} {
  global windows dbu
  foreach window $windows {
    lassign $window a1 b1 a2 b2
    if {min($x1, $x2) <= $a2 * $dbu && max($x1, $x2) >= $a1 * $dbu &&
        min($y1, $y2) <= $b2 * $dbu && max($y1, $y2) >= $b1 * $dbu} {
      return 1
    }
  }
  return 0
}

# Tell whether a net's routed wire passes through a window
proc wire_in_windows {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last eq {}} {
        set last $point
      }
      if {[touches_window {*}$last {*}$point]} {
        return 1
      }
      set last $point
    }
  }
}

# Pick the signal nets named by a marker or wired through a window
# Clock nets keep their wires unless a marker names them, so that the tree's
# timing stays as the ECO left it.
set named [dict create]
foreach marker $markers {
  foreach name [lindex $marker 5] {
    dict set named $name 1
  }
}
set cleared {}
set clock_nets_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $named $name]} {
    lappend cleared $net
  } elseif {[wire_in_windows $wire]} {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets_kept
    } else {
      lappend cleared $net
    }
  }
}
foreach net $cleared {
  odb::dbWire_destroy [$net getWire]
}
progress "cleared the wires of [llength $cleared] nets, kept $clock_nets_kept clock nets"

# Route the design globally for the cleared nets
# Only nets without wires are routed, over the wires of all the others, so
# no capacity is held back for them. With the stage's usual adjustments the
# route overflowed round the inverse-scan buffer, and register outputs
# there detoured by up to 400 um, over the capacitance limit.
foreach layer [dict keys $layer_adjustments] {
  set_global_routing_layer_adjustment $layer 0
}
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
progress "routed the design globally"

# Take the congestion flag off the guides
# Antenna repair writes the overflow of that route into the guides, and the
# router refuses flagged guides (DRT-0352). The router's own marker count
# stays the check of the result.
proc clear_congested_guides {} {
  global block
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set box [$guide getBox]
        set jumper [$guide isJumper]
        set terminal [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $terminal
        incr count
      }
    }
  }
  return $count
}

# Route the cleared nets in detail on droute's thread count
# Iterations 0 to 2 route only the nets without wires, and the later ones
# repair markers.
set_thread_count 12
set reroute_end_iteration 10
detailed_route -output_drc $build_dir/reports/reroute_drc.rpt -verbose 1 -droute_end_iter $reroute_end_iteration
progress "routed in detail, [detailed_route_num_drvs] router violations"

# Find the box of a net's pins
proc pin_box {net} {
  set box {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set rect [$pin getBBox]
    set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
        [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
    }
  }
  return $box
}

# Find the box of a net's routed wire
proc wire_box {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Route the detoured nets again inside their pins' box
# A pin beside a supply via stack can leave the global route no capacity in
# its gcell, and on F13's ECO a two-pin net of 34 um came out 600 um long,
# over the slew limit. A net whose wire spans over five times its pins' half
# perimeter loses its wires and gets guides on every routing layer over its
# pins' box and a margin, so the router stays local. That was one net on
# F13's ECO. With every net 50 um outside its pins' box taken (47 nets), the
# router was stuck at 324 markers after iteration 3.
set detour_ratio 5.0
set guide_margin [expr {round(10.0 * $dbu)}]
set guide_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend guide_layers [[ord::get_db_tech] findLayer $name]
}
set detoured {}
foreach net $cleared {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [pin_box $net] x1 y1 x2 y2
  lassign [wire_box $wire] a1 b1 a2 b2
  if {($a2 - $a1) + ($b2 - $b1) > $detour_ratio * (($x2 - $x1) + ($y2 - $y1))} {
    lappend detoured $net
    progress [format "detour: %s, pins within %.1f x %.1f um, wire within %.1f x %.1f um" [$net getName] \
      [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
      [expr {($a2 - $a1) / double($dbu)}] [expr {($b2 - $b1) / double($dbu)}]]
  }
}
foreach net $detoured {
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [pin_box $net] x1 y1 x2 y2
  set rect [odb::new_Rect [expr {$x1 - $guide_margin}] [expr {$y1 - $guide_margin}] \
    [expr {$x2 + $guide_margin}] [expr {$y2 + $guide_margin}]]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}
if {[llength $detoured]} {
  detailed_route -output_drc $build_dir/reports/reroute_drc.rpt -verbose 1 -droute_end_iter $reroute_end_iteration
  progress "routed [llength $detoured] detoured nets again, [detailed_route_num_drvs] router violations"
}

# Repair antennas on the new wires, then route their nets again
for {set round 1} {$round <= 2} {incr round} {
  set antenna_nets [check_antennas]
  if {$antenna_nets == 0} break
  repair_antennas -iterations 1 -ratio_margin 10
  global_connect
  progress "cleared the congestion flag of [clear_congested_guides] guides"
  detailed_route -output_drc $build_dir/reports/reroute_drc.rpt -verbose 1 -droute_end_iter $reroute_end_iteration
  progress "antenna round $round: $antenna_nets nets before, [detailed_route_num_drvs] router violations after"
}

# Count the markers and antenna violations left
global_connect
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/reports/reroute_antennas.rpt]
set channel [open $build_dir/reports/reroute_summary.rpt w]
puts $channel "markers_before [llength $markers]\ncleared_nets [llength $cleared]\nrouter_violations $violations\nantenna_nets $antenna_nets"
close $channel
progress "$violations router violations, $antenna_nets antenna nets"

# Save, then stop on an unrouted net
save_stage 5_reroute.odb
if {![design_is_routed -verbose]} {
  error "reroute: the design has unrouted nets"
}

# Extract the new wires and report the misses
source $flow_dir/extraction.tcl
extract_routes $build_dir/5_reroute
set lines [report_misses reroute $build_dir/reports/reroute_drv.rpt]
set channel [open $build_dir/reports/reroute_summary.rpt a]
puts $channel [join $lines \n]
close $channel
