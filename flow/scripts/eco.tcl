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
  write_db $build/5_3_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every net is recorded with its pins, and every cell with its master and
# place, so that the nets whose pins the repair adds, removes, resizes or
# moves lose their wires and are routed again. The routed layout carries
# no filler yet.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
detailed_placement
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
puts "antenna violations after the repair: [check_antennas -report_file $build/reports/5_3_eco_antenna.rpt]"
check_placement -verbose

write_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
extract 5_3_eco_repaired
slack_table "After the repair, extracted"
