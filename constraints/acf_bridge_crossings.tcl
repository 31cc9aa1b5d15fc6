# ==============================================================================
# acf_bridge_crossings.tcl : bounds on clock-domain crossings and resets
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock pairs at the synchronizers
# ------------------------------------------------------------------------------
# Every two-flop synchronizer is a sync_bit, whose first register is named
# stage1. The pairs are read from the clocks on each side of that register,
# so they follow the RTL as it changes. FIFO words and handshake data cross
# between the same pairs as the pointers and levels that qualify them.
set crossing_pairs [dict create]

foreach cell [all_registers -cells] {
  if {![regexp {(^|[./])stage1(\[[0-9]+\])?(\$|$)} [get_full_name $cell]]} continue
  set capture {}
  set launch  {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend capture {*}[get_property $pin clocks]
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend launch {*}[get_property $pin clock_domains]
    }
  }
  foreach from $launch {
    foreach to $capture {
      set pair [list [get_property $from name] [get_property $to name]]
      if {[lindex $pair 0] ne [lindex $pair 1]} {
        dict set crossing_pairs $pair 1
      }
    }
  }
}

foreach pair [dict keys $crossing_pairs] {
  lassign $pair launch capture
  # Asynchronous clocks, so each crossing is bounded to under one core cycle.
  set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Synchronized or qualified crossings have no hold relation between clocks.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------
set reset_ports [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_tx_n rst_ahb_n}]

# Raw resets reach only the asynchronous clears of reset_sync, which retimes
# both edges, so each is bounded like a crossing.
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports
# No hold relation exists between an asynchronous reset and any clock.
set_false_path -hold -from $reset_ports
