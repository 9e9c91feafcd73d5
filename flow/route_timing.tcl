# One corner a session, as sign-off times it.
set level $::env(LEVEL)
set stage $::env(STAGE)
set build [file dirname $::env(INPUT)]
source flow/$level/settings.tcl

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(INPUT)
# wires as the open extractor reads them, which sign-off uses too
file copy -force $::env(PARASITICS) $build/$stage.spef
read_spef $build/$stage.spef

# The constraints set the output loads after the parasitics are in, so the
# parasitics are read once more behind them.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/$stage.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_wns -max -digits 1
report_wns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
source flow/cell_report.tcl
source flow/clock_report.tcl

# a level with hardened partitions reports their clock pins against the
# registers that face them
if {[file exists flow/$level/partition_clocks.tcl]} {
  source flow/$level/partition_clocks.tcl
  report_partition_clocks $block $partition_master $partition_clock_pins $build/$stage.partitions.rpt
}
