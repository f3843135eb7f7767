# IREC timing ECO on the routed design

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set step $::env(FLOW_STEP)
if {$step ni {extract repair}} {
  error "eco: unknown FLOW_STEP $step"
}
set started [clock seconds]

# Input and output databases
# A second round can run on the first one's result under its own names.
set eco_input 5_route
set eco_output 5_eco
if {[info exists ::env(FLOW_ECO_INPUT)]} {
  set eco_input $::env(FLOW_ECO_INPUT)
  set eco_output $::env(FLOW_ECO_OUTPUT)
}
set eco_name [string range $eco_output 2 end]

# Print a step's progress with the time since the start
proc progress {message} {
  global started
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

load_stage $eco_input.odb
set block [ord::get_db_block]
progress "loaded [llength [$block getInsts]] cells"

# Extract the routed wires, then scale them to each corner
# The rules hold one nominal process corner. The slow corner is timed with
# maximum RC and the fast one with minimum RC, about 11% from nominal, as
# sign-off times them, so each corner's SPEF scales the capacitance unit.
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
      error "eco: no *C_UNIT 1 PF line in $stem.spef"
    }
  }
  progress "extracted $stem.spef and its corner copies"
}

# Read each corner's SPEF
proc read_corner_spefs {stem} {
  global corner_cap_scales
  dict for {corner scale} $corner_cap_scales {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Extract in a session of its own, then repair in another
# The extraction rewrites every wire of the block in its own order, and the
# detailed router reads such wires onto wrong layers: a 200 um square of the
# routed design showed 15,955 markers after extract_parasitics, 7 before.
if {$step eq "extract"} {
  extract_routes $build_dir/$eco_input
  exit
}

# Report setup, hold and the electrical misses
# The sta count functions crash on this build (CheckFanouts), so the misses
# are counted from report_check_types.
proc report_misses {label} {
  global build_dir eco_name
  set lines {}
  foreach {name scene side} {setup_slow slow max hold_fast fast min hold_slow slow min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    lappend lines [format "eco: %s %s WNS %.3f ns TNS %.3f ns" $label $name $wns $tns]
  }
  set report $build_dir/reports/${eco_name}_${label}_drv.rpt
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
  lappend lines [format "eco: %s max_slew %d max_capacitance %d max_fanout %d" $label \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  puts [join $lines \n]
  return $lines
}

read_corner_spefs $build_dir/$eco_input
set summary [report_misses before]

# List a net's pins with their cells' masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Note every net's pins and every cell's status and master
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
progress "noted [dict size $pins_before] nets"


# Buffer the ports that meet logic directly
# The scan ports are tied in the RTL, so placement buffered none of them,
# and the stitched chains then reached scan_in and scan_out with no cell
# between. Each buffer goes beside its pin, a few rows into the core.
set port_buffer_cell sg13g2_buf_4
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set core [$block getCoreArea]
set port_inset [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set direct {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_buffer $inst] || [string match sg13g2_antenna* $master]} continue

    # A tied port never switches and keeps its tie cell
    if {[string match sg13g2_tie* $master]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend direct $iterm
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend direct $iterm
    }
  }
  if {![llength $direct]} continue

  # Place the buffer inside the core next to the pin
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $port_inset), [$core xMax] - $port_inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $port_inset), [$core yMax] - $port_inset)}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
  set buffered [odb::dbNet_create $block ${name}_port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    [$buffer findITerm A] connect $net
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm X] connect $buffered
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
progress "buffered $port_buffers ports"

