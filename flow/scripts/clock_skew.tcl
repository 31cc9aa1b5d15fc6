# ==============================================================================
# clock_skew.tcl : clock skew by threshold flavour of clock cells, after routing
# ==============================================================================
# Each repair round routes the clock nets again with every other net, and
# the spread of clk_core's arrivals came out 79.9, 81.8 and 80.8 ps in runs
# 014 to 016 against the 80 ps skew target of the bridge requirements
# (Clocks). The two tails of run 016 are whole leaves: 61 sinks before
# 252 ps on five leaf buffers of u_unpacker, and the latest 38 behind the
# clock gates of u_tx_stream_table. This stage moves the tails in by the
# threshold flavour of the cells that drive them: a leaf cell whose sinks
# come early takes its slower twin (LVT to RVT), a cell whose sinks come
# late its faster twin (RVT to LVT, LVT to SLVT). The twins share every pin
# and obstruction shape, so no wire moves; the cells are swapped in this
# session only to measure, and a second session applies the list with odb's
# swapMaster and its wire guard (mend_swap_apply.tcl), as in the threshold
# swap stage. A third session reads the written database, times it at both
# corners with the derates and the same parasitics, and stops the stage if
# a slack falls below zero that was not below it before, or if its skew is
# not the one measured here.
#
# Arrivals are read as scripts/clock_report.tcl reads them: at the register
# and macro clock pins (clock gates are part of the tree), without the
# derates, less each scheduled offset of constraints/clock_offsets.csv. With
# both corners loaded, the latest arrival is the slow corner's.

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl

set stage   $::env(FLOW_STAGE)
set domains {clk_core clk_rx0 clk_rx1 clk_tx clk_ahb}
# Swaps start where a domain's spread exceeds this window; the skew target
# is 80 ps, and the window leaves 2 ps for the swapped cells' own pin loads.
set window  78.0
set passes  4

# ------------------------------------------------------------------------------
# Parasitics of the wires in the input database
# ------------------------------------------------------------------------------
# The threshold-swap stage before this one moves no wire (its guard stops
# otherwise), so the wires are those of the slew stage's route after the
# repair rounds, whose extraction that stage names last in its slack report.
# No later stage extracts: an extraction rewrites every wire, and a database
# written after it loses the router's patches (run 015).
set mend_stage 5_5_slew
set handle [open $build/reports/${mend_stage}_slack.rpt]
set last ""
foreach line [split [read $handle] "\n"] {
  regexp {^Round ([0-9]+), extracted} $line -> last
}
close $handle
if {$last eq ""} {
  error "clock_skew: no extraction named in $build/reports/${mend_stage}_slack.rpt"
}
set spef $build/${mend_stage}_round$last.spef
if {[file mtime $spef] < [file mtime $build/$mend_stage.odb]} {
  error "clock_skew: $spef is older than $mend_stage.odb"
}
puts "clock_skew: parasitics from $spef"
read_parasitics $spef

proc slack_figures {} {
  set figures {}
  foreach scene {ss ff} {
    lappend figures [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]
  }
  return $figures
}
set slack_before [slack_figures]

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------
set offset_of [dict create]
set handle [open constraints/clock_offsets.csv]
set header 0
foreach line [split [read $handle] "\n"] {
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {!$header} {
    if {$text ne "instance,offset_ps,reason"} {
      error "clock_skew: constraints/clock_offsets.csv: expected the header instance,offset_ps,reason"
    }
    set header 1
    continue
  }
  set fields [split $text ,]
  set offset [string trim [lindex $fields 1]]
  if {![string is double -strict $offset]} {
    error "clock_skew: constraints/clock_offsets.csv: cannot read '$text'"
  }
  dict set offset_of [string trim [lindex $fields 0]] $offset
}
close $handle
if {!$header} {
  error "clock_skew: constraints/clock_offsets.csv has no header line"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
unset_timing_derate

set sinks_of [dict create]
foreach domain $domains {
  set pins {}
  foreach pin [all_registers -clock $domain -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend pins [get_full_name $pin]
  }
  if {[llength $pins] == 0} {
    error "clock_skew: clock $domain reaches no register or macro clock pin"
  }
  dict set sinks_of $domain $pins
}

# Sorted {adjusted_arrival pin} of a domain's sinks.
proc arrivals {domain} {
  global sinks_of offset_of
  set rows {}
  foreach pin [dict get $sinks_of $domain] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "clock_skew: no clock arrival at $pin"
    }
    set instance [file dirname $pin]
    if {[dict exists $offset_of $instance]} {
      set arrival [expr {$arrival - [dict get $offset_of $instance]}]
    }
    lappend rows [list $arrival $pin]
  }
  return [lsort -real -index 0 $rows]
}

