# IREC placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_pdn.odb
check_constraints place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set column_top_dbu 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_top_dbu [expr {max($column_top_dbu, [[$inst getBBox] yMax])}]
  }
}

# Buffer every port
# buffer_ports skips inputs held by case analysis, so those get theirs here.
buffer_ports
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# Tell flops from other cells by their clock pin
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK GATE_N}} {
      return 1
    }
  }
  return 0
}

# Find the registers that a net feeds, directly or behind a few gates
# Synthesis maps the read-data capture enable as two gates ahead of the flop.
proc load_registers {net {levels 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    if {$levels == 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] <= 8} {
        lappend found {*}[load_registers [$output getNet] [expr {$levels - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the register that drives a net, directly or behind one gate
proc driver_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal] && [is_register [$driver getInst]]} {
            lappend found [$driver getInst]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Put cells in rows from a start row, each as near its target as it fits
# Each entry is {inst target_x}. Dealing the cells to the rows in turn keeps
# every row spread over the whole target range.
proc place_in_rows {entries first_row_y direction rows x_low x_high} {
  global row_height site_width row_orients
  set entries [lsort -real -index 1 $entries]
  set placed {}
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    set row_entries {}
    for {set index $row_index} {$index < [llength $entries]} {incr index $rows} {
      lappend row_entries [lindex $entries $index]
    }
    if {![llength $row_entries]} continue
    set y [expr {$first_row_y + $direction * $row_index * $row_height}]
    if {![dict exists $row_orients $y]} {
      error "place_in_rows: no row at y [expr {$y / 1000.0}]"
    }
    set orient [dict get $row_orients $y]
    set width 0
    foreach entry $row_entries {
      incr width [[[lindex $entry 0] getMaster] getWidth]
    }
    set cursor [expr {int(ceil($x_low / double($site_width))) * $site_width}]
    foreach entry $row_entries {
      lassign $entry inst target
      set x [expr {int(max($cursor, min(round($target), $x_high - $width)))}]
      set x [expr {int(ceil($x / double($site_width))) * $site_width}]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set step [[$inst getMaster] getWidth]
      set cursor [expr {$x + $step}]
      set width [expr {$width - $step}]
      lappend placed $inst
    }
  }
  return $placed
}

# Place each SRAM's port registers in the rows its pins face
set halo [expr {round($macro_halo * $dbu)}]
set fixed {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set targets [dict create]
  set pins_low 0
  set pins_high 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr pins_low
    } else {
      incr pins_high
    }
    if {[$iterm isOutputSignal]} {
      set registers [load_registers [$iterm getNet] 2]
    } else {
      set registers [driver_registers [$iterm getNet]]
    }
    foreach register $registers {
      if {$register ni $fixed} {
        dict lappend targets $register [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
    }
  }
  set entries {}
  dict for {register xs} $targets {
    lappend entries [list $register [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
  }
  if {$pins_high > $pins_low} {
    set first_row [expr {int(ceil(([$box yMax] + $halo - [$core yMin]) / double($row_height))) * $row_height + [$core yMin]}]
    set direction 1
  } else {
    set first_row [expr {int(floor(([$box yMin] - $halo - [$core yMin]) / double($row_height))) * $row_height + [$core yMin] - $row_height}]
    set direction -1
  }
  lappend fixed {*}[place_in_rows $entries $first_row $direction $channel_wrapper_rows [$box xMin] [$box xMax]]
  puts "place: [llength $entries] port registers of [$macro getName] beside its pins"
}

# Place the fetch stages at a third and two thirds of the width
# Forward data runs west to east and credits east to west, so each stage
# sits where its neighbours are.
proc stage_registers {port_patterns} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $port_patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend found {*}[load_registers [$bterm getNet]]
      }
    }
  }
  return [lsort -unique $found]
}
proc next_stage {registers} {
  set found {}
  foreach register $registers {
    set q [$register findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
      lappend found {*}[load_registers [$q getNet]]
    }
  }
  return [lsort -unique [lmap register $found {expr {$register in $registers ? [continue] : $register}}]]
}
set forward_first [stage_registers {fetch_w_valid fetch_w_tag* fetch_w_data*}]
set forward_second [next_stage $forward_first]
set credit_first [stage_registers {fetch_e_credit}]
set credit_second [next_stage $credit_first]
set band_low [expr {$column_top_dbu + $halo}]
set band_middle [expr {($band_low + [$core yMax]) / 2}]
set third [expr {[$core dx] / 3}]
foreach registers [list [concat $forward_first $credit_second] [concat $forward_second $credit_first]] \
  x_centre [list $third [expr {2 * $third}]] {
  set rows [expr {int(ceil([llength $registers] / double($fetch_stage_columns)))}]
  set first_row [expr {(($band_middle - $rows * $row_height / 2 - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  set column_width [expr {$fetch_stage_columns * [[[lindex $registers 0] getMaster] getWidth] * 2}]
  set entries [lmap register $registers {list $register $x_centre}]
  lappend fixed {*}[place_in_rows $entries $first_row 1 $rows \
    [expr {$x_centre - $column_width / 2}] [expr {$x_centre + $column_width / 2}]]
}
puts "place: fetch stages [llength $forward_first] + [llength $credit_second] at a third, [llength $forward_second] + [llength $credit_first] at two thirds"

# Place globally around the fixed registers
# Open the macro channels to global placement
# With them blocked the band and corridor held 67% of the placeable area in
# run F2. The lanes stay blocked: their logic talks across the macro
# columns, which no signal can cross north-south. The blockages go back
# after global placement, so later stages still find the channels.
set opened {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
    lappend opened [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
puts "place: [llength $opened] channel blockages opened for global placement"

# Pad the smoother's cells
# Its macroblock buffers and read selection held 28,300 of the 34,377 routing
# markers of run F2 in four 400 um bins; a site each side spreads them.
set_placement_padding -instances [get_cells u_overlap*] -left 1 -right 1
global_placement -density $place_density {*}[expr {$timing_driven ? "-timing_driven" : ""}]
foreach box $opened {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose

# Connect the repair buffers and check both supply nets
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "place: $loose supply pin(s) unconnected"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $build_dir/reports/place_$net_name.rpt
}
save_stage 3_place.odb

# Report functional timing, then stop on any unconstrained endpoint
report_mode_timing func
check_constraints placed

# Outline the regions of the floorplan
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set west_right [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 3}]]
set east_left [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 1}]]
set west_left [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set east_right [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set regions [list \
  band [list [$core xMin] [expr {$column_top_dbu + $halo}] [$core xMax] [$core yMax]] \
  corridor [list [expr {$west_right + $halo}] [$core yMin] [expr {$east_left - $halo}] [expr {$column_top_dbu + $halo}]] \
  west_lane [list [$core xMin] [$core yMin] [expr {$west_left - $halo}] [expr {$column_top_dbu + $halo}]] \
  east_lane [list [expr {$east_right + $halo}] [$core yMin] [$core xMax] [expr {$column_top_dbu + $halo}]]]
set index 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
    lappend regions channel_[incr index] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Measure cell density per region and in bins for the picture
set bin [expr {20 * $dbu}]
set cell_area 0.0
set region_area [dict create]
foreach {name rect} $regions {
  dict set region_area $name 0.0
}
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cell_area [expr {$cell_area + $area}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr bins "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {int($area)}]
  foreach {name rect} $regions {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict set region_area $name [expr {[dict get $region_area $name] + $area}]
    }
  }
}
set report [open $build_dir/reports/place_density.rpt w]
foreach {name rect} $regions {
  lassign $rect x1 y1 x2 y2
  set density [expr {[dict get $region_area $name] / (double($x2 - $x1) * ($y2 - $y1))}]
  puts $report [format "density_%s %.3f" $name $density]
  puts [format "place: %s density %.1f%%" $name [expr {100 * $density}]]
}
set macro_area [tcl::mathop::+ {*}[lmap box $macro_boxes {lassign $box name x1 y1 x2 y2; expr {double($x2 - $x1) * ($y2 - $y1)}}]]
set utilization [expr {($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
puts $report [format "utilization %.4f\ncell_area_um2 %.0f" $utilization [expr {$cell_area / $dbu / $dbu}]]
close $report
puts [format "place: utilization %.1f%%, cell area %.0f um2" [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}]]

# Write the picture's shapes for KLayout
set picture [open $build_dir/reports/place_picture.txt w]
puts $picture "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $picture "bin $bin"
foreach box $macro_boxes {
  puts $picture "macro [lrange $box 1 end]"
}
foreach {name rect} $regions {
  puts $picture "region $rect"
}
dict for {key area} $bins {
  puts $picture "density $key [format %.3f [expr {$area / double($bin) / $bin}]]"
}
close $picture
