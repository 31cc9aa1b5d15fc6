# ==============================================================================
# mend.tcl : targeted repair rounds on the routed layout
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl
source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block  [ord::get_db_block]
set stage  $::env(FLOW_STAGE)

# A run makes at most two repair rounds: the second only where the
# extraction after the first still finds a slew, capacitance, setup or hold
# miss (run 015 made one round, which left 12 slew misses at SS).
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

proc clean {} {
  foreach scene {ss ff} {
    if {[sta::worst_slack -scene $scene -max] < 0.0 || [sta::worst_slack -scene $scene -min] < 0.0} {
      return 0
    }
  }
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0}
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

# Each net is taken once, from the list made before any buffer goes in.
# Taken pin by pin, a net whose far loads each missed got one buffer for
# every such load, in series: seven on run 017's worst setup path
# (mend2_slew_26787 to 26795, 235 ps of the path). A net that a buffer of
# an earlier round drives gets that buffer upsized, not a second one.
proc buffer_routed_slews {round} {
  global block
  set nets {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend nets [get_full_name $net]
  }
  set nets [lsort -unique $nets]

  set buffered 0
  set upsized 0
  foreach net_name $nets {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} continue
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet isSpecial] || [$dbnet getSigType] eq "CLOCK"} continue
    set driver ""
    set driver_pin ""
    set loads {}
    foreach net_pin [get_pins -of_objects $net] {
      lassign [[sta::sta_to_db_pin $net_pin] getAvgXY] found pin_x pin_y
      if {[get_property $net_pin direction] eq "output"} {
        set driver [list $pin_x $pin_y]
        set driver_pin $net_pin
      } else {
        lappend loads [list $net_pin $pin_x $pin_y]
      }
    }
    if {$driver eq "" || $loads eq {}} continue

    set driver_inst [get_full_name [get_cells -of_objects $driver_pin]]
    if {[string match mend*_slew_* $driver_inst]} {
      replace_cell $driver_inst BUFx6f_ASAP7_75t_R
      incr upsized
      continue
    }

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
  puts "mend: [llength $nets] routed nets within [expr {$::slew_limit - $::slew_threshold}] ps of the slew limit, $buffered buffered toward their far loads, $upsized earlier buffers upsized"
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# A round routes only the nets that it changed and keeps every other wire,
# the clock nets among them. The database is written after each route and never after an
# extraction: extract_parasitics rewrites the wires in its own order, and
# the DEF of such a database lost its patches and 63 wire shapes in the
# GDS (run 015). It is written under a working name, which the stage's
# own name replaces only at the end, so that a stopped run leaves no
# database that make would take as finished.
file delete $build/reports/${stage}_slack.rpt $build/${stage}_work.odb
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
  set cells_before [eco_cell_snapshot $block]
  set nets_before  [eco_net_snapshot $block]
  global_route -start_incremental
  buffer_routed_slews $round
  repair_design_with_test_nets -slew_margin 20 -cap_margin 10
  if {[sta::worst_slack -scene ss -max] < 0.0 || [sta::worst_slack -scene ff -max] < 0.0} {
    repair_setup_with_slvt -setup_margin 10 -repair_tns 100
  }
  repair_hold -hold_margin 10 -max_buffer_percent 1
  eco_legalize $block $cells_before
  global_connect
  global_route -end_incremental
  puts "mend: round $round, [llength [eco_changed_cells $block $cells_before]] cells changed"

  # Route again (eco_route.tcl)
  set route [eco_nets_to_route $block $nets_before]
  eco_write_guides $block $build/${stage}_grt.guide
  eco_route $block $stage $route $build/${stage}_grt.guide
  set violations [check_antennas -report_file $build/reports/${stage}_antenna.rpt]
  if {$violations ne "" && $violations > 0} {
    error "mend: $violations antenna violations after round $round"
  }
  check_placement -verbose
  write_db $build/${stage}_work.odb
}

if {$round == 1} {
  file copy -force $build/$::env(FLOW_INPUT) $build/$stage.odb
} else {
  file rename -force $build/${stage}_work.odb $build/$stage.odb
}
puts "antenna violations: [check_antennas -report_file $build/reports/${stage}_antenna.rpt]"
