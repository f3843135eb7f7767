# Experiment script of record F2 (global route of a placed database with the heavier adjustments); run by hand, not a flow stage.
# Environment: EXP_ROOT (checkout), EXP_TAG (label), EXP_OUT (report folder), FLOW_BUILD (build folder holding 3_place.odb).
# Experiment: global route of a placed database with the heavier adjustments
source $::env(EXP_ROOT)/flow/common.tcl
source $flow_dir/groute_report.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} { set_global_routing_layer_adjustment $layer $adjustment }
set tag $::env(EXP_TAG)
file delete -force $::env(EXP_OUT)/${tag}_congestion.rpt
global_route -congestion_report_file $::env(EXP_OUT)/${tag}_congestion.rpt -allow_congestion -verbose -congestion_iterations 30
report_groute_regions $::env(EXP_OUT)/${tag}_congestion.rpt $::env(EXP_OUT)/${tag}_regions.rpt $tag
estimate_parasitics -global_routing
puts "$tag: setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]"
