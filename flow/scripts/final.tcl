# ==============================================================================
# final.tcl : fill, supplies, parasitics and hand-off views
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Decap cells go in before the fillers, so that the rails get what gaps the
# logic leaves.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/reports.tcl
