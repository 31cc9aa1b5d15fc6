# ==============================================================================
# views_timing.tcl : Liberty model of the block at one corner
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/views_load.tcl

# With both corners loaded, write_timing_model gives the fast model the
# slow corner's clock-to-output, which hides hold misses at the top. Each
# session therefore holds one corner.
if {[llength $corners] != 1} {
  error "views_timing: one corner a session, not '$corners'"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, so the
# functional SDC is read here with its input drive left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The port budgets are read without their reference registers, so that the
# slack at an input below measures the block's own path from the pin.
rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set args [lreplace $args $at [expr {$at + 1}]]
  }
  sdc_set_input_delay {*}$args
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name acf_bridge_$corners -cell_name acf_bridge $::env(VIEWS_OUTPUT)

# ------------------------------------------------------------------------------
# Derates in the input checks
# ------------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so its setup and hold
# arcs leave out the 5% OCV on the block's own input paths and clock tree,
# which no derate at the top can put back (the read-back of run 012 found
# the model up to 37 ps optimistic at the inputs). Each check arc is moved
# by the slack that the derates cost at its pin and edge. Clock-to-output
# arcs stay nominal and take the top's cell derates like any cell.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_slacks {} {
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} continue
    foreach {check property} {setup_rising slack_max hold_rising slack_min} {
      foreach edge {rise fall} {
        set slack [get_property $port ${property}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          dict set found $name $check $edge $slack
        }
      }
    }
  }
  return $found
}

set derated [port_slacks]
unset_timing_derate
set nominal [port_slacks]

set handle [open $::env(VIEWS_OUTPUT)]
set lines  [split [read $handle] "\n"]
close $handle

set pin    ""
set check  ""
set edge   ""
set moved  0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]
            && [dict exists $derated $pin $check $edge] && [dict exists $nominal $pin $check $edge]} {
    set cost [expr {[dict get $nominal $pin $check $edge] - [dict get $derated $pin $check $edge]}]
    set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
    incr moved
  }
  lappend output $line
}
if {$moved == 0} {
  error "views_timing: no input check arc took its derate"
}

set handle [open $::env(VIEWS_OUTPUT) w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "views_timing: $moved check values moved by their derate"
