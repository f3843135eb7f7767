# IREC floorplan check

source [file join [file dirname [info script]] .. flow common.tcl]
set failures 0

# Print one result and count the failures
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Read the floorplan for its utilization
# Scan replacement and repair grow the cells later, so the planned 54% is
# judged on the floorplan database.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [expr {[info exists ::env(FLOW_FLOORPLAN)] ? $::env(FLOW_FLOORPLAN) : "$build_dir/2_floorplan.odb"}]
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
check utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "%.2f%% at the floorplan, planned %.0f%% +/- 1%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
odb::dbDatabase_destroy $floorplan_db

# Read the placed design with its constraints
set placed [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "3_place.odb"}]
load_stage $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline the regions that placement measures
# The lanes are soft blockages too but start at the core's edge, so only the
# channels between the macros count as channels.
proc floorplan_regions {} {
  global block core macro_halo dbu
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set column_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set west_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set west_right [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
  set east_left [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
  set east_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set regions [list \
    band [list [$core xMin] [expr {$column_top + $halo}] [$core xMax] [$core yMax]] \
    corridor [list [expr {$west_right + $halo}] [$core yMin] [expr {$east_left - $halo}] [expr {$column_top + $halo}]] \
    west_lane [list [$core xMin] [$core yMin] [expr {$west_left - $halo}] [expr {$column_top + $halo}]] \
    east_lane [list [expr {$east_right + $halo}] [$core yMin] [$core xMax] [expr {$column_top + $halo}]]]
  set index 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
      lappend regions channel_[incr index] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $regions
}

# Sum the cell area whose centre lies in each region
proc region_cell_area {regions} {
  global block
  set areas [dict map {name rect} $regions {expr {0.0}}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name rect} $regions {
      lassign $rect x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        dict set areas $name [expr {[dict get $areas $name] + double([$box getDX]) * [$box getDY]}]
      }
    }
  }
  return $areas
}

