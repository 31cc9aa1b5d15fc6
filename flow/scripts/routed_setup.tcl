# ==============================================================================
# routed_setup.tcl : setup.tcl for the stages on a routed layout, with the
#                    SDC read once the extracted parasitics are in
# ==============================================================================

# The port budgets count from the clock arrival at one register, which the
# sign-off's at_mean_arrival picks as the register nearest the mean arrival
# when the SDC is read. setup.tcl reads the SDC before any parasitics, so
# that choice rests on clock arrivals without wires. On run 026's clock
# tree database, the register so chosen for clk_core stood 13.8 ps later at
# FF, early, than the one that the same procedure picks with the wires
# estimated, and every gptp_time input then read that much more FF hold
# than the sign-off, which reads its SDC after its own extraction. The
# stages on a routed layout therefore take setup.tcl with its read_sdc held
# back, and read_parasitics reads the SDC after the first extraction, then
# the SPEF again, since a load that the SDC sets after the SPEF is timed
# wrongly until the SPEF is read once more ('signoff help timing').
rename read_sdc routed_setup_read_sdc
proc read_sdc {args} {
  set ::routed_setup_sdc $args
}
source $::env(FLOW_SCRIPTS)/setup.tcl
rename read_sdc {}
rename routed_setup_read_sdc read_sdc
if {![info exists ::routed_setup_sdc]} {
  error "routed_setup: setup.tcl read no SDC"
}

# Both corners from one SPEF; on the first call the SDC as well, with the
# port budgets' reference registers written to the log.
proc read_parasitics {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  if {![info exists ::routed_setup_sdc]} {
    return
  }
  read_sdc {*}$::routed_setup_sdc
  unset ::routed_setup_sdc
  set_propagated_clock [all_clocks]
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "routed_setup: port budget reference $key"
  }
}
