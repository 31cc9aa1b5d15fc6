# ==============================================================================
# check_hold_buffers.tcl : hold repair area against standard-cell area
# ==============================================================================

set limit_pct 8.0

proc give_up {message} {
  puts "check_hold_buffers: cannot measure: $message"
  puts "FIGURE hold_buffer_area_pct unknown"
  exit 2
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  give_up "set ODB to a readable CTS or routed database"
}
if {[catch {read_db $::env(ODB)} message]} {
  give_up "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------
# Hold repair names its buffers hold<N>. The HB delay cells are barred
# from every other repair, so one of them under another name is counted
# as hold repair too.
set cell_area   0.0
set hold_area   0.0
set hold_count  0
set unplaced    0
set tree_cells  0
set stray_names {}
set hold_masters [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$master getName]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue

  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_cells
  }

  set instance_name [$inst getName]
  if {[regexp {^hold[0-9]+$} $instance_name] || [regexp {^HB[0-9]xp67_} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  } elseif {[string match -nocase hold* $instance_name] && ![regexp {[./]} $instance_name]} {
    lappend stray_names $instance_name
  }
}

# ------------------------------------------------------------------------------
# Readability
# ------------------------------------------------------------------------------
# A count of zero only stands for a database that has been through the
# tree step, since hold repair runs after it.
if {$cell_area <= 0.0} {
  give_up "no standard cells in $::env(ODB)"
}
if {$unplaced > 0} {
  give_up "$unplaced standard cells unplaced, not a CTS or routed database"
}
if {$tree_cells == 0} {
  give_up "no clock tree buffers (clkbuf*), not a CTS or routed database"
}
if {[llength $stray_names]} {
  give_up "[llength $stray_names] cells named like hold repair but not hold<N>, first [lindex $stray_names 0]"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "%-24s %s" database $::env(ODB)]
puts [format "%-24s %10.1f um2" "standard-cell area" $cell_area]
puts [format "%-24s %10d" "hold cells" $hold_count]
puts [format "%-24s %10.1f um2" "hold cell area" $hold_area]
foreach master [lsort [dict keys $hold_masters]] {
  puts [format "  %-22s %10d" $master [dict get $hold_masters $master]]
}
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]

if {$share >= $limit_pct} {
  puts [format "check_hold_buffers: FAIL %.2f%% is not under %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "check_hold_buffers: PASS %.2f%% under %.1f%%" $share $limit_pct]
exit 0
