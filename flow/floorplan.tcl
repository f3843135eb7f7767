# IREC floorplan

source [file join [file dirname [info script]] common.tcl]
load_stage 1_synth.odb
check_constraints synth
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Spread tie cells, then strip the synthesis buffers
# ABC leaves about one buffer per logic cell on this kit; placement
# repairs the nets that need one.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells, %.0f um2 of cells, %d macros, %.0f um2 of macros" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Size the core from the utilization, on the site grid
# The die is the core itself, so the pins sit on the core's edges.
set site_width 0.48
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {$core_width / $core_aspect}]
puts [format "floorplan: core %.2f x %.2f um, %.1f%% utilization" $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site CoreSite

# Make tracks on the cells' grid
# The platform's tracks miss the cell pins; these pitches match them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Find each planned macro by its wrapper's name
proc find_macro {wrapper} {
  global macros
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "^${wrapper}\[./\]"]
  if {[llength $found] != 1} {
    error "find_macro: $wrapper matches [llength $found] macros"
  }
  return $found
}

# Stack both columns from the south edge
set sram [lindex $macros 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set west_x $column_edge_offset
set east_x [expr {$core_width - $column_edge_offset - $sram_width}]
set channels {}
foreach column [list $west_column $east_column] x [list $west_x $east_x] {
  set y 0.0
  foreach wrapper $column orient $column_orients gap $column_gaps {
    if {$gap > 0} {
      lappend channels [list $x $y [expr {$y + $gap}]]
    }
    set y [expr {$y + $gap}]
    set name [find_macro $wrapper]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $x $y $orient]
    set y [expr {$y + $sram_height}]
  }
}
set column_top $y

# Keep rows clear of the macros
# The instance halo holds margins, not a box, and the grid generator reads it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep logic out of the channels and outer lanes
# Soft blockages stop global placement only, so repair buffers and the
# wrapper registers that are placed by hand can still go there.
proc soft_blockage {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
foreach channel $channels {
  lassign $channel x channel_low channel_high
  soft_blockage [expr {$x - $macro_halo}] $channel_low [expr {$x + $sram_width + $macro_halo}] $channel_high
  puts [format "floorplan: channel x %.2f-%.2f y %.2f-%.2f" $x [expr {$x + $sram_width}] $channel_low $channel_high]
}
soft_blockage 0 0 [expr {$west_x - $macro_halo}] [expr {$column_top + $macro_halo}]
soft_blockage [expr {$east_x + $sram_width + $macro_halo}] 0 $core_width [expr {$column_top + $macro_halo}]

# Pins by edge, the links in the logic band and the rest in the corridor
proc pins_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set band_low [expr {$column_top + $macro_halo}]
set corridor_low [expr {$west_x + $sram_width + $macro_halo}]
set corridor_high [expr {$east_x - $macro_halo}]
set_io_pin_constraint -pin_names [pins_matching $west_pins] -region left:$band_low-$core_height
set_io_pin_constraint -pin_names [pins_matching $east_pins] -region right:$band_low-$core_height
set_io_pin_constraint -pin_names [pins_matching $south_pins] -region bottom:$corridor_low-$corridor_high

# Put the clock and reset at the centre of the south edge
set centre [expr {round($core_width / 2 / 0.48) * 0.48}]
foreach name $centre_pins offset {-2.40 2.40} {
  place_pin -pin_name $name -layer $vertical_pin_layer -location [list [expr {$centre + $offset}] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}

# Keep the south pins off the supply straps
# Each strap's via stack lands on the first rail, and in run F10 four scan
# pins under a VSS strap shorted to it on Metal2. The offset is the centre
# of a pair's VDD strap.
lassign [strap_layout $core_width] strap_pitch strap_offset
set strap_exclusions {}
for {set x $strap_offset} {$x < $core_width} {set x [expr {$x + $strap_pitch}]} {
  set low [expr {max(0.0, $x - $strap_width / 2 - 1.0)}]
  set high [expr {min($core_width, $x + 1.5 * $strap_width + $strap_spacing + 1.0)}]
  lappend strap_exclusions -exclude [format "bottom:%.2f-%.2f" $low $high]
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -exclude top:* {*}$strap_exclusions -min_distance 2 -min_distance_in_tracks

# Report the floorplan
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "core_width_um %.2f\ncore_height_um %.2f\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization %.4f" \
  $core_width $core_height $cell_area $macro_area [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]]
close $report
save_stage 2_floorplan.odb
