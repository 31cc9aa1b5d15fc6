# ==============================================================================
# place.tcl : port buffers, repair at both corners and legalization
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Port buffers and electrical repair see scan_en and test_mode free (see
# setup.tcl). Shift paths into SI are timed with the enable held, so hold
# repair sees them.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $test_ports
estimate_parasitics -placement
repair_design_with_test_nets -slew_margin 10 -cap_margin 10

repair_timing -setup -setup_margin 20 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set congestion_estimate 1
source $::env(FLOW_SCRIPTS)/reports.tcl
