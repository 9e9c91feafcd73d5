# Metal-only ECO on the top's final database: the cells of CHANGE are taken
# from the nearest free spares, wired in, and only the nets that changed are
# routed again. No cell is added, moved or removed.
source flow/load.tcl
set build [file dirname $::env(OUTPUT)]
set change $::env(CHANGE)

# The change is routed on M2 to M4 alone, so that the masks of M5 and above
# stay as they are. Every wire that the change does not need is held as
# special wiring, which the router keeps as it is and routes round.
set eco_layers M2-M4
set eco_top_layer M4
set_routing_layers -signal $eco_layers -clock $eco_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "$name is not in the base layout"
  }
  return $inst
}

proc find_pin {reference} {
  if {![regexp {^(.+)/(\w+)$} $reference -> name pin]} {
    error "$reference names no pin"
  }
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the change, one cell a line
set cells {}
set source [open $change]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set fields [dict create label [lindex $words 0] kind [lindex $words 1] pins {}]
  foreach word [lrange $words 2 end] {
    if {![regexp {^(\w+)=(.+)$} $word -> key value]} {
      error "$change: cannot read '$word' in: $line"
    }
    if {$key in {near clock name}} {
      dict set fields $key $value
    } else {
      dict lappend fields pins $key $value
    }
  }
  lappend cells $fields
}
close $source
puts "change: [llength $cells] cells from $change"

# base nets are resolved before any pin moves
set touched {}
set released {}
set resolved {}
foreach cell $cells {
  foreach {pin value} [dict get $cell pins] {
    if {[string index $value 0] eq "@"} {
      set iterm [find_pin [string range $value 1 end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[string range $value 1 end] is on no net"
      }
      dict set resolved $value $net
    } elseif {[string index $value 0] eq ">"} {
      set iterm [find_pin [string range $value 1 end]]
      dict set resolved $value $iterm
    }
  }
}

# nets of a port's buffer tree with their loads, for port:NAME
proc port_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "$port is no port of the top"
  }
  set tree {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $tree
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set gap [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return $best
}

# ungated leaves of a clock: nets reached from its port through buffers and
# inverters that clock registers
proc clock_leaves {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [$master getType] eq "CORE"} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "no leaf of $port clocks a register"
  }
  return $leaves
}

# free spares: outputs on no net, and not yet taken
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d\d)_(\w+)_\d+$} [$inst getName] -> group kind]} {
    if {[[$inst getFirstOutput] getNet] eq "NULL"} {
      dict lappend spares $kind $inst
    }
  }
}

set new_nets {}
proc net_of {name} {
  global new_nets touched
  if {![dict exists $new_nets $name]} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
      error "new net $name is already in the base layout"
    }
    set net [odb::dbNet_create $block $name]
    dict set new_nets $name $net
    lappend touched $net
  }
  dict get $new_nets $name
}

# Spares, their ties and the clock leaves are dont_touch in the base. The
# flag is lifted for the edit and set again before the database is written.
set held {}
proc lift {object} {
  global held
  if {[$object isDoNotTouch]} {
    lappend held $object
    $object setDoNotTouch 0
  }
}

set gained {}
proc attach {iterm net} {
  global touched gained
  lift $net
  $iterm connect $net
  lappend touched $net
  dict lappend gained [$net getName] $iterm
}

set lost {}
proc release {iterm} {
  global touched released lost
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lift $net
    lappend touched $net
    lappend released $net
    dict lappend lost [$net getName] $iterm
    $iterm disconnect
  }
}

