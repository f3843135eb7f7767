# IREC extraction and miss counts on a routed database

# Extract the routed wires, then scale them to each corner
# The rules hold one nominal process corner. The slow corner is timed with
# maximum RC and the fast one with minimum RC, about 11% from nominal, as
# sign-off times them, so each corner's SPEF scales the capacitance unit.
# Extraction rewrites the block's wires in its own order, which the detailed
# router misreads, so it runs only after the stage's database is saved.
proc extract_routes {stem} {
  global platform_dir corner_cap_scales
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $stem.spef
  dict for {corner scale} $corner_cap_scales {
    set source [open $stem.spef]
    set target [open ${stem}_$corner.spef w]
    set replaced 0
    while {[gets $source line] >= 0} {
      if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set replaced 1
      }
      puts $target $line
    }
    close $source
    close $target
    if {!$replaced} {
      error "extract_routes: no *C_UNIT 1 PF line in $stem.spef"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Report setup, hold and the electrical misses
# The sta count functions crash on this build (CheckFanouts), so the misses
# are counted from report_check_types.
proc report_misses {stage report} {
  set lines {}
  foreach {name scene side} {setup_slow slow max hold_fast fast min hold_slow slow min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    lappend lines [format "%s: %s WNS %.3f ns TNS %.3f ns" $stage $name $wns $tns]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  foreach line [split [read [set channel [open $report]]][close $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
      set section $kind
    } elseif {$section ne "" && [string match {*(VIOLATED)*} $line]} {
      dict incr counts $section
    }
  }
  lappend lines [format "%s: max_slew %d max_capacitance %d max_fanout %d" $stage \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  puts [join $lines \n]
  return $lines
}
