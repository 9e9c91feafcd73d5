source flow/load_corners.tcl

# The spare registers are held from here on. Until the tree was built they
# stayed free, since the tree builder moves their clock pins to its leaves.
set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_registers [$inst getName]
  }
}
if {![llength $spare_registers]} {
  error "no spare register in $::env(INPUT)"
}
set_dont_touch [get_cells $spare_registers]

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
