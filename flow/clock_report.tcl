# clock arrivals at register and SRAM clock pins, late rise, at the worst
# corner loaded; written to $build/$stage.clock.rpt

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc summary {label times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%-34s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f  off mean %5.1f" \
    $label [llength $times] $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

proc clock_of {pin} {
  get_name [lindex [get_property $pin clocks] 0]
}

proc is_flop {cell} {
  expr {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![get_property $cell is_clock_gate]}
}

set clock_report [open $build/$stage.clock.rpt w]

# flops by clock, and the worst clock pin slew
set flop_times {}
set worst_slew 0.0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  # spare registers have no clock until the repair after the tree
  if {![is_flop [get_property $pin instance]] || ![llength [get_property $pin clocks]]} continue
  dict lappend flop_times [clock_of $pin] [arrival $pin]
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
}
dict for {clock times} $flop_times {
  puts $clock_report [summary "flops on $clock" $times]
}
puts $clock_report [format "worst register clock pin slew %.1f" $worst_slew]

# each SRAM against the flops that drive its inputs
set sram_times {}
foreach inst [$block getInsts] {
  if {![info exists sram_master] || [[$inst getMaster] getName] ne $sram_master} continue
  set cell [get_cells [$inst getName]]
  set clock_pin [get_pins -of_objects $cell -filter "name == $sram_clock_pin"]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != $sram_clock_pin"]
  set driving {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && [is_flop [get_property $start instance]]} {
      lappend driving [arrival $start]
    }
  }
  set sram_arrival [arrival $clock_pin]
  lappend sram_times $sram_arrival
  set driving_mean [expr {[tcl::mathop::+ {*}$driving] / double([llength $driving])}]
  puts $clock_report [format "%-52s clock %6.1f  driving flops %3d mean %6.1f  lead %5.1f" \
    [$inst getName] $sram_arrival [llength $driving] $driving_mean [expr {$driving_mean - $sram_arrival}]]
}
if {[llength $sram_times]} {
  puts $clock_report [summary "SRAM clock pins" $sram_times]
}

# registers on port paths, by clock
set port_times {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]] || ![llength [get_property $port clock_domains]]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set inst [get_property $pin instance]
  if {![is_flop $inst]} continue
  foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
    dict set port_times [clock_of $clock_pin] [get_full_name $clock_pin] [arrival $clock_pin]
  }
}
foreach start [get_fanin -to $outputs -startpoints_only] {
  if {[get_property $start is_register_clock] && [is_flop [get_property $start instance]]} {
    dict set port_times [clock_of $start] [get_full_name $start] [arrival $start]
  }
}
dict for {clock pins} $port_times {
  puts $clock_report [summary "port registers on $clock" [dict values $pins]]
}
close $clock_report
