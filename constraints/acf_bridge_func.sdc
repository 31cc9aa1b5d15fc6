# ==============================================================================
# acf_bridge_func.sdc : functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 1111.0 [get_ports clk_core]
create_clock -name clk_rx0  -period 6399.4 [get_ports clk_rx0]
create_clock -name clk_rx1  -period 6399.4 [get_ports clk_rx1]
create_clock -name clk_tx   -period 6400.0 [get_ports clk_tx]
create_clock -name clk_ahb  -period 4000.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 30.0  [get_clocks clk_core]
set_clock_uncertainty -setup 150.0 [get_clocks {clk_rx0 clk_rx1 clk_tx}]
set_clock_uncertainty -setup 100.0 [get_clocks clk_ahb]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ------------------------------------------------------------------------------
# Test control
# ------------------------------------------------------------------------------
# Shift is timed in the scan mode, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their own enables in this mode, as in operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/acf_bridge_boundary.tcl

# ------------------------------------------------------------------------------
# Receive ports, west edge
# ------------------------------------------------------------------------------
port_budget clk_rx0 2900.0 {rx0_*}
port_budget clk_rx1 2900.0 {rx1_*}

# ------------------------------------------------------------------------------
# Transmit ports, west edge
# ------------------------------------------------------------------------------
port_budget clk_tx  2900.0 {tx0_* tx1_*}

# ------------------------------------------------------------------------------
# Hub messages, east edge
# ------------------------------------------------------------------------------
port_budget clk_core 500.0 {msg_in_* msg_out_*}

# ------------------------------------------------------------------------------
# AHB-Lite and gPTP time, north edge
# ------------------------------------------------------------------------------
port_budget clk_ahb  2000.0 {ahb_*}
port_budget clk_core 610.0  {gptp_time*}

# ------------------------------------------------------------------------------
# Test ports, south edge
# ------------------------------------------------------------------------------
port_budget clk_core 444.4 {test_mode scan_en}

# A scan port is budgeted at 40% of the period of its chain's clock.
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [chain_clock $port]
  if {$clock ne ""} {
    port_budget $clock [expr {0.4 * [get_property [get_clocks $clock] period]}] [get_full_name $port]
  }
}

source constraints/acf_bridge_crossings.tcl
