# IREC second route of the reroute's detours and markers

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set step $::env(FLOW_STEP)
if {$step ni {lengths misses route}} {
  error "detour: unknown FLOW_STEP $step"
}
set started [clock seconds]
set lengths_report $build_dir/reports/eco_wire_lengths.rpt
set misses_report $build_dir/reports/detour_drv_before.rpt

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

# Find the box of a net's pins in database units
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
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

# Write the reroute's slew and capacitance misses on its extracted wires
# The extraction rewrites every wire of the block in its own order, which
# the detailed router then refuses (DRT-1010), so it runs in a session of
# its own.
if {$step eq "misses"} {
  load_stage 5_reroute.odb
  source $flow_dir/extraction.tcl
  extract_routes $build_dir/5_reroute
  report_check_types -max_slew -max_capacitance -violators > $misses_report
  progress "wrote the reroute's slew and capacitance misses to $misses_report"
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

# Pick the nets that miss the slew or capacitance limit round a detour
# On F16 the detailed route took one NAND3 output, whose pins' box has a
# half perimeter of 297 um, over 1,246 um, which gave a slew of 3.33 ns
# against 2.51 ns. The ECO's repair judges nets on Steiner trees and missed
# it, and the kit has no stronger NAND3. A net with such a miss on the
# extracted wires, whose wire is over twice its pins' half perimeter and over
# 100 um longer, is routed again inside its pins' box.
set missing_pins [dict create]
foreach line [split [read [set channel [open $misses_report]]][close $channel] \n] {
  if {[string match {*(VIOLATED)*} $line]} {
    if {![regexp {^\s*(\S+)\s} $line match pin]} {
      error "detour: unparsed line of $misses_report: $line"
    }
    dict set missing_pins $pin 1
  }
}
progress "read [dict size $missing_pins] pins over the slew or capacitance limit"
set picked [dict create]
foreach entry $detoured {
  dict set picked [[lindex $entry 0] getName] 1
}
set boxed 0
if {[dict size $missing_pins]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $picked [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set missing 0
    foreach iterm [$net getITerms] {
      set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $missing_pins $pin]} {
        set missing 1
      }
    }
    if {!$missing} continue
    lassign [pin_box $net] x1 y1 x2 y2
    set span [expr {($x2 - $x1) + ($y2 - $y1)}]
    set length [lindex [wire_extent $wire] 0]
    if {$length > $length_ratio * $span && $length - $span > $length_margin} {
      lappend detoured [list $net $x1 $y1 $x2 $y2]
      incr boxed
      progress [format "missing round a detour: %s, %.1f um of wire over pins %.1f um apart" \
        [$net getName] [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
    }
  }
}
progress "picked $boxed nets with a miss round a detour"

# Pick the signal nets of the markers that the reroute left
# On F16 the reroute left one short to VSS on Metal4 between the two pins of
# a 9 um net on either side of a rail, right under the bar of stacked vias
# from that rail to a TopMetal1 strap. Its guides kept it over the bar. Each
# such net is routed again inside its pins' box widened by 10 um, which with
# the guides' own margin reaches 20 um past the pins and beyond the bar.
set marker_margin [expr {round(10.0 * $dbu)}]
set marker_nets 0
set moved_cells 0
set reroute_violations ""
foreach line [split [read [set channel [open $build_dir/reports/reroute_summary.rpt]]][close $channel] \n] {
  regexp {^router_violations (\d+)$} $line match reroute_violations
  if {$line eq "markers_before 0"} {
    set reroute_violations 0
  }
}
if {$reroute_violations eq ""} {
  error "detour: no router_violations line in reroute_summary.rpt"
}
if {$reroute_violations > 0} {
  set text [read [set channel [open $build_dir/reports/reroute_drc.rpt]]][close $channel]
  set marker_names [dict create]
  set markers 0
  foreach sources [regexp -all -inline -line {srcs:.*$} $text] {
    incr markers
    foreach source [lrange [split [string trim $sources]] 1 end] {
      if {[string match net:* $source]} {
        dict set marker_names [string range $source 4 end] 1
      }
    }
  }
  if {$markers != $reroute_violations} {
    error "detour: reroute_drc.rpt holds $markers markers, reroute_summary.rpt $reroute_violations"
  }
  foreach entry $detoured {
    dict set picked [[lindex $entry 0] getName] 1
  }
  set marker_list {}
  dict for {name unused} $marker_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $picked $name]} continue
    lappend marker_list $net
  }

  # Find the columns of the stacked-via bars from the rails to the straps
  set bars [dict create]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {$via ne "NULL" && [string match via1_2* [$via getName]]} {
          dict set bars "[$wire xMin] [$wire xMax]" 1
        }
      }
    }
  }
  set bar_columns [dict keys $bars]
  progress "found [llength $bar_columns] columns of stacked-via bars"

  # Move the marker nets' cells out from under the bars
  # On F13 and F16 the one short left by every router run joined a 9 um net
  # to a rail where its pins lay under such a bar, which blocks Metal2 to
  # Metal5 at every rail. Each cell of a marker net that overlaps a bar
  # column is moved along its row to the nearest free place clear of every
  # bar, and each of its signal nets is routed again in its pins' box.
  set moves [dict create]
  foreach net $marker_list {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [$inst isFixed] ||
          [dict exists $moves [$inst getName]]} continue

      # Leave clock buffers, registers and gates on their tree
      set clocked 0
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      set box [$inst getBBox]
      set under 0
      foreach column $bar_columns {
        lassign $column bar_low bar_high
        if {[$box xMax] > $bar_low && [$box xMin] < $bar_high} {
          set under 1
        }
      }
      if {!$under} continue
      dict set moves [$inst getName] $inst
    }
  }
  dict for {name inst} $moves {
    set box [$inst getBBox]
    set width [$box getDX]
    set row_found ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set row_found $row
      }
    }
    if {$row_found eq ""} {
      error "detour: no row holds $name"
    }
    set row_box [$row_found getBBox]
    set site [[$row_found getSite] getWidth]
    set window [expr {round(30.0 * $dbu)}]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] &&
          [$other_box xMax] > [$box xMin] - $window - $width && [$other_box xMin] < [$box xMax] + $window + $width} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {[$blocked yMax] > [$box yMin] && [$blocked yMin] < [$box yMax]} {
        lappend taken [list [$blocked xMin] [$blocked xMax]]
      }
    }
    foreach column $bar_columns {
      lappend taken $column
    }
    set best ""
    for {set step 1} {$step * $site <= $window && $best eq ""} {incr step} {
      foreach x [list [expr {[$box xMin] - $step * $site}] [expr {[$box xMin] + $step * $site}]] {
        if {$best ne "" || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set free 1
        foreach span $taken {
          if {$x + $width > [lindex $span 0] && $x < [lindex $span 1]} {
            set free 0
          }
        }
        if {$free} {
          set best $x
        }
      }
    }
    if {$best eq ""} {
      progress "found no free place clear of the bars for $name within 30 um"
      continue
    }
    set old_x [$box xMin]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + $best - $old_x}] $location_y
    incr moved_cells
    progress [format "moved %s from x %.2f to %.2f um, clear of the bars" $name \
      [expr {$old_x / double($dbu)}] [expr {$best / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[lsearch -exact $marker_list $net] < 0} {
        lappend marker_list $net
      }
    }
  }

  foreach net $marker_list {
    if {[dict exists $picked [$net getName]]} continue
    dict set picked [$net getName] 1
    lassign [pin_box $net] x1 y1 x2 y2
    lappend detoured [list $net [expr {$x1 - $marker_margin}] [expr {$y1 - $marker_margin}] \
      [expr {$x2 + $marker_margin}] [expr {$y2 + $marker_margin}]]
    incr marker_nets
    progress "left at a marker of the reroute, or on a moved cell: [$net getName]"
  }
}
progress "picked $marker_nets nets at the reroute's markers, moved $moved_cells cells"

# Give each picked net guides over its box
# Guides on every routing layer over the box and a margin leave the router
# the tracks that the ECO's route used, or those beside the pins.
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
puts $channel "lengthened_nets [expr {[llength $detoured] - $boxed - $marker_nets}]\nboxed_nets $boxed\nmarker_nets $marker_nets\nmoved_cells $moved_cells\nrouter_violations $violations\nantenna_nets $antenna_nets"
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
