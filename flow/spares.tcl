source flow/load.tcl
set db [ord::get_db]

# the cells of one group, in the table's order
set group {}
set table [open flow/spare_group.txt]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\w+)\s+(\S+)\s+(\d+)\s*$} $line -> name cell count]} {
    error "flow/spare_group.txt: cannot read \"$line\""
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "flow/spare_group.txt: no library holds $cell"
  }
  lappend group $name $master $count
}
close $table
set tie_count 0
foreach {name master count} $group {
  if {[$master getType] eq "CORE_TIELOW"} {
    incr tie_count $count
  }
}
if {!$tie_count} {
  error "flow/spare_group.txt lists no TIELO cell to tie the spares' inputs"
}

# Rows in use, by height. Global placement leaves some cells over the SRAMs,
# partitions and their halos, where no row runs, and such a cell counts at the
# nearest point of a row, where legalization will take it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([expr {([$box yMin] - $rows_bottom) / $row_height}]) [$box xMin] [$box xMax]
}
proc on_rows {x y} {
  global row_spans row_height rows_bottom dbu
  set index [expr {($y - $rows_bottom) / $row_height}]
  if {[info exists row_spans($index)]} {
    foreach {left right} $row_spans($index) {
      if {$x >= $left && $x <= $right} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set nearest ""
  foreach index [array names row_spans] {
    set row_y [expr {$rows_bottom + $index * $row_height + $row_height / 2}]
    foreach {left right} $row_spans($index) {
      set row_x [expr {max($left, min($right, $x))}]
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set point [list [expr {double($row_x) / $dbu}] [expr {double($row_y) / $dbu}]]
      }
    }
  }
  return $point
}

# placed logic cells: no taps, fill, ties, SRAMs or partitions
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend cells {*}[on_rows [$box xCenter] [$box yCenter]]
}
if {![llength $cells]} {
  error "no placed logic cell in $::env(INPUT)"
}
set logic_cells [expr {[llength $cells] / 2}]

# Regions of the top, from its placed partitions: the bands west and east of
# the columns, the spine between the rows, the south strip below them and the
# channels between the columns. A level without partitions is one region.
set region_names {{whole level}}
if {[info exists partition_master]} {
  set partition_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend partition_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {![llength $partition_boxes]} {
    error "no $partition_master is placed, so the spares' regions are unknown"
  }
  set west_edge [tcl::mathfunc::min {*}[lmap {a b c d} $partition_boxes {set a}]]
  set east_edge [tcl::mathfunc::max {*}[lmap {a b c d} $partition_boxes {set c}]]
  set south_edge [tcl::mathfunc::min {*}[lmap {a b c d} $partition_boxes {set b}]]
  set spine_bottom $south_edge
  set spine_top ""
  foreach {left bottom right top} $partition_boxes {
    if {$bottom == $south_edge} {
      set spine_bottom [expr {max($spine_bottom, $top)}]
    } elseif {$spine_top eq "" || $bottom < $spine_top} {
      set spine_top $bottom
    }
  }
  if {$spine_top eq ""} {
    set spine_top $spine_bottom
  }
  foreach name {west_edge east_edge south_edge spine_bottom spine_top} {
    set $name [expr {double([set $name]) / $dbu}]
  }
  set region_names {{west band} spine {east band} channels {south strip}}
}
proc region_of {x y} {
  global partition_master west_edge east_edge south_edge spine_bottom spine_top
  if {![info exists partition_master]} {
    return "whole level"
  }
  if {$x < $west_edge} {
    return "west band"
  }
  if {$x > $east_edge} {
    return "east band"
  }
  if {$y < $south_edge} {
    return "south strip"
  }
  if {$y >= $spine_bottom && $y <= $spine_top} {
    return spine
  }
  return channels
}
foreach name $region_names {
  set region_logic($name) 0
  set region_groups($name) 0
}
foreach {x y} $cells {
  incr region_logic([region_of $x $y])
}

# The sites cover every row in use, not only the logic placed so far, since
# the repairs after this stage put buffers into rows that hold no logic yet.
# The margin is left for the group's own width and for legalization.
set reach_margin 0.15
set cover_reach [expr {$spare_reach * (1.0 - $reach_margin)}]