# Lock the cells again, the port buffers included until the legalization
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# Size up the slow drivers of the failing paths on the extracted wires
# repair_timing estimates every net that it touches from a Steiner tree, which
# on run F11's route held a third of the extracted capacitance of the nets
# that leave the macro channels (82 fF against 235 fF on one select net). Its
# sizing judged the worst path at -0.133 ns that the extracted wires put at
# -0.883 ns. replace_cell keeps each net's extracted parasitics, so here every
# trial is timed on the routed wires. A driver whose stage takes longer than
# the bound below takes its next size up when that raises the total negative
# slack without lowering the worst slack. Each trial costs about 50 ms of
# timing, so only stages slower than the bound are tried, and the bound is
# halved, down to its floor, whenever a pass keeps nothing. Hold is repaired
# after.
set eco_sizing_passes 40
set eco_sizing_paths 300
set eco_sizing_stage_bounds {0.25e-9 0.1e-9}
proc stronger_cell {master} {
  global dont_use_cells
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master match family strength]} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach lib_cell [get_lib_cells */${family}_*] {
    set name [get_property $lib_cell name]
    if {$name in $dont_use_cells || ![regexp "^${family}_(\\d+)\$" $name match candidate]} continue
    if {$candidate > $strength && ($best eq "" || $candidate < $best_strength)} {
      set best $name
      set best_strength $candidate
    }
  }
  return $best
}
proc setup_totals {} {
  set slow [sta::find_scene slow]
  return [list [sta::total_negative_slack_scene_cmd $slow max] [sta::worst_slack_scene $slow max]]
}
proc size_on_extracted_wires {} {
  global eco_sizing_passes eco_sizing_paths eco_sizing_stage_bounds
  lassign $eco_sizing_stage_bounds min_stage stage_floor
  set resized [dict create]
  lassign [setup_totals] tns wns
  for {set pass 1} {$pass <= $eco_sizing_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -group_path_count $eco_sizing_paths \
      -endpoint_path_count 1 -slack_max 0 -scenes slow]
    if {![llength $path_ends]} break
    # Read the candidates first, since a replaced cell invalidates the paths
    set candidates {}
    set seen [dict create]
    foreach path_end $path_ends {
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set stage [expr {$previous eq "" ? 0.0 : ($arrival - $previous) * 1e-9}]
        set previous $arrival
        if {[get_property $pin direction] ne "output" || $stage < $min_stage} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend candidates $cell
        }
      }
    }

    # Try each candidate's next size up
    set trials 0
    set kept 0
    foreach cell $candidates {
      set master [get_property $cell ref_name]
      set stronger [stronger_cell $master]
      if {$stronger eq ""} continue
      replace_cell $cell $stronger
      incr trials
      lassign [setup_totals] new_tns new_wns
      if {$new_tns > $tns + 1e-12 && $new_wns >= $wns} {
        set tns $new_tns
        set wns $new_wns
        incr kept
        set name [get_full_name $cell]
        if {![dict exists $resized $name]} {
          dict set resized $name $master
        }
      } else {
        replace_cell $cell $master
      }
    }
    set hold [sta::worst_slack_scene [sta::find_scene fast] min]
    progress [format "sizing pass %d on the extracted wires, stages over %.2f ns: %d of %d trials kept, setup WNS %.3f TNS %.3f, hold_fast WNS %.3f" \
      $pass [expr {$min_stage * 1e9}] $kept $trials [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    if {$kept == 0} {
      if {$min_stage <= $stage_floor} break
      set min_stage [expr {max($min_stage / 2.0, $stage_floor)}]
    }
  }
  return [dict size $resized]
}
set extracted_sizing [size_on_extracted_wires]
progress "sized $extracted_sizing cells on the extracted wires"

# Repair slew, capacitance and fanout
# The repair judges every net on its Steiner tree, which the routes exceed:
# run F10 kept 89 capacitance misses (worst 390.9 fF against 300 fF) and 16
# slew misses on nets that the repair had found within the limits, so the
# limits are tightened by the margins below.
set eco_slew_margin 20
set eco_cap_margin 30
# Buffering along the routed nets' guides stops with RSZ-0074 on this
# database, so the repair estimates the nets it changes from Steiner trees,
# and the other nets keep their extracted parasitics. The case analysis on
# scan_en and test_mode is lifted for repair_design, as in grepair. The
# fanout limit is lifted too: repair_design counts the antenna diodes as
# loads, which sign-off's fanout count leaves aside, and on run F4's route it found
# 167 such nets. The kit's limit of 8 is set again after.
est::set_parasitics_src placement
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 1000 [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_constraints $sdc_dir/irec_func.sdc
set_max_fanout 8 [current_design]
progress "repaired slew and capacitance"

# Repair setup by sizing, then with buffers, then hold
# Sizing keeps every net, so the extracted parasitics stay valid, while new
# buffers are estimated from Steiner trees, which the routes exceed by 1.3
# to 3 times: on run F2's route a repair with buffering first took setup from
# -1.95 to -3.71 ns. On run F4's route sizing alone left five endpoints, which
# the second repair closed with 14 buffers. The bound stops a run that
# strings rebuffer chains within minutes.
# FLOW_ECO_SETUP_BUFFERING=0 leaves out the buffering pass for a trial.
proc stamp {label} {
  set line "estimate after $label"
  foreach {name scene side} {setup slow max hold_fast fast min} {
    append line [format " %s WNS %.3f" $name [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
  progress $line
}
stamp "repair_design"
set setup_passes 1000
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
stamp "setup repair by sizing"
set setup_buffering 1
if {[info exists ::env(FLOW_ECO_SETUP_BUFFERING)]} {
  set setup_buffering $::env(FLOW_ECO_SETUP_BUFFERING)
}
if {$setup_buffering} {
  repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
  stamp "setup repair with buffers"
}
repair_timing -hold -hold_margin $hold_margin
stamp "hold repair"

# Free the new and resized cells and legalize them
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    $inst setPlacementStatus PLACED
  } elseif {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    incr resized_cells
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Give a resized cell that legalization moved far its old size and place back
# Its repair was judged where it stood, and its wires were built there. Of
# the 316 cells resized in the trial on run F4's route, 167 moved, one by
# 82 um. The old size fitted its old place, so a second legalization finds
# room for it there. The bound is 50 um: the cells sized on the extracted
# wires drive nets of 100 to 400 um, and on run F12's route a bound of 10 um
# gave 15 of them back their old size and took the estimated setup from
# +0.008 to -1.398 ns.
set eco_max_move [expr {round(50.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set reverted 0
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lindex $cell 1] eq [[$inst getMaster] getName]} continue
  lassign [lindex $cell 2] x y
  lassign [$inst getLocation] new_x new_y
  if {abs($new_x - $x) + abs($new_y - $y) > $eco_max_move} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $cell 1]]
    $inst setLocation $x $y
    $inst setOrient [lindex $cell 3]
    incr reverted
    incr resized_cells -1
  }
}
if {$reverted} {
  detailed_placement
  stamp "$reverted resized cells kept their old size"
}
check_placement -verbose
progress "placed $new_cells new and $resized_cells resized cells, $reverted reverted"

# Give the other cells their status back
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $cell 0]
  }
}

