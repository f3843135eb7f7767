# IREC fill and final database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set step $::env(FLOW_STEP)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fill the routed rows
# Only the plain fill cells are used, since the decap cells break rule M1.b.
if {$step eq "fill"} {
  load_stage 5_detour.odb
  filler_placement $fill_cells
  check_placement -verbose

  # Connect the fill cells' supply pins
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "fill: $loose supply pin(s) unconnected"
  }
  save_stage 5_fill.odb
  exit
}

# Save the final database
load_stage 5_fill.odb
save_stage 6_final.odb

# Write the DEF for the GDS merge
write_def $build_dir/6_final.def
puts "final: wrote $build_dir/6_final.def"

# Write the netlist without the fill cells
# Antenna diodes stay in, since they load their nets and the SPEF names their pins.
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.v"
