# IREC global-route reports: overflow by region and timing on the routed parasitics
# Sourced by the global route and by the repair stage that routes again.

# Sum the router's overflow in each region: band, corridor, lanes, channels
# and their mouths
proc report_groute_regions {congestion_report regions_report tag} {
  global build_dir block dbu core macro_halo channel_mouth_length
  # Outline the channel mouths and the other regions
  set macro_boxes {}
  set column_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set column_top [expr {max($column_top, [$box yMax])}]
    }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set mouth [expr {round($channel_mouth_length * $dbu)}]
  set west_left [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
  set west_right [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 2}]]
  set east_left [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 0}]]
  set east_right [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
  set regions [list \
    band [list [$core xMin] [expr {$column_top + $halo}] [$core xMax] [$core yMax]] \
    corridor [list [expr {$west_right + $halo}] [$core yMin] [expr {$east_left - $halo}] [expr {$column_top + $halo}]] \
    west_lane [list [$core xMin] [$core yMin] [expr {$west_left - $halo}] [expr {$column_top + $halo}]] \
    east_lane [list [expr {$east_right + $halo}] [$core yMin] [$core xMax] [expr {$column_top + $halo}]]]
  set index 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} continue
    incr index
    lappend regions channel_$index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      channel_${index}_west_mouth [list [expr {[$box xMin] - $mouth}] [$box yMin] [expr {[$box xMin] + $mouth}] [$box yMax]] \
      channel_${index}_east_mouth [list [expr {[$box xMax] - $mouth}] [$box yMin] [expr {[$box xMax] + $mouth}] [$box yMax]]
  }

  # Sum the router's overflow in each region
  # The router writes the report only when gcells overflow, so a missing file
  # is read as none, and said so.
  set cells {}
  set overflow 0
  if {![file exists $congestion_report]} {
    puts "$tag: no congestion report $congestion_report, the router wrote no overflowing gcell"
    set report [open $regions_report w]
    puts $report "no overflowing gcell: global_route wrote no congestion report"
    close $report
    return
  }
  set report [open $congestion_report]
  while {[gets $report line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} continue
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend cells [list [expr {round(($x1 + $x2) / 2 * $dbu)}] [expr {round(($y1 + $y2) / 2 * $dbu)}] $overflow]
    }
  }
  close $report
  set report [open $regions_report w]
  puts $report [format "%-24s %10s %10s %10s" region gcells overflow max]
  foreach {name rect} $regions {
    lassign $rect x1 y1 x2 y2
    set values {}
    foreach cell $cells {
      lassign $cell x y value
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        lappend values $value
      }
    }
    if {![llength $values]} continue
    set line [format "%-24s %10d %10d %10d" $name [llength $values] [tcl::mathop::+ {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $report $line
    puts "$tag: $line"
  }
  close $report
}

# Report functional timing on the global-route parasitics
proc report_groute_timing {name tag} {
  global build_dir
  estimate_parasitics -global_routing
  set prefix $build_dir/reports/${name}_func
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 > ${prefix}_setup_worst.rpt
  report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 3 > ${prefix}_hold_worst.rpt
  set summary [open ${prefix}_summary.rpt w]
  foreach {label scene side} {setup_slow slow max setup_fast fast max hold_slow slow min hold_fast fast min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts $summary [format "%s_wns_ns %.3f\n%s_tns_ns %.3f" $label $wns $label $tns]
    puts [format "%s: func %s WNS %.3f ns, TNS %.3f ns" $tag $label $wns $tns]
  }
  close $summary
}
