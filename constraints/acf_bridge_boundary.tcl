# ==============================================================================
# acf_bridge_boundary.tcl : port drive, loads, derates and chain clocks
# ==============================================================================

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they carry twice the cell derate.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

proc port_budget {clock delay ports} {
  set outside [at_mean_arrival $clock]
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0    $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0    $outputs
  }
}

# The clock of the register behind a scan port, empty while the chain is
# not stitched. Chains never mix clocks, so one register tells.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} {
        foreach clock [get_property $other clocks] {
          return [get_property $clock name]
        }
      }
    }
  }
  return ""
}
