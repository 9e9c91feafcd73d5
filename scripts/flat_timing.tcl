source scripts/clock_arrivals.tcl

set corner $::env(CORNER)
set block $::env(BLOCK)
set insertion_limit 646.0
set skew_limit 120.0

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set instances [lsort [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
if {![llength $instances]} {
  error "$::env(TOP) holds no instance of $block"
}

# with the tree built, port delays count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
  report_parasitic_annotation
  set parasitics "extracted"
} else {
  set parasitics "none, wires are ideal"
}
puts "$::env(TOP) flat with [llength $instances] x $block at $corner, parasitics $parasitics"

# slack at this corner; setup is held at the slow corner, hold at every corner
set failures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "%-6s WNS %9.1f ps  TNS %11.1f ps" $check $worst $total]
  if {$worst < 0 && ($check eq "hold" || $corner eq "SS")} {
    lappend failures "$check slack [format %.1f $worst] ps"
  }
}

# the release's setup target at SS, beyond met timing
if {$corner eq "SS" && [info exists ::env(SETUP_TARGET)] && [worst_slack -max] < $::env(SETUP_TARGET)} {
  lappend failures [format "setup slack %.1f ps, under the target of %s ps" [worst_slack -max] $::env(SETUP_TARGET)]
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# insertion and skew of every sink of each clock, across the hierarchy
set by_clock {}
dict for {key pins} [clock_sinks] {
  dict lappend by_clock [lindex $key 0] {*}[dict values $pins]
}
if {![dict size $by_clock]} {
  lappend failures "no register clock pin has a clock"
}
dict for {clock times} $by_clock {
  lassign [spread $times] count low mean high
  puts [format "sinks of %-9s %7d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $clock $count $low $mean $high [expr {$high - $low}]]
  if {$corner eq "SS" && $high > $insertion_limit} {
    lappend failures "insertion on $clock reaches [format %.1f $high] ps"
  }
  if {$high - $low > $skew_limit} {
    lappend failures "sinks of $clock lie [format %.1f [expr {$high - $low}]] ps apart"
  }
}

# arrivals at each placement's port registers and SRAM clock pins, and at the
# registers that face its pins (spine stations, or the next ring node), by interface
set table [open $::env(TABLE) w]
puts $table "corner,instance,group,side,clock,pins,min_ps,mean_ps,max_ps"
proc table_row {instance group side pins} {
  global table corner
  dict for {clock times} [arrivals_by_clock $pins] {
    lassign [spread [dict values $times]] count low mean high
    puts $table [format "%s,%s,%s,%s,%s,%d,%.1f,%.1f,%.1f" $corner $instance $group $side $clock $count $low $mean $high]
  }
}
set memory_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[is_memory $pin]} {
    lappend memory_pins $pin
  }
}
foreach instance $instances {
  set srams {}
  foreach pin $memory_pins {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      lappend srams $pin
    }
  }
  table_row $instance sram partition $srams

  set inside {}
  set outside {}
  dict for {interface pins} [interfaces [get_pins $instance/*]] {
    set registers [port_registers $pins]
    set facing [port_registers $pins 1]
    table_row $instance $interface partition $registers
    table_row $instance $interface facing $facing
    lappend inside {*}$registers
    lappend outside {*}$facing
  }
  table_row $instance ports partition $inside
  table_row $instance ports facing $outside
}
close $table
puts "per-instance clock arrivals in $::env(TABLE)"

# the top's port registers of each interface, about their mean; reported
# only, since sign-off's clock check judges them at each level
dict for {interface ports} [interfaces [concat [all_inputs] [all_outputs]]] {
  dict for {clock pins} [arrivals_by_clock [port_registers $ports]] {
    lassign [spread [dict values $pins]] count low mean high
    set off [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-4s ports on %-9s %5d registers  min %7.1f  mean %7.1f  max %7.1f  off mean %6.1f ps" \
      $interface $clock $count $low $mean $high $off]
  }
}

foreach failure $failures {
  puts "flat_timing: $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
