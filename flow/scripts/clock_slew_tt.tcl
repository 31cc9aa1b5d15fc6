# ==============================================================================
# clock_slew_tt.tcl : clock-pin slew at the typical corner, for the slew stage
# ==============================================================================
# The flow times SS and FF; the clock-pin slew limit of the sign-off holds
# at the typical corner (60 ps for ASAP7, 'signoff help timing'). This
# session reads the typical libraries, a database and its extraction, and
# lists every register and macro clock pin whose slew exceeds a threshold,
# with the cell that drives its net.
#
# Settings (environment):
#   FLOW_BUILD, FLOW_HOME   as for every stage
#   TT_ODB                  database, under FLOW_BUILD
#   TT_SPEF                 its extraction
#   TT_THRESHOLD_PS         list pins above this slew
#   TT_OUTPUT               report to write
# The report has one line per listed pin:
#   pin <pin> <slew ps> <driver instance> <driver master>
# and a last line "pins <count>, worst <slew ps> at <pin>" over all clock
# pins. The session exits 2 and writes no report where it cannot measure.

proc give_up {message} {
  puts "clock_slew_tt: cannot measure: $message"
  exit 2
}

foreach name {FLOW_BUILD FLOW_HOME TT_ODB TT_SPEF TT_THRESHOLD_PS TT_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set odb       $::env(FLOW_BUILD)/$::env(TT_ODB)
set spef      $::env(TT_SPEF)
set threshold $::env(TT_THRESHOLD_PS)
set output    $::env(TT_OUTPUT)
if {![string is double -strict $threshold]} {
  give_up "TT_THRESHOLD_PS is '$threshold'"
}
foreach file [list $odb $spef constraints/acf_bridge_func.sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
file delete $output

# ------------------------------------------------------------------------------
# Typical libraries, standard cells first so that the session keeps ps and fF
# ------------------------------------------------------------------------------
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind version
    read_liberty $nldm/asap7sc7p5t_${kind}_${vt}_TT_nldm_$version
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46} {
  read_liberty $nldm/$macro.lib
}

if {[catch {read_db $odb} message]} {
  give_up "read_db $odb: $message"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_sdc constraints/acf_bridge_func.sdc} message]} {
  give_up "read_sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  give_up "read_spef $spef: $message"
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------
set rows {}
set count 0
set worst -1.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e20} {
    give_up "no slew at [get_full_name $pin]"
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $threshold} continue
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_cells -of_objects $other]
    }
  }
  if {$driver eq ""} {
    give_up "no driver on the clock net of [get_full_name $pin]"
  }
  lappend rows [list $slew [get_full_name $pin] [get_full_name $driver] [get_property $driver ref_name]]
}
if {$count == 0} {
  give_up "no register clock pin in $odb"
}

set handle [open $output w]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew pin driver master
  puts $handle [format "pin %s %.1f %s %s" $pin $slew $driver $master]
}
puts $handle [format "pins %d, worst %.1f at %s" $count $worst $worst_pin]
close $handle
puts [format "clock_slew_tt: %d clock pins, %d over %.1f ps, worst %.1f ps at %s" \
  $count [llength $rows] $threshold $worst $worst_pin]
