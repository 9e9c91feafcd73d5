source flow/load_corners.tcl

# The floorplan keeps every pin clear of the supply straps of its layer, which
# the router could not reach without a short or a spacing fault.
set clearance [expr {round($pin_strap_clearance * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $pin_layer_vertical} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer_vertical} continue
      foreach strap $straps {
        lassign $strap left bottom right top
        if {[$box xMax] + $clearance > $left && [$box xMin] - $clearance < $right &&
            [$box yMax] + $clearance > $bottom && [$box yMin] - $clearance < $top} {
          error "pin [$bterm getName] at x [expr {double([$box xCenter]) / $dbu}] is within $pin_strap_clearance um of a supply strap"
        }
      }
    }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/$stage.congestion.rpt -verbose

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
# A level may have hold repaired here only where it misses the margin, with
# no padding of the ends that meet it; routing then moves some inputs' hold
# by amounts that the level measures and gives as allowances.
set pad_met_ends [expr {![info exists global_route_hold_unpadded] || !$global_route_hold_unpadded}]
set allowances [expr {!$pad_met_ends && [info exists port_hold_allowances] ? $port_hold_allowances : {}}]
port_hold_margin "" fast $allowances

# repair on the global routes, which are updated for the cells that move
set_dont_use $dont_use_cells
if {[info exists repair_config]} {
  set_opt_config {*}$repair_config
}
global_route -start_incremental
# A level may turn off the repair's buffering of nets into and over the
# partitions against crosstalk, which sign-off does not judge; the database
# keeps the setting for the stages after this one.
if {[info exists global_route_crosstalk_cures] && !$global_route_crosstalk_cures} {
  crosstalk_cures_off
}

# Case analysis hides the slew of a net that it holds, though the net switches
# in another mode. Ports listed for it are set free for the slew repair, and
# the constraints are then read again.
if {[info exists repair_free_ports]} {
  unset_case_analysis [get_ports $repair_free_ports]
}
repair_design
if {[info exists repair_free_ports]} {
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  port_hold_margin "" fast $allowances
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
# delay cells, barred elsewhere as weak drivers, serve hold alone
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}[hold_repair_options $pad_met_ends]
if {[info exists hold_cells]} {
  set_dont_use [get_lib_cells $hold_cells]
}

# Hold repair pads a net that several endpoints share for the one that needs
# it, so a path that misses setup can carry delay that its own hold does not
# need. Each hold buffer on such a path is bypassed in turn, and stays out
# where every pin that it drove keeps the hold margin at both corners.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                    -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property [get_property $point pin] instance]]
    if {[regexp {^hold\d+$} $name]} {
      dict set candidates $name 1
    }
  }
}
set recovered 0
foreach name [dict keys $candidates] {
  set buffer [$block findInst $name]
  set source [[$buffer findITerm A] getNet]
  set driven [[$buffer getFirstOutput] getNet]
  if {[llength [$driven getBTerms]]} continue
  set loads {}
  foreach iterm [$driven getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  set kept 1
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -corner $corner -through $pin]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $hold_margin} {
        set kept 0
      }
    }
  }
  if {$kept} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $driven
    incr recovered
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
  }
}
puts "hold buffers taken out of paths that miss setup: $recovered of [dict size $candidates]"

# Hold repair can put a delay cell, a weak driver, at the head of a long net:
# one at the top drove a partition's scan input through 500 ps of slew. A
# buffer goes in behind each delay cell that breaks the slew limit, since a
# second repair_design here re-buffers long wires across the level.
set drive_buffer BUFx4_ASAP7_75t_R
with_output_to_variable violations {report_check_types -max_slew -violators}
set buffered 0
foreach {line name} [regexp -all -inline -line {^(hold\d+)/Y\s} $violations] {
  set net [[[$block findInst $name] getFirstOutput] getNet]
  insert_buffer -buffer_cell $drive_buffer -net [get_nets [$net getName]] -buffer_name ${name}_drive
  incr buffered
}
puts "delay cells given a buffer behind them for slew: $buffered"

# A delay cell that drives several pins slows the gates behind it at SS by
# more than its own delay: one at the top put 151 ps of slew into an AO33,
# which then took 95 ps. A level that sets a fanout for delay cells gets a
# buffer behind each one that drives more pins.
if {[info exists delay_cell_fanout]} {
  set fanned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name] || ![string match HB* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr pins
      }
    }
    if {$pins > $delay_cell_fanout} {
      insert_buffer -buffer_cell $drive_buffer -net [get_nets [$net getName]] -buffer_name ${name}_drive
      incr fanned
    }
  }
  puts "delay cells given a buffer behind them for fanout: $fanned"

  # the delay cells drive faster behind their buffers, so hold is repaired
  # once more, with buffers alone
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}[hold_repair_options $pad_met_ends]
}

detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

set report $build/$stage.rpt
sta::redirect_file_begin $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area
sta::redirect_file_end
source flow/cell_report.tcl

write_db $build/$stage.odb
write_def $build/$stage.def
