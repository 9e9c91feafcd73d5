set scope $::env(SCOPE)
set corner $::env(CORNER)
set block $::env(BLOCK)

set failures {}
proc fail {message} {
  puts "path_classes: $message"
  puts "PATH CLASSES FAIL"
  exit 1
}

# inputs
if {$scope ni {partition top flat}} {
  fail "SCOPE is $scope, not partition, top or flat"
}
set spefs [list $::env(SPEF)]
if {$scope eq "flat"} {
  lappend spefs $::env(BLOCK_SPEF)
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $spefs $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

set instances {}
if {$scope ne "partition"} {
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
  if {![llength $instances]} {
    fail "$::env(DESIGN) holds no instance of $block"
  }
}

# parasitics and constraints
proc read_parasitics {} {
  global scope instances
  read_spef $::env(SPEF)
  if {$scope eq "flat"} {
    foreach instance $instances {
      read_spef -path $instance $::env(BLOCK_SPEF)
    }
  }
}

# An SDC that still calls at_mean_arrival needs the wires before it is
# read, and its loads need them once more behind it.
set source [open $::env(SDC)]
set counts_from_mean [expr {[string first at_mean_arrival [read $source]] >= 0}]
close $source
set ::clock_tree_built 1
if {$counts_from_mean} {
  read_parasitics
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without a load (spare and tie outputs, unused QN) carry no
# parasitics, so only loaded drivers count as unannotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set listed 0
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {![regexp {^\S+$} $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq ""} continue
  incr listed
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated driver $name"
    }
  }
}
if {$unannotated} {
  fail "$unannotated loaded drivers carry no parasitics"
}
if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != $listed} {
  fail "the annotation report lists [expr {[info exists found] ? $found : "no count of"}] unannotated drivers, $listed were read"
}
if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial} {
  fail "$partial drivers are partially annotated"
}
puts "$::env(DESIGN) $scope at $corner, parasitics [join $spefs {, }] ([llength $instances] instances),\
  $listed unannotated drivers, none with a load"

# totals
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] 1
}
set totals {}
foreach side {max min} {
  dict set totals $side [list [worst_slack -$side] [total_negative_slack -$side]]
}
puts [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  {*}[dict get $totals max] {*}[dict get $totals min]]

# classes in order of precedence, with a partition endpoint matched
# without its instance name
set partition_classes {
  partition_ports_partition {^u_input_fifo\.input_(offset|valid)_q|^(reset_n|clear|drain|sweep|snapshot)_q|^u_egress\.credit_return_q}
  pending_hit_merge {\.u_pending\.}
  sram_inputs {\.u_(next|visited)_ram\.}
  subbank_rmw {\.u_controller\.}
  sram_read_scanner {\.u_word_queue\.}
  scanner_compaction {^u_egress\.}
}
set top_classes {
  west_inputs_skid {^u_ingress\.g_lane\[\d+\]\.u_lane\.(u_skid\.|accepted)|^in_ready}
  window_filter {^u_ingress\.(g_lane\[\d+\]\.u_lane\.(entry_|head_request|dropped)|base_|u_accepted\.|u_dropped\.)}
  crossbar_arbiters {^u_ingress\.(g_bank\[\d+\]\.u_arbiter\.|u_crossbar\.|credit_landed|g_lane\[\d+\]\.u_lane\.(stage_|granted))}
  partition_ports_top {^g_column\[\d+\]\.u_station\.(egr_offset|egr_valid|egr_count|tail_column|ing_credit|drained|walk_idle)}
  spine_stations {^g_column\[\d+\]\.u_station\.}
  east_ports {^u_egress\.g_lane\[\d+\]\.u_lane\.u_skid\.|^out_(valid|id)}
  egress_queue_merge {^u_egress\.}
}
set scope_classes [dict create \
  partition {partition_ports_partition pending_hit_merge sram_inputs subbank_rmw sram_read_scanner scanner_compaction ring} \
  top {west_inputs_skid window_filter crossbar_arbiters spine_stations partition_ports_top partition_ports_partition
    egress_queue_merge east_ports ring} \
  flat {west_inputs_skid window_filter crossbar_arbiters spine_stations partition_ports_top partition_ports_partition
    pending_hit_merge subbank_rmw sram_inputs sram_read_scanner scanner_compaction egress_queue_merge east_ports ring}]
set classes [dict get $scope_classes $scope]

proc classify {name start_clock end_clock} {
  global scope instances partition_classes top_classes
  set local $name
  set side top
  if {$scope eq "partition"} {
    set side partition
  } else {
    foreach instance $instances {
      if {[string match "$instance/*" $name]} {
        set local [string range $name [string length $instance/] end]
        set side [expr {$scope eq "top" ? "view" : "partition"}]
        break
      }
    }
  }
  if {[string match */SI $name]} {
    return other
  }
  if {"ring_clk" in [list $start_clock $end_clock] || [regexp {u_ring_node\.|_sync\.stage|^ring_} $local]} {
    return ring
  }
  if {$side eq "view"} {
    return partition_ports_partition
  }
  if {$side eq "partition" && $scope eq "partition" && [dict exists $::ports $local]} {
    return partition_ports_partition
  }
  set rules [expr {$side eq "top" ? $top_classes : $partition_classes}]
  foreach {class pattern} $rules {
    if {[regexp $pattern $local]} {
      return $class
    }
  }
  return other
}

