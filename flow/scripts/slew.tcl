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
# No net gets a second buffer in series.
#
# Two clock mends go into the same route:
#   - a clock gate whose registers see more clock-pin slew at the typical
#     corner than 55 ps (the sign-off's limit is 60 ps) has its registers
#     parted in two, at the widest gap along the longer side of their
#     spread; the half nearer the gate stays on it and the gate moves to its
#     centre, and the other half gets a clone of the gate at its centre. The
#     tree's gate clones (cts.tcl) part a gate's registers by an estimated
#     load of 24 fF; on release 1.1 (run 021) one clone of
#     g_stream[5].u_id_lo_gate drove two groups of registers 30 um apart and
#     its far registers saw 65.3 ps at the typical corner, from the wire;
#   - every clock port drives one BUFx24 at its pin, which the ECO stage
#     puts in ahead of its own route (eco.tcl), so that this stage finds it
#     there and has no route to run for it. On run 021 clk_core
#     drove the two root buffers of its trees 52 um from its pin through
#     1.35 kOhm of wire, and the Liberty models, which hold a pin as one
#     lumped capacitance (19.8 fF), put every clk_core register 8.6 ps later
#     at SS than the flat block does under the same driver; the read-back
#     of the views allows 8.0 ps. With a buffer at the pin, the pin is one
#     cell input.
# The typical corner is timed in a session of its own (clock_slew_tt.tcl),
# on the input and again on the routed result, which must have no clock pin
# over 60 ps.
#
# Only the changed cells are legalized, the block is routed again as in the
# repair rounds (eco_route.tcl), and the result is extracted. A stage that
# changes nothing routes nothing and passes its input on (run 024, where
# the clock-port buffers alone cost this stage a full route). The slack report heads each
# extraction "Round N, extracted", as the repair rounds do, so that the Vt
# stage after it reads the SPEF of the written wires.

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl
source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set stage $::env(FLOW_STAGE)

set slew_threshold 288.0
set near           10000   ;# 10 um in database units
set clock_slew_threshold 55.0
set clock_slew_limit     60.0

# ------------------------------------------------------------------------------
# Parasitics and figures (as in mend.tcl)
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

proc extract {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_parasitics $build/$name.spef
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
# Clock mends
# ------------------------------------------------------------------------------
# Clock-pin slew at the typical corner of a database and its extraction, by
# clock_slew_tt.tcl; returns {pin slew driver master} rows over threshold.
proc clock_slew_tt {odb spef threshold report} {
  global build
  set command [list env TT_ODB=$odb TT_SPEF=$spef TT_THRESHOLD_PS=$threshold TT_OUTPUT=$report \
    openroad -exit -no_init -threads 1 $::env(FLOW_SCRIPTS)/clock_slew_tt.tcl]
  set log $build/logs/[file rootname [file tail $report]].log
  if {[catch {exec {*}$command >& $log} message]} {
    error "slew: the typical-corner clock slew could not be measured, see $log: $message"
  }
  set rows {}
  set summary ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    if {[regexp {^pin (\S+) ([0-9.]+) (\S+) (\S+)$} $line -> pin slew driver master]} {
      lappend rows [list $pin $slew $driver $master]
    } elseif {[regexp {^pins [0-9]+, worst} $line]} {
      set summary $line
    } else {
      error "slew: cannot read '$line' in $report"
    }
  }
  close $handle
  if {$summary eq ""} {
    error "slew: $report has no summary line"
  }
  puts "slew: typical-corner clock slew of $odb: $summary"
  return $rows
}

# Register clock pins of a gate's output net, each as {iterm x y} in dbu
proc gate_sinks {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "slew: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend points [list $iterm $x $y]
  }
  return $points
}

proc point_centre {points} {
  centroid [lmap point $points {lrange $point 1 2}]
}

