# ==============================================================================
# final.tcl : fillers, supplies, parasitics and hand-off views
# ==============================================================================

set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/routed_setup.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Decap and fillers go in after routing, as in the stock flow. Placed ahead
# of the router they left pins of the transmit assembly SRAM without a path
# (DRT-0255, run 008). Fillers close the gaps that no decap width fits, and
# each threshold voltage needs its own.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
read_parasitics $build/6_final.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/reports.tcl
