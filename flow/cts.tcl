# IREC clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# Copy each clock gate into every region that its registers occupy
# Placement spreads a gate's registers over up to 3 mm, and the tree behind a
# single gate then adds up to 1.2 ns. A copy per region keeps each gated
# branch local, so the main tree balances the copies against the registers.
set gates [lmap inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  expr {$gated ne "NULL" && [$gated getNet] ne "NULL" ? $inst : [continue]}
}]
set region_size [expr {$clock_gate_region * $dbu}]
set copies 0
foreach gate $gates {
  set regions [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [list [expr {int($x / $region_size)}] [expr {int($y / $region_size)}]] [list $iterm $x $y]
  }

  # Keep the gate for its largest region and copy it for the others
  set sizes [lmap {key sinks} $regions {list [llength $sinks] $key}]
  set first 1
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    set sinks [dict get $regions [lindex $size 1]]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region_$copies]
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block clock_region_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "cts: [llength $gates] clock gates copied $copies times over $clock_gate_region um regions"

# Buffer the enables and test enables that now reach the copies
# The functional constraints hold scan_en and test_mode by case analysis, and
# repair_design leaves a constant net alone, so the case analysis is lifted
# while the scan enable (every SCE pin) and test_mode trees are built, then
# the constraints are read again. These trees are built to the kit's limits:
# aiming 60% under them, the repair of run F13's first try was still in its
# first iteration after 15 minutes, where F12's whole clock-tree stage took six.
# The repair on the global route tightens every tree afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $sdc_dir/irec_func.sdc

# Take the macros' clock pins off the clock net
# They are hung on their own branch from the trunk's base once the trunk stands.
set macro_iterms {}
set column_top 0
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_iterms $iterm
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
foreach iterm $macro_iterms {
  $iterm disconnect
}
puts "cts: [llength $macro_iterms] macro clock pins set aside"

# Find the buffer that now drives an instance pin
# insert_buffer appends a number to the names it is given.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "driver_of: [[$iterm getInst] getName] has no driving cell"
}

# Build the trunk from the clock pin north to the centre of the band
set pin_box [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_base [expr {[$pin_box yMax] / double($dbu) + 10.0}]
set trunk_top [expr {($column_top + $halo + [$core yMax]) / 2.0 / $dbu}]
set segments [expr {int(ceil(($trunk_top - $trunk_base) / $clock_trunk_spacing))}]
set sink [lindex [[$block findNet clk_core] getITerms] 0]
set net_name clk_core
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
  set y [expr {$trunk_base + $index * ($trunk_top - $trunk_base) / $segments}]
  insert_buffer -buffer_cell $clock_trunk_cell -net $net_name -location [list $trunk_x $y] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index
  lappend trunk [driver_of $sink]
  set net_name [[$sink getNet] getName]
  puts [format "cts: trunk buffer %s at (%.1f, %.1f)" [[lindex $trunk end] getName] $trunk_x $y]
}
set tap_net $net_name

