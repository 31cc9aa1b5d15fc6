# ==============================================================================
# mend_swap.tcl : threshold swaps for setup on a repaired layout
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl

set stage $::env(FLOW_STAGE)

# ------------------------------------------------------------------------------
# Extracted parasitics of the input's last route
# ------------------------------------------------------------------------------
# The ECO stage names the SPEF of its repaired layout
# 5_3_eco_repaired.spef. The repair-round stage extracts after each route
# and names each SPEF by its round; its slack report, written afresh by
# each run of that stage, heads each extraction "Round N, extracted", and
# the last heading names the SPEF of the wires in its database. This stage
# reads that SPEF and never extracts, since an extraction rewrites every
# wire and a database written after it loses the router's patches (run
# 015).
set input_stem [file rootname $::env(FLOW_INPUT)]
if {$input_stem eq "5_3_eco"} {
  set spef $build/5_3_eco_repaired.spef
} else {
  set handle [open $build/reports/${input_stem}_slack.rpt]
  set last ""
  foreach line [split [read $handle] "\n"] {
    regexp {^Round ([0-9]+), extracted} $line -> last
  }
  close $handle
  if {$last eq ""} {
    error "mend_swap: no extraction named in $build/reports/${input_stem}_slack.rpt"
  }
  set spef $build/${input_stem}_round$last.spef
}
if {[file mtime $spef] < [file mtime $build/$::env(FLOW_INPUT)]} {
  error "mend_swap: $spef is older than $::env(FLOW_INPUT)"
}
puts "mend_swap: parasitics from $spef"
read_parasitics $spef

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

file delete $build/reports/${stage}_slack.rpt
slack_table "Repaired layout, extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $build/reports/${stage}_setup_before.rpt

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# Setup gets a last pass after the ECO stage and after the repair rounds
# that only swaps cells for their faster twins (RVT to LVT, LVT to SLVT).
# The twins share every pin and obstruction shape (their LEF
# differs only in the implant layers), so the wires can stay as they are.
# Without an incremental round open, the global router's callback on a
# cell swap crashes the session (addDirtyNet, signal 11); with one open,
# the resizer's swaps took up the wires of every net on a swapped cell
# (run 016: three nets of two swapped buffers, which the sign-off's LVS
# found open). The resizer therefore only chooses the swaps here; a second
# session applies them to the stage's input with odb's swapMaster, which
# keeps every wire, and writes the stage's database.
proc masters {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

set before [masters]
if {[sta::worst_slack -scene ss -max] < 5.0 || [sta::worst_slack -scene ff -max] < 5.0} {
  global_route -start_incremental
  repair_setup_with_slvt -setup_margin 5 -sequence vt_swap -skip_last_gasp -repair_tns 100
}
set after [masters]

if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
  error "mend_swap: the threshold swaps added or removed cells"
}
set swaps $build/reports/${stage}_swaps.txt
set handle [open $swaps w]
set count 0
dict for {name master} $after {
  if {[dict get $before $name] ne $master} {
    puts $handle "$name [dict get $before $name] $master"
    incr count
  }
}
close $handle
puts "mend_swap: $count threshold swaps chosen, listed in $swaps"

slack_table "After threshold swaps, same parasitics"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $build/reports/${stage}_setup_after.rpt

set apply [list env SWAPS=$swaps openroad -exit -no_init -threads 1 $::env(FLOW_SCRIPTS)/mend_swap_apply.tcl]
if {[catch {exec {*}$apply >& $build/logs/${stage}_apply.log} message]} {
  error "mend_swap: applying the swaps failed, see $build/logs/${stage}_apply.log: $message"
}
puts "mend_swap: swaps applied, [file tail $build/$stage.odb] written"
