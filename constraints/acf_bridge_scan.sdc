# ==============================================================================
# acf_bridge_scan.sdc : scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_rx0  -period 10000.0 [get_ports clk_rx0]
create_clock -name clk_rx1  -period 10000.0 [get_ports clk_rx1]
create_clock -name clk_tx   -period 10000.0 [get_ports clk_tx]
create_clock -name clk_ahb  -period 10000.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 30.0  [get_clocks clk_core]
set_clock_uncertainty -setup 150.0 [get_clocks {clk_rx0 clk_rx1 clk_tx}]
set_clock_uncertainty -setup 100.0 [get_clocks clk_ahb]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ------------------------------------------------------------------------------
# Test control
# ------------------------------------------------------------------------------
# Shift mode, so every scan flop takes its scan input throughout.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate so that gated registers shift too.
set_case_analysis 1 [get_ports test_mode]

source constraints/acf_bridge_boundary.tcl

# ------------------------------------------------------------------------------
# Interface ports
# ------------------------------------------------------------------------------
port_budget clk_rx0  4000.0 {rx0_*}
port_budget clk_rx1  4000.0 {rx1_*}
port_budget clk_tx   4000.0 {tx0_* tx1_*}
port_budget clk_core 4000.0 {msg_in_* msg_out_* gptp_time* test_mode scan_en}
port_budget clk_ahb  4000.0 {ahb_*}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [chain_clock $port]
  if {$clock ne ""} {
    port_budget $clock 4000.0 [get_full_name $port]
  }
}

source constraints/acf_bridge_crossings.tcl
