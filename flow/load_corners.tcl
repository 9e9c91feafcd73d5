# both corners in one session: setup at the slow one, hold at both

set level $::env(LEVEL)
set stage $::env(STAGE)
set build [file dirname $::env(INPUT)]
source flow/$level/settings.tcl

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(INPUT)

read_sdc constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off picks the reference register of the port budgets in a session of
# its own, and with the led register groups its choice lay 8.5 ps earlier at
# FF than the flow's, which the inputs' hold lost at sign-off. Where a level
# sets a port hold margin, the repair stages move the inputs' minimum delay
# that much earlier.
# The inputs are named by the constraints' own lists of them, which the
# constraints leave behind as Tcl variables.
proc port_hold_margin {} {
  global port_hold_margin port_hold_inputs pin_clock
  if {![info exists port_hold_margin]} return
  set inputs {}
  foreach name $port_hold_inputs {
    global $name
    if {![info exists $name]} {
      error "the constraints leave no list of inputs named $name"
    }
    lappend inputs {*}[set $name]
  }
  set_input_delay {*}[at_mean_arrival $pin_clock] -min [expr {-$port_hold_margin}] $inputs
}
