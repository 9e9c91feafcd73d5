source flow/load.tcl
source flow/frontier_builder/partition_clocks.tcl

# The tree builder would put the partitions' clock pins on a macro tree of
# their own and take no account of the latency behind them. The pins leave
# their nets here, and the tree is built on the top's own registers.
set feeds {}
set facing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set registers [facing_registers $inst]
  foreach pin_name $partition_clock_pins {
    set clock [get_name [lindex [get_property [get_pins "[$inst getName]/$pin_name"] clocks] 0]]
    dict lappend feeds $clock [$inst findITerm $pin_name]
    if {[dict exists $registers $clock]} {
      dict for {name pin} [dict get $registers $clock] {
        dict set facing $clock $name $pin
      }
    }
    [$inst findITerm $pin_name] disconnect
  }
}

# Groups of the top's registers that are clocked ahead of the others, each
# found by a query on the netlist (the specification's clock plan gives the
# leads). Their clock pins leave the clock net here, and each group gets a
# tree of its own, which is later hung from a node of the top's tree.
set lead_pins {}
set lead_members {}
foreach {group lead} $register_leads {
  set pins [lead_group_pins $group]
  if {![llength $pins]} {
    error "the register group $group matches no register on the clock pin's net"
  }
  dict set lead_pins $group $pins
  foreach pin $pins {
    dict set lead_members [[$pin getInst] getName] $group
    $pin disconnect
  }
  puts [format "%s: %d registers, to be clocked %.1f ps ahead of the top's other registers" \
    $group [llength $pins] $lead]
}

# A clock gate that drives its registers through a buffer tree of its own is
# clocked well ahead of them, which its enable pays for. The gates listed get
# a stronger twin before the tree is built, so that fewer levels stand behind
# them.
if {[info exists clock_gate_twins]} {
  foreach {pattern twin} $clock_gate_twins {
    set master [[ord::get_db] findMaster $twin]
    set swapped 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst swapMaster $master
        incr swapped
      }
    }
    puts "clock gates matching $pattern given $twin: $swapped"
  }
}

