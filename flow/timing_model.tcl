# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the level above.
set level $::env(LEVEL)
set views [file dirname $::env(OUTPUT)]
source flow/$level/settings.tcl

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(INPUT)

# wires of the routed level, as the open extractor reads them for sign-off
set parasitics $views/$level.$::env(CORNER).spef
file copy -force $::env(PARASITICS) $parasitics
read_spef $parasitics

# The level above times its own drivers, so the constraints are read without
# their set_driving_cell lines and no arc of the model holds a driver's delay.
set source [open constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
set constraints $views/$level.$::env(CORNER).sdc
set copy [open $constraints w]
puts $copy [join $lines "\n"]
close $copy

# The clocks are propagated through the built tree, so that the clock pins'
# tree-path arcs and every arc from a clock hold the insertion delay, which
# the level above balances its own tree against. The loads that the
# constraints set come after the parasitics, which are read once more.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

write_timing_model -library_name ${level}_$::env(CORNER) $::env(OUTPUT)

# clock arrivals inside the level at this corner, by which the level above
# times the feed of each clock pin
set block [ord::get_db_block]
set build $views
set stage ${level}_$::env(CORNER)
source flow/clock_report.tcl
