# IREC global route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 4_cts.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Leave capacity on the lower layers
# Crowded Metal2 slows detailed routing most, so it keeps the largest share.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and save
# Stop the overflow iterations after a bounded number, so a congested run
# still ends with its overflow report by layer and its congested regions.
file delete -force $build_dir/reports/groute_congestion.rpt
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $route_congestion_iterations
save_stage 5_groute.odb

source $flow_dir/groute_report.tcl
report_groute_regions $build_dir/reports/groute_congestion.rpt $build_dir/reports/groute_regions.rpt route
report_groute_timing groute route
