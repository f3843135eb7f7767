# IREC stage setup

set flow_dir [file normalize [file dirname [info script]]]
set project_root [file dirname $flow_dir]
set build_dir $::env(FLOW_BUILD)
set sdc_dir $project_root/constraints
source $flow_dir/settings.tcl

# Find the pitch and offset of the TopMetal1 strap pairs
# A whole number of pairs between neighbouring supply pins puts a pair
# centred on every pin position.
proc strap_layout {core_width} {
  global supply_pin_fractions strap_pitch_target strap_spacing strap_width
  set pin_spacing [expr {([lindex $supply_pin_fractions 1] - [lindex $supply_pin_fractions 0]) * $core_width}]
  set pitch [expr {$pin_spacing / round($pin_spacing / $strap_pitch_target)}]
  set pitch [expr {round($pitch * 100) / 100.0}]
  set pair_centre [expr {[lindex $supply_pin_fractions 0] * $core_width}]
  set offset [expr {round(fmod($pair_centre - $strap_spacing / 2 - $strap_width, $pitch) * 100) / 100.0}]
  return [list $pitch $offset]
}

# Read the database and both corners, then one mode's constraints
proc load_stage {odb {mode func}} {
  global corner_libs build_dir sdc_dir platform_dir signal_layers clock_layers dont_use_cells
  puts "load_stage: $odb"
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$odb
  set_dont_use $dont_use_cells
  read_constraints $sdc_dir/irec_$mode.sdc
  source $platform_dir/setRC.tcl
  scale_wire_rc
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  }
}

# Scale the platform's wire RC to each loaded corner
proc scale_wire_rc {} {
  global platform_dir corner_cap_scales corner_libs
  set text [read [set channel [open $platform_dir/setRC.tcl]]][close $channel]
  set layers 0
  foreach {match layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text] {
    foreach corner [dict keys $corner_libs] {
      set scaled [expr {$capacitance * [dict get $corner_cap_scales $corner]}]
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $scaled
    }
    incr layers
  }
  foreach kind {signal clock} {
    if {![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)\$" $text match resistance capacitance]} {
      error "scale_wire_rc: no set_wire_rc -$kind line in $platform_dir/setRC.tcl"
    }
    foreach corner [dict keys $corner_libs] {
      set scaled [expr {$capacitance * [dict get $corner_cap_scales $corner]}]
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance $scaled
    }
  }
  if {$layers == 0} {
    error "scale_wire_rc: no set_layer_rc line in $platform_dir/setRC.tcl"
  }
  puts "scale_wire_rc: scaled $layers layers to [dict keys $corner_libs]"
}

# Read an SDC and stop on any object that it names but does not find
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc $sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no|match no)} $text]
  if {$unmatched} {
    error "$sdc names $unmatched object(s) that the design lacks"
  }
  puts "read_constraints: $sdc matched every object"
}

# Stop on an unconstrained endpoint or any other setup problem
# Scan inputs stay open until the chains are stitched, so an open SCD or
# SCE pin is no endpoint yet and is left out.
proc check_constraints {stage} {
  global build_dir
  set report $build_dir/reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set open_scan_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        dict set open_scan_pins [string map {\\ ""} [$inst getName]]/$pin 1
      }
    }
  }

  # Find the chain heads, through any port buffers and delay cells
  set chain_heads [dict create]
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          dict set chain_heads [string map {\\ ""} [$inst getName]]/SCD 1
        } elseif {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd3_1}} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }

  set problems {}
  set chain_ends 0
  foreach line [split [read [set channel [open $report]]][close $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
    if {[dict exists $open_scan_pins $name]} continue

    # Leave out the chain ends, which the functional SDC cuts on purpose
    if {[string match {scan_out*} $name]} {
      incr chain_ends
      continue
    }
    if {[dict exists $chain_heads $name]} {
      incr chain_ends
      continue
    }
    lappend problems $line
  }
  puts "check_constraints: [dict size $open_scan_pins] open scan pins and $chain_ends chain ends left out, report $report"
  if {[llength $problems]} {
    puts [join $problems \n]
    error "check_setup found [llength $problems] problem(s) at $stage, see $report"
  }
}

# Report one mode's timing: setup at the slow corner, hold at the fast one
proc report_mode_timing {mode} {
  global build_dir
  set prefix $build_dir/reports/place_$mode
  estimate_parasitics -placement
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 > ${prefix}_setup_worst.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > ${prefix}_setup_top20.rpt
  report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 3 > ${prefix}_hold_worst.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > ${prefix}_hold_top20.rpt
  set summary [open ${prefix}_summary.rpt w]
  foreach {label scene side} {setup_slow slow max hold_fast fast min hold_slow slow min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts $summary [format "%s_wns_ns %.3f\n%s_tns_ns %.3f" $label $wns $label $tns]
    puts [format "report_mode_timing: %s %s WNS %.3f ns, TNS %.3f ns" $mode $label $wns $tns]
  }
  close $summary
}

# Save the stage's database
proc save_stage {odb} {
  global build_dir
  write_db $build_dir/$odb
  puts "save_stage: $build_dir/$odb"
}
