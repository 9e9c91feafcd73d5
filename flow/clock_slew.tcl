source flow/load.tcl

# SLVT twins of the clock buffers, of the same outline and pins
foreach lef $::env(SLVT_LEF_FILES) {
  read_lef -library $lef
}
set db [ord::get_db]

# The swaps are chosen in a first session, on extracted wires, and applied
# in a second to the database as routed, as in the ECO.
if {[info exists ::env(SWAPS)]} {
  set swaps [open $::env(SWAPS)]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "$name is not a $from in $::env(INPUT)"
    }
    if {![$inst swapMaster [$db findMaster $to]]} {
      error "$name cannot take $to in place of $from"
    }
    incr count
  }
  close $swaps
  puts "clock drivers swapped: $count"

  write_db $build/$stage.odb
  write_def $build/$stage.def
} else {
  # slew at the register clock pins on the routed wires
  file copy -force $::env(PARASITICS) $build/$stage.spef
  read_spef $build/$stage.spef
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/$stage.spef

  # A register far from the rest of its leaf's cluster can see a slew at its
  # clock pin over sign-off's limit, where the tree builder's estimate of the
  # leaf wire was well under it. The leaf's driver takes its faster twin,
  # which changes no outline, pin or wire; a pin still over after that stops
  # the flow.
  proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
  }
  # the flops' clock pins, as sign-off holds them; the SRAMs' pins are macro pins
  set clock_pins {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend clock_pins $pin
    }
  }
  set faster {R L L SL}
  set changes {}
  set worst 0.0
  foreach pin $clock_pins {
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $clock_pin_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "[get_full_name $pin] reads [format %.1f $slew] ps of slew and has no driver to swap"
    }
    set buffer [$driver getInst]
    if {[dict exists $changes [$buffer getName]]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$buffer getMaster] getName] -> base flavor]
        || ![dict exists $faster $flavor]} {
      error "[get_full_name $pin] reads [format %.1f $slew] ps of slew behind [$buffer getName], which has no faster twin"
    }
    set from [[$buffer getMaster] getName]
    set twin $base[dict get $faster $flavor]
    $buffer swapMaster [$db findMaster $twin]
    dict set changes [$buffer getName] [list $from $twin]
    puts [format "%s: %.1f ps of slew behind %s, which takes %s" [get_full_name $pin] $slew [$buffer getName] $twin]
  }

  # every pin under the limit once the drivers are swapped
  set after 0.0
  foreach pin $clock_pins {
    set after [expr {max($after, [pin_slew $pin])}]
  }
  puts [format "worst register clock pin slew %.1f ps before the swaps, %.1f ps after, limit %.1f ps" \
    $worst $after $clock_pin_slew]
  if {$after > $clock_pin_slew} {
    error [format "a register clock pin reads %.1f ps of slew with its driver swapped" $after]
  }

  set swaps [open $build/$stage.swaps w]
  dict for {name masters} $changes {
    puts $swaps [concat $name $masters]
  }
  close $swaps
}