proc place_centred {inst centre} {
  set master [$inst getMaster]
  $inst setLocation [expr {int([lindex $centre 0] - [$master getWidth] / 2)}] \
    [expr {int([lindex $centre 1] - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Indices of a gate's clones that exist
proc family_indices {base} {
  global block
  set found {}
  for {set index 1} {$index <= 16} {incr index} {
    if {[$block findInst ${base}_clone$index] ne "NULL"} {
      lappend found $index
    }
  }
  return $found
}

# Part a gate's registers at the widest gap along the longer side of their
# spread, with at least a quarter of them on either side.
proc split_gate {gate report} {
  global block
  set net [[$gate findITerm GCLK] getNet]
  set points [gate_sinks $net]
  set count [llength $points]
  if {$count < 4} {
    error "slew: [$gate getName] drives $count registers, too few to part"
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set best_gap -1
  set cut 0
  for {set i [expr {$count / 4}]} {$i <= $count - $count / 4} {incr i} {
    if {$i < 1 || $i >= $count} continue
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set cut $i
    }
  }
  set low  [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]

  # The half nearer the gate stays on it.
  lassign [$gate getLocation] gx gy
  set here [list $gx $gy]
  if {[distance [point_centre $low] $here] <= [distance [point_centre $high] $here]} {
    set keep $low
    set move $high
  } else {
    set keep $high
    set move $low
  }

  # The clone takes the next free index of the gate's clones.
  regsub {_clone[0-9]+$} [$gate getName] {} base
  regsub {_clone[0-9]+$} [$net getName] {} net_base
  set index 1
  while {[$block findInst ${base}_clone$index] ne "NULL" || [$block findNet ${net_base}_clone$index] ne "NULL"} {
    incr index
  }
  set clone [odb::dbInst_create $block [$gate getMaster] ${base}_clone$index]
  set clone_net [odb::dbNet_create $block ${net_base}_clone$index]
  $clone_net setSigType CLOCK
  foreach pin {ENA SE} {
    set source [[$gate findITerm $pin] getNet]
    if {$source ne "NULL"} {
      [$clone findITerm $pin] connect $source
    }
  }
  # The clone's clock comes from the nearest of the clock nets that feed
  # the gate and its other clones, all of them ungated leaves of the same
  # clock. Taken from the gate's own net, the clone of run 022's first
  # attempt hung 43 um from that net's buffer: 173 ps of slew at its clock
  # pin and its registers 55 ps later than the gate's at SS.
  set there [point_centre $move]
  set clock_net ""
  set nearest ""
  foreach member [concat [list [$block findInst $base]] \
      [lmap index_member [lsort -integer [family_indices $base]] {$block findInst ${base}_clone$index_member}]] {
    if {$member eq "NULL" || $member eq $clone} continue
    set net_in [[$member findITerm CLK] getNet]
    if {$net_in eq "NULL"} continue
    set source ""
    foreach iterm [$net_in getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} continue
    lassign [$source getAvgXY] found x y
    set d [distance [list $x $y] $there]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
      set clock_net $net_in
    }
  }
  if {$clock_net eq ""} {
    error "slew: no clock net found for the clone of [$gate getName]"
  }
  [$clone findITerm CLK] connect $clock_net
  [$clone findITerm GCLK] connect $clone_net
  foreach point $move {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  set was [$gate getLocation]
  place_centred $gate [point_centre $keep]
  place_centred $clone [point_centre $move]
  puts $report [format "gate %s: %d registers over %.1f x %.1f um parted at a gap of %.1f um; %d stay, gate moved from %s to %s; %d to %s at %s, clocked from %s (driver %.1f um away)" \
    [$gate getName] $count [expr {$width / 1000.0}] [expr {$height / 1000.0}] [expr {$best_gap / 1000.0}] \
    [llength $keep] $was [$gate getLocation] [llength $move] [$clone getName] [$clone getLocation] \
    [$clock_net getName] [expr {$nearest / 1000.0}]]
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
read_parasitics $spef
file delete $build/reports/${stage}_slack.rpt $build/${stage}_work.odb
slack_table "Input, extracted"
set hold_before [list [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]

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

set clock_rows [clock_slew_tt $::env(FLOW_INPUT) $spef $clock_slew_threshold \
  $build/reports/${stage}_clock_slew_tt_input.rpt]

set cells_before [eco_cell_snapshot $block]
set nets_before  [eco_net_snapshot $block]
global_route -start_incremental

set clock_report [open $build/reports/${stage}_clock.rpt w]
puts $clock_report "Clock mends of the slew stage ($stage)"
puts $clock_report "typical-corner clock-pin slew over $clock_slew_threshold ps on the input: [llength $clock_rows] pins"
set gates [dict create]
foreach row $clock_rows {
  lassign $row pin slew driver master
  if {![string match ICG* $master]} {
    error "slew: clock pin $pin sees $slew ps at the typical corner behind $driver ($master), which is no clock gate"
  }
  dict lappend gates $driver $pin
}
foreach driver [lsort [dict keys $gates]] {
  split_gate [sta::sta_to_db_inst [get_cells $driver]] $clock_report
}
foreach port [clock_ports] {
  buffer_clock_port $port $clock_report slew
}
close $clock_report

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
# Nothing to mend
# ------------------------------------------------------------------------------
# With no cell and no net changed, the input's wires and their extraction
# stand: the database is passed on under the stage's name, with the input's
# SPEF as the extraction of round 1, so that the Vt stage reads it as it
# reads a routed round's.
if {[llength [eco_changed_cells $block $cells_before]] == 0 \
    && [llength [eco_nets_to_route $block $nets_before]] == 0} {
  puts "slew: nothing to mend, the input's wires and extraction are passed on"
  write_db $build/${stage}_work.odb
  file copy -force $spef $build/${stage}_round1.spef
  file mtime $build/${stage}_round1.spef [clock seconds]
  slack_table "Round 1, extracted"
  file copy -force $build/reports/${stage}_clock_slew_tt_input.rpt $build/reports/${stage}_clock_slew_tt.rpt
  file rename -force $build/${stage}_work.odb $build/$stage.odb
  puts "slew: [sta::max_slew_violation_count] slew misses and [sta::max_capacitance_violation_count] capacitance misses, no route"
  exit
}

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

# Nothing after this stage repairs hold. A hold slack below zero that was
# not below zero on the input stops the stage (run 022's first attempt:
# FF hold +2.5 ps on the input and -18.2 ps after the route, at the
# registers of a gate clone whose clock pin hung on a far net).
foreach scene {ss ff} before $hold_before {
  set after [sta::worst_slack -scene $scene -min]
  if {$after < 0.0 && $before >= 0.0} {
    error "slew: hold at $scene [format %.1f $after] ps after the route, [format %.1f $before] ps on the input"
  }
}

set clock_rows [clock_slew_tt ${stage}_work.odb $build/${stage}_round1.spef $clock_slew_limit \
  $build/reports/${stage}_clock_slew_tt.rpt]
if {[llength $clock_rows] > 0} {
  error "slew: [llength $clock_rows] clock pins over $clock_slew_limit ps at the typical corner after the route, see $build/reports/${stage}_clock_slew_tt.rpt"
}
file rename -force $build/${stage}_work.odb $build/$stage.odb
puts "slew: [sta::max_slew_violation_count] slew misses and [sta::max_capacitance_violation_count] capacitance misses after the route"