set_dont_use $dont_use_cells
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each clock's partition pins hang on a net of their own behind a buffer at
# the clock pin, and get a balanced tree of their own. The clock pin's net
# then drives two cells, the root buffer of the top's tree and this one.
set buffer_master [[ord::get_db] findMaster $partition_clock_buffer]
set feed_nets {}
set feed_buffers {}
set tree_roots {}
dict for {clock pins} $feeds {
  set port [$block findBTerm [get_name [get_property [get_clocks $clock] sources]]]
  set port_net [$port getNet]
  dict set tree_roots $clock [lindex [$port_net getITerms] 0]
  set buffer [odb::dbInst_create $block $buffer_master "partition_${clock}_buffer"]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "partition_$clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend feed_nets "partition_$clock"
  dict set feed_buffers $clock $buffer
}
# each group's tree starts from a buffer at the middle of its registers
set group_buffers {}
set group_nets {}
set clock_port [$block findBTerm $pin_clock]
dict for {group pins} $lead_pins {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set buffer [odb::dbInst_create $block $buffer_master "${group}_clk_buffer"]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${group}_clk"]
  $net setSigType CLOCK
  # Every group after the first hangs from the nearest node of the top's tree
  # until its feed is chosen: on the clock pin's own net its wire across the
  # die slowed every register of the top while the feeds were timed.
  if {![llength $group_nets]} {
    [$buffer findITerm A] connect [$clock_port getNet]
  } else {
    set nearest ""
    foreach node [tree_buffers [[dict get $tree_roots $pin_clock] getInst]] {
      set box [$node getBBox]
      set distance [expr {abs([$box xCenter] - $x / [llength $pins]) + abs([$box yCenter] - $y / [llength $pins])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_node $node
      }
    }
    [$buffer findITerm A] connect [[$nearest_node getFirstOutput] getNet]
  }
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend group_nets "${group}_clk"
  dict set group_buffers $group $buffer
}
# The first group's tree is built with the partitions' feeds, and every
# further group gets a tree of its own, so that a small group's tree is not
# stretched toward a large one's.
clock_tree_synthesis -clk_nets [concat $feed_nets [lrange $group_nets 0 0]] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -max_skew $clock_max_skew
foreach net [lrange $group_nets 1 end] {
  clock_tree_synthesis -clk_nets $net -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -tree_buf $clock_tree_buffer -max_skew $clock_max_skew
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a buffer in front of a clock pin, at the cell of that pin, and its removal
proc delay_ahead {iterm master name} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $source
  [$buffer getFirstOutput] connect $net
  return $buffer
}
proc remove_delay {iterm buffer} {
  set net [$iterm getNet]
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $source
}

# Delay buffers go ahead of a pin while they bring a difference, which the
# caller's expression measures, nearer zero. Each new buffer takes the size
# that brings it nearest, and the last one stays out if it brings it no
# nearer. Returns the difference left and the number of buffers.
set delay_index 0
proc delay_to_aim {ahead measure {masters ""}} {
  global clock_delay_buffers delay_index
  if {$masters eq ""} {
    set masters $clock_delay_buffers
  }
  set difference [uplevel 1 $measure]
  set count 0
  while {$count < 60} {
    set buffer [delay_ahead $ahead [[ord::get_db] findMaster [lindex $masters 0]] "clock_delay_$delay_index"]
    set best ""
    foreach master $masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [uplevel 1 $measure]
      if {$best eq "" || abs($trial) < abs($best_difference)} {
        set best $master
        set best_difference $trial
      }
    }
    if {abs($best_difference) >= abs($difference)} {
      remove_delay $ahead $buffer
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    set difference $best_difference
    incr delay_index
    incr count
  }
  list $difference $count
}

# The aim at the partitions' pins is the mean arrival at the top's registers
# that face them, less the latency to the partition's port registers that
# its timing view reports, and less a lead: the placement's estimate prices
# the long wires of the two trees unequally, and left the partitions 10 to
# 25 ps late once routed. Buffers go ahead of whichever side is early, the
# partitions' tree or the top's, while they bring the pins nearer the aim.
proc aim_difference {pins registers latency} {
  global partition_clock_lead
  expr {[mean_arrival $pins] - [mean_arrival $registers] + $latency + $partition_clock_lead}
}
# a group's buffer fed from a node of the tree, directly or through the tap
proc feed_group {input tap tap_net node tapped} {
  set tap_input [$tap findITerm A]
  $input disconnect
  $tap_input disconnect
  if {$tapped} {
    $tap setLocation {*}[$node getLocation]
    $tap_input connect [[$node getFirstOutput] getNet]
    $input connect $tap_net
  } else {
    $input connect [[$node getFirstOutput] getNet]
  }
  estimate_parasitics -placement
}

# The partitions are aimed at the facing registers that are not led, since
# a led group is clocked apart from the partition's port registers by design.
set latencies [port_latencies $partition_master]
dict for {clock pins} $feeds {
  set registers {}
  dict for {name pin} [dict get $facing $clock] {
    if {![dict exists $lead_members [[sta::sta_to_db_inst [get_property $pin instance]] getName]]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    set registers [dict values [dict get $facing $clock]]
  }
  set pin_list [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
  set latency [dict get $latencies $clock]
  set difference [aim_difference $pin_list $registers $latency]
  if {$difference < 0} {
    set ahead [[dict get $feed_buffers $clock] findITerm A]
  } else {
    set ahead [dict get $tree_roots $clock]
  }

  lassign [delay_to_aim $ahead {aim_difference $pin_list $registers $latency}] difference count
  puts [format "%s: partition pins %.1f ps from the aim, after %d delay buffers ahead of %s" \
    $clock $difference $count [[$ahead getInst] getName]]
}

# Each led group's buffer is then fed from the node of the top's tree that
# brings the group nearest its lead without passing it, so that the group
# shares the tree's upper levels with the registers that it talks to and
# their hold checks keep the common path's credit. Delay buffers ahead of the
# group's buffer close the rest.
set main_registers {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  set cell [get_property $pin instance]
  if {![top_flop $cell] || [dict exists $lead_members [[sta::sta_to_db_inst $cell] getName]]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $pin_clock} continue
  lappend main_registers $pin
}
set nodes [tree_buffers [[dict get $tree_roots $pin_clock] getInst]]
dict for {group pins} $lead_pins {
  set lead [dict get $register_leads $group]
  set pin_list [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
  set measure {expr {[mean_arrival $pin_list] - [mean_arrival $main_registers] + $lead}}
  set buffer [dict get $group_buffers $group]
  set input [$buffer findITerm A]
  set origin [$buffer getBBox]
  set own [expr {[mean_arrival $pin_list] - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
  set aim [expr {[mean_arrival $main_registers] - $lead - $own}]
  puts [format "%s: own tree %.1f ps, node aim %.1f ps" $group $own $aim]

  # A node beside the group's buffer feeds it directly. A node farther off
  # feeds it through a tap buffer beside the node, so that the node's own
  # branch sees one pin more and not the wire to the group.
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $lead_tap_buffer] "${group}_clk_tap"]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${group}_clk_tap_net"]
  $tap_net setSigType CLOCK
  [$tap getFirstOutput] connect $tap_net

  # Each node within reach that arrives ahead of the aim is tried, and the
  # one that leaves the group nearest its lead on the early side is kept. The
  # reach doubles until some node serves.
  set best ""
  set late ""
  set tried {}
  foreach reach [list $lead_group_reach [expr {2 * $lead_group_reach}] [expr {4 * $lead_group_reach}]] {
    foreach node $nodes {
      if {[dict exists $tried [$node getName]]} continue
      set output [$node getFirstOutput]
      set arrival [get_property [get_pins "[$node getName]/[[$output getMTerm] getName]"] arrival_max_rise]
      set box [$node getBBox]
      set distance [expr {(abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])) / double($dbu)}]
      if {$arrival > $aim || $distance > $reach} continue
      dict set tried [$node getName] 1
      foreach tapped [expr {$distance <= $lead_direct_reach ? {0 1} : {1}}] {
        feed_group $input $tap $tap_net $node $tapped
        set trial [eval $measure]
        if {$trial <= 0 && ($best eq "" || $trial > $best_difference)} {
          set best [list $node $tapped]
          set best_difference $trial
        }
        if {$trial > 0 && ($late eq "" || $trial < $late_difference)} {
          set late [list $node $tapped]
          set late_difference $trial
        }
      }
    }
    if {$best ne ""} break
  }

  # A group far from the clock pin takes the node that passes its lead by
  # least, within the tolerance, where no node reaches the lead.
  if {$best eq "" && $late ne "" && $late_difference <= $lead_late_tolerance} {
    set best $late
  }

  # Where no node of the tree brings the group to its lead, its buffer is fed
  # from the clock pin, as early as any point of the tree, and shares no
  # path with the tree beyond it. The tap then stands at the pin, since the
  # wire to the group's buffer on the pin's own net slowed every register
  # of the top by about 120 ps.
  if {$best eq ""} {
    puts "$group: no node of the top's tree brings the group to its lead, so the clock pin feeds it"
    set box [$clock_port getBBox]
    $tap setLocation [$box xMin] [$box yMin]
    $input disconnect
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [$clock_port getNet]
    $input connect $tap_net
    estimate_parasitics -placement
    lassign [delay_to_aim $input $measure $lead_delay_buffers] difference count
    puts [format "%s: fed from the clock pin, %.1f ps from its lead of %.1f ps, after %d delay buffers" \
      $group $difference $lead $count]
    continue
  }
  lassign $best node tapped
  feed_group $input $tap $tap_net $node $tapped
  if {!$tapped} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy [$block findNet "${group}_clk_tap_net"]
  }

  lassign [delay_to_aim $input $measure $lead_delay_buffers] difference count
  puts [format "%s: fed from %s%s, %.1f ps from its lead of %.1f ps, after %d delay buffers" \
    $group [$node getName] [expr {$tapped ? " through a tap" : ""}] $difference $lead $count]
}

# the tree's new cells go to legal sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $build/$stage.rpt
sta::redirect_file_begin $report
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
sta::redirect_file_end
source flow/clock_report.tcl
report_partition_clocks $block $partition_master $partition_clock_pins $build/$stage.partitions.rpt

write_db $build/$stage.odb
write_def $build/$stage.def
