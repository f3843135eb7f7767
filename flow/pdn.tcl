# IREC power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Swap every flop for its mux-D scan twin
# This must precede the grid: scan_replace crashes on IHP once the grid exists.
set_dft_config -max_chains $scan_chains -max_length $scan_max_length -clock_mixing $scan_clock_mixing
report_dft_config
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "pdn: $scan_flops scan flops"

# Connect every supply pin, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the straps up with the supply pins
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
lassign [strap_layout $core_width] strap_pitch strap_offset
puts [format "pdn: TopMetal1 straps %.1f um wide at a %.2f um pitch, offset %.2f um" $strap_width $strap_pitch $strap_offset]

# Core grid: rails, TopMetal1 straps and a sparse Metal5 mesh
# The Metal5 lines run midway between rails, one row apart: wider ones, or
# ones over a rail, block the stacked vias from the rails to TopMetal1.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $logic_mesh_width -spacing [expr {$row_height - $logic_mesh_width}] \
  -pitch [expr {$logic_mesh_rows * $row_height}] -offset [expr {($row_height - $logic_mesh_width) / 2}] \
  -starts_with POWER
add_pdn_stripe -grid core -layer $supply_top_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_top_layer] -max_columns $strap_via_columns
add_pdn_connect -grid core -layers [list Metal5 $supply_top_layer]

# SRAM grid: Metal5 across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_mesh_width -pitch $macro_mesh_pitch \
  -offset [expr {$macro_mesh_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_top_layer]
pdngen

# Make five supply pins per net on the north edge
set top_layer [$tech findLayer $supply_top_layer]
set die [$block getDieArea]
set pin_low [expr {[$die yMax] - round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_layer && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach fraction $supply_pin_fractions {
    set target [expr {$fraction * [$die dx]}]
    set best [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}] {*}$strap
    }]] 0]
    lassign $best distance x_low x_high
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer $x_low $pin_low $x_high [$die yMax]
    $bpin setPlacementStatus FIRM
    puts [format "pdn: %s pin at x %.2f-%.2f um" $net_name [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}]]
  }
}

# Stop on a supply pin left off the grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr loose
    }
  }
}
if {$loose} {
  error "pdn: $loose supply pin(s) unconnected"
}

# Check both supply nets, the macros alone until the cells are placed
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $build_dir/reports/pdn_$net_name.rpt
}
save_stage 2_pdn.odb