# Find the nets whose pins, masters or places changed
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
progress "found [llength $changed_nets] changed nets"

# Clear their wires and route the design globally again
# The incremental global route gave run F10's changed nets guides straight
# across the macro columns on Metal2 and Metal4, and the router left 218
# shorts with the macros' supply there. A full global route respects the
# macros and takes about two minutes. Only nets without wires are routed in
# detail, so the new guides of the other nets are never used.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
progress "routed the design globally for [llength $changed_nets] changed nets"

# Find the net on a pin named by the router
proc pin_net {pin} {
  global block
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  if {$owner eq "PIN"} {
    set object [$block findBTerm $term]
  } else {
    set inst [$block findInst $owner]
    set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
  }
  return [expr {$object eq "NULL" ? "NULL" : [$object getNet]}]
}

# Route in detail on droute's thread count, with a tighter bound
# In a routed design the router's iterations 0 to 2 route only the nets that
# have no wires, and from iteration 3 on it repairs markers anywhere. A trial
# on run F4's route (3 threads) left 16,864 violations after iteration 2
# against F4's 13,081, so the changed nets added about 3,800. Run F5 took 5 to
# 15 minutes for each of iterations 3 to 6 and up to an hour for the later
# ones, so the ECO stops after iteration 6. Only the changed nets and their
# neighbours are routed again. FLOW_ROUTE_THREADS and FLOW_ROUTE_END_ITERATION
# change the count and the bound for a trial.
# A run can stop with DRT-1231 on a pin of a net that kept its wires. Such
# nets lose their wires too, and the route starts again.
set route_threads 12
if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
  set route_threads $::env(FLOW_ROUTE_THREADS)
}
set_thread_count $route_threads
set route_end_iteration 6
if {[info exists ::env(FLOW_ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(FLOW_ROUTE_END_ITERATION)
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set cleared 0
  foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set net [pin_net $pin]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0 || $attempt == 3} {
    error "eco: detailed_route failed: $message"
  }
  progress "detailed_route stopped on DRT-1231, cleared $cleared more nets"
}
progress "routed in detail"

# Repair the antennas left on the routed wires, then route their nets again
# The detailed-route stage repairs on the global route, and run F10's route
# still had 154 nets over the ratio. On F10's clean route one round of
# repair took them to 12 and the router converged to no violation in five
# iterations. (On run F4's unconverged route the reroute had multiplied the
# router's violations.) Three rounds at most, each with the ECO's bound.
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas]
  if {$antenna_nets == 0} break
  repair_antennas -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
  progress "antenna round $round: $antenna_nets nets before, [detailed_route_num_drvs] router violations after"
}

# Count the router's markers and the antenna violations left
# The count comes from the router, since its report lists at most 10,000
# markers of a type.
global_connect
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/reports/${eco_name}_antennas.rpt]
progress "$violations router violations, $antenna_nets antenna nets"

# Save, then stop on an unrouted net
save_stage $eco_output.odb
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

# Extract again and report the misses left
extract_routes $build_dir/$eco_output
read_corner_spefs $build_dir/$eco_output
lappend summary {*}[report_misses after] \
  "eco: changed_nets [llength $changed_nets] router_violations $violations antenna_nets $antenna_nets"
set channel [open $build_dir/reports/${eco_name}_summary.rpt w]
puts $channel [join $summary \n]
close $channel
progress "summary in $build_dir/reports/${eco_name}_summary.rpt"
