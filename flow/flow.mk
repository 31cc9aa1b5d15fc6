# ==============================================================================
# flow.mk : synthesis and physical design stages
# ==============================================================================

FLOW_ROOT        := $(CURDIR)
FLOW_BUILD       ?= $(FLOW_ROOT)/build/flow
FLOW_SCRIPTS     := $(FLOW_ROOT)/flow/scripts
FLOW_THREADS     ?= 8
FLOW_GPL_TIMING  ?= 1

FLOW_DESIGN      ?= $(filter-out %/acf_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_VERILOG     := $(FLOW_ROOT)/rtl/acf_pkg.sv $(wildcard $(FLOW_ROOT)/rtl/lib/*.sv) $(FLOW_DESIGN)
# The port budgets source the sign-off's own SDC procedures.
FLOW_CONSTRAINTS := $(wildcard $(FLOW_ROOT)/constraints/*.sdc $(FLOW_ROOT)/constraints/*.tcl) /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Synthesis through ORFS
# ------------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin. Synthesis reads the
# functional SDC for its clock period and writes it into its database, so
# the constraints are in its digest.
FLOW_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
FLOW_RESULTS     := $(FLOW_BUILD)/orfs/results/asap7/acf_bridge/base
FLOW_ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
                    WORK_HOME=$(FLOW_BUILD)/orfs \
                    FLOW_ROOT=$(FLOW_ROOT) \
                    FLOW_VERILOG="$(FLOW_VERILOG)" \
                    DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ------------------------------------------------------------------------------
# Own OpenROAD stages
# ------------------------------------------------------------------------------
FLOW_OPENROAD    := FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
                    FLOW_SDC=constraints/acf_bridge_func.sdc FLOW_GPL_TIMING=$(FLOW_GPL_TIMING) \
                    openroad -exit -no_init

# Detailed routing runs on more threads than the other stages, pinned like
# them, since results repeat exactly only at a fixed count.
FLOW_THREADS_5_2_route ?= 12
FLOW_THREADS_5_3_eco   ?= 12
FLOW_THREADS_5_5_mend  ?= 12
FLOW_THREADS_5_5_slew  ?= 12

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a digest of every file that it reads (scripts it sources
# or runs, constraints and the files that they source, data such as the
# scheduled offsets) and of the settings that change its result (thread
# count, timing-driven placement, cells barred from synthesis). A digest is
# rewritten only when it differs, and one written for the first time is
# dated at the epoch, so that a new stamp alone never redoes a built stage.
# Files are named relative to the checkout, so that a checkout in another
# folder that shares the build folder finds the same digests.
define content_stamp
mkdir -p $(dir $@); digest=$$(mktemp $@.XXXXXX); \
{ (cd $(FLOW_ROOT) && sha1sum $(patsubst $(FLOW_ROOT)/%,%,$(1))) && echo "settings $(2)"; } > $$digest || { rm -f $$digest; exit 1; }; \
if [ ! -f $@ ]; then mv $$digest $@; touch -d @0 $@; \
elif cmp -s $$digest $@; then rm $$digest; \
else mv $$digest $@; fi
endef

.PHONY: FORCE

# $(call flow_stage,output,input,script): one session, its log and its time.
# A stage with nothing to do copies its input, and Tcl's file copy keeps the
# input's date to the second, so the copy can stand older than its input and
# make would redo the stage and every later one. Such a copy takes its
# input's date. A database written by the stage keeps its own date, which
# the later stages compare with the SPEF written after it.
define flow_stage
$(FLOW_BUILD)/stamps/$(1).sha1: FORCE
	@$$(call content_stamp,$(FLOW_SCRIPTS)/$(3).tcl $(FLOW_SCRIPTS)/setup.tcl $(FLOW_CONSTRAINTS) $(4),threads=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) gpl_timing=$(FLOW_GPL_TIMING))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(2).odb $(FLOW_BUILD)/stamps/$(1).sha1
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@start=$$$$(date +%s); \
	FLOW_INPUT=$(2).odb FLOW_STAGE=$(1) $(FLOW_OPENROAD) -threads $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) $(FLOW_SCRIPTS)/$(3).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	[ $$@ -nt $(FLOW_BUILD)/$(2).odb ] || touch -r $(FLOW_BUILD)/$(2).odb $$@; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt
endef

.PHONY: synth floorplan global_place place cts global_route route eco swap mend slew vt skew final

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
global_place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
swap: $(FLOW_BUILD)/5_4_swap.odb
mend: $(FLOW_BUILD)/5_5_mend.odb
slew: $(FLOW_BUILD)/5_5_slew.odb
vt: $(FLOW_BUILD)/5_6_vt.odb
skew: $(FLOW_BUILD)/5_7_skew.odb
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/stamps/1_synth.sha1: FORCE
	@$(call content_stamp,$(FLOW_VERILOG) $(FLOW_ROOT)/flow/config.mk $(FLOW_SCRIPTS)/synth_canonicalize.tcl $(FLOW_CONSTRAINTS),dont_use=$(FLOW_DONT_USE))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/stamps/1_synth.sha1
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $(FLOW_RESULTS)/1_*
	$(FLOW_ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/acf_bridge/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

$(eval $(call flow_stage,2_1_scan,1_synth,scan_swap))
$(eval $(call flow_stage,2_2_floorplan,2_1_scan,floorplan))
$(eval $(call flow_stage,2_3_pdn,2_2_floorplan,pdn))
$(eval $(call flow_stage,3_1_global,2_3_pdn,global_place,$(FLOW_SCRIPTS)/scan_stitch.tcl))
$(eval $(call flow_stage,3_place,3_1_global,place,$(FLOW_SCRIPTS)/reports.tcl))
$(eval $(call flow_stage,4_cts,3_place,cts,$(FLOW_SCRIPTS)/reports.tcl $(FLOW_ROOT)/constraints/clock_offsets.csv))
$(eval $(call flow_stage,5_1_grt,4_cts,global_route,$(FLOW_SCRIPTS)/reports.tcl))
$(eval $(call flow_stage,5_2_route,5_1_grt,detail_route,$(FLOW_SCRIPTS)/v1_keepouts.tcl))
$(eval $(call flow_stage,5_3_eco,5_2_route,eco,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/v1_keepouts.tcl $(FLOW_SCRIPTS)/eco_route.tcl))
$(eval $(call flow_stage,5_4_swap,5_3_eco,mend_swap,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/mend_swap_apply.tcl))
$(eval $(call flow_stage,5_5_mend,5_4_swap,mend,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/v1_keepouts.tcl $(FLOW_SCRIPTS)/eco_route.tcl))
$(eval $(call flow_stage,5_5_slew,5_5_mend,slew,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/v1_keepouts.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/clock_slew_tt.tcl))
$(eval $(call flow_stage,5_6_vt,5_5_slew,mend_swap,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/mend_swap_apply.tcl))
$(eval $(call flow_stage,5_7_skew,5_6_vt,clock_skew,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/mend_swap_apply.tcl $(FLOW_SCRIPTS)/clock_skew_check.tcl $(FLOW_ROOT)/constraints/clock_offsets.csv))
$(eval $(call flow_stage,6_final,5_7_skew,final,$(FLOW_SCRIPTS)/routed_setup.tcl $(FLOW_SCRIPTS)/reports.tcl))

# The final stage writes its DEF, netlist and SPEF beside the database.
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb
	@test -s $@ || { echo "flow: $@ is missing after the final stage"; exit 1; }

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout finds LEF files relative to the DEF's folder, so its technology
# file is written for build/flow, with a run-time copy of the kit's LEF.
# The fakeram and fakeregfile macros have no GDS and stay empty cells.
FLOW_PLATFORM    := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS        := $(FLOW_BUILD)/klayout_tech.lef \
                    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS_CELLS   := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                    $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The technology file names the LEFs, so it is written again, and the GDS
# streamed again, when the list of LEF or GDS files changes. Run 014 lost
# its 236 SLVT cells from the GDS to a file written before SLVT was added.
$(FLOW_BUILD)/stamps/klayout.sha1: FORCE
	@mkdir -p $(dir $@); list=$$(mktemp $@.XXXXXX); echo $(FLOW_LEFS) $(FLOW_GDS_CELLS) > $$list; \
	if [ -f $@ ] && cmp -s $$list $@; then rm $$list; else mv $$list $@; fi

$(FLOW_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_BUILD)/stamps/klayout.sha1
	cp $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt $(FLOW_BUILD)/stamps/klayout.sha1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=acf_bridge \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-over to the checks
# ------------------------------------------------------------------------------
# The early sign-off run and the floorplan check read global placement,
# legalized without repair. Global placement leaves cells inside the macro
# keep-outs, which legalization clears in seconds, while repair takes longer
# than all of CI should.
PLACED_ODB       := $(FLOW_BUILD)/3_1_legal.odb
FLOW_LEGALIZE    := read_db $(FLOW_BUILD)/3_1_global.odb; detailed_placement; check_placement -verbose; write_db $(PLACED_ODB)
CHECK_FLOORPLAN  := CHECK_DB=$(PLACED_ODB) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

.PHONY: legalize
legalize: $(PLACED_ODB)

$(PLACED_ODB): $(FLOW_BUILD)/3_1_global.odb
	openroad -exit -no_init -threads $(FLOW_THREADS) <(echo '$(FLOW_LEGALIZE)') > $(FLOW_BUILD)/logs/3_1_legal.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/3_1_legal.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# make picture writes doc/layout.png from the final layout, or from PICTURE_STAGE.
PICTURE_STAGE    ?= 6_final

.PHONY: picture
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$< PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
