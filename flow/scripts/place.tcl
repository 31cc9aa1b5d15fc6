# ==============================================================================
# place.tcl : port buffers, repair at both corners and legalization
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Both sign-off modes hold scan_en and test_mode by case analysis, which
# hides them from port buffering and electrical repair. They are freed for
# those steps, so that the enable trees are built, and held again before
# timing repair, so that no setup path is chased that no mode times. Shift
# paths into SI are timed with the enable held, so hold repair sees them.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set_case_analysis 0 $test_ports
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
