# ==============================================================================
# detail_route.tcl : detailed routing on the global guides
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $build/5_1_grt.guide

source $::env(FLOW_SCRIPTS)/v1_keepouts.tcl
set block [ord::get_db_block]
add_v1_keepouts $block

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Diodes added after routing need another pass of the router, which the
# stage makes at most twice before it stops with the count left.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $build/reports/5_2_route_antenna.rpt]
  if {$violations eq "" || $violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
puts "antenna violations after routing: [check_antennas -report_file $build/reports/5_2_route_antenna.rpt]"
remove_v1_keepouts $block

write_db $build/5_2_route.odb
