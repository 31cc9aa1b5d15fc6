# ==============================================================================
# config.mk : ORFS synthesis settings for acf_bridge
# ==============================================================================

export DESIGN_NAME            = acf_bridge
export DESIGN_NICKNAME        = acf_bridge
export PLATFORM               = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The project's own SRAM models in sram/ stay out: the macros are read as
# the kit's Liberty and LEF, so that synthesis keeps them as black boxes.
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(FLOW_VERILOG)
export SDC_FILE               = $(FLOW_ROOT)/constraints/acf_bridge_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ------------------------------------------------------------------------------
# Corner and threshold voltages
# ------------------------------------------------------------------------------
# The first flavour named gives the flops, taps and clock buffers. SLVT is
# loaded so that its cells are in the database, but synthesis and every
# stage up to routing bar it (flow.mk, setup.tcl): only the setup repair of
# the ECO and threshold-swap stages may use it, against the bridge
# requirements' bound of 32% of cells.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow logic
# at this size, so both are left out and ORFS's ABC speed script maps alone.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm

# Register arrays are mapped word by word before synthesis, and state
# machines keep their written encoding. Otherwise synthesis joins array
# words under one word's name and re-encodes the state registers, and the
# sign-off's comparison with the RTL pairs registers by name wrongly
# (10,866 register next states differed on run 010).
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/scripts/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL     = 0
export SYNTH_MEMORY_MAX_BITS  = 4096

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
FLOW_MACROS                   = fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46

export ADDITIONAL_LEFS        = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfiles ship no GDS, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY        = fake.*