# Plant a fault when asked, to show that the check catches it
# The runner copies the database into its work folder first, and a changed
# design is written back over that copy only.
set fault [expr {[info exists ::env(FLOW_CHECK_FAULT)] ? $::env(FLOW_CHECK_FAULT) : ""}]
switch -- $fault {
  "" {}
  move_macro {
    set victim [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [regexp {^u_pred_ram_2[./]} [$inst getName]] ? $inst : [continue]}}] 0]
    $victim setPlacementStatus PLACED
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + 50 * $dbu}] $y
    puts "check_floorplan: fault planted, [$victim getName] moved 50 um east"
    save_stage $placed
  }
  signal_layer {
    set signal_layers {Metal2 TopMetal1}
    puts "check_floorplan: fault planted, signal layers $signal_layers"
  }
  pin_side {
    set victim coef_valid
    set box [lindex [[lindex [[$block findBTerm $victim] getBPins] 0] getBoxes] 0]
    set x [expr {$column_edge_offset / 2}]
    place_pin -pin_name $victim -layer $vertical_pin_layer -location [list $x [expr {[$die yMax] / double($dbu)}]] \
      -pin_size [list [expr {[$box getDY] / double($dbu)}] [expr {[$box getDX] / double($dbu)}]] -force_to_die_boundary
    puts "check_floorplan: fault planted, $victim moved from the west edge to the north edge at x $x um"
    save_stage $placed
  }
  density {
    # Take the cells nearest the largest channel
    # Enough area is moved to fill it 10 points over its bound, so the few
    # cells that legalization pushes back out still leave it over. The
    # one-row gaps between back-to-back macros count as channels too, but
    # hold no whole row to fill.
    set regions [floorplan_regions]
    set target ""
    set largest 0
    dict for {name box} $regions {
      lassign $box x1 y1 x2 y2
      if {[string match channel_* $name] && ($x2 - $x1) * double($y2 - $y1) > $largest} {
        set target $name
        set largest [expr {($x2 - $x1) * double($y2 - $y1)}]
      }
    }
    lassign [dict get $regions $target] x1 y1 x2 y2
    set channel_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set present [dict get [region_cell_area $regions] $target]
    set missing [expr {([dict get $density_bounds channel] + 0.10) * $channel_area - $present}]
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    set candidates {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} continue
      lappend candidates [list $inst [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
    set moved {}
    foreach candidate [lsort -real -index 1 $candidates] {
      if {$missing <= 0} break
      set inst [lindex $candidate 0]
      lappend moved $inst
      set missing [expr {$missing - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }

    # Deal them evenly over the channel's rows, then legalize
    set rows [lmap row [$block getRows] {
      set box [$row getBBox]
      expr {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMax] > $x1 && [$box xMin] < $x2 ? [$box yMin] : [continue]}
    }]
    set rows [lsort -integer -unique $rows]
    set per_row [expr {int(ceil([llength $moved] / double([llength $rows])))}]
    set index 0
    foreach inst $moved {
      set y [lindex $rows [expr {$index % [llength $rows]}]]
      set slot [expr {$index / [llength $rows]}]
      set x [expr {$x1 + round(($slot + 0.5) * ($x2 - $x1) / double($per_row))}]
      $inst setLocation $x $y
      incr index
    }
    detailed_placement
    check_placement -verbose
    puts "check_floorplan: fault planted, [llength $moved] cells moved into $target, legalized"
    save_stage $placed
  }
  default {
    error "check_floorplan: unknown fault $fault"
  }
}

# Outline: 2:1 with the long side east-west
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  check outline_$name [expr {abs($ratio / $core_aspect - 1) <= 0.01 && [$box dx] > [$box dy]}] \
    [format "%.2f x %.2f um, ratio %.4f" [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] $ratio]
}

# Macros: column, position, orientation, grid and keep-out
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check macro_count [expr {[llength $macros] == [llength $west_column] + [llength $east_column]}] "[llength $macros] macros"
set grid [$tech getManufacturingGrid]
set halo [expr {round($macro_halo * $dbu)}]
set sram_width [[[lindex $macros 0] getMaster] getWidth]
set sram_height [[[lindex $macros 0] getMaster] getHeight]
set column_x [list [expr {[$core xMin] + round($column_edge_offset * $dbu)}] \
  [expr {[$core xMax] - round($column_edge_offset * $dbu) - $sram_width}]]
foreach column [list $west_column $east_column] x $column_x side {west east} {
  set y [$core yMin]
  foreach wrapper $column orient $column_orients gap $column_gaps {
    set y [expr {$y + round($gap * $dbu)}]
    set matches [lmap inst $macros {expr {[regexp "^${wrapper}\[./\]" [$inst getName]] ? $inst : [continue]}}]
    if {[llength $matches] != 1} {
      check macro_$wrapper 0 "[llength $matches] macros match"
      continue
    }
    set inst [lindex $matches 0]
    set box [$inst getBBox]
    set where [format "(%.2f, %.2f) %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    check macro_$wrapper [expr {[$box xMin] == $x && [$box yMin] == $y && [$inst getOrient] eq $orient}] \
      "$where, planned $side column at [format "(%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $orient"
    check grid_$wrapper [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst isFixed]}] \
      "origin on the [expr {$grid / double($dbu)}] um grid and fixed"
    set inst_halo [$inst getHalo]
    set halo_ok [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo && [$inst_halo yMin] >= $halo \
      && [$inst_halo xMax] >= $halo && [$inst_halo yMax] >= $halo}]
    set row_hits 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
          && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
        incr row_hits
      }
    }
    check keepout_$wrapper [expr {$halo_ok && $row_hits == 0}] "halo of $macro_halo um set, $row_hits rows inside it"
    set y [expr {$y + $sram_height}]
  }
}
set overlaps 0
foreach first $macros {
  set one [$first getBBox]
  foreach second $macros {
    set other [$second getBBox]
    if {$first ne $second && [$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
        && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      incr overlaps
    }
  }
  set box [$first getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr overlaps
  }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps overlaps or macros outside the core"

# Pins: each on its planned edge and layer, supply only on the north edge
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set supply_layer [$tech findLayer $supply_top_layer]
set supply_pins [dict create VDD {} VSS {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_pins $name [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$edge ne "north" || $layer ne $supply_layer} {
          lappend wrong "$name on $edge [$layer getName]"
        }
        continue
      }
      set planned inside
      foreach {side patterns} [list south $centre_pins west $west_pins east $east_pins south $south_pins] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set planned $side
            break
          }
        }
        if {$planned ne "inside"} break
      }
      if {$edge ne $planned || [$layer getRoutingLevel] > $top_signal_level} {
        lappend wrong "$name on $edge [$layer getName], planned $planned"
      }
    }
  }
}
check pin_edges [expr {[llength $wrong] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $wrong] misplaced [lrange $wrong 0 4]"
set centre_ok 1
foreach name $centre_pins {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) / double($dbu)}]
  set centre_ok [expr {$centre_ok && $offset < 20}]
}
check pin_centre $centre_ok "$centre_pins within 20 um of the south edge's centre"
set pair_width [expr {$strap_width + $strap_spacing}]
dict for {name xs} $supply_pins {
  set targets [lmap fraction $supply_pin_fractions {expr {[$die xMin] + $fraction * [$die dx]}}]
  set near 1
  foreach target $targets {
    set distance [tcl::mathfunc::min {*}[lmap x $xs {expr {abs($x - $target)}}]]
    set near [expr {$near && $distance < $pair_width * $dbu}]
  }
  check supply_pins_$name [expr {[llength $xs] == [llength $supply_pin_fractions] && $near}] \
    "[llength $xs] $supply_top_layer pins, each on the strap pair at its planned tenth (within $pair_width um)"
}

