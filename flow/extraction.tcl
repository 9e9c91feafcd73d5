# The technology LEF gives the cut layers no resistance, so extraction alone
# takes every via as a short. Each cut gets the kit's resistance first, as
# sign-off's extraction does, or long wires through many vias read fast.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_layers 0
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cut_layers
  }
}
close $rc_settings
if {!$cut_layers} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
