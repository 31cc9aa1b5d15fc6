# ==============================================================================
# views_boundary.tcl : port slack of the flat block at one corner
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/views_load.tcl

if {[llength $corners] != 1} {
  error "views_boundary: one corner a session, not '$corners'"
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format "%.2f" $value]
}

set handle [open $::env(VIEWS_OUTPUT) w]
puts $handle "kind,name,detail,max_ps,min_ps"

# ------------------------------------------------------------------------------
# Budget references
# ------------------------------------------------------------------------------
# The budgets count from the register that at_mean_arrival chose for each
# clock. The context session needs its early and late clock arrival, since
# the model's pins stand at the clock port.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set label [get_full_name $::clock_arrival::chosen($key)]
  set pin   $::clock_arrival::chosen($key)
  set early [number [get_property $pin arrival_min_rise]]
  set late  [number [get_property $pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} {
    error "views_boundary: no clock arrival at $label"
  }
  puts $handle "reference,$clock,$label,$late,$early"
}

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------
# An input that nothing reads still reports its own arrival as a slack, so
# it is written as untimed.
foreach port [get_ports *] {
  set setup [number [get_property $port slack_max]]
  set hold  [number [get_property $port slack_min]]
  if {[get_property $port direction] eq "input"
      && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} {
    set setup ""
    set hold  ""
  }
  puts $handle "port,[get_full_name $port],[get_property $port direction],$setup,$hold"
}
close $handle
