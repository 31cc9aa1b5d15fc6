# ==============================================================================
# mend.tcl : targeted repair rounds on the routed layout
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block  [ord::get_db_block]
set stage  $::env(FLOW_STAGE)

# Each round routes the block again, about 80 minutes on 12 threads. A run
# makes at most two repair rounds: the second only where the extraction
# after the first still finds a slew, capacitance, setup or hold miss
# (run 015 made one round, which left 12 slew misses at SS).
set rounds 3

# Nets are buffered whose extracted slew comes within a tenth of the limit,
# not only those over it. Of run 015's 12 misses after its round, five lay
# within 32 ps of the limit before it (run 014's extraction) and crossed it
# once the block was routed again.
set slew_limit     320.0
set slew_threshold 288.0

# A new buffer stands at most this far from the driver, toward its far
# loads. Run 015 put it halfway, and four of its 12 misses were the new
# buffers' own inputs, 24 to 30 um from an SDFHx2 whose routed wire
# detoured.
set buffer_reach 10000  ;# 10 um in database units

# ------------------------------------------------------------------------------
# Parasitics and figures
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

proc clean {} {
  foreach scene {ss ff} {
    if {[sta::worst_slack -scene $scene -max] < 0.0 || [sta::worst_slack -scene $scene -min] < 0.0} {
      return 0
    }
  }
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0}
}

# ------------------------------------------------------------------------------
# Snapshot of cells
# ------------------------------------------------------------------------------
proc snapshot {} {
  global block cells
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

proc changed_insts {} {
  global block cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Slew on routed detours
# ------------------------------------------------------------------------------
# repair_design judges a net by its estimated Steiner wire, so it passes
# nets whose routed wire detours and whose extracted slew misses the limit.
# Most such nets on run 014 are scan hops of 30 to 70 um from a flop's QN
# to the next SI. Each gets a buffer toward the centroid of its loads
# farther than 10 um away, halfway or at most buffer_reach from the driver,
# which takes those loads and leaves the near ones on the driver.
#
# The SDC sets no max_transition: the limits are the libraries' (320 ps on
# the standard cells, 227 ps on the SRAMs). For the list the design-wide
# limit is lowered to the threshold, which binds only where it is tighter
# than the library's, and then raised out of reach (1e6 ps), which leaves
# the library's limits binding again. Set back to 320 ps instead, it gave
# the ports a limit that the SDC doesn't give them, and the count of
# misses went from 78 to 79; the count must come back unchanged.
proc slew_violators {} {
  global build stage slew_threshold
  set file $build/reports/${stage}_slew_violators.rpt
  set over [sta::max_slew_violation_count]
  set_max_transition $slew_threshold [current_design]
  report_check_types -max_slew -violators -no_line_splits > $file
  set_max_transition 1e6 [current_design]
  if {[sta::max_slew_violation_count] != $over} {
    error "mend: slew misses $over before the list and [sta::max_slew_violation_count] after it"
  }
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

proc buffer_routed_slews {round} {
  global block
  set buffered 0
  set seen [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet isSpecial] || [$dbnet getSigType] eq "CLOCK"} continue
    set driver ""
    set loads {}
    foreach net_pin [get_pins -of_objects $net] {
      lassign [[sta::sta_to_db_pin $net_pin] getAvgXY] found pin_x pin_y
      if {[get_property $net_pin direction] eq "output"} {
        set driver [list $pin_x $pin_y]
      } else {
        lappend loads [list $net_pin $pin_x $pin_y]
      }
    }
    if {$driver eq "" || $loads eq {}} continue
    lassign $driver x y
    set far {}
    foreach load $loads {
      lassign $load net_pin load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 10000} {
        lappend far $load
      }
    }
    if {$far eq {}} { set far $loads }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign $load net_pin load_x load_y
      lappend pins $net_pin
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set to_x [expr {double($sum_x) / [llength $far]}]
    set to_y [expr {double($sum_y) / [llength $far]}]
    set span [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set share 0.5
    if {$span > 0 && $span * $share > $::buffer_reach} {
      set share [expr {$::buffer_reach / $span}]
    }
    set at_x [expr {($x + $share * ($to_x - $x)) / 1000.0}]
    set at_y [expr {($y + $share * ($to_y - $y)) / 1000.0}]
    incr buffered
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list $at_x $at_y] \
      -buffer_name mend${round}_slew_ -net_name mend${round}_slew_net_
  }
  puts "mend: $buffered routed nets within [expr {$::slew_limit - $::slew_threshold}] ps of the slew limit buffered toward their far loads"
}

# ------------------------------------------------------------------------------
# New route on the kept guides
# ------------------------------------------------------------------------------
# Every signal wire is taken up and routed again on the global guides. With
# the untouched wires kept, global routing still hands the detailed router
# a guide for every net (1,378,589 guides on run 014), its track assignment
# lays new wires over the kept ones, and the first pass stood at 3.5
# million violations when it was stopped.
proc route_again {} {
  global block build stage
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "mend: $destroyed nets to route again"
  global_route -end_incremental
  add_v1_keepouts $block
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $build/reports/${stage}_antenna.rpt]
  if {$violations ne "" && $violations > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  remove_v1_keepouts $block
  check_placement -verbose
  write_db $build/$stage.odb
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# The database is written after each route and never after an extraction.
# extract_parasitics rewrites the wires in its own order, and the DEF of
# such a database lost its patches and 63 wire shapes in the GDS (run 015).
file delete $build/reports/${stage}_slack.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  extract ${stage}_round$round
  slack_table "Round $round, extracted"
  if {[clean]} {
    puts "mend: round $round starts clean"
    break
  }
  if {$round == $rounds} {
    puts "mend: still unmet after [expr {$round - 1}] rounds"
    break
  }

  # Repair on the extracted wires
  snapshot
  global_route -start_incremental
  buffer_routed_slews $round
  repair_design_with_test_nets -slew_margin 20 -cap_margin 10
  if {[sta::worst_slack -scene ss -max] < 0.0 || [sta::worst_slack -scene ff -max] < 0.0} {
    repair_setup_with_slvt -setup_margin 10 -repair_tns 100
  }
  repair_hold -hold_margin 10 -max_buffer_percent 1

  # Legalize only what changed
  set moving [dict create]
  foreach inst [changed_insts] {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  puts "mend: round $round, [llength [changed_insts]] cells changed"
  route_again
}

if {$round == 1} {
  file copy -force $build/$::env(FLOW_INPUT) $build/$stage.odb
}
puts "antenna violations: [check_antennas -report_file $build/reports/${stage}_antenna.rpt]"
