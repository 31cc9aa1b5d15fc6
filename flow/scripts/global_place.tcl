# ==============================================================================
# global_place.tcl : global placement and scan chain stitching
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# A bin density of 0.60, against under half of the free core in cells, leaves room
# for the buffers that port, hold and shift repair add later. Timing-driven
# placement gains some 350 ps of setup slack before repair for five times
# the run time, so FLOW_GPL_TIMING=0 leaves it out for a quick run.
set modes {-routability_driven}
if {$::env(FLOW_GPL_TIMING)} {
  lappend modes -timing_driven
}
global_placement {*}$modes -density 0.60 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

write_db $build/3_1_global.odb
