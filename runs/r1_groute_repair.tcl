# R1 experiment: timing repair on the loaded global route of run F1, in two
# incremental rounds (setup, then hold). Not a flow stage; run by hand as
#   FLOW_BUILD=build/flow openroad -no_init -exit -threads 8 runs/r1_groute_repair.tcl
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set ::clock_tree_built 1
load_stage 5_groute.odb
set out $::env(FLOW_BUILD)/scratch/r1_groute_repair
file mkdir $out
proc stamp {label} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set hwns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set htns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
  puts [format "grepair %s %s setup WNS %.3f TNS %.3f hold_fast WNS %.3f TNS %.3f" [clock format [clock seconds] -format %H:%M:%S] $label $wns $tns $hwns $htns]
}
global_route -start_incremental
estimate_parasitics -global_routing
stamp loaded
repair_design
stamp repair_design
repair_timing -setup -setup_margin 0.0
stamp repair_setup
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_a.rpt
estimate_parasitics -global_routing
stamp round_a
write_db $out/5_grepair_a.odb
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin 0.03} message]} {
  puts "grepair hold repair failed: $message"
}
stamp repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_b.rpt
estimate_parasitics -global_routing
stamp round_b
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv_b.rpt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 -group_path_count 3 > $out/setup_b.rpt
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 3 -group_path_count 3 > $out/hold_b.rpt
write_db $out/5_grepair_b.odb