# place each cell on the nearest free spare of its kind: near the instance it
# names, else the middle of what it connects to that is already placed
set record [open $build/$stage.spares.tsv w]
puts $record "group\tkind\tspare\tname\tcell"
set placed {}
foreach cell $cells {
  set label [dict get $cell label]
  set kind [dict get $cell kind]
  if {[dict exists $cell near]} {
    set target [centre [find_instance [dict get $cell near]]]
  } else {
    set points {}
    foreach {pin value} [dict get $cell pins] {
      if {[string index $value 0] eq "@"} {
        lappend points [centre [[find_pin [string range $value 1 end]] getInst]]
      } elseif {[dict exists $placed $value]} {
        lappend points [dict get $placed $value]
      }
    }
    if {![llength $points]} {
      error "$label: nothing placed to stand near; give it near="
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }

  if {![dict exists $spares $kind] || ![llength [dict get $spares $kind]]} {
    error "$label: no free spare of kind $kind"
  }
  set candidates [dict get $spares $kind]
  set best 0
  for {set index 1} {$index < [llength $candidates]} {incr index} {
    if {[distance [centre [lindex $candidates $index]] $target] < [distance [centre [lindex $candidates $best]] $target]} {
      set best $index
    }
  }
  set inst [lindex $candidates $best]
  dict set spares $kind [lreplace $candidates $best $best]
  set spare [$inst getName]
  lift $inst

  foreach {pin value} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$label: [[$inst getMaster] getName] has no pin $pin"
    }
    release $iterm
    switch -glob -- $value {
      @* {
        set net [dict get $resolved $value]
      }
      >* {
        set net [net_of dropped_$label]
        set load [dict get $resolved $value]
        release $load
        attach $load $net
      }
      port:* {
        set net [nearest_net [port_tree [string range $value 5 end]] [centre $inst]]
      }
      default {
        set net [net_of $value]
      }
    }
    attach $iterm $net
    if {[$iterm isOutputSignal]} {
      dict set placed $value [centre $inst]
    }
  }

  # a register takes the name that synthesis gives it, and its clock from the
  # nearest ungated leaf of its clock
  if {[dict exists $cell clock]} {
    set clock_pin [$inst findITerm CLK]
    set leaves [clock_leaves [dict get $cell clock]]
    if {[$clock_pin getNet] ni $leaves} {
      set leaf [nearest_net $leaves [centre $inst]]
      release $clock_pin
      attach $clock_pin $leaf
      puts "$label: clock from [$leaf getName]"
    }
  }
  if {[dict exists $cell name]} {
    if {![$inst rename [odb_name [dict get $cell name]]]} {
      error "$label: cannot rename $spare to [dict get $cell name]"
    }
  }

  regexp {^(spare_g\d\d)_(\w+)_\d+$} $spare -> group
  puts $record [join [list $group $kind $spare [$inst getName] [[$inst getMaster] getName]] "\t"]
  lassign [centre $inst] x y
  puts [format "%-14s %-10s %-24s at %7.2f %7.2f, %5.1f um from its target" $label $kind $spare \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([distance [list $x $y] $target]) / $dbu}]]
}
close $record

# every new net has a driver and a load
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "new net $name has $drivers drivers and $loads loads"
  }
}

# Only the nets whose pins changed are routed, on M2 to M4. A net that loses
# a pin and has wire above M4 keeps its wire but for the path that lands on
# that pin; its other paths stay, open at that end. A net with wire above M4
# that gains a pin keeps its whole wire, and the router joins the new pin to
# the old pin nearest to it. Other nets that lose a pin are routed again
# whole; other nets that gain one keep their wires and get a branch.
set tech [[$block getDb] getTech]
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

proc shape_level {shape} {
  if {[$shape isVia]} {
    return [[[$shape getTechVia] getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

proc wire_above {wire level} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[shape_level $shape] > $level} {
      return 1
    }
  }
  return 0
}

# the shapes of a pin on routing layers, as {level x0 y0 x1 y1} in the
# layout's coordinates
proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {![llength $boxes]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape on a routing layer"
  }
  return $boxes
}

proc inside {level x y boxes} {
  foreach box $boxes {
    lassign $box on x0 y0 x1 y1
    if {$on == $level && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# how many shapes of a wire overlap the boxes on their own routing layer
proc overlaps {wire boxes} {
  set count 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    } else {
      set levels [list [[$shape getTechLayer] getRoutingLevel]]
    }
    foreach box $boxes {
      lassign $box on x0 y0 x1 y1
      if {$on in $levels && [$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        incr count
      }
    }
  }
  return $count
}

# A routed wire as a list of paths, each a list of items: path, point,
# point_ext, via, block_via, rect, iterm, bterm. The router writes each
# segment and via as a path of its own, so a wire with junctions is refused.
proc decode_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [$decoder next]
    if {$op == 0 || $op == 1 || $op == 12} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path {}
      if {$op == 12} {
        break
      } elseif {$op == 1} {
        error "[[$wire getNet] getName]: a wire with junctions is not copied"
      }
      set rule ""
      if {[$decoder peek] == 11} {
        $decoder next
        set rule [$decoder getRule]
      }
      lappend path [list path [$decoder getLayer] [$decoder getWireType] $rule]
      continue
    }
    switch -- $op {
      4 { lappend path [list point {*}[$decoder getPoint]] }
      5 { lappend path [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend path [list block_via [$decoder getVia]] }
      7 { lappend path [list via [$decoder getTechVia]] }
      8 { lappend path [list rect {*}[$decoder getRect]] }
      9 { lappend path [list iterm [$decoder getITerm]] }
      10 { lappend path [list bterm [$decoder getBTerm]] }
      default { error "[[$wire getNet] getName]: wire opcode $op is not copied" }
    }
  }
  return $paths
}

