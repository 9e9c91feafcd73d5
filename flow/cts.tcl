source flow/load.tcl

# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well apart from the flops that drive them. They leave the clock net
# here and are hung on the register tree once it is built. An SRAM behind a
# clock gate of its own (its pin's net holds the gate's output and the pin
# alone) keeps its gate: the gate's clock pin leaves the net instead, and the
# gate is hung on the tree with the SRAM's clock buffer behind it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin_term [$inst findITerm $sram_clock_pin]
  set clock [get_property [get_pins "[$inst getName]/$sram_clock_pin"] clocks]
  set gate ""
  set pin_net [$pin_term getNet]
  if {$pin_net ne "NULL"} {
    foreach term [$pin_net getITerms] {
      if {[$term isOutputSignal] && [get_property [get_cells [[$term getInst] getName]] is_clock_gate]} {
        set gate [$term getInst]
      }
    }
  }
  if {$gate ne ""} {
    if {[llength [$pin_net getITerms]] != 2} {
      error "the clock gate [$gate getName] of [$inst getName] drives [expr {[llength [$pin_net getITerms]] - 1}] pins"
    }
    [$gate findITerm $sram_gate_clock_pin] disconnect
  } else {
    $pin_term disconnect
  }
  lappend srams $inst [get_name [lindex $clock 0]] $gate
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
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree nodes of each clock that no clock gate stands behind
set nodes {}
foreach inst [$block getInsts] {
  set cell [get_cells [$inst getName]]
  if {![get_property $cell is_buffer]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength [get_property $output clocks]]} continue
  set gated 0
  foreach upstream [get_fanin -to $output -only_cells] {
    if {[get_property $upstream is_clock_gate]} {
      set gated 1
      break
    }
  }
  if {!$gated} {
    lappend nodes $inst $output
  }
}

# Each SRAM clock pin gets a buffer of its own beside the pin, which keeps the
# pin's wire off the leaf nets and their registers; a gated SRAM's own clock
# gate moves beside the buffer and feeds it. The buffer or gate is fed from the
# nearby tree node that brings the pin closest to the planned lead over the
# mean of the flops that drive the SRAM's inputs, each node timed in turn.
set index 0
foreach {inst clock gate} $srams {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != $sram_clock_pin"]
  set driving {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && ![[[sta::sta_to_db_inst [get_property $start instance]] getMaster] isBlock]} {
      lappend driving [get_property $start arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$driving] / double([llength $driving]) - $sram_clock_lead}]

  set pin_term [$inst findITerm $sram_clock_pin]
  set pin_box [$pin_term getBBox]
  set sram_box [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
  if {[$pin_box xCenter] < [$sram_box xCenter]} {
    set buffer_x [expr {[$sram_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $buffer_x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "sram_clock_$index"]
  $buffer_net setSigType CLOCK
  [$buffer getFirstOutput] connect $buffer_net
  set buffer_input [$buffer findITerm A]

  # A gate's own output drives the SRAM pin far too slowly (about 290 ps of
  # slew at SS from ICGx1), so the gate drives the buffer and stands beside it.
  if {$gate ne ""} {
    set gated_net [$pin_term getNet]
    $pin_term disconnect
    $buffer_input connect $gated_net
    set gate_width [[$gate getMaster] getWidth]
    if {[$pin_box xCenter] < [$sram_box xCenter]} {
      $gate setLocation [expr {$buffer_x - $gate_width}] [$pin_box yCenter]
    } else {
      $gate setLocation [expr {$buffer_x + [$buffer_master getWidth]}] [$pin_box yCenter]
    }
    $gate setPlacementStatus PLACED
    set buffer_input [$gate findITerm $sram_gate_clock_pin]
  }
  $pin_term connect $buffer_net
  set sram_pin [get_pins "[$inst getName]/$sram_clock_pin"]

  # Where no node within reach brings the pin within the tolerance of its
  # aim, the reach is doubled, twice at most, so that a node nearer the root
  # can feed the buffer.
  set best ""
  foreach reach [list $sram_clock_reach [expr {2 * $sram_clock_reach}] [expr {4 * $sram_clock_reach}]] {
    foreach {node output} $nodes {
      set box [$node getBBox]
      set distance [expr {(abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])) / double($dbu)}]
      if {$distance > $reach} continue
      if {[get_name [lindex [get_property $output clocks] 0]] ne $clock} continue
      set node_arrival [get_property $output arrival_max_rise]
      if {$node_arrival > $target || $node_arrival < $target - $sram_clock_window} continue
      $buffer_input connect [[$node getFirstOutput] getNet]
      estimate_parasitics -placement
      set miss [expr {abs([get_property $sram_pin arrival_max_rise] - $target)}]
      $buffer_input disconnect
      if {$best eq "" || $miss < $best_miss} {
        set best $node
        set best_miss $miss
      }
    }
    if {$best ne "" && $best_miss <= $sram_clock_tolerance} break
  }
  if {$best eq ""} {
    error "no tree node of $clock within [expr {4 * $sram_clock_reach}] um of [$inst getName] arrives in time"
  }
  set node_net [[$best getFirstOutput] getNet]
  $buffer_input connect $node_net
  puts [format "%s behind %s on %s, aim %.1f ps, missed by %.1f" [$inst getName] [$buffer getName] [$node_net getName] $target $best_miss]
  incr index
}
estimate_parasitics -placement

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

write_db $build/$stage.odb
write_def $build/$stage.def
