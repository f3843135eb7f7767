# IREC test-mode timing after placement

source [file join [file dirname [info script]] common.tcl]
set mode $::env(FLOW_MODE)
load_stage 3_place.odb $mode
check_constraints placed_$mode
report_mode_timing $mode
