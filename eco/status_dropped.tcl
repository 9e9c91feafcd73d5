# Metal-only ECO on the top's final database: the cells of CHANGE are taken
# from the nearest free spares, wired in, and only the nets that changed are
# routed again. No cell is added, moved or removed.
source flow/load.tcl
set build [file dirname $::env(OUTPUT)]
set change $::env(CHANGE)

# Nets that only gain a pin keep their wires and get a branch; nets that lose
# one are routed again. The router keeps its layers of the base: with M4 as
# its top layer it takes every wire above as a fault and routes the whole top
# again.
set_routing_layers -signal $signal_layers -clock $clock_layers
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

proc attach {iterm net} {
  global touched
  lift $net
  $iterm connect $net
  lappend touched $net
}

proc release {iterm} {
  global touched released
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lift $net
    lappend touched $net
    lappend released $net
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

# only the nets whose pins changed are routed
set touched [lsort -unique $touched]
set released [lsort -unique $released]
set rerouted [open $build/$stage.nets w]
foreach net $touched {
  set how [expr {[dict exists $new_nets [$net getName]] ? "new" : "branch"}]
  if {$net in $released} {
    set how "again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $rerouted "[$net getName] $how"
}
close $rerouted
puts "nets to route: [llength $touched], [llength $released] of them again"
global_route -end_incremental
detailed_route -output_drc $build/$stage.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer -verbose 1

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