# bins of the rows in use, each with the box of the cell centres that its
# rows can hold
set bin_size [expr {$spare_reach / 10.0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row_left [expr {double([$box xMin]) / $dbu}]
  set row_right [expr {double([$box xMax]) / $dbu}]
  set j [expr {int(floor($row_y / $bin_size))}]
  for {set i [expr {int(floor($row_left / $bin_size))}]} {$i * $bin_size < $row_right} {incr i} {
    set left [expr {max($row_left, $i * $bin_size)}]
    set right [expr {min($row_right, ($i + 1) * $bin_size)}]
    if {$right <= $left} continue
    if {[info exists row_box($i,$j)]} {
      lassign $row_box($i,$j) box_left box_bottom box_right box_top
      set row_box($i,$j) [list [expr {min($box_left, $left)}] [expr {min($box_bottom, $row_y)}] \
        [expr {max($box_right, $right)}] [expr {max($box_top, $row_y)}]]
    } else {
      set row_box($i,$j) [list $left $row_y $right $row_y]
    }
  }
}
foreach {x y} $cells {
  set key [expr {int(floor($x / $bin_size))}],[expr {int(floor($y / $bin_size))}]
  lappend bin_cells($key) $x $y
  if {![info exists row_box($key)]} {
    set row_box($key) [list $x $y $x $y]
  }
}

# Each bin weighs one more than the logic cells in it, so that rows without
# logic are covered and the densest logic draws the extra groups. A bin
# offers as its site the logic cell nearest the centre of its rows, or with
# no logic the point of its rows nearest that centre.
set bins 0
foreach key [lsort -dictionary [array names row_box]] {
  set bin_id($key) $bins
  lassign $row_box($key) left bottom right top
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set bin_count($bins) 1
  set site($bins) [list $centre_x $centre_y]
  if {[info exists bin_cells($key)]} {
    set nearest ""
    foreach {x y} $bin_cells($key) {
      incr bin_count($bins)
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y)}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set site($bins) [list $x $y]
      }
    }
  }
  set bin_box($bins) [list $left $bottom $right $top]
  set site_region($bins) [region_of {*}$site($bins)]
  incr bins
}

# bins whose every cell lies within the cover reach of each offered site
set window [expr {int(ceil($cover_reach / $bin_size)) + 1}]
for {set bin 0} {$bin < $bins} {incr bin} {
  set covers($bin) {}
  set covered_by($bin) {}
}
foreach key [array names bin_id] {
  set candidate $bin_id($key)
  lassign $site($candidate) x y
  lassign [split $key ,] column row
  for {set i [expr {$column - $window}]} {$i <= $column + $window} {incr i} {
    for {set j [expr {$row - $window}]} {$j <= $row + $window} {incr j} {
      if {![info exists bin_id($i,$j)]} continue
      set bin $bin_id($i,$j)
      lassign $bin_box($bin) left bottom right top
      if {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top)) <= $cover_reach} {
        lappend covers($candidate) $bin
        lappend covered_by($bin) $candidate
      }
    }
  }
}

# Greedy: each new site is the one that reaches the most cells with fewer
# than $depth sites in reach, until none is left or the sites number $limit.
# Sites closer than $spacing to a chosen one, or outside $region where one is
# given, are passed over.
proc add_sites {depth limit spacing {region ""}} {
  global sites site site_region bins covers covered_by bin_count reached
  for {set bin 0} {$bin < $bins} {incr bin} {
    set reached($bin) 0
  }
  foreach chosen $sites {
    foreach bin $covers($chosen) {
      incr reached($bin)
    }
  }
  for {set candidate 0} {$candidate < $bins} {incr candidate} {
    set gain($candidate) 0
    foreach bin $covers($candidate) {
      if {$reached($bin) < $depth} {
        incr gain($candidate) $bin_count($bin)
      }
    }
  }
  while {[llength $sites] < $limit} {
    set best -1
    for {set candidate 0} {$candidate < $bins} {incr candidate} {
      if {$gain($candidate) == 0 || ($best >= 0 && $gain($candidate) <= $gain($best))} continue
      if {$region ne "" && $site_region($candidate) ne $region} continue
      lassign $site($candidate) x y
      set near 0
      foreach chosen $sites {
        lassign $site($chosen) site_x site_y
        if {abs($x - $site_x) + abs($y - $site_y) < $spacing} {
          set near 1
          break
        }
      }
      if {!$near} {
        set best $candidate
      }
    }
    if {$best < 0} break
    lappend sites $best
    foreach bin $covers($best) {
      incr reached($bin)
      if {$reached($bin) == $depth} {
        foreach candidate $covered_by($bin) {
          incr gain($candidate) -$bin_count($bin)
        }
      }
    }
  }
}

# a greedy cover first
set sites {}
add_sites 1 $bins 0.0
set greedy_sites [llength $sites]