# Hang the macros on the trunk's base, one feeder a column
# Each feeder stands at the column's corridor edge and each leaf in the
# channel or band row that the macros' pins face, so every leaf wire is short.
set base_net [[[lindex $trunk 0] findITerm X] getNet]
foreach iterm $macro_iterms {
  $iterm connect $base_net
}
set corridor_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set groups [dict create]
foreach iterm $macro_iterms {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set side [expr {[$box xMax] < $corridor_middle ? "west" : "east"}]
  set pin_y [lindex [$iterm getAvgXY] 2]
  set facing [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
  dict lappend groups $side [list [$inst getName]/[[$iterm getMTerm] getName] {*}[lrange [$iterm getAvgXY] 1 2] $facing [$box xMin] [$box xMax] $iterm]
}
set leaves {}
dict for {side entries} $groups {
  set ys [lsort -real -unique [lmap entry $entries {lindex $entry 2}]]
  set edge [expr {$side eq "west" ? [lindex [lindex $entries 0] 5] + $halo + 5 * $dbu : [lindex [lindex $entries 0] 4] - $halo - 5 * $dbu}]
  set feeder_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  insert_buffer -buffer_cell $clock_trunk_cell -net [$base_net getName] -load_pins [get_pins [lmap entry $entries {lindex $entry 0}]] \
    -location [list [expr {$edge / double($dbu)}] [expr {$feeder_y / double($dbu)}]] \
    -buffer_name clock_macro_$side -net_name clock_macro_$side
  set feeder_net [[[driver_of [lindex [lindex $entries 0] 6]] findITerm X] getNet]

  # Pair the macros across each channel, the top one alone
  set clusters {}
  foreach entry [lsort -real -index 2 $entries] {
    set last [lindex $clusters end]
    if {[llength $last] && [lindex $entry 2] - [lindex [lindex $last end] 2] < 110 * $dbu} {
      lset clusters end [concat $last [list $entry]]
    } else {
      lappend clusters [list $entry]
    }
  }
  set number 0
  foreach cluster $clusters {
    set ys [lmap entry $cluster {lindex $entry 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {[llength [lsort -unique $ys]] == 1} {
      set y [expr {$y + [lindex [lindex $cluster 0] 3] * ($halo + 5 * $dbu)}]
    }
    set x [lindex [lindex $cluster 0] 1]
    insert_buffer -buffer_cell $clock_branch_cell -net [$feeder_net getName] -load_pins [get_pins [lmap entry $cluster {lindex $entry 0}]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_macro_${side}_$number -net_name clock_macro_${side}_$number
    set leaf [driver_of [lindex [lindex $cluster 0] 6]]
    lappend leaves [list $leaf [lsort -unique [lmap entry $cluster {lindex [split [lindex $entry 0] /] 0}]] $x $y]
    incr number
    puts [format "cts: leaf %s at (%.1f, %.1f) for %s" [$leaf getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [join [lsort -unique [lmap entry $cluster {lindex $entry 0}]] " "]]
  }
}

# Find a macro's port registers, directly or behind two gates
proc port_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set outward [$iterm isOutputSignal]
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $macro || [$other isOutputSignal] == $outward} continue
          if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            lappend found $inst
            continue
          }
          foreach pin [$inst getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin isOutputSignal] == $outward} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [lsort -unique $found]
}

# Hang the channel registers on the trunk's base too
# From the tap at the band they would take the clock back south over 1.5 mm
# and be the latest sinks of the tree.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} continue
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west_channel_edge [tcl::mathfunc::max {*}[lmap channel $channels {
  expr {[lindex $channel 2] < $corridor_middle ? [lindex $channel 2] : [continue]}
}]]
set east_channel_edge [tcl::mathfunc::min {*}[lmap channel $channels {
  expr {[lindex $channel 0] > $corridor_middle ? [lindex $channel 0] : [continue]}
}]]
# Only the macros' port registers go there: other logic that placement puts
# in a channel keeps the clock of the band, or it would skew against the
# logic that it talks to.
set macro_ports [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    foreach register [port_registers $macro] {
      dict set macro_ports [$register getName] 1
    }
  }
}
set channel_sinks [dict create]
foreach iterm [[$block findNet $tap_net] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst findITerm GCLK] ne "NULL"} continue
  if {![dict exists $macro_ports [$inst getName]]} continue
  lassign [$iterm getAvgXY] found x y
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      dict lappend channel_sinks [expr {$x < $corridor_middle ? "west" : "east"}] $iterm
      break
    }
  }
}
set channel_nets {}
dict for {side iterms} $channel_sinks {
  set ys [lsort -integer [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] clock_channel_$side]
  set net [odb::dbNet_create $block clock_channel_${side}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $base_net
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$side eq "west" ? $west_channel_edge : $east_channel_edge - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend channel_nets [$net getName]
  puts "cts: [llength $iterms] $side channel registers hung on the trunk's base"
}

# Find the registers on the core clock's port paths
# Sign-off holds each of them within 0.5 ns of the mean clock arrival of all
# the core clock's registers. The builder balances all sinks as one set and
# reaches the ends of the band round the macro columns. In run F18 the routed
# tree reached the sample link's registers 0.37 ns later than its estimate
# had, and 0.63 ns after the mean. These registers therefore get branches of
# their own below, each delayed to the mean.
set port_registers [dict create]
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk_core pclk test_mode scan_en} || [string match scan_in* $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
}
foreach port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
}
set port_sinks {}
foreach iterm [[$block findNet $tap_net] getITerms] {
  if {[$iterm isOutputSignal] || ![dict exists $port_registers [[$iterm getInst] getName]]} continue
  lappend port_sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
}

# Group them by position along the band
# The interfaces sit apart: the coefficient link at the west edge, the fetch
# stages at a third and two thirds, the sample link at the east edge.
set port_group_gap 200.0
set port_groups {}
set gap [expr {round($port_group_gap * $dbu)}]
foreach sink [lsort -integer -index 1 $port_sinks] {
  if {[llength $port_groups] && [lindex $sink 1] - [lindex [lindex $port_groups end end] 1] <= $gap} {
    lset port_groups end [concat [lindex $port_groups end] [list $sink]]
  } else {
    lappend port_groups [list $sink]
  }
}

