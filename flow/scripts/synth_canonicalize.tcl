# ==============================================================================
# synth_canonicalize.tcl : register arrays mapped before synthesis
# ==============================================================================

# Map each register array word by word here, so that memory_share and
# opt_mem_widen in synth cannot join words and reuse their names.
memory_collect
memory_map
opt_clean
