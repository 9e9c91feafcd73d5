source flow/load_corners.tcl

# SLVT twins of the cells, of the same outline and pins, where the level
# swaps to SLVT
if {[info exists ::env(SLVT_LEF_FILES)]} {
  foreach lef $::env(SLVT_LEF_FILES) {
    read_lef -library $lef
  }
}
set db [ord::get_db]

# The swaps are chosen in a first session, on extracted wires, and applied
# in a second to the database as routed. Extraction can re-encode the routed
# wires, so a database that has been extracted is never written.
if {[info exists ::env(ECO_SWAPS)]} {
  # apply the chosen swaps
  set swaps [open $::env(ECO_SWAPS)]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name is not in $::env(INPUT)"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "$name is a [[$inst getMaster] getName] in $::env(INPUT), not a $from"
    }
    if {![$inst swapMaster [$db findMaster $to]]} {
      error "$name cannot take $to in place of $from"
    }
    incr count
  }
  close $swaps
  puts "cells swapped: $count"

  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
} else {
  # parasitics of the routed wires at both corners, as the open extractor
  # reads them for sign-off
  file copy -force $::env(PARASITICS) $build/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }

  # the constraints set the output loads once the parasitics are in, so the
  # parasitics are read once more behind them
  # The inputs' hold is timed as sign-off times it and as the hand-off
  # constraints time it, with no margin, so that the hold floors below bound
  # both figures.
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  port_hold_margin 0 both
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }

  set setup_before [worst_slack -max -corner slow]
  set hold_before [worst_slack -min -corner fast]
  puts [format "before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

  # each flavor's next faster twin; a level may stop short of SLVT
  set faster [expr {[info exists eco_faster] ? $eco_faster : {R L L SL}}]

  # The data cells of a path that have a faster twin, from the startpoint on,
  # so that no clock buffer changes. Hold buffers come in only when asked,
  # since the fast corner needs their delay. Cells under dont_touch, the
  # spares among them, keep their masters.
  proc swap_candidates {path_end with_hold_buffers} {
    global faster eco_clock_gates eco_end_registers
    set candidates {}
    set pins [[$path_end path] pins]
    set names [lmap pin $pins {get_full_name $pin}]
    set ends [lsort -integer [list \
      [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]] \
      [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]]]
    foreach pin [lrange $pins {*}$ends] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
      if {!$with_hold_buffers && [regexp {^hold\d+$} [$inst getName]]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavor]} continue
      if {![dict exists $faster $flavor]} continue
      # a full adder can put both of its outputs on one path
      dict set candidates $inst $base[dict get $faster $flavor]
    }

    # Where a level allows it, a clock gate whose enable ends the path takes
    # its faster twin last, for its shorter enable setup. Its registers are
    # then clocked a few ps earlier, which the hold floor judges.
    if {[info exists eco_clock_gates] && $eco_clock_gates} {
      set cell [get_property [get_property $path_end endpoint] instance]
      if {$cell ne "" && [get_property $cell is_clock_gate]} {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base flavor]
            && [dict exists $faster $flavor]} {
          dict set candidates $inst $base[dict get $faster $flavor]
        }
      }
    }

    # Where a level allows it, the register that ends the path takes its
    # faster twin after the logic, for its shorter setup time. Its output
    # paths then start a few ps earlier, which the hold floor judges.
    if {[info exists eco_end_registers] && $eco_end_registers} {
      set cell [get_property [get_property $path_end endpoint] instance]
      if {$cell ne "" && ![get_property $cell is_clock_gate]} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![$inst isDoNotTouch]
            && [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base flavor]
            && [dict exists $faster $flavor]} {
          dict set candidates $inst $base[dict get $faster $flavor]
        }
      }
    }
    return $candidates
  }

  proc endpoint_slack {pin} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    return [get_property $path_end slack]
  }

  # The ECO clears its own margin, which a level's settings may set above the
  # repair's, so that sign-off keeps a release's setup target.
  set eco_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]

  # A swap that leaves hold under the floor at either corner is taken back.
  # Where hold already stands under it, the floor is the hold of that moment,
  # so that a thin hold path elsewhere does not bar every swap. The ECO works
  # first to its margin at the level's hold floor, and then, where the level
  # sets a setup floor, on the endpoints still under that floor at a lower
  # hold floor, so that hold gives way only where setup would miss its target.
  set stages [list [list [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 3.0}] $eco_margin]]
  if {[info exists eco_setup_floor]} {
    lappend stages [list [expr {[info exists eco_setup_hold_floor] ? $eco_setup_hold_floor : 3.0}] $eco_setup_floor]
  }

  # Each pass takes the endpoints under the aim, worst first, and swaps the
  # cells of each one's worst path in order until that endpoint is clear.
  set changes {}
  set pass 0
  foreach stage_limits $stages {
    lassign $stage_limits hold_floor aim
    set floor_fast [expr {min($hold_floor, [worst_slack -min -corner fast])}]
    set floor_slow [expr {min($hold_floor, [worst_slack -min -corner slow])}]
    set refused {}
    set with_hold_buffers 0
    for {set round 1} {$round <= 10} {incr round} {
      incr pass
      set failing [find_timing_paths -path_delay max -corner slow -slack_max $aim \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $failing]} break

      set swapped 0
      foreach path_end $failing {
        set endpoint [get_property $path_end endpoint]
        set endpoint_name [get_full_name $endpoint]
        if {[endpoint_slack $endpoint] >= $aim} continue
        foreach {inst twin} [swap_candidates $path_end $with_hold_buffers] {
          set name [$inst getName]
          if {[dict exists $refused $name]} continue
          set from [[$inst getMaster] getName]
          $inst swapMaster [$db findMaster $twin]
          if {[worst_slack -min -corner fast] < $floor_fast || [worst_slack -min -corner slow] < $floor_slow} {
            $inst swapMaster [$db findMaster $from]
            dict set refused $name 1
            puts "pass $pass: $name stays $from, since hold would fall under [format %.1f $floor_fast] ps"
            continue
          }
          lappend changes [list $name $from $twin $endpoint_name $pass]
          incr swapped
          if {[endpoint_slack $endpoint] >= $aim} break
        }
      }
      puts [format "pass %d: %d endpoints under %.1f ps, hold floor %.1f ps, %d cells swapped, setup %.1f ps at SS, hold %.1f ps at FF" \
        $pass [llength $failing] $aim $floor_fast $swapped [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

      # hold buffers on the failing paths are swapped only once the logic
      # around them has no faster twin left
      if {!$swapped} {
        if {$with_hold_buffers} break
        set with_hold_buffers 1
      }
    }
  }

  # A hold miss left once the swaps for setup are made, such as a scan hop
  # between two clock trees or an input timed from the hand-off constraints'
  # reference, is mended by swaps too: the path's data cells to their slower
  # twins, then the capturing register's clock driver to its faster twin or
  # the launching register's to its slower one.
  if {[info exists eco_hold_clock_swaps] && $eco_hold_clock_swaps} {
    set slower {SL L L R}
    set hold_aim [expr {[info exists eco_hold_aim] ? $eco_hold_aim : 0.0}]
    foreach corner {slow fast} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_aim \
                          -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_property $path_end endpoint]
        set endpoint_name [get_full_name $endpoint]

        # the path's data cells first, each to its slower twin
        set options {}
        foreach pin [[$path_end path] pins] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
          if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavor] && [dict exists $slower $flavor]} {
            lappend options $inst $base$flavor $base[dict get $slower $flavor]
          }
        }

        # then the clock drivers, the capture's faster and the launch's slower
        set start [get_property $path_end startpoint]
        foreach {pin table} [list $endpoint $faster $start $slower] {
          if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
          set inst [sta::sta_to_db_inst $cell]
          if {$inst eq "NULL"} continue
          set clock_pin [$inst findITerm CLK]
          if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
          set driver [[$clock_pin getNet] getFirstOutput]
          if {$driver eq "NULL"} continue
          set buffer [$driver getInst]
          if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$buffer getMaster] getName] -> base flavor] && [dict exists $table $flavor]} {
            lappend options $buffer $base$flavor $base[dict get $table $flavor]
          }
        }

        # each swap stays where it raises the endpoint without taking setup
        # under its figure of the moment or another hold check under zero
        foreach {inst from twin} $options {
          set slack [get_property $endpoint slack_min]
          if {$slack >= $hold_aim} break
          set setup_floor [worst_slack -max -corner slow]
          set hold_fast [worst_slack -min -corner fast]
          set hold_slow [worst_slack -min -corner slow]
          $inst swapMaster [$db findMaster $twin]
          if {[get_property $endpoint slack_min] <= $slack || [worst_slack -max -corner slow] < $setup_floor
              || [worst_slack -min -corner fast] < min(0.0, $hold_fast)
              || [worst_slack -min -corner slow] < min(0.0, $hold_slow)} {
            $inst swapMaster [$db findMaster $from]
            continue
          }
          lappend changes [list [$inst getName] $from $twin $endpoint_name hold]
          puts [format "hold at %s: %s %s -> %s for %s, now %.1f ps" $corner [$inst getName] $from $twin \
            $endpoint_name [get_property $endpoint slack_min]]
        }
        if {[get_property $endpoint slack_min] < $hold_aim} {
          puts [format "hold at %s: %s stays at %.1f ps" $corner $endpoint_name [get_property $endpoint slack_min]]
        }
      }
    }
  }

  set setup_after [worst_slack -max -corner slow]
  set hold_after [worst_slack -min -corner fast]
  puts [format "after: setup %.1f ps at SS, hold %.1f ps at FF" $setup_after $hold_after]
  if {$setup_after < $eco_margin} {
    puts [format "setup is %.1f ps at SS, short of the ECO's margin of %.1f ps, once every cell on the failing paths has its fastest twin" $setup_after $eco_margin]
  }

  # the change list for the second session, and a report by endpoint
  set swaps [open $build/$stage.swaps w]
  foreach change $changes {
    puts $swaps [lrange $change 0 2]
  }
  close $swaps

  set report [open $build/$stage.rpt w]
  puts $report [format "setup at SS %.1f ps before, %.1f ps after" $setup_before $setup_after]
  puts $report [format "hold at FF %.1f ps before, %.1f ps after" $hold_before $hold_after]
  puts $report [format "hold at SS %.1f ps after" [worst_slack -min -corner slow]]
  if {[info exists port_hold_margin]} {
    puts $report "hold figures count the inputs' hold from the register nearest the mean at FF and from the constraints' own reference, with no margin"
  }
  puts $report "cells swapped: [llength $changes]"
  set by_endpoint {}
  foreach change $changes {
    dict lappend by_endpoint [lindex $change 3] $change
  }
  dict for {endpoint list} $by_endpoint {
    puts $report "\n$endpoint: [llength $list]"
    foreach change $list {
      lassign $change name from to endpoint pass
      puts $report "  pass $pass  $name  $from -> $to"
    }
  }
  close $report

  # the report stands for this run even where the ECO falls short
  set least [expr {[info exists eco_least_setup] ? $eco_least_setup : $setup_margin}]
  if {$setup_after < $least} {
    error [format "setup is %.1f ps at SS once every cell on the failing paths has its fastest twin" $setup_after]
  }
}