# Layers: signals up to Metal5, supply on TopMetal1, nothing on TopMetal2
set signal_top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set clock_top [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
check signal_layers [expr {$signal_top <= $top_signal_level && $clock_top <= $top_signal_level}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -]"
check supply_layer [expr {$supply_top_layer eq "TopMetal1"}] "supply top layer $supply_top_layer"
set forbidden 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr forbidden
      }
    }
  }
}
check topmetal2 [expr {$forbidden == 0}] "$forbidden supply shapes on TopMetal2"

# Density of each region against its bound
set regions [floorplan_regions]
dict for {region area} [region_cell_area $regions] {
  lassign [dict get $regions $region] x1 y1 x2 y2
  set value [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
  set kind [regsub {^(west_|east_)|_[0-9]+$} $region ""]
  set bound [dict get $density_bounds $kind]
  check density_$region [expr {$value <= $bound}] [format "%.1f%%, bound %.0f%%" [expr {100 * $value}] [expr {100 * $bound}]]
}

# Scan plan: chains by clock, length and no clock mixing
set by_clock_total [tcl::mathop::+ {*}[dict values $scan_chains_by_clock]]
check scan_chain_count [expr {$scan_chains == 25 && $by_clock_total == $scan_chains \
  && [dict get $scan_chains_by_clock clk_core] == 24 && [dict get $scan_chains_by_clock pclk] == 1}] \
  "$scan_chains chains: $scan_chains_by_clock"
check scan_mixing [expr {$scan_clock_mixing eq "no_mix"}] "clock mixing $scan_clock_mixing"
check scan_length_setting [expr {$scan_max_length <= 1000}] "at most $scan_max_length flops a chain"
set counted 0
proc cell_registers {registers} {
  return [lmap register $registers {expr {[string match sg13g2_* [get_property $register ref_name]] ? $register : [continue]}}]
}
dict for {clock chains} $scan_chains_by_clock {
  set flops [llength [cell_registers [all_registers -edge_triggered -clock $clock]]]
  incr counted $flops
  set length [expr {int(ceil($flops / double($chains)))}]
  check scan_length_$clock [expr {$length <= $scan_max_length}] "$flops flops in $chains chains, $length a chain"
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set all_flops [llength [cell_registers [all_registers -edge_triggered]]]
check scan_replaced [expr {$scan_flops == $all_flops && $counted == $all_flops}] \
  "$scan_flops scan flops of $all_flops, $counted on the planned clocks"

# Finish with the verdict
if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