# worst path to every endpoint at this corner's check
set check [expr {$corner eq "FF" ? "min" : "max"}]
set worst {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} continue
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  dict set worst $pin [list $slack [get_full_name [get_property $path_end startpoint]] $start_clock $end_clock]
}

# every endpoint falls in one class, and those without a constrained path go to other
set members {}
set unconstrained 0
foreach vertex_pin [sta::endpoints] {
  set pin [get_full_name $vertex_pin]
  if {[dict exists $worst $pin]} {
    lassign [dict get $worst $pin] slack start start_clock end_clock
  } else {
    lassign {"" "" "" ""} slack start start_clock end_clock
    incr unconstrained
  }
  if {[catch {classify $pin $start_clock $end_clock} class]} {
    fail "$pin cannot be classified: $::errorInfo"
  }
  if {$class ni $classes && $class ne "other"} {
    lappend failures "$pin falls in $class, which $scope does not have"
    continue
  }
  dict lappend members $class [list $pin $slack $start]
}
set violations [llength [lmap {pin entry} $worst { expr {[lindex $entry 0] < 0 ? 1 : [continue]} }]]
puts "[llength [sta::endpoints]] endpoints, $unconstrained without a constrained path (in other)"

# the worst path of a class, split into skew, cells and wires
proc path_split {pin check} {
  with_output_to_variable text [list report_checks -path_delay $check -to [sta::find_pin $pin] \
    -fields {input_pins} -format full -digits 2]
  set section data
  set launch 0.0
  set capture 0.0
  set crpr 0.0
  set arcs {}
  set started 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set section required
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value]} {
      if {$section eq "data"} { set launch $value } else { set capture $value }
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
      continue
    }
    if {$section eq "data" && [regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+) \(} $line -> value name]} {
      if {$started} {
        lappend arcs $value
      }
      set started 1
    }
  }
  return [list $launch $capture $crpr $arcs $text]
}

set csv [open $::env(OUTPUT) w]
puts $csv "scope,corner,class,check,endpoints,worst_slack_ps,failing,depth,skew_ps,cell_ps,wire_ps,start,end"
set report [open $::env(PATHS) w]
foreach class [concat $classes other] {
  set entries [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]
  set timed [lsearch -all -inline -not -index 1 $entries ""]
  if {$class ne "other" && ![llength $timed]} {
    lappend failures "class $class matches no timed path at $corner"
    continue
  }
  set failing [llength [lmap entry $timed { expr {[lindex $entry 1] < 0 ? 1 : [continue]} }]]
  if {![llength $timed]} {
    puts $csv [format "%s,%s,%s,%s,%d,,0,,,,,," $scope $corner $class $check [llength $entries]]
    continue
  }
  lassign [lindex [lsort -real -index 1 $timed] 0] pin slack start
  lassign [path_split $pin $check] launch capture crpr arcs text
  # arcs alternate between cells and wires, beginning with a cell from a
  # register's clock pin and with a wire from a port
  set is_port [dict exists $ports $start]
  set cells 0.0
  set wires 0.0
  set depth 0
  set index 0
  foreach value $arcs {
    set cell_arc [expr {($index % 2 == 0) != $is_port}]
    if {$cell_arc} {
      set cells [expr {$cells + $value}]
      incr depth
    } else {
      set wires [expr {$wires + $value}]
    }
    incr index
  }
  if {!$is_port} {
    incr depth -1
  }
  set skew [expr {$capture - $launch + $crpr}]
  puts $csv [format "%s,%s,%s,%s,%d,%.1f,%d,%d,%.1f,%.1f,%.1f,%s,%s" $scope $corner $class $check \
    [llength $entries] $slack $failing $depth $skew $cells $wires $start $pin]
  puts $report "class $class, $failing failing of [llength $entries] endpoints"
  puts $report $text
}
foreach side {max min} {
  lassign [dict get $totals $side] wns tns
  puts $csv [format "%s,%s,total,%s,%d,%.1f,%s,,,,,," $scope $corner $side [llength [sta::endpoints]] $wns \
    [expr {$side eq $check ? $violations : ""}]]
  puts $csv [format "%s,%s,total_tns,%s,,%.1f,,,,,,," $scope $corner $side $tns]
}
close $csv
close $report

foreach failure $failures {
  puts "path_classes: $failure"
}
if {[llength $failures]} {
  puts "PATH CLASSES FAIL"
  exit 1
}
puts "PATH CLASSES PASS"
exit 0
