# ==============================================================================
# mend_swap_apply.tcl : apply the chosen threshold swaps, keeping every wire
# ==============================================================================
# Run by mend_swap.tcl in a session of its own. It reads the stage's input
# database, swaps each listed cell for its twin with odb's swapMaster, and
# stops if a net that had a wire has none afterwards or a listed cell is
# not as listed.

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
read_db $build/$::env(FLOW_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

proc wired {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  return [lsort $names]
}

set wired_before [wired]
set handle [open $::env(SWAPS)]
set count 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  # Database names escape their brackets (g_stream\[31\]), which a Tcl
  # list would take as escapes, so the fields are split on white space.
  lassign [regexp -all -inline {\S+} $line] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "mend_swap_apply: no cell $name" }
  if {[[$inst getMaster] getName] ne $from} {
    error "mend_swap_apply: $name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "mend_swap_apply: no master $to" }
  if {![$inst swapMaster $master]} { error "mend_swap_apply: $name did not take $to" }
  incr count
}
close $handle

set wired_after [wired]
if {$wired_after ne $wired_before} {
  error "mend_swap_apply: [llength $wired_before] nets had wires before the swaps and [llength $wired_after] after"
}
puts "mend_swap_apply: $count swaps, [llength $wired_after] nets keep their wires"
write_db $build/$stage.odb
