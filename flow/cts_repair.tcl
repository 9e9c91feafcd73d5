source flow/load_corners.tcl

# Each spare register hangs on the leaf of the clk tree that clocks the
# nearest design register, so that an ECO that uses it adds no sink to the
# tree. Only ungated leaves count, those of the led groups among them, and
# only within spare_clock_reach: a spare farther from every register (in the
# top's channels and south strip) keeps the clock pin on its tie net, where
# the spare stage put it, and an ECO that uses it brings the clock by metal. The registers are held from
# then on.
set leaf_pattern "^clknet_leaf_\\d+_(${pin_clock}"
if {[info exists register_leads]} {
  foreach {group lead} $register_leads {
    append leaf_pattern "|${group}_${pin_clock}"
  }
}
append leaf_pattern ")\$"
set leaves {}
set spare_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match spare_g* [$inst getName]]} {
    lappend spare_registers $inst
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [regexp $leaf_pattern [$net getName]]} {
    set box [$inst getBBox]
    lappend leaves [$box xCenter] [$box yCenter] $net
  }
}
if {![llength $spare_registers] || ![llength $leaves]} {
  error "[llength $spare_registers] spare registers and [expr {[llength $leaves] / 3}] registers on leaves of $pin_clock"
}
set hung 0
set farthest 0.0
foreach inst $spare_registers {
  set box [$inst getBBox]
  set nearest ""
  foreach {x y net} $leaves {
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $net
    }
  }
  set nearest [expr {double($nearest) / $dbu}]
  if {$nearest <= $spare_clock_reach} {
    set tie_net [[$inst findITerm CLK] getNet]
    $tie_net setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    $tie_net setDoNotTouch 1
    set farthest [expr {max($farthest, $nearest)}]
    incr hung
  }
}
puts [format "spares: %d of %d registers on leaves of %s, the farthest %.1f um from the leaf's register, the rest tied" \
  $hung [llength $spare_registers] $pin_clock $farthest]
set_dont_touch [get_cells [lmap inst $spare_registers {$inst getName}]]

estimate_parasitics -placement

# Port delays count from the mean arrival at the port registers, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
port_hold_margin

set_dont_use $dont_use_cells
if {[info exists repair_config]} {
  set_opt_config {*}$repair_config
}

# a buffer at each port that switches, with a cell of this level's own choice
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# hold buffers are the cells that hold repair adds
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
# delay cells, barred elsewhere as weak drivers, serve hold alone
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
if {[info exists hold_cells]} {
  set_dont_use [get_lib_cells $hold_cells]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area
sta::redirect_file_end
source flow/cell_report.tcl
source flow/clock_report.tcl

write_db $build/$stage.odb
write_def $build/$stage.def