# The greedy cover is far from the least, and a local search then swaps
# sites, under weights that grow on the bins left open. Each time the bins
# are all covered it keeps that cover and drops its cheapest site. A site's
# loss is the weight of the bins that only it covers, a candidate's gain the
# weight of the open bins that it would cover. A candidate that leaves the
# cover may return only once a bin in its reach has opened or closed, which
# keeps the search from cycling, and ties go to the one left longest alone.
proc cover_add {candidate} {
  global covers covered_by weight depth owner gain loss open in_cover may_return
  set in_cover($candidate) 1
  foreach bin $covers($candidate) {
    if {$depth($bin) == 0} {
      foreach other $covered_by($bin) {
        incr gain($other) -$weight($bin)
        set may_return($other) 1
      }
      incr loss($candidate) $weight($bin)
      unset open($bin)
    } elseif {$depth($bin) == 1} {
      incr loss($owner($bin)) -$weight($bin)
    }
    incr depth($bin)
    incr owner($bin) $candidate
  }
}
proc cover_remove {candidate} {
  global covers covered_by weight depth owner gain loss open in_cover may_return
  unset in_cover($candidate)
  foreach bin $covers($candidate) {
    incr depth($bin) -1
    incr owner($bin) -$candidate
    if {$depth($bin) == 0} {
      foreach other $covered_by($bin) {
        incr gain($other) $weight($bin)
        set may_return($other) 1
      }
      set open($bin) 1
    } elseif {$depth($bin) == 1} {
      incr loss($owner($bin)) $weight($bin)
    }
  }
  set loss($candidate) 0
  set may_return($candidate) 0
}
for {set bin 0} {$bin < $bins} {incr bin} {
  set weight($bin) 1
  set depth($bin) 0
  set owner($bin) 0
  set gain($bin) [llength $covers($bin)]
  set loss($bin) 0
  set open($bin) 1
  set may_return($bin) 1
  set changed($bin) 0
}
array set in_cover {}
foreach candidate $sites {
  cover_add $candidate
}

expr {srand(1)}
set search_steps [expr {10 * $bins}]
set added -1
for {set step 1} {$step <= $search_steps} {incr step} {
  set complete [expr {![array size open]}]
  if {$complete} {
    set sites [lsort -integer [array names in_cover]]
  }
  set removed -1
  foreach candidate [lsort -integer [array names in_cover]] {
    if {$candidate == $added && !$complete} continue
    if {$removed < 0 || $loss($candidate) < $loss($removed) ||
        ($loss($candidate) == $loss($removed) && $changed($candidate) < $changed($removed))} {
      set removed $candidate
    }
  }
  if {$removed < 0} break
  cover_remove $removed
  set changed($removed) $step
  if {$complete} continue

  set choices [lsort -integer [array names open]]
  set bin [lindex $choices [expr {int(rand() * [llength $choices])}]]
  set added -1
  foreach strict {1 0} {
    foreach candidate $covered_by($bin) {
      if {[info exists in_cover($candidate)] || ($strict && !$may_return($candidate))} continue
      if {$added < 0 || $gain($candidate) > $gain($added) ||
          ($gain($candidate) == $gain($added) && $changed($candidate) < $changed($added))} {
        set added $candidate
      }
    }
    if {$added >= 0} break
  }
  cover_add $added
  set changed($added) $step
  foreach bin [array names open] {
    incr weight($bin)
    foreach candidate $covered_by($bin) {
      incr gain($candidate)
    }
  }
}
set cover_sites [llength $sites]
if {$cover_sites > $spare_groups} {
  error [format "covering the logic within %.1f um takes %d spare groups, and the settings give %d" \
    $cover_reach $cover_sites $spare_groups]
}

# The other groups go one at a time to the region whose share of the groups
# is the least against its share of the logic cells, where its logic is
# densest, as long as cells with fewer than two sites in reach are left, then
# three, and so on. The cover alone follows the rows, and at the top it left
# the east band, with the most logic, the fewest groups.
foreach candidate $sites {
  incr region_groups($site_region($candidate))
}
foreach name $region_names {
  set region_depth($name) 2
}
while {[llength $sites] < $spare_groups} {
  set region ""
  foreach name $region_names {
    if {!$region_logic($name)} continue
    set ratio [expr {double($region_groups($name)) / $region_logic($name)}]
    if {$region eq "" || $ratio < $least_ratio} {
      set region $name
      set least_ratio $ratio
    }
  }
  set placed [llength $sites]
  while {[llength $sites] == $placed && $region_depth($region) <= $spare_groups} {
    add_sites $region_depth($region) [expr {$placed + 1}] [expr {$cover_reach / 2}] $region
    if {[llength $sites] == $placed} {
      incr region_depth($region)
    }
  }
  if {[llength $sites] == $placed} {
    error "only $placed of $spare_groups spare groups found a site, and none is left in the $region"
  }
  incr region_groups($region)
}

# Each tie cell drives the inputs of an even share of the group's other cells,
# and the cells of each share go in a row of their own beside their tie.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [[lindex [$block getRows] 0] getOrigin] row_x
set core [$block getCoreArea]
set tie_masters {}
set other_masters {}
foreach {name master count} $group {
  for {set index 0} {$index < $count} {incr index} {
    if {[$master getType] eq "CORE_TIELOW"} {
      lappend tie_masters ${name}_$index $master
    } else {
      lappend other_masters ${name}_$index $master
    }
  }
}
set others [expr {[llength $other_masters] / 2}]

