# ==============================================================================
# eco.tcl : timing repair on the routed layout
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl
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
  read_parasitics $build/$name.spef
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
  write_db $build/5_3_eco.odb
  file copy -force $build/5_3_eco_routed.spef $build/5_3_eco_repaired.spef
  file mtime $build/5_3_eco_repaired.spef [clock seconds]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl

set cells_before [eco_cell_snapshot $block]
set nets_before  [eco_net_snapshot $block]

global_route -start_incremental

# Every clock port drives one BUFx24 at its pin, put in here so that this
# stage's route takes it and the slew stage, finding it, routes nothing for
# it (eco_route.tcl). Its nets have no extracted parasitics until the
# route; the repair below leaves clock nets alone.
set clock_report [open $build/reports/5_3_eco_clock.rpt w]
puts $clock_report "Clock port buffers of the ECO stage"
foreach port [clock_ports] {
  buffer_clock_port $port $clock_report eco
}
close $clock_report

repair_design_with_test_nets -slew_margin 20 -cap_margin 10
repair_setup_with_slvt -setup_margin 20 -repair_tns 100
# The hold margin covers what the route takes from hold after the repair
# (up to 6.8 ps in run 025) and what the sign-off's extraction reads below
# the flow's.
repair_hold -hold_margin 15 -max_buffer_percent 5
eco_legalize $block $cells_before
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# eco_route.tcl gives the route and why it takes up every signal wire
# (the kept-wire route of the trials did not converge, run 019).
set route [eco_nets_to_route $block $nets_before]
eco_write_guides $block $build/5_3_eco_grt.guide
eco_route $block 5_3_eco $route $build/5_3_eco_grt.guide

# The kit has no antenna rules, so check_antennas finds nothing; a count
# above zero stops the stage rather than being routed over.
set violations [check_antennas -report_file $build/reports/5_3_eco_antenna.rpt]
if {$violations ne "" && $violations > 0} {
  error "eco: $violations antenna violations after the route"
}
puts "antenna violations after the repair: [check_antennas -report_file $build/reports/5_3_eco_antenna.rpt]"
check_placement -verbose

# The database is written before the extraction, which rewrites every wire
# in its own order and loses the router's patches (run 015), under a
# working name that the stage's own replaces once the figures are out.
write_db $build/5_3_eco_work.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
extract 5_3_eco_repaired
slack_table "After the repair, extracted"
file rename -force $build/5_3_eco_work.odb $build/5_3_eco.odb
