# ==============================================================================
# reports.tcl : timing, area, congestion and picture of a stage
# ==============================================================================

set stage $::env(FLOW_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set timing $build/reports/${stage}_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set summary [open $build/reports/${stage}_summary.rpt w]
puts $summary "Timing (ps)"
foreach scene {ss ff} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $summary [format "  %-4s %-6s WNS %9.1f   TNS %12.1f" $scene $check \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
}

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary "Area"
puts $summary [format "  %-26s %10d" "standard cells and taps" $cells]
puts $summary [format "  %-26s %10.1f um2" "cell area" $cell_area]
puts $summary [format "  %-26s %10.1f um2" "macro area" $macro_area]
puts $summary [format "  %-26s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------
# A global route that may overflow gives the estimate; its guides are not
# kept, and the database was written before it.
# The estimate routes the ideal clock nets as signals, and in run 014 its
# congestion passes stopped with GRT-0229 (an edge usage of 65535). A
# stopped estimate is written into the report as such, and the stage goes
# on, since its database is already written.
if {[info exists congestion_estimate] && $congestion_estimate} {
  set_global_routing_layer_adjustment M2-M7 0.25
  if {[catch {global_route -allow_congestion -congestion_iterations 30 -verbose \
                -congestion_report_file $build/reports/${stage}_congestion.rpt} message]} {
    set handle [open $build/reports/${stage}_congestion.rpt a]
    puts $handle "congestion estimate stopped: $message"
    close $handle
    puts "reports: congestion estimate stopped: $message"
  }
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
save_image -width 1200 $build/reports/${stage}.png
