# ==============================================================================
# check_vt_share.tcl : SLVT share of standard cells
# ==============================================================================

set limit_pct 32.0

proc give_up {message} {
  puts "check_vt_share: cannot measure: $message"
  puts "FIGURE slvt_cell_pct unknown"
  exit 2
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  give_up "set ODB to a readable placed, CTS or routed database"
}
if {[catch {read_db $::env(ODB)} message]} {
  give_up "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(ODB) holds no block"
}

# ------------------------------------------------------------------------------
# Cells by threshold flavour
# ------------------------------------------------------------------------------
# The flavour is the suffix of the ASAP7 cell name. A cell without one of
# the four suffixes cannot be judged, so it stops the check.
set flavour_of {SL SLVT L LVT R RVT SRAM SRAM}
set counts  [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$master getName]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue

  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavour_of $suffix]} {
    lappend unknown $name
    continue
  }
  dict incr counts [dict get $flavour_of $suffix]
}

if {[llength $unknown]} {
  give_up "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
set total 0
foreach flavour [dict keys $counts] {
  incr total [dict get $counts $flavour]
}
if {$total == 0} {
  give_up "no standard cells in $::env(ODB)"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
puts [format "%-12s %s" database $::env(ODB)]
foreach flavour {LVT RVT SLVT SRAM} {
  set count [dict get $counts $flavour]
  puts [format "%-12s %8d %7.2f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-12s %8d" total $total]

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "FIGURE slvt_cell_pct %.2f" $share]

if {$share > $limit_pct} {
  puts [format "check_vt_share: FAIL %.2f%% is over %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "check_vt_share: PASS %.2f%% within %.1f%%" $share $limit_pct]
exit 0
