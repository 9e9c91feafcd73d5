# Parasitics of a routed level for the flow's own timing, extracted the way
# sign-off extracts them. The technology LEF gives the cut layers no
# resistance, so each cut first gets the kit's.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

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

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
