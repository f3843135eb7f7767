# IREC fill and final database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set step $::env(FLOW_STEP)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fill the routed rows
# Only the plain fill cells are used, since the decap cells break rule M1.b.
if {$step eq "fill"} {
  load_stage 5_detour.odb
  set block [ord::get_db_block]

  # Remove the narrow via stacks where a rail ends under a strap's edge
  # F18's rails stop at the east macro column 1.5 um inside a TopMetal1
  # strap, and pdngen put a stack 1.5 um wide there, whose TopVia1 cuts merge
  # with those of the macro grid's Metal5 lines (TV1.a, TV1.b, M5.b). Each
  # rail still reaches the straps through its full stacks elsewhere.
  set removed 0
  foreach supply {VDD VSS} {
    set shapes {}
    set narrow {}
    set full_width 0
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        lappend shapes $wire
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        if {[string match via1_2* [[$wire getBlockVia] getName]]} {
          set full_width [expr {max($full_width, [$wire getDX])}]
          lappend narrow $wire
        }
      }
    }
    set tolerance 100
    set stacks {}
    foreach via $narrow {
      if {[$via getDX] < $full_width} {
        lappend stacks [list [$via xMin] [$via yMin] [$via xMax] [$via yMax] [$via getDX]]
      }
    }
    set doomed [dict create]
    foreach stack $stacks {
      lassign $stack x1 y1 x2 y2 width
      foreach wire $shapes {
        if {[$wire getDX] > $width + $tolerance} continue
        if {[$wire xMin] < $x1 - $tolerance || [$wire xMax] > $x2 + $tolerance} continue
        if {[$wire yMax] < $y1 - 1000 || [$wire yMin] > $y2 + 1000} continue
        dict set doomed $wire 1
      }
    }
    foreach wire [dict keys $doomed] {
      odb::dbSBox_destroy $wire
      incr removed
    }
    puts "fill: removed [llength $stacks] narrow via stacks of $supply, [dict size $doomed] shapes"
  }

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
