# ==============================================================================
# eco_swap.tcl : threshold swaps for setup on the repaired layout
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
read_spef -corner ss $build/5_3_eco_repaired.spef
read_spef -corner ff $build/5_3_eco_repaired.spef

proc slack_table {title} {
  global build
  set report [open $build/reports/5_4_swap_slack.rpt a]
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

file delete $build/reports/5_4_swap_slack.rpt
slack_table "Repaired layout, extracted"

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# The full new route of the ECO stage moves setup by tens of ps (-26.3 to
# -52.8 ps at SS on run 012), so setup gets a last pass here that only
# swaps cells for their faster twins (RVT to LVT, LVT to SLVT). The twins
# share every pin and obstruction shape, so the wires stay as they are.
# Without an incremental round open, the global router's callback on a
# cell swap crashes the session (addDirtyNet, signal 11).
global_route -start_incremental
repair_setup_with_slvt -setup_margin 5 -sequence vt_swap -skip_last_gasp -repair_tns 100

slack_table "After threshold swaps, same parasitics"
write_db $build/5_4_swap.odb