# Run a chain of trunk cells from the trunk's last net but one to each group
# One feed cell beside the trunk drives every chain, so the trunk and the clock
# gates behind it see a single load. Each chain turns north or south at the
# trunk, then runs along the band, with a cell every clock_buffer_distance and
# the group's own root at its centre.
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
set port_feed [odb::dbNet_create $block clock_port_feed_net]
$port_feed setSigType CLOCK
set feed_cell [odb::dbInst_create $block $trunk_master clock_port_feed]
[$feed_cell findITerm A] connect [[[lindex $trunk end] findITerm A] getNet]
[$feed_cell findITerm X] connect $port_feed
$feed_cell setLocation {*}[[lindex $trunk end-1] getLocation]
$feed_cell setPlacementStatus PLACED
lassign [$feed_cell getLocation] feed_x feed_y
set spacing [expr {round($clock_buffer_distance * $dbu)}]
set port_branches {}
set group_number 0
foreach group $port_groups {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set length [expr {abs($y - $feed_y) + abs($x - $feed_x)}]
  set points {}
  for {set along $spacing} {$along < $length} {incr along $spacing} {
    if {$along <= abs($y - $feed_y)} {
      lappend points [list $feed_x [expr {$feed_y + ($y > $feed_y ? $along : -$along)}]]
    } else {
      set across [expr {$along - abs($y - $feed_y)}]
      lappend points [list [expr {$feed_x + ($x > $feed_x ? $across : -$across)}] $y]
    }
  }
  lappend points [list $x $y]
  set net $port_feed
  set index 0
  foreach point $points {
    set cell [odb::dbInst_create $block $trunk_master clock_port_${group_number}_$index]
    set next [odb::dbNet_create $block clock_port_${group_number}_${index}_net]
    $next setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $next
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
    if {$index == 0} {
      set head $cell
    }
    set net $next
    incr index
  }
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend port_branches [list $head [$net getName] [lmap sink $group {[[lindex $sink 0] getInst] getName}]]
  puts [format "cts: %d port registers at (%.1f, %.1f) on a branch of %d trunk cells" \
    [llength $group] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $index]
  incr group_number
}

# Drive the side branches from a buffer of their own
# The base's long wires to both columns would otherwise slow the edge that
# climbs the trunk by about 0.5 ns.
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] clock_base_branch]
set branch_net [odb::dbNet_create $block clock_base_branch_net]
$branch_net setSigType CLOCK
foreach iterm [$base_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq [lindex $trunk 1]} continue
  $iterm disconnect
  $iterm connect $branch_net
}
[$branch_buffer findITerm A] connect $base_net
[$branch_buffer findITerm X] connect $branch_net
$branch_buffer setLocation {*}[[lindex $trunk 0] getLocation]
$branch_buffer setPlacementStatus PLACED
puts "cts: [llength [$branch_net getITerms]] pins on the side branches of the trunk's base"

# Feed the clock gates one trunk stage ahead of the registers
# A gate copy is a weak cell driving about eight registers, so its registers
# would arrive about 0.35 ns after the ungated ones. Its own shallower tree
# from the trunk's last net but one pays that back.
set gate_feed [[[lindex $trunk end] findITerm A] getNet]
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] clock_gates_feed]
set gate_net [odb::dbNet_create $block clock_gates_feed_net]
$gate_net setSigType CLOCK
[$gate_buffer findITerm A] connect $gate_feed
[$gate_buffer findITerm X] connect $gate_net
set gate_count 0
foreach iterm [[$block findNet $tap_net] getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] findITerm GCLK] eq "NULL"} continue
  $iterm disconnect
  $iterm connect $gate_net
  incr gate_count
}
$gate_buffer setLocation {*}[[lindex $trunk end] getLocation]
$gate_buffer setPlacementStatus PLACED
puts "cts: $gate_count clock gates fed from [$gate_feed getName]"

# Build the tree below the tap, the channels, the clock gates and pclk
# Every gated net is listed, since the builder only buffers listed nets once
# a root is given. It cannot find escaped names, so the gated nets are renamed,
# and it skips a net driven by a cell from its own list, so the trunk cell is
# kept out of that list.
set clock_nets [list $tap_net pclk {*}$channel_nets [$gate_net getName] {*}[lmap branch $port_branches {lindex $branch 1}]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set net [$gated getNet]
    $net rename clock_gated_[llength $clock_nets]
    lappend clock_nets [$net getName]
  }
}
puts "cts: building [llength $clock_nets] clock nets"
clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_cell -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none
report_cts -out_file $build_dir/reports/cts_tree.rpt