proc encode_paths {encoder paths} {
  foreach path $paths {
    foreach item $path {
      switch -- [lindex $item 0] {
        path {
          if {[lindex $item 3] ne ""} {
            $encoder newPath [lindex $item 1] [lindex $item 2] [lindex $item 3]
          } else {
            $encoder newPath [lindex $item 1] [lindex $item 2]
          }
        }
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        via { $encoder addTechVia [lindex $item 1] }
        block_via { $encoder addVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
        iterm { $encoder addITerm [lindex $item 1] }
        bterm { $encoder addBTerm [lindex $item 1] }
      }
    }
  }
}

# the path that lands on a pin: one point inside a shape of the pin on the
# path's layer, and a via up
proc landing {path boxes} {
  lassign $path head point via
  expr {[llength $path] == 3 && [lindex $head 0] eq "path" && [lindex $point 0] eq "point"
    && [lindex $via 0] eq "via"
    && [inside [[lindex $head 1] getRoutingLevel] [lindex $point 1] [lindex $point 2] $boxes]}
}

# Writes the net's wire again without the paths that land on the pins in
# BOXES, which the net lost. Returns how many paths were left out.
proc trim_wire {net boxes} {
  set old [$net getWire]
  set kept {}
  set dropped 0
  foreach path [decode_paths $old] {
    if {[landing $path $boxes]} {
      incr dropped
    } else {
      lappend kept $path
    }
  }
  odb::dbWire_destroy $old
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  encode_paths $encoder $kept
  $encoder end
  if {[overlaps [$net getWire] $boxes]} {
    error "[$net getName]: wire still overlaps a pin that the net lost"
  }
  return $dropped
}

proc wire_rects {net} {
  set rects {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# A held net with a non-default rule stands wider by the rule's extra
# spacing on each routing layer, so that new wire keeps the rule's spacing
# from it, not the layer's.
proc extra_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getRoutingLevel] == 0} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

proc hold_shapes {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      set grow [extra_spacing $net $layer]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    incr count
  }
  return [list $swire $count]
}

set touched [lsort -unique $touched]
set released [lsort -unique $released]
set rerouted [open $build/$stage.nets w]
set joined {}
set trimmed_nets {}
set routed {}
set saved {}
set base_rects {}
foreach net $touched {
  set name [$net getName]
  set lost_pins {}
  if {[dict exists $lost $name]} {
    foreach iterm [lsort -unique [dict get $lost $name]] {
      if {[$iterm getNet] ne $net} {
        lappend lost_pins $iterm
      }
    }
  }
  set gained_pins {}
  if {[dict exists $gained $name]} {
    foreach iterm [lsort -unique [dict get $gained $name]] {
      if {$iterm ni $lost_pins && !([dict exists $lost $name] && $iterm in [dict get $lost $name])} {
        lappend gained_pins $iterm
      }
    }
  }
  set wire [$net getWire]
  if {[dict exists $new_nets $name]} {
    set how new
  } elseif {$wire ne "NULL" && [wire_above $wire $top_level]} {
    set how kept
    if {[llength $lost_pins]} {
      set boxes {}
      foreach iterm $lost_pins {
        lappend boxes {*}[pin_boxes $iterm]
      }
      set count [trim_wire $net $boxes]
      if {$count != [llength $lost_pins]} {
        error "$name lost [llength $lost_pins] pins but $count landings were found on them"
      }
      set how trimmed
      lappend trimmed_nets $net
    }
    if {[llength $gained_pins]} {
      append how "+joined"
      lappend joined [list $net $gained_pins]
    }
    dict set saved $name [decode_paths [$net getWire]]
  } elseif {$net in $released} {
    set how again
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    set how branch
  }
  if {$how ne "kept" && $how ne "trimmed"} {
    dict set routed $name 1
    if {[$net getWire] ne "NULL"} {
      foreach rect [wire_rects $net] {
        lassign $rect layer x0 y0 x1 y1
        dict set base_rects "$name [$layer getName] $x0 $y0 $x1 $y1" 1
      }
    }
  }
  puts $rerouted "$name $how"
}
close $rerouted
puts "nets to route: [llength $touched], [llength $released] of them losing a pin, [llength $trimmed_nets] trimmed, [llength $joined] joined"
global_route -end_incremental

# The incremental global route takes wire off the nets whose pins changed:
# the nets that keep their wires get them back as they were before it.
dict for {name paths} $saved {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  encode_paths $encoder $paths
  $encoder end
}