proc clock_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $other direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $other]]
    }
  }
  error "clock_skew: no driver on the clock net of $pin"
}

# The twin of a cell one flavour slower or faster, or "" if there is none.
proc twin {ref direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $ref -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
set report [open $build/reports/${stage}.rpt w]
puts $report "Clock skew by threshold flavour of clock cells ($stage), window $window ps"
puts $report "parasitics $spef"

proc spread_line {tag domain rows} {
  lassign [lindex $rows 0] early_ps early_pin
  lassign [lindex $rows end] late_ps late_pin
  return [format "%-8s %-9s earliest %6.1f ps %s, latest %6.1f ps %s, skew %5.1f ps" \
    $tag $domain $early_ps $early_pin $late_ps $late_pin [expr {$late_ps - $early_ps}]]
}

set swaps {}
set skew_after [dict create]
foreach domain $domains {
  set rows [arrivals $domain]
  puts $report [spread_line before $domain $rows]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set early_ps [lindex $rows 0 0]
    set late_ps  [lindex $rows end 0]
    set skew [expr {$late_ps - $early_ps}]
    if {$skew <= $window} break
    # The cells that drive the sinks outside the window on either side.
    set early [dict create]
    set late  [dict create]
    foreach row $rows {
      lassign $row arrival pin
      if {$arrival < $late_ps - $window} { dict incr early [clock_driver $pin] }
      if {$arrival > $early_ps + $window} { dict incr late [clock_driver $pin] }
    }
    set changed 0
    foreach {side direction} {early slower late faster} {
      foreach cell [lsort [dict keys [set $side]]] {
        set ref [get_property [get_cells $cell] ref_name]
        set new [twin $ref $direction]
        if {$new eq ""} {
          puts $report "  pass $pass: $cell ($ref, [dict get [set $side] $cell] $side sinks) has no $direction twin"
          continue
        }
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$new] 0]
        # The list names the cell as the database does, with its brackets
        # escaped, for the session that applies it.
        lappend swaps [list [[sta::sta_to_db_inst [get_cells $cell]] getName] $ref $new]
        puts $report "  pass $pass: $cell $ref -> $new ([dict get [set $side] $cell] $side sinks)"
        incr changed
      }
    }
    if {$changed == 0} {
      error "clock_skew: $domain skew [format %.1f $skew] ps and no clock cell left to swap"
    }
    set rows [arrivals $domain]
    set new_skew [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
    puts $report [spread_line "pass $pass" $domain $rows]
    if {$new_skew >= $skew} {
      error "clock_skew: pass $pass did not lower the skew of $domain ([format {%.1f to %.1f} $skew $new_skew] ps)"
    }
  }
  set skew [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
  if {$skew > $window} {
    error "clock_skew: $domain skew [format %.1f $skew] ps after $passes passes"
  }
  dict set skew_after $domain [format %.1f $skew]
}

set list $build/reports/${stage}_swaps.txt
set handle [open $list w]
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle
puts $report "[llength $swaps] swaps, listed in [file tail $list]"
close $report
puts "clock_skew: [llength $swaps] swaps chosen, skew after: $skew_after"

# ------------------------------------------------------------------------------
# Apply and check in sessions of their own
# ------------------------------------------------------------------------------
# The applying session writes an unchecked database, which takes the
# stage's name only once the check has passed, so that a stopped stage
# leaves no database that make would take as built.
set unchecked ${stage}_unchecked
file delete $build/$stage.odb $build/$unchecked.odb
set apply [list env SWAPS=$list FLOW_STAGE=$unchecked openroad -exit -no_init -threads 1 $::env(FLOW_SCRIPTS)/mend_swap_apply.tcl]
if {[catch {exec {*}$apply >& $build/logs/${stage}_apply.log} message]} {
  error "clock_skew: applying the swaps failed, see $build/logs/${stage}_apply.log: $message"
}
set check [list env FLOW_INPUT=$unchecked.odb SKEW_SPEF=$spef SKEW_DOMAINS=$domains \
  SKEW_EXPECTED=[dict values $skew_after] SKEW_SLACK_BEFORE=$slack_before \
  openroad -exit -no_init -threads [thread_count] $::env(FLOW_SCRIPTS)/clock_skew_check.tcl]
if {[catch {exec {*}$check >& $build/logs/${stage}_check.log} message]} {
  error "clock_skew: the check of $stage.odb failed, see $build/logs/${stage}_check.log: $message"
}
file rename $build/$unchecked.odb $build/$stage.odb
puts "clock_skew: $stage.odb written and checked"
