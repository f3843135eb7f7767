# IREC hand-off views

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set corner $::env(FLOW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Copy the functional SDC without its port drivers
# The timing model would count the clock port's driving cell into every arc.
set undriven_dir $build_dir/views_sdc
file mkdir $undriven_dir
set text [read [set channel [open $sdc_dir/irec_func.sdc]]][close $channel]
if {![regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text]} {
  error "views: $sdc_dir/irec_func.sdc has no set_driving_cell to take out"
}
set channel [open $undriven_dir/irec_func.sdc w]
puts -nonewline $channel $text
close $channel

# Load the final database with this corner alone
# With both corners loaded, the fast model gets the slow clock-to-output.
set corner_libs [dict create $corner [dict get $corner_libs $corner]]
set sdc_dir $undriven_dir
load_stage 6_final.odb

# Extract the routed wires and time with them
# The rules hold one nominal process corner. The slow corner takes maximum RC
# and the fast one minimum RC, about 11% from nominal, so the corner's SPEF
# scales the capacitance unit.
set cap_scale [dict get $corner_cap_scales $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views_dir/irec_${corner}_nominal.spef
set source [open $views_dir/irec_${corner}_nominal.spef]
set target [open $views_dir/irec_$corner.spef w]
set replaced 0
while {[gets $source line] >= 0} {
  if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $cap_scale PF"
    set replaced 1
  }
  puts $target $line
}
close $source
close $target
file delete $views_dir/irec_${corner}_nominal.spef
if {!$replaced} {
  error "views: no *C_UNIT 1 PF line in the extracted SPEF"
}
read_spef $views_dir/irec_$corner.spef
puts "views: wrote $views_dir/irec_$corner.spef"

# Write the corner's timing model
write_timing_model -library_name irec_$corner -cell_name irec $views_dir/irec_$corner.lib
puts "views: wrote $views_dir/irec_$corner.lib"

# Write the abstract once, in the slow corner's session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/irec.lef
  puts "views: wrote $views_dir/irec.lef"
}
