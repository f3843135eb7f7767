# IREC timing repair on the global route, then a second global route
#
# The placement and clock-tree stages repair on placement parasitics, and the
# global route then lengthens wires round the macro columns: run F1 read
# setup at -2.286 ns after global routing, on cells driving 0.4 to 0.5 pF
# (run R1). This stage repairs on the global route's own parasitics. OpenROAD's
# incremental global route stopped with GRT-0183 after such a repair (run R1),
# so the repaired, legalized design is routed globally again from the start.
#
# The test modes get their own hold repair: the functional constraints hold
# scan_en low, so no shift path (Q to the next flop's SCD) is timed there.
# OpenSTA's read_sdc adds to the constraints already read, so each mode runs in
# a session of its own (FLOW_STEP), each saving a database for the next:
#   func     repair slew, capacitance and fanout, setup, then hold
#   shift    hold repair with scan_en and test_mode high
#   capture  hold repair with test_mode high and scan_en low
#   route    legalize, route globally again, report in the functional mode
#   refine   repair once more on the new global route, legalize, route again
#
# The second round is there because the first repair's incremental routes
# differ from a full route: in run F12 the route step took setup from +0.001
# to -0.648 ns.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/groute_report.tcl
set ::clock_tree_built 1
set step $::env(FLOW_STEP)
set inputs {func 5_groute.odb shift 5_grepair_func.odb capture 5_grepair_shift.odb
  route 5_grepair_capture.odb refine 5_grepair_route.odb}
if {![dict exists $inputs $step]} {
  error "grepair: unknown FLOW_STEP $step"
}
set mode [expr {$step in {shift capture} ? $step : "func"}]
load_stage [dict get $inputs $step] $mode
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Print setup and hold on the current parasitics
proc stamp {label} {
  global mode
  set line "grepair: $mode $label"
  foreach {name scene side} {setup slow max hold_fast fast min hold_slow slow min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    append line [format " %s WNS %.3f TNS %.3f" $name $wns $tns]
  }
  puts $line
}
set before [llength [$block getInsts]]

if {$step in {func refine}} {
  estimate_parasitics -global_routing
  stamp loaded
  if {$step eq "func"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grepair_drv_before.rpt
  }

  # Repair slew, capacitance and fanout on the routed wires
  # The functional constraints hold scan_en and test_mode by case analysis,
  # and repair_design leaves a constant net alone, so the case analysis is
  # lifted while it runs and the constraints are read again after.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  read_constraints $sdc_dir/irec_func.sdc
  estimate_parasitics -global_routing
  stamp repair_design

  # Repair setup with this stage's margin, then hold at both corners
  repair_timing -setup -setup_margin $grepair_setup_margin
  stamp repair_setup
  repair_timing -hold -hold_margin $hold_margin
  stamp repair_hold
}

# The functional step's new nets have no global route, and OpenROAD then
# refuses global-route parasitics (EST-0005), so the test modes' hold, on
# short scan and capture paths, is repaired on placement parasitics.
if {$step in {shift capture}} {
  estimate_parasitics -placement
  stamp loaded
  repair_timing -hold -hold_margin $hold_margin
  stamp repair_hold
}

if {$step in {func shift capture}} {
  puts "grepair: $step repair added [expr {[llength [$block getInsts]] - $before}] cells"
  save_stage 5_grepair_$step.odb
  exit 0
}

# Legalize, then route every net globally again
# The old guides are cleared so that no net keeps a route to a moved cell.
detailed_placement
check_placement -verbose
global_connect
foreach net [$block getNets] {
  $net clearGuides
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the clock nets on Metal4 and Metal5
# On Metal2 and Metal3, at 62 to 70% usage, the second route detoured clock
# nets: on run F8's rebuild two clock-tree nets grew to 0.62 and 0.67 pF and
# hold read -3.111 ns at the fast corner (u_overlap.g_held, 4.4 ns of clock
# latency). Metal4 and Metal5 run at 37 to 43%.
set second_route_clock_layers {Metal4 Metal5}
set_routing_layers -signal [join $signal_layers -] -clock [join $second_route_clock_layers -]
file delete -force $build_dir/reports/grepair_congestion.rpt
global_route -congestion_report_file $build_dir/reports/grepair_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $route_congestion_iterations
if {$step eq "route"} {
  save_stage 5_grepair_route.odb
  report_groute_timing grepair_route grepair_route
  exit 0
}
puts "grepair: refine repair added [expr {[llength [$block getInsts]] - $before}] cells"
save_stage 5_grepair.odb

# Report overflow by region, timing, and the electrical violations left
report_groute_regions $build_dir/reports/grepair_congestion.rpt $build_dir/reports/grepair_regions.rpt grepair
report_groute_timing grepair grepair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grepair_drv_after.rpt
puts "grepair: electrical violations before and after in grepair_drv_before.rpt and grepair_drv_after.rpt"