# Split the tree's buffers that drive more pins than the kit's fanout limit
# The builder can give a gated net's root sixteen loads (run F2: six
# clkbuf_0 cells at 16 against 8). Each is split by x into groups of at most
# the limit, each group behind a new buffer at its centre.
set clock_split_cell [[ord::get_db] findMaster $clock_branch_cell]
set splits 0
foreach net [$block getNets] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || ![string match clkbuf_* [$driver getName]] || [llength $loads] <= $clock_cluster_size} continue
  set loads [lsort -integer -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set groups [expr {int(ceil([llength $loads] / double($clock_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    incr splits
    set buffer [odb::dbInst_create $block $clock_split_cell clock_split_$splits]
    set group_net [odb::dbNet_create $block clock_split_${splits}_net]
    $group_net setSigType CLOCK
    set xs 0
    set ys 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$driver getName] drove [llength $loads] pins, split into $groups groups"
}
puts "cts: $splits buffers added to keep the tree within a fanout of $clock_cluster_size"

# Move registers that hang on a branch net far from its driver onto a leaf
# The builder can leave a register on a net that also feeds leaf buffers: in
# run F11, u_ovl_ram_2/rdata[29] sat 300 um from its level-8 driver on a
# 0.31 pF net, at 287 ps of clock slew against 150 ps. Each such register
# moves to the nearest leaf of the same root that has room, so its gating and
# its clock stay the same.
proc is_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match clock_split_* $name]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer $driver]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set tree_leaves [dict create]
set branches {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![is_tree_buffer $driver]} continue
  set buffers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_tree_buffer [$iterm getInst]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {$buffers == 0} {
    dict lappend tree_leaves [tree_root $net] [list $net $driver [expr {$buffers + $sinks}]]
  } elseif {$sinks > 0} {
    lappend branches $net
  }
}
set reach [expr {round($clock_cluster_diameter * $dbu)}]
set moved 0
foreach net $branches {
  set driver [net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  set root [tree_root $net]
  if {![dict exists $tree_leaves $root]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set best -1
    set best_distance 0
    set index 0
    foreach leaf [dict get $tree_leaves $root] {
      lassign $leaf leaf_net leaf_driver count
      if {$count < $clock_cluster_size} {
        lassign [$leaf_driver getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} continue
    set leaf [lindex [dict get $tree_leaves $root] $best]
    $iterm disconnect
    $iterm connect [lindex $leaf 0]
    dict set tree_leaves $root [lreplace [dict get $tree_leaves $root] $best $best [lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]]]
    incr moved
    puts "cts: moved [$inst getName] from [$net getName] to [[lindex $leaf 0] getName], [expr {$best_distance / $dbu}] um from its driver"
  }
}
puts "cts: $moved registers moved from branch nets onto leaves"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each port branch until its registers meet the core clock's mean
# The cells go ahead of the branch's first trunk cell, each the one whose
# delay at the slow corner comes nearest the shortfall. A branch that is late
# without them cannot be helped here, and is reported.
set port_arrival_tolerance 0.1
set port_delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_8 0.1}
for {set round 1} {$round <= 6} {incr round} {
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set latency [$inst getName] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  set target [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
  set added 0
  foreach branch $port_branches {
    lassign $branch head net names
    set times [lmap name $names {dict get $latency $name}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "cts: round %d, %d registers on %s at %.3f to %.3f ns, mean %.3f against %.3f" $round [llength $times] $net \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $target]
    set excess [expr {$target - $mean}]
    if {$excess < -$port_arrival_tolerance} {
      puts [format "cts: warning, %s is %.3f ns late with no delay cell" $net [expr {-$excess}]]
    }
    if {$excess < $port_arrival_tolerance} continue
    set cell {}
    foreach {candidate step} $port_delay_cells {
      if {$cell eq {} || abs($step - $excess) < $best} {
        set cell $candidate
        set best [expr {abs($step - $excess)}]
      }
    }
    set pin [$head findITerm A]
    set feeder [$pin getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [$head getName]_delay_$round]
    set delay_net [odb::dbNet_create $block [$head getName]_delay_${round}_net]
    $delay_net setSigType CLOCK
    $pin disconnect
    $pin connect $delay_net
    [$delay findITerm A] connect $feeder
    [$delay findITerm X] connect $delay_net
    $delay setLocation {*}[$head getLocation]
    $delay setPlacementStatus PLACED
    incr added
  }
  puts "cts: round $round added $added port branch delay cells"
  if {!$added} break
  estimate_parasitics -placement
}

# Measure the macros' lead over their port registers at the slow corner
proc macro_leads {leaves} {
  global block
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners slow]
  }
  set leads {}
  foreach leaf $leaves {
    lassign $leaf buffer wrappers
    set macro_times {}
    set register_times {}
    foreach wrapper $wrappers {
      set macro [$block findInst $wrapper/u_macro]
      foreach register [port_registers $macro] {
        if {[dict exists $latency [$register getName]]} {
          lappend register_times [dict get $latency [$register getName]]
        }
      }
      lappend macro_times [dict get $latency [$macro getName]]
    }
    set lead [expr {([tcl::mathop::+ {*}$register_times] / [llength $register_times] - [tcl::mathop::+ {*}$macro_times] / [llength $macro_times]) * 1e9}]
    lappend leads $buffer $lead
    puts [format "cts: %s leads its %d port registers by %.3f ns" [$buffer getName] [llength $register_times] $lead]
  }
  return $leads
}

# Delay each macro leaf until its lead is near the plan
# The cells go ahead of the leaf buffer, so the macro pins keep a sharp edge.
# They are made in the database, since insert_buffer renames what it makes.
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  foreach {leaf lead} [macro_leads $leaves] {
    set excess [expr {$lead - $macro_clock_lead}]
    if {$excess < $macro_clock_lead_tolerance} continue

    # Take the longest delay cell that does not overshoot by more than the tolerance
    set cell [lindex $macro_delay_cells end-1]
    foreach {candidate step} $macro_delay_cells {
      if {$step <= $excess + $macro_clock_lead_tolerance} {
        set cell $candidate
        break
      }
    }
    set pin [$leaf findITerm A]
    set feeder [$pin getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [$leaf getName]_delay_$round]
    set net [odb::dbNet_create $block [$leaf getName]_delay_${round}_net]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$delay findITerm A] connect $feeder
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$leaf getLocation]
    $delay setPlacementStatus PLACED
    incr added
  }
  puts "cts: round $round added $added macro clock delay cells"
  if {!$added} break
  estimate_parasitics -placement
}

