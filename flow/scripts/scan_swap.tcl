# ==============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has a scan mux and QN only, as DFFHQN has, so each flop keeps its name
# and nets. The masters differ in pin count, which dbInst swapMaster refuses,
# so each flop is rebuilt under its own name. SI is tied to the flop's own QN
# until the chains are stitched after global placement. Flops with an
# asynchronous reset have no scan twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     [dict create]

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name   [$inst getName]
  set nets   [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$master getName]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match DFF* [$master getName]]} {
    incr kept
  }
}

set report [open $build/reports/scan_swap.rpt w]
puts $report "Scan flop swap"
dict for {master count} $swapped {
  puts $report [format "  %-24s %6d" $master $count]
}
puts $report [format "  %-24s %6d" "flops left without scan" $kept]
close $report

write_db $build/2_1_scan.odb
