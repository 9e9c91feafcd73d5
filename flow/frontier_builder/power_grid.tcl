source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails in the top's rows, upright M5 straps for the top's own cells, and
# M6 to M9 straps across the whole die; the M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains Core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}] -extend_to_boundary

# M6 bands over the partitions' middle rows and edges, on a lattice at the
# band pitch from the first VSS strap, VSS on even steps. A strap of one run
# may sit 0.072 um from the next of that run, but pdngen drops a strap that
# close to a strap of the other net laid by another call, so those steps are
# left out and every run holds whole VDD and VSS pairs.
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set band_origin [expr {$core_bottom + $m6_strap_offset}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  set row [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {$row ni $rows} { lappend rows $row }
}

proc free_band_step {step} {
  global m6_band_pitch m6_strap_pitch
  set y [expr {$step * $m6_band_pitch}]
  set phase [expr {fmod($y, $m6_strap_pitch / 2)}]
  set phase [expr {min($phase, $m6_strap_pitch / 2 - $phase)}]
  return [expr {$phase > $m6_band_pitch + 0.001}]
}

proc add_m6_band {lowest highest center} {
  global band_origin m6_band_pitch m6_strap_width core_bottom
  set steps {}
  for {set step $lowest} {$step <= $highest} {incr step} {
    if {[free_band_step $step]} { lappend steps $step }
  }
  set runs {}
  set run {}
  foreach step $steps {
    if {[llength $run] && $step != [lindex $run end] + 1} { lappend runs $run; set run {} }
    lappend run $step
  }
  if {[llength $run]} { lappend runs $run }
  foreach run $runs {
    if {[llength $run] % 2} {
      set low [expr {$band_origin + [lindex $run 0] * $m6_band_pitch}]
      set high [expr {$band_origin + [lindex $run end] * $m6_band_pitch}]
      set run [expr {abs($low - $center) > abs($high - $center) ? [lrange $run 1 end] : [lrange $run 0 end-1]}]
    }
    if {![llength $run]} continue
    set first [lindex $run 0]
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr {$m6_band_pitch - $m6_strap_width}] \
      -pitch [expr {2 * $m6_band_pitch}] -offset [expr {$band_origin + $first * $m6_band_pitch - $core_bottom}] \
      -number_of_straps [expr {[llength $run] / 2}] -starts_with [expr {$first % 2 ? "POWER" : "GROUND"}]
  }
}

set half_strap [expr {$m6_strap_width / 2}]
foreach row $rows {
  lassign $row bottom top
  set middle [expr {($bottom + $top) / 2}]
  set reach [expr {$m6_band_pitch * $m6_band_middle_straps / 2}]
  add_m6_band [expr {int(ceil(($middle - $reach - $band_origin) / $m6_band_pitch))}] \
    [expr {int(floor(($middle + $reach - $band_origin) / $m6_band_pitch))}] $middle
  set inner [expr {$bottom + $m6_band_edge_clearance + $half_strap}]
  set lowest [expr {int(ceil(($inner - $band_origin) / $m6_band_pitch))}]
  add_m6_band $lowest [expr {$lowest + $m6_band_edge_straps - 1}] $bottom
  set inner [expr {$top - $m6_band_edge_clearance - $half_strap}]
  set highest [expr {int(floor(($inner - $band_origin) / $m6_band_pitch))}]
  add_m6_band [expr {$highest - $m6_band_edge_straps + 1}] $highest $top
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The generated via arrays put V6 and V8 cuts closer than the rule deck
# allows, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# each partition's M5 supply straps meet the M6 straps that cross it
define_pdn_grid -name partition -voltage_domains Core -macro -cells $partition_master \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

write_db $build/$stage.odb
write_def $build/$stage.def
