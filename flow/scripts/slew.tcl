# ==============================================================================
# slew.tcl : last slew misses of the repair rounds, by ECO on the routed layout
# ==============================================================================
# The repair rounds (mend.tcl) give a net one repair buffer at most. A net
# that an earlier round's buffer drives and that still misses gets that
# buffer upsized. Where the miss comes from the wire and not from the
# driver, upsizing leaves it: on release 1.1 (run 021) the rounds ended with
# 26 misses at SS, every one on five nets whose round-1 buffer (BUFx4f, then
# BUFx6f) stood 10 um from its upstream driver and 40 to 60 um from its
# loads (up to 455 ps against the 320 ps limit), and one of them carried a
# constant from a tie cell 190 um across the block to a flip-flop's D pin
# and two SRAM data inputs.
#
# This stage takes the misses of its input's extraction, with the repair
# rounds' list threshold of 288 ps, and mends each net by its driver:
#   - a constant (a tie cell, or a repair buffer fed by one): every load
#     whose slew is over the threshold gets a tie cell of its own, of the
#     source's master, at the load;
#   - a repair buffer of an earlier round: the buffer moves to the midpoint
#     between its upstream driver and the centroid of its loads farther
#     than 10 um from that driver, so that each half of the wire carries a
#     quarter of the whole wire's RC;
#   - any other driver: one BUFx6f at the midpoint between the driver and
#     the centroid of its loads farther than 10 um, which takes those loads.
# No net gets a second buffer in series. Only the changed cells are
# legalized, the block is routed again as in the repair rounds
# (eco_route.tcl), and the result is extracted. The slack report heads each
# extraction "Round N, extracted", as the repair rounds do, so that the Vt
# stage after it reads the SPEF of the written wires.

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set stage $::env(FLOW_STAGE)

set slew_threshold 288.0
set near           10000   ;# 10 um in database units

# ------------------------------------------------------------------------------
# Parasitics and figures (as in mend.tcl)
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

proc extract {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner ss $build/$name.spef
  read_spef -corner ff $build/$name.spef
}

proc slack_table {title} {
  global build stage
  set report [open $build/reports/${stage}_slack.rpt a]
  puts $report $title
  puts $report [format "  slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach scene {ss ff} {
    puts $report [format "  %-4s setup WNS %9.1f TNS %12.1f   hold WNS %9.1f TNS %12.1f" $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
  close $report
}

# The list of pins over the threshold, with the design-wide limit lowered
# to it and then raised out of reach, as mend.tcl does; the count of misses
# at the libraries' limits must come back unchanged.
proc slew_violators {} {
  global build stage slew_threshold
  set file $build/reports/${stage}_slew_violators.rpt
  set over [sta::max_slew_violation_count]
  set_max_transition $slew_threshold [current_design]
  report_check_types -max_slew -violators -no_line_splits > $file
  set_max_transition 1e6 [current_design]
  if {[sta::max_slew_violation_count] != $over} {
    error "slew: slew misses $over before the list and [sta::max_slew_violation_count] after it"
  }
  set handle [open $file]
  set pins {}
  set lines 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    }
    if {[string match *VIOLATED* $line]} { incr lines }
  }
  close $handle
  if {$lines * 2 != [llength $pins]} {
    error "slew: [expr {$lines - [llength $pins] / 2}] lines of $file not read"
  }
  return $pins
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "slew: no place for pin [get_full_name $pin]"
  }
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} { return "" }
  return $drivers
}

proc is_tie {inst} {
  string match TIE* [get_property $inst ref_name]
}

proc is_repair_buffer {inst} {
  string match mend*_slew_* [get_full_name $inst]
}

# Loads of a net, each as {pin x y}
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lappend loads [concat [list $pin] [pin_xy $pin]]
  }
  return $loads
}

# The loads farther than near from a point, or all loads where none is
proc far_loads {loads from} {
  global near
  set far {}
  foreach load $loads {
    if {[distance [lrange $load 1 2] $from] > $near} {
      lappend far $load
    }
  }
  if {$far eq {}} { return $loads }
  return $far
}

# ------------------------------------------------------------------------------
# Mends
# ------------------------------------------------------------------------------
set counts [dict create tie 0 moved 0 buffered 0]

# A tie cell of the source's master at each load over the threshold. Names
# start with a letter: a stage name such as 5_5_slew at the head of a
# Verilog name reads as a number with a time unit, and every reader of the
# final netlist stopped on it (run 021).
proc tie_loads {source_inst pins} {
  global block stage counts
  set db_source [sta::sta_to_db_inst $source_inst]
  set master [$db_source getMaster]
  set out_name ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set out_name [$mterm getName] }
  }
  foreach pin $pins {
    set n [dict get $counts tie]
    lassign [pin_xy $pin] x y
    set tie [odb::dbInst_create $block $master slew_tie_$n]
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block slew_tie_net_$n]
    [$tie findITerm $out_name] connect $net
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
    dict incr counts tie
  }
}

# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------
# The repair rounds head each extraction of their slack report "Round N,
# extracted" and name its SPEF by the round; the last names the wires of
# their database, as the Vt stage reads it (mend_swap.tcl).
set input_stem [file rootname $::env(FLOW_INPUT)]
set handle [open $build/reports/${input_stem}_slack.rpt]
set last ""
foreach line [split [read $handle] "\n"] {
  regexp {^Round ([0-9]+), extracted} $line -> last
}
close $handle
if {$last eq ""} {
  error "slew: no extraction named in $build/reports/${input_stem}_slack.rpt"
}
set spef $build/${input_stem}_round$last.spef
if {[file mtime $spef] < [file mtime $build/$::env(FLOW_INPUT)]} {
  error "slew: $spef is older than $::env(FLOW_INPUT)"
}
puts "slew: parasitics from $spef"
read_spef -corner ss $spef
read_spef -corner ff $spef
file delete $build/reports/${stage}_slack.rpt $build/${stage}_work.odb
slack_table "Input, extracted"

set list [slew_violators]
set slews [dict create]
foreach {name slew} $list {
  dict set slews $name $slew
}
set nets {}
dict for {name slew} $slews {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "slew: no pin $name" }
  lappend nets [get_full_name [get_nets -of_objects $pin]]
}
set nets [lsort -unique $nets]
puts "slew: [dict size $slews] pins over $slew_threshold ps on [llength $nets] nets"

set cells_before [eco_cell_snapshot $block]
set nets_before  [eco_net_snapshot $block]
global_route -start_incremental

foreach net_name $nets {
  set net [get_nets $net_name]
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet isSpecial] || [$dbnet getSigType] eq "CLOCK"} {
    error "slew: $net_name is a clock or special net"
  }
  set driver [driver_of $net]
  if {$driver eq ""} { error "slew: $net_name has no single driver" }
  set inst [get_cells -of_objects $driver]
  set loads [net_loads $net]

  # Upstream of a repair buffer
  set upstream ""
  if {[is_repair_buffer $inst]} {
    set input [get_pins -of_objects $inst -filter "direction==input"]
    set upstream [driver_of [get_nets -of_objects $input]]
    if {$upstream eq ""} { error "slew: [get_full_name $inst] has no upstream driver" }
  }

  if {[is_tie $inst] || ($upstream ne "" && [is_tie [get_cells -of_objects $upstream]])} {
    set source [expr {[is_tie $inst] ? $inst : [get_cells -of_objects $upstream]}]
    set over {}
    foreach load $loads {
      set name [get_full_name [lindex $load 0]]
      if {[dict exists $slews $name]} { lappend over [lindex $load 0] }
    }
    puts "slew: $net_name carries a constant, [llength $over] loads get their own tie cell"
    tie_loads $source $over
  } elseif {$upstream ne ""} {
    set from [pin_xy $upstream]
    set to [centroid [lmap load [far_loads $loads $from] {lrange $load 1 2}]]
    set x [expr {int(([lindex $from 0] + [lindex $to 0]) / 2.0)}]
    set y [expr {int(([lindex $from 1] + [lindex $to 1]) / 2.0)}]
    set db_inst [sta::sta_to_db_inst $inst]
    set was [$db_inst getLocation]
    $db_inst setLocation $x $y
    $db_inst setPlacementStatus PLACED
    puts "slew: [get_full_name $inst] moved from $was to $x $y, between its upstream driver and its loads"
    dict incr counts moved
  } else {
    set from [pin_xy $driver]
    set far [far_loads $loads $from]
    set to [centroid [lmap load $far {lrange $load 1 2}]]
    set x [expr {([lindex $from 0] + [lindex $to 0]) / 2000.0}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / 2000.0}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $far {lindex $load 0}] \
      -location [list $x $y] -buffer_name slew_ -net_name slew_net_
    puts "slew: $net_name buffered at $x $y toward [llength $far] loads"
    dict incr counts buffered
  }
}
puts "slew: [dict get $counts tie] tie cells added, [dict get $counts moved] repair buffers moved, [dict get $counts buffered] nets buffered"

eco_legalize $block $cells_before
global_connect
global_route -end_incremental
puts "slew: [llength [eco_changed_cells $block $cells_before]] cells changed"

# ------------------------------------------------------------------------------
# Route and extraction
# ------------------------------------------------------------------------------
set route [eco_nets_to_route $block $nets_before]
eco_write_guides $block $build/${stage}_grt.guide
eco_route $block $stage $route $build/${stage}_grt.guide
set violations [check_antennas -report_file $build/reports/${stage}_antenna.rpt]
if {$violations ne "" && $violations > 0} {
  error "slew: $violations antenna violations after the route"
}
check_placement -verbose
write_db $build/${stage}_work.odb

# The database is written before the extraction, which rewrites the wires
# in its own order (run 015); the SPEF is then newer than the database.
extract ${stage}_round1
slack_table "Round 1, extracted"
file rename -force $build/${stage}_work.odb $build/$stage.odb
puts "slew: [sta::max_slew_violation_count] slew misses and [sta::max_capacitance_violation_count] capacitance misses after the route"