set held_cells {}
set held_nets {}
set group_boxes {}
set spare_count 0
set spare_area 0.0
set report [open $build/$stage.rpt w]
set number 0
foreach key $sites {
  set prefix [format "spare_g%02d" $number]
  lassign $site($key) site_x site_y
  set base_y [expr {$rows_bottom + round(($site_y * $dbu - $rows_bottom) / $row_height) * $row_height}]
  set group_box {}
  for {set share 0} {$share < $tie_count} {incr share} {
    set first [expr {$share * $others / $tie_count}]
    set last [expr {($share + 1) * $others / $tie_count - 1}]
    set members [concat [lrange $tie_masters [expr {2 * $share}] [expr {2 * $share + 1}]] \
      [lrange $other_masters [expr {2 * $first}] [expr {2 * $last + 1}]]]
    set width 0
    foreach {name master} $members {
      incr width [$master getWidth]
    }
    set y [expr {$base_y + ($share - $tie_count / 2) * $row_height}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    set x [expr {$row_x + round(($site_x * $dbu - $width / 2.0 - $row_x) / $site_width) * $site_width}]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    lappend group_box $x $y [expr {$x + $width}] [expr {$y + $row_height}]

    set tie_net ""
    foreach {name master} $members {
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {$tie_net eq ""} {
        set tie_net [odb::dbNet_create $block ${prefix}_${name}_net]
        [$inst getFirstOutput] connect $tie_net
        lappend held_cells [$inst getName]
        lappend held_nets [$tie_net getName]
        continue
      }
      # A register's clock pin is tied until the tree is built and it can
      # move to the nearest leaf: as sinks of the tree builder, the registers
      # drew the tree out to their sites.
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      # registers stay free until their clock pins are connected
      if {![$master isSequential]} {
        lappend held_cells [$inst getName]
      }
    }
  }
  set left [tcl::mathfunc::min {*}[lmap {a b c d} $group_box {set a}]]
  set bottom [tcl::mathfunc::min {*}[lmap {a b c d} $group_box {set b}]]
  set right [tcl::mathfunc::max {*}[lmap {a b c d} $group_box {set c}]]
  set top [tcl::mathfunc::max {*}[lmap {a b c d} $group_box {set d}]]
  lappend group_boxes [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]
  set within 0
  foreach bin $covers($key) {
    incr within [expr {$bin_count($bin) - 1}]
  }
  set line [format "%s at %.2f %.2f, %s, %d cells within %.1f um" $prefix $site_x $site_y \
    [expr {$number < $cover_sites ? "cover" : "dense"}] $within $cover_reach]
  if {[llength $region_names] > 1} {
    append line ", $site_region($key)"
  }
  puts $report $line
  incr number
}
close $report
global_connect
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# The reach of a logic cell is the distance to the farthest corner of the
# nearest group, so that every cell of that group lies within it.
set worst 0.0
foreach {x y} $cells {
  set nearest ""
  foreach {left bottom right top} $group_boxes {
    set distance [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
set share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
puts [format "spares: %d groups, %d for the cover within %.1f um (%d in the greedy cover) and %d where the logic is densest" \
  [llength $sites] $cover_sites $cover_reach $greedy_sites [expr {[llength $sites] - $cover_sites}]]
puts [format "spares: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $spare_count $spare_area $share [expr {$cell_area + $spare_area}]]
puts [format "spares: worst reach %.1f um from %d logic cells, against %.1f um" $worst $logic_cells $spare_reach]
if {$worst > $spare_reach} {
  error [format "a logic cell lies %.1f um from the nearest spare group, beyond the reach of %.1f um" $worst $spare_reach]
}
if {$share < $spare_share} {
  error [format "spares take %.2f%% of the standard-cell area, under the least share of %.1f%%" $share $spare_share]
}

# every region's share of the groups against half its share of the logic
foreach name $region_names {
  set group_share [expr {100.0 * $region_groups($name) / [llength $sites]}]
  set logic_share [expr {100.0 * $region_logic($name) / $logic_cells}]
  puts [format "spares: %s, %d groups, %.1f%% of the spare area, %d logic cells, %.1f%% of the logic" \
    $name $region_groups($name) $group_share $region_logic($name) $logic_share]
  if {$group_share < $logic_share / 2} {
    error [format "the %s holds %.1f%% of the spare area, under half its %.1f%% of the logic cells" \
      $name $group_share $logic_share]
  }
}

write_db $build/$stage.odb
write_def $build/$stage.def
