# The router's own options, which the layout scripts ask for by purpose
# through these procedures; the scripts themselves keep to OpenROAD's
# commands. load_corners.tcl sources this file from ROUTER_HOOKS.

# By default repair_timing -hold also pads the ends that meet the hold margin
# narrowly, for the wires to come; -hold_missed_only repairs only the ends
# that miss the margin.
proc hold_repair_options {pad_met_ends} {
  if {$pad_met_ends} {
    return {}
  }
  return {-hold_missed_only}
}

# The repair buffers nets into and over hardened blocks against crosstalk
# (the router's noise cures). set_signoff_parts keeps the setting in the
# database, so the stages after the one that calls this keep it too.
proc crosstalk_cures_off {} {
  set_signoff_parts -noise_cures 0
}
