# IREC scan stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect each clock's scan flops in a serpentine of east-west strips
# Gated branches belong to their master clock, so all_registers puts every
# flop behind a clock gate on clk_core. Strips run along the macro channels,
# so a chain never has to cross a macro, where Metal2 to Metal4 are blocked.
set strip_height [expr {round($scan_strip_height * $dbu)}]
set flops_by_clock [dict create]
set clock_of [dict create]
dict for {clock chain_count} $scan_chains_by_clock {
  set entries {}
  foreach register [all_registers -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      error "scan: $name is no scan flop"
    }
    if {[dict exists $clock_of $name]} {
      error "scan: $name is on both [dict get $clock_of $name] and $clock"
    }
    dict set clock_of $name $clock
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {$y / $strip_height}]
    lappend entries [list $inst $strip [expr {$strip % 2 ? -$x : $x}] $x $y]
  }
  set entries [lsort -integer -index 1 [lsort -integer -index 2 $entries]]
  dict set flops_by_clock $clock $entries
  puts "scan: $clock has [llength $entries] scan flops"
}

# Stop on a scan flop that no listed clock reaches
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
if {$scan_flops != [dict size $clock_of]} {
  error "scan: [expr {$scan_flops - [dict size $clock_of]}] scan flop(s) on no listed clock"
}

# Cut each order into chains of balanced length
set chains {}
dict for {clock entries} $flops_by_clock {
  set ports [dict get $scan_ports_by_clock $clock]
  set chain_count [dict get $scan_chains_by_clock $clock]
  if {[llength $ports] != $chain_count} {
    error "scan: $clock has $chain_count chains but [llength $ports] port bits"
  }
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [lindex $ports $index]
    set length [expr {[llength $entries] / $chain_count + ($index < [llength $entries] % $chain_count)}]
    if {$length > $scan_max_length} {
      error "scan: chain $port would hold $length flops, over $scan_max_length"
    }
    set chain [lrange $entries $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep synchronizer first stages off the chain's end
    # A first stage that drives scan_out as well as its second stage fails
    # the crossing check, so the nearest other flop is moved to the end.
    set last [expr {$length - 1}]
    while {[string match *stage1_q* [[lindex $chain $last 0] getName]]} {
      incr last -1
    }
    if {$last != $length - 1} {
      puts "scan: chain $port ends on [[lindex $chain $last 0] getName] instead of a first stage"
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    lappend chains $port $clock $chain
  }
}

# Stitch each chain from its scan_in bit to its scan_out bit
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {port clock chain} $chains {
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # Replace the tie cell on scan_out with the last flop
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$bterm getNet]
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$port\] is driven by [$tie getName], no tie cell"
    }
    odb::dbInst_destroy $tie
  }
  if {[llength [$previous getBTerms]]} {
    error "scan: chain $port ends on a net that already drives a port"
  }
  $bterm connect $previous
  odb::dbNet_destroy $tie_net
}
puts "scan: [expr {[llength $chains] / 3}] chains stitched, scan_en drives [llength [$scan_enable getITerms]] SCE pins"

# Buffer the chain ports
# Each chain's ends meet a cell at the pin, so the shift and capture hold
# repair sees the path it will have at sign-off. Run F7's routed ECO buffered
# them only after that repair, and scan_in[4] then missed hold by 0.188 ns.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc buffer_chain_port {name} {
  global block core row_height port_buffer_master
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set stem [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $port_buffer_master ${stem}_port_buffer]
  set buffered [odb::dbNet_create $block ${stem}_port_net]
  [$buffer findITerm A] connect $net
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered
  }
  [$buffer findITerm X] connect $buffered
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 4 * $row_height), [$core xMax] - 4 * $row_height)}]
  $buffer setLocation $x [expr {[$core yMin] + 4 * $row_height}]
  $buffer setPlacementStatus PLACED
}
foreach {port clock chain} $chains {
  buffer_chain_port "scan_in\[$port\]"
  buffer_chain_port "scan_out\[$port\]"
}

# Delay each chain's input at its first flop
# The scan inputs' budget is taken at the port registers' clock, and a chain
# head on a gated branch is clocked up to 0.25 ns later. With the buffer
# alone, run F10 missed hold by 0.061 ns at the fast corner in shift and
# capture (scan_in[1]), after the hold repair's margin had gone in routing.
# The delay cell stands beside the head, so the buffer drives the long wire.
set scan_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach {port clock chain} $chains {
  set head [lindex $chain 0 0]
  set input_net [[[$block findInst "scan_in_${port}_port_buffer"] findITerm X] getNet]
  set delay [odb::dbInst_create $block $scan_delay_master "scan_in_${port}_delay"]
  set delayed [odb::dbNet_create $block "scan_in_${port}_delay_net"]
  [$delay findITerm A] connect $input_net
  [$head findITerm SCD] disconnect
  [$head findITerm SCD] connect $delayed
  [$delay findITerm X] connect $delayed
  $delay setLocation {*}[$head getLocation]
  $delay setPlacementStatus PLACED
}
global_connect
puts "scan: [expr {2 * [llength $chains] / 3}] chain ports buffered, each input delayed at its first flop"

