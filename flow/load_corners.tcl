# both corners in one session: setup at the slow one, hold at both

set level $::env(LEVEL)
set stage $::env(STAGE)
set build [file dirname $::env(INPUT)]
source flow/$level/settings.tcl
# the procedures that ask the router for its own options by purpose
source $::env(ROUTER_HOOKS)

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

# Sign-off times each corner in a session of its own and takes the register
# nearest that corner's mean as the reference of the port budgets, while the
# constraints here, with both corners loaded, take the one whose larger
# offset is least, about 3.5 ps off at each corner. Where a level sets a port
# hold margin, the repair stages count the inputs' minimum delay from the
# register nearest the mean at the fast corner, as sign-off's hold check
# does, and that margin earlier.
# The inputs are named by the constraints' own lists of them, which the
# constraints leave behind as Tcl variables.
# A stage may give allowances, in ps, by which some of the lists are
# repaired further (or, below zero, less far) than the margin.
proc port_hold_margin {{margin ""} {references fast} {allowances {}}} {
  global port_hold_margin port_hold_inputs pin_clock
  if {![info exists port_hold_margin]} return
  if {$margin eq ""} {
    set margin $port_hold_margin
  }
  set groups {}
  foreach name $port_hold_inputs {
    global $name
    if {![info exists $name]} {
      error "the constraints leave no list of inputs named $name"
    }
    set allowance [expr {[dict exists $allowances $name] ? [dict get $allowances $name] : 0}]
    dict lappend groups [expr {$margin + $allowance}] {*}[set $name]
  }
  foreach name [dict keys $allowances] {
    if {$name ni $port_hold_inputs} {
      error "an allowance names $name, which is not a list of the port hold inputs"
    }
  }
  set pins [dict get [::clock_arrival::sinks $pin_clock] fast]
  set mean [::clock_arrival::mean $pins]
  set nearest ""
  dict for {pin time} $pins {
    if {$nearest eq "" || abs($time - $mean) < $offset} {
      set nearest $pin
      set offset [expr {abs($time - $mean)}]
    }
  }
  dict for {group_margin inputs} $groups {
    set_input_delay -clock $pin_clock -reference_pin $nearest -min [expr {-$group_margin}] $inputs
    # The hand-off constraints, which flat timing reads, keep the constraints'
    # own reference, nearest the mean over the corners; with both, each hold
    # check takes the earlier of the two.
    if {$references eq "both"} {
      set_input_delay {*}[at_mean_arrival $pin_clock] -min [expr {-$group_margin}] -add_delay $inputs
    }
  }
}
