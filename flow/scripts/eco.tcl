# ==============================================================================
# eco.tcl : timing repair on the routed layout
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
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
  global build
  set report [open $build/reports/5_3_eco_slack.rpt a]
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

file delete $build/reports/5_3_eco_slack.rpt
extract 5_3_eco_routed
slack_table "Routed layout, extracted"

set worst {}
foreach scene {ss ff} {
  lappend worst [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# ------------------------------------------------------------------------------
# Nothing to mend
# ------------------------------------------------------------------------------
# The stage passes the routed database on unchanged when every corner
# meets setup and hold on extracted parasitics with no slew or capacitance
# violation.
if {[tcl::mathfunc::min {*}$worst] >= 0.0 && $electrical == 0} {
  puts "eco: no violation on the routed layout, database passed on unchanged"
  file copy -force $build/5_3_eco_routed.spef $build/5_3_eco_repaired.spef
  write_db $build/5_3_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design_with_test_nets -slew_margin 20 -cap_margin 10
repair_setup_with_slvt -setup_margin 20 -repair_tns 100
repair_hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Every signal wire is taken up and routed again on the guides. With only
# the repaired nets taken up, the router reported unreached pins on 41,765
# nets and crashed (run 010), and with the hold repair alone it stopped
# with DRT-1231 on an untouched clock gate beside a new buffer, whose pin
# access the old wires blocked. The margins above cover the change of
# parasitics that a new route brings.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed nets to route again"

source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
add_v1_keepouts $block

detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $build/reports/5_3_eco_antenna.rpt]
  if {$violations eq "" || $violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route \
    -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
puts "antenna violations after the repair: [check_antennas -report_file $build/reports/5_3_eco_antenna.rpt]"
remove_v1_keepouts $block
check_placement -verbose

write_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
extract 5_3_eco_repaired
slack_table "After the repair, extracted"
