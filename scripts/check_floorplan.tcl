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
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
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
load_stage [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "3_place.odb"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Plant a fault when asked, to show that the check catches it
set fault [expr {[info exists ::env(FLOW_CHECK_FAULT)] ? $::env(FLOW_CHECK_FAULT) : ""}]
switch -- $fault {
  "" {}
  move_macro {
    set victim [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [regexp {^u_pred_ram_2[./]} [$inst getName]] ? $inst : [continue]}}] 0]
    $victim setPlacementStatus PLACED
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + 50 * $dbu}] $y
    puts "check_floorplan: fault planted, [$victim getName] moved 50 um east"
  }
  signal_layer {
    set signal_layers {Metal2 TopMetal1}
    puts "check_floorplan: fault planted, signal layers $signal_layers"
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
dict for {name xs} $supply_pins {
  set targets [lmap fraction $supply_pin_fractions {expr {[$die xMin] + $fraction * [$die dx]}}]
  set near 1
  foreach target $targets {
    set distance [tcl::mathfunc::min {*}[lmap x $xs {expr {abs($x - $target)}}]]
    set near [expr {$near && $distance < 10 * $dbu}]
  }
  check supply_pins_$name [expr {[llength $xs] == [llength $supply_pin_fractions] && $near}] \
    "[llength $xs] $supply_top_layer pins, each within 10 um of its planned tenth"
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
set report $build_dir/reports/place_density.rpt
set channel [open $report]
set measured [dict create {*}[read $channel]]
close $channel
dict for {key value} $measured {
  if {![string match density_* $key]} continue
  set region [regsub {^density_} $key ""]
  set kind [regsub {^(west_|east_)|_[0-9]+$} $region ""]
  set bound [dict get $density_bounds $kind]
  check density_$region [expr {$value <= $bound}] [format "%.1f%%, bound %.0f%%" [expr {100 * $value}] [expr {100 * $bound}]]
}

# Scan plan: chains by clock, length and no clock mixing
set by_clock_total [tcl::mathop::+ {*}[dict values $scan_chains_by_clock]]
check scan_chain_count [expr {$scan_chains == 24 && $by_clock_total == $scan_chains \
  && [dict get $scan_chains_by_clock clk_core] == 23 && [dict get $scan_chains_by_clock pclk] == 1}] \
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
