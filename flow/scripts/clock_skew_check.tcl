# ==============================================================================
# clock_skew_check.tcl : timing and skew of the clock-skew stage's database
# ==============================================================================
# Run by clock_skew.tcl in a session of its own, on the database that the
# swaps were applied to (FLOW_INPUT), before the stage gives it its name. It times it with the derates and the parasitics of
# the choosing session, and stops if a corner's worst setup or hold slack
# has fallen below zero that was not below it before the swaps, or if a
# domain's skew differs from the one that the choosing session measured
# with the swaps made in its own session.

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl

set stage $::env(FLOW_STAGE)
read_parasitics $::env(SKEW_SPEF)

set report [open $build/reports/${stage}.rpt a]
set problems {}

# ------------------------------------------------------------------------------
# Slack with the derates
# ------------------------------------------------------------------------------
set before $::env(SKEW_SLACK_BEFORE)
if {[llength $before] != 4} {
  error "clock_skew_check: SKEW_SLACK_BEFORE holds [llength $before] figures, not 4"
}
set index 0
puts $report "Worst slack with derates, before and after the swaps (ps)"
foreach scene {ss ff} {
  foreach {check flag} {setup -max hold -min} {
    set was [lindex $before $index]
    set now [sta::worst_slack -scene $scene $flag]
    incr index
    if {![string is double -strict $was] || ![string is double -strict $now]} {
      error "clock_skew_check: cannot read the $scene $check slack ('$was', '$now')"
    }
    puts $report [format "  %-3s %-6s %8.1f -> %8.1f" $scene $check $was $now]
    if {$now < 0 && $now < $was} {
      lappend problems [format "%s %s slack %.1f ps after the swaps, %.1f before" $scene $check $now $was]
    }
  }
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -corner ff \
  -format full_clock_expanded > $build/reports/${stage}_hold.rpt

# ------------------------------------------------------------------------------
# Skew without the derates, as the choosing session measured it
# ------------------------------------------------------------------------------
unset_timing_derate
set offset_of [dict create]
set handle [open constraints/clock_offsets.csv]
foreach line [lrange [split [read $handle] "\n"] 0 end] {
  set fields [split [string trim $line] ,]
  if {[llength $fields] >= 3 && [string is double -strict [string trim [lindex $fields 1]]]} {
    dict set offset_of [string trim [lindex $fields 0]] [string trim [lindex $fields 1]]
  }
}
close $handle

set expected $::env(SKEW_EXPECTED)
set domains  $::env(SKEW_DOMAINS)
if {[llength $expected] != [llength $domains]} {
  error "clock_skew_check: [llength $expected] expected skews for [llength $domains] domains"
}
puts $report "Skew of the written database (ps)"
foreach domain $domains want $expected {
  set low ""
  set high ""
  foreach pin [all_registers -clock $domain -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "clock_skew_check: no clock arrival at [get_full_name $pin]"
    }
    set instance [file dirname [get_full_name $pin]]
    if {[dict exists $offset_of $instance]} {
      set arrival [expr {$arrival - [dict get $offset_of $instance]}]
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  if {$low eq ""} {
    error "clock_skew_check: clock $domain reaches no register or macro clock pin"
  }
  set skew [expr {$high - $low}]
  puts $report [format "  %-9s %6.1f (measured when chosen: %s)" $domain $skew $want]
  if {abs($skew - $want) > 0.1} {
    lappend problems [format "%s skew %.1f ps in the written database, %s ps when chosen" $domain $skew $want]
  }
}

foreach problem $problems {
  puts $report "FAIL $problem"
}
close $report
if {[llength $problems] > 0} {
  error "clock_skew_check: [join $problems {; }]"
}
puts "clock_skew_check: pass"
