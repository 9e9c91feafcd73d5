source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, upright M5 straps that are the partition's own supply
# pins, which the top meets from M6
define_pdn_grid -name core -voltage_domains Core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# Rows cut by an SRAM halo or the core edge end between two strap pairs, and
# their rails are fed from one side only. Where a row end lies more than half
# a pitch from the last strap of either net, a pair is added over the rows at
# that end, one strap width in from it: a strap flush with the rail's end gets
# no via there.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set pair_step [expr {$strap_width + $strap_spacing}]
set pair_width [expr {$pair_step + $strap_width}]
proc strap_centres {left right} {
  global core_left strap_offset strap_pitch pair_step strap_width
  set centres {}
  set first [expr {int(ceil(($left - $core_left - $strap_offset - $pair_step) / $strap_pitch))}]
  for {set k $first} {$core_left + $strap_offset + $k * $strap_pitch < $right} {incr k} {
    foreach shift [list 0 $pair_step] {
      set centre [expr {$core_left + $strap_offset + $k * $strap_pitch + $shift}]
      if {$centre - $strap_width / 2 >= $left && $centre + $strap_width / 2 <= $right} {
        lappend centres $centre
      }
    }
  }
  return $centres
}
proc add_end_pair {offset row_end bottom top} {
  global end_pairs
  if {[dict exists $end_pairs $offset]} {
    lassign [dict get $end_pairs $offset] row_end low high
    set bottom [expr {min($bottom, $low)}]
    set top [expr {max($top, $high)}]
  }
  dict set end_pairs $offset [list $row_end $bottom $top]
}
set end_pairs [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set centres [strap_centres $left $right]
  if {[llength $centres] < 2} continue
  if {[lindex $centres 1] - $left > $strap_pitch / 2} {
    add_end_pair [format %.3f [expr {$left + $strap_width - $core_left}]] $left $bottom $top
  }
  if {$right - [lindex $centres end-1] > $strap_pitch / 2} {
    add_end_pair [format %.3f [expr {$right - $pair_width - $core_left}]] $right $bottom $top
  }
}

# An added pair spans only the rows cut at its end. M5 blockages above and
# below those rows keep it out of the pin strip and the congested corners
# over the SRAM columns, and are removed once the grid is drawn.
set strap_layer [[[ord::get_db] getTech] findLayer $grid_pin_layer]
set die [$block getDieArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set blockages {}
dict for {offset span} $end_pairs {
  lassign $span row_end bottom top
  puts [format "extra strap pair at the row end x %.3f, from y %.3f to %.3f" $row_end $bottom $top]
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -number_of_straps 1
  set left [expr {round(($core_left + $offset - $strap_width) * $dbu)}]
  set right [expr {round(($core_left + $offset + $pair_width) * $dbu)}]
  set low [expr {round(($bottom - $row_height) * $dbu)}]
  set high [expr {round(($top + $row_height) * $dbu)}]
  if {$low > [$die yMin]} {
    lappend blockages [odb::dbObstruction_create $block $strap_layer $left [$die yMin] $right $low]
  }
  if {$high < [$die yMax]} {
    lappend blockages [odb::dbObstruction_create $block $strap_layer $left $high $right [$die yMax]]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs' M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# every row end within half a pitch of a via from each rail to the straps
foreach supply {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_vias {}
    foreach {x y} $vias {
      if {($y == [$box yMin] || $y == [$box yMax]) && $x >= [$box xMin] && $x <= [$box xMax]} {
        lappend row_vias $x
      }
    }
    if {![llength $row_vias]} {
      error "the $supply rail of row [$row getName] has no via to the straps"
    }
    set row_vias [lsort -integer $row_vias]
    set stub [expr {double(max([lindex $row_vias 0] - [$box xMin], [$box xMax] - [lindex $row_vias end])) / $dbu}]
    if {$stub > $strap_pitch / 2} {
      error [format "the %s rail of row %s ends %.2f um from its last via to the straps, more than half the pitch" \
        $supply [$row getName] $stub]
    }
  }
}

write_db $build/$stage.odb
write_def $build/$stage.def