# Check that every clock-gate copy is still clocked
# In one placement the steps above left a copy's CLK pin unconnected (cause
# not found); such a copy is put back on its original gate's clock net, and
# the count is reported.
set reconnected 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_region_[0-9]+$} [$inst getName] -> original_name]} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] ne "NULL"} continue
  $clk connect [[[$block findInst $original_name] findITerm CLK] getNet]
  incr reconnected
}
puts "cts: $reconnected clock-gate copies found unclocked and put back on their original's clock net"

# Legalize the tree before timing it
detailed_placement
estimate_parasitics -placement

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc_dir/irec_func.sdc
check_constraints cts

# Repair setup, then hold at both corners with a small margin
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "cts: repair added [expr {[llength [$block getInsts]] - $before}] cells"

# Bring back the cells on macro pin nets that ended up behind a macro
# The legalizer can put a repair buffer on the far side of a macro, in the
# next channel, and its wire must then go round the column.
proc keep_macro_nets_local {} {
  global block halo row_height
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set facing_up [expr {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]}]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
        set cell [$inst getBBox]
        if {$facing_up ? [$cell yMin] >= [$box yMax] : [$cell yMax] <= [$box yMin]} continue
        set y [expr {$facing_up ? [$box yMax] + $halo + $row_height : [$box yMin] - $halo - 2 * $row_height}]
        $inst setLocation $pin_x $y
        incr moved
      }
    }
  }
  return $moved
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "cts: [keep_macro_nets_local] cells moved back to the pins they serve"
detailed_placement
repair_timing -hold -hold_margin $hold_margin
puts "cts: [keep_macro_nets_local] more cells moved back after the second hold repair"

# Legalize and save
detailed_placement
check_placement -verbose
global_connect
save_stage 4_cts.odb

# Report functional timing after the tree
estimate_parasitics -placement
set prefix $build_dir/reports/cts_func
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 > ${prefix}_setup_worst.rpt
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 3 > ${prefix}_hold_worst.rpt
report_checks -path_delay min -scenes slow -fields {fanout capacitance slew} -digits 3 > ${prefix}_hold_slow_worst.rpt
set summary [open ${prefix}_summary.rpt w]
foreach {label scene side} {setup_slow slow max setup_fast fast max hold_slow slow min hold_fast fast min} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts $summary [format "%s_wns_ns %.3f\n%s_tns_ns %.3f" $label $wns $label $tns]
  puts [format "cts: func %s WNS %.3f ns, TNS %.3f ns" $label $wns $tns]
}
close $summary
