# setup and hold of every endpoint that the change feeds, at one corner
set level $::env(LEVEL)
source flow/$level/settings.tcl
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(INPUT)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set endpoints {}
foreach name $::env(ENDPOINTS) {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    error "$name is not in the layout"
  }
  lappend endpoints $pin
}

sta::redirect_file_begin $::env(OUTPUT)
foreach pin $endpoints {
  report_checks -path_delay max -to $pin -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -to $pin -digits 1
}
puts "endpoint setup hold"
foreach pin $endpoints {
  set setup [format %.1f [get_property $pin slack_max]]
  set hold [format %.1f [get_property $pin slack_min]]
  puts "[get_full_name $pin] $setup $hold"
}
sta::redirect_file_end
