# clock arrivals at the partitions' clock pins against the top's registers
# that face them

# the top's register clock pins on paths to or from an instance's data pins,
# by clock
proc facing_registers {inst} {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend pins $start
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only] {
    lappend pins {*}[get_pins -of_objects [get_property $end instance] -filter "is_register_clock == 1"]
  }
  set facing {}
  foreach pin $pins {
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    dict set facing [get_name [lindex $clocks 0]] [get_full_name $pin] $pin
  }
  return $facing
}

# The timing view of a partition comes with a clock report of its session,
# whose port register means are the latency behind each clock pin.
proc port_latencies {master} {
  set library [get_property [get_property [get_lib_cells */$master] library] filename]
  set report [open [file rootname $library].clock.rpt]
  set latencies {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^port registers on (\S+)\s.*\smean\s+(-?[\d.]+)\s+max\s} $line -> clock mean]} {
      dict set latencies $clock $mean
    }
  }
  close $report
  return $latencies
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# one line for each partition and clock pin: arrival at the pin, the implied
# mean at its port registers, the mean at the facing registers of the top,
# and the difference of the last two
proc report_partition_clocks {block master clock_pins path} {
  set latencies [port_latencies $master]
  set report [open $path w]
  puts $report [format "%-10s %-9s %8s %9s %8s %9s %6s" instance pin arrival "port regs" facing difference count]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set facing [facing_registers $inst]
    foreach pin_name $clock_pins {
      set pin [get_pins "[$inst getName]/$pin_name"]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set arrival [get_property $pin arrival_max_rise]
      set implied [expr {$arrival + [dict get $latencies $clock]}]
      if {[dict exists $facing $clock]} {
        set pins [dict values [dict get $facing $clock]]
        set mean [mean_arrival $pins]
        puts $report [format "%-10s %-9s %8.1f %9.1f %8.1f %9.1f %6d" [$inst getName] $pin_name $arrival $implied \
          $mean [expr {$implied - $mean}] [llength $pins]]
      } else {
        puts $report [format "%-10s %-9s %8.1f %9.1f %8s %9s %6d" [$inst getName] $pin_name $arrival $implied - - 0]
      }
    }
  }
  close $report
}

# a register of the top's own, neither a hardened block nor a clock gate
proc top_flop {cell} {
  expr {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![get_property $cell is_clock_gate]}
}

# The clock pins, as database pins, of a group of the top's registers that is
# clocked ahead of the others: the registers behind the west inputs, with the
# rest of the ingress, or those behind one east lane's out_ready. Only
# registers on the clock pin's own net are taken, so registers behind a clock
# gate stay on the gate's branch.
proc lead_group_pins {group} {
  global pin_clock
  set block [ord::get_db_block]
  set clock_net [[[$block findBTerm $pin_clock] getNet] getName]
  switch $group {
    west_inputs {
      set sources [get_ports {in_valid* in_id*}]
      set interface in_*
    }
    default {
      if {![regexp {^east_lane_(\d+)$} $group -> lane]} {
        error "no query gives the register group $group"
      }
      set sources [get_ports "out_ready\\\[$lane\\\]"]
      set interface out_*
    }
  }
  # Registers that drive another interface's outputs stay on the top's tree,
  # since their output hold counts from the mean. Those behind the group's
  # own outputs (in_ready) are led with it, so that the interface's registers
  # share one feed and keep together at every corner. The scan chains' last
  # flops are left in their groups, since their outputs carry no data in
  # functional mode.
  set driving {}
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match scan_out* $name] && ![string match $interface $name]} {
      lappend outputs $port
    }
  }
  foreach start [get_fanin -to $outputs -startpoints_only] {
    if {![catch {get_property $start instance} cell] && $cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set driving [$inst getName] 1
      }
    }
  }

  set found [led_registers $sources $clock_net $driving {}]

  # The rest of the ingress follows the west registers, so that the short
  # paths inside the ingress keep a common clock and the paths that leave it
  # are the long ones along the spine.
  if {$group eq "west_inputs"} {
    global west_ingress_cells
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {![regexp $west_ingress_cells [$inst getName]] || [dict exists $driving [$inst getName]]} continue
      if {[[$inst getMaster] isBlock] || [get_property [get_cells [$inst getName]] is_clock_gate]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $clock_net && [$iterm isInputSignal]} {
          dict set found [$inst getName] $iterm
        }
      }
    }
  }
  return [dict values $found]
}

# the registers at the ends of paths from some pins, by name, as clock pins on
# the clock pin's own net; those that drive an output port, or whose names
# miss a pattern where one is given, are left out
proc led_registers {sources clock_net driving pattern} {
  set found {}
  foreach end [get_fanout -from $sources -endpoints_only] {
    if {[catch {get_property $end instance} cell] || $cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![top_flop $cell] || [dict exists $driving [$inst getName]]} continue
    if {$pattern ne "" && ![regexp $pattern [$inst getName]]} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set iterm [$inst findITerm [lindex [split [get_full_name $clock_pin] /] end]]
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $clock_net} {
        dict set found [$inst getName] $iterm
      }
    }
  }
  return $found
}

# the buffers of a clock tree from its root buffer down
proc tree_buffers {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $inst
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$next getMaster] getName]]} {
        lappend queue $next
      }
    }
  }
  return $found
}
