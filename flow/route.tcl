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

# Keep the clock nets on Metal4 and Metal5
# Run F9's first route, with the clock on every layer, took a smoother read
# register's clock to 3.76 ns against 2.21 ns at its capture register, and
# the repair stage's second route had done the same on run F8 (record F8).
set route_clock_layers {Metal4 Metal5}
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]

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