# A net with wire above M4 that gains a pin is routed between its new pins
# and the old pin nearest to them; its old wire stands meanwhile as special
# wiring of the net itself.
set joins {}
foreach item $joined {
  lassign $item net gained_pins
  set x 0
  set y 0
  foreach iterm $gained_pins {
    lassign [centre [$iterm getInst]] px py
    incr x $px
    incr y $py
  }
  set target [list [expr {$x / [llength $gained_pins]}] [expr {$y / [llength $gained_pins]}]]
  set anchor ""
  foreach iterm [$net getITerms] {
    if {$iterm in $gained_pins} {
      continue
    }
    if {$anchor eq "" || [distance [centre [$iterm getInst]] $target] < [distance [centre [$anchor getInst]] $target]} {
      set anchor $iterm
    }
  }
  if {$anchor eq ""} {
    error "[$net getName] has no old pin to join its new pins to"
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $gained_pins && $iterm ne $anchor} {
      lappend others $iterm
      $iterm disconnect
    }
  }
  set bterms [$net getBTerms]
  foreach bterm $bterms {
    $bterm disconnect
  }
  set wire [$net getWire]
  set paths [decode_paths $wire]
  lassign [hold_shapes $net $wire] swire count
  odb::dbWire_destroy $wire
  lappend joins [list $net $paths $swire $others $bterms]
  puts "[$net getName]: [llength $gained_pins] new pins joined to [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}

# every other net keeps its wire as special wiring during the route
set kept {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  lassign [hold_shapes $net $wire] swire count
  incr boxes $count
  $wire detach
  $net setSpecial
  lappend kept [list $net $wire $swire]
}
puts "[llength $kept] nets held as $boxes special shapes"

# The router's last check sees the joined nets' other pins off their nets,
# so its report keeps false shorts there; the check below, on the layout as
# written, is the one that counts.
detailed_route -output_drc $build/$stage.route_drc.rpt -bottom_routing_layer [lindex [split $eco_layers -] 0] \
  -top_routing_layer $eco_top_layer -verbose 1

foreach item $kept {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach item $joins {
  lassign $item net paths swire others bterms
  set branch [$net getWire]
  if {$branch eq "NULL"} {
    error "[$net getName]: the router joined none of its new pins"
  }
  lappend paths {*}[decode_paths $branch]
  odb::dbWire_destroy $branch
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  encode_paths $encoder $paths
  $encoder end
  odb::dbSWire_destroy $swire
  foreach iterm $others {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
}
puts "[llength $kept] held nets and [llength $joins] joined nets given back their wires"

# The router's check holds every net to the layer's spacing. The wires of
# the nets routed here must also keep each non-default rule's spacing from
# the nets that have one. Wire that the nets had before the change is left
# out.
set bucket 2000
set routed_rects {}
dict for {name flag} $routed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      if {![dict exists $base_rects "$name [$layer getName] $x0 $y0 $x1 $y1"]} {
        lappend routed_rects [list $name {*}$rect]
      }
    }
  }
}
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach rect [wire_rects $net] {
    lassign $rect layer x0 y0 x1 y1
    set spacing [expr {[$layer getSpacing] + [extra_spacing $net $layer]}]
    for {set i [expr {($x0 - $spacing) / $bucket}]} {$i <= ($x1 + $spacing) / $bucket} {incr i} {
      for {set j [expr {($y0 - $spacing) / $bucket}]} {$j <= ($y1 + $spacing) / $bucket} {incr j} {
        dict lappend ruled "[$layer getName] $i $j" [list [$net getName] $spacing $x0 $y0 $x1 $y1]
      }
    }
  }
}
set breaches {}
foreach item $routed_rects {
  lassign $item name layer x0 y0 x1 y1
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $ruled "[$layer getName] $i $j"]} {
        continue
      }
      foreach other [dict get $ruled "[$layer getName] $i $j"] {
        lassign $other other_name spacing a0 b0 a1 b1
        if {$other_name eq $name} {
          continue
        }
        set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
        set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          dict set breaches "$name $other_name [$layer getName] [expr {min($x0, $a0)}] [expr {min($y0, $b0)}]" 1
        }
      }
    }
  }
}
set breaches [dict keys $breaches]
set report [open $build/$stage.ndr.rpt w]
foreach breach $breaches {
  puts $report $breach
}
close $report
if {[llength $breaches]} {
  error "[llength $breaches] places where new wire lies inside a non-default rule's spacing, such as [lindex $breaches 0]; listed in $build/$stage.ndr.rpt"
}
puts "new wire keeps every non-default rule's spacing"

# the router's design rules on the whole layout as written
drt::check_drc -output_file $build/$stage.drc.rpt
set report [open $build/$stage.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
# its count, in the router's words, for the flow's gate
set count [open $build/$stage.drc.log w]
puts $count "design rules of the layout as written: Number of violations = $violations"
close $count
if {$violations} {
  error "$violations design rule violations in the layout, listed in $build/$stage.drc.rpt"
}
puts "no design rule violation in the layout"

global_connect
check_placement -verbose
set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets of the change carry no wires, such as [lindex $unrouted 0]"
}

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
puts "dont_touch set again on [llength [lsort -unique $held]] cells and nets"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
