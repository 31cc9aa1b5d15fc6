# ==============================================================================
# path_classes.tcl : the worst setup paths of a stage database, by class
# ==============================================================================
# Reads a placed or globally routed database of the flow, estimates its
# wires as the flow's stage did (PATH_PARASITICS = placement, or
# global_routing, which routes the block again globally with the global
# route stage's settings), and sorts the worst PATH_COUNT setup endpoints
# at SS (one path each) into classes by the unit of their start and end and
# the kind of path: register, SRAM, port or clock-gate enable. It writes
# the class table and the paths to
# PATH_REPORT. A missing database, an unknown setting or no path found ends
# with status 1.
#
# Run from the repository root, with the flow's settings in the
# environment, as `make path-classes` does.

proc die {text} {
  puts "path_classes: $text"
  exit 1
}

foreach name {FLOW_BUILD FLOW_INPUT FLOW_SDC FLOW_SCRIPTS PATH_REPORT} {
  if {![info exists ::env($name)]} {
    die "$name is not set"
  }
}
if {![file exists $::env(FLOW_BUILD)/$::env(FLOW_INPUT)]} {
  die "no database $::env(FLOW_BUILD)/$::env(FLOW_INPUT)"
}
set parasitics [expr {[info exists ::env(PATH_PARASITICS)] ? $::env(PATH_PARASITICS) : "placement"}]
set count      [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
if {$parasitics ni {placement global_routing}} {
  die "PATH_PARASITICS is $parasitics, not placement or global_routing"
}
if {![string is integer -strict $count] || $count < 1} {
  die "PATH_COUNT is $count"
}

set clock_tree_built [expr {$parasitics eq "global_routing"}]
source $::env(FLOW_SCRIPTS)/setup.tcl
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal M2-M7 -clock M4-M7
  # The global route stage's own settings (flow/scripts/global_route.tcl)
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50 -critical_nets_percentage 30 -resistance_aware
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# The unit of a pin is its first two levels of hierarchy (u_release.u_heap_ctrl),
# or the port itself. An SRAM pin counts as the SRAM.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set parts [split [regsub -all {\\} $inst {}] .]
  if {[lindex $parts end] eq "u_macro"} {
    return [join [lrange $parts 0 end-1] .]
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

proc kind_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    return "SRAM"
  }
  if {[string match ICG* $master]} {
    return "gate"
  }
  return "register"
}

set paths [find_timing_paths -path_delay max -scenes ss -group_path_count $count \
             -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  die "no setup path found"
}
# The search keeps PATH_COUNT paths in each path group; the worst PATH_COUNT
# of them all are classed.
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$count - 1}]]

set classes [dict create]
set lines {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set slack [get_property $path slack]
  set class "[unit_of $start] [kind_of $start] -> [unit_of $end] [kind_of $end]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack]
  }
  lassign [dict get $classes $class] n worst
  dict set classes $class [list [incr n] [expr {min($worst, $slack)}]]
  lappend lines [format "%9.1f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
}

set out [open $::env(PATH_REPORT) w]
puts $out "Written by scripts/path_classes.tcl (make path-classes)"
puts $out "Worst [llength $paths] setup endpoints at SS of $::env(FLOW_INPUT), $parasitics parasitics"
puts $out [format "  WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max]]
puts $out ""
puts $out [format "%-5s %9s  %s" Paths Worst Class]
set sorted [lsort -real -index 1 [lmap {class value} $classes {list $class [lindex $value 1] [lindex $value 0]}]]
foreach row $sorted {
  lassign $row class worst n
  puts $out [format "%5d %9.1f  %s" $n $worst $class]
}
puts $out ""
puts $out "Paths (slack ps, start -> end)"
foreach line $lines {
  puts $out $line
}
close $out
puts "path_classes: [llength $paths] paths in [dict size $classes] classes, $::env(PATH_REPORT)"
exit 0