# Buffer the scan enable at its port
# The RTL leaves scan_en unused, so placement found no load to buffer. With a
# cell between the port and the SCE pins, the clock-tree stage's repair
# builds their buffer tree; the location is legalized there.
insert_buffer -buffer_cell sg13g2_buf_4 -net [$scan_enable getName] -buffer_name scan_en_buffer -net_name scan_en_buffered
set sce_net [[[lindex $chains 2 0 0] findITerm SCE] getNet]
if {[llength [$sce_net getBTerms]]} {
  error "scan: insert_buffer left the SCE pins on the scan_en port"
}
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach iterm [$sce_net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setLocation $port_x [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
    [$iterm getInst] setPlacementStatus PLACED
    puts "scan: [[$iterm getInst] getName] drives [$sce_net getName], [llength [$sce_net getITerms]] pins"
  }
}

# Trace every chain from its ports through the database
foreach {port clock chain} $chains {
  set input_buffer [$block findInst "scan_in_${port}_port_buffer"]
  set output_buffer [$block findInst "scan_out_${port}_port_buffer"]
  if {[[$input_buffer findITerm A] getNet] ne [[$block findBTerm "scan_in\[$port\]"] getNet] ||
      [[$output_buffer findITerm X] getNet] ne [[$block findBTerm "scan_out\[$port\]"] getNet]} {
    error "scan: chain $port has a port buffer off its pin"
  }
  set input_delay [$block findInst "scan_in_${port}_delay"]
  if {[[$input_delay findITerm A] getNet] ne [[$input_buffer findITerm X] getNet]} {
    error "scan: chain $port has its input delay off the port buffer"
  }
  set net [[$input_delay findITerm X] getNet]
  set traced 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]}}]
    if {![llength $loads]} break
    if {[llength $loads] > 1 || [lindex $chain $traced 0] ne [lindex $loads 0]} {
      error "scan: chain $port forks or strays after $traced flops"
    }
    incr traced
    set net [[[lindex $loads 0] findITerm Q] getNet]
  }
  if {$traced != [llength $chain] || [[$output_buffer findITerm A] getNet] ne $net} {
    error "scan: chain $port traced $traced of [llength $chain] flops without reaching scan_out\[$port\]"
  }
}
puts "scan: every chain traced from scan_in to scan_out"

# Report each chain's clock, length, ends and wire
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %9s %s" chain clock length wire_um "first last"]
foreach {port clock chain} [lsort -stride 3 -integer -index 0 $chains] {
  set wire 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    incr wire [expr {abs([lindex $from 3] - [lindex $to 3]) + abs([lindex $from 4] - [lindex $to 4])}]
  }
  set first [string map {\\ ""} [[lindex $chain 0 0] getName]]
  set last [string map {\\ ""} [[lindex $chain end 0] getName]]
  puts $report [format "%-5d %-8s %6d %9.0f %s %s" $port $clock [llength $chain] [expr {$wire / double($dbu)}] $first $last]
  puts [format "scan: chain %d on %s, %d flops, %.0f um" $port $clock [llength $chain] [expr {$wire / double($dbu)}]]
}
close $report

# Check the constraints apart from the new scan port paths
# The functional SDC does not time scan_in or scan_out yet, so their own
# endpoints are listed as warnings until it does.
set report $build_dir/reports/scan_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set port_endpoints [dict create]
foreach {port clock chain} $chains {
  dict set port_endpoints "scan_out\[$port\]" 1
  dict set port_endpoints [string map {\\ ""} [[lindex $chain 0 0] getName]]/SCD 1
}
set waived 0
set problems {}
foreach line [split [read [set channel [open $report]]][close $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
  if {[dict exists $port_endpoints $name]} {
    incr waived
  } else {
    lappend problems $line
  }
}
puts "scan: WARNING $waived scan port endpoint(s) unconstrained in the functional SDC, report $report"
if {[llength $problems]} {
  puts [join $problems \n]
  error "scan: check_setup found [llength $problems] other problem(s), see $report"
}

# Save the stitched database and its netlist
save_stage 3_scan.odb
write_verilog $build_dir/3_scan.v
puts "scan: netlist $build_dir/3_scan.v"
