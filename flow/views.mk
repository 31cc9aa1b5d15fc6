# ==============================================================================
# views.mk : abstract, timing, netlist and constraint views for integration
# ==============================================================================

ifeq ($(FLOW_BUILD),)
$(error include flow/flow.mk ahead of flow/views.mk)
endif

VIEWS_DIR         := $(FLOW_BUILD)/views
VIEWS_ODB         ?= $(FLOW_BUILD)/6_final.odb
VIEWS_SPEF        ?= $(FLOW_BUILD)/6_final.spef
VIEWS_SPEF_ss     ?= $(VIEWS_SPEF)
VIEWS_SPEF_ff     ?= $(VIEWS_SPEF)
VIEWS_OPENROAD    := FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
                     openroad -threads $(FLOW_THREADS) -exit -no_init

VIEWS_CONSTRAINTS := $(FLOW_ROOT)/constraints/acf_bridge_boundary.tcl \
                     $(FLOW_ROOT)/constraints/acf_bridge_crossings.tcl /opt/signoff/sdc.tcl
VIEWS_LOAD        := $(FLOW_SCRIPTS)/views_load.tcl $(VIEWS_ODB)

VIEWS             := $(addprefix $(VIEWS_DIR)/acf_bridge,.lef .v _ss.lib _ss_early.lib _ff.lib _ff_early.lib \
                       _func.sdc _scan.sdc)

.PHONY: views
views: $(VIEWS)

# ------------------------------------------------------------------------------
# One view a session
# ------------------------------------------------------------------------------
# $(call views_rule,view,script,inputs,environment,other views): one session,
# its log and its check. The digest covers the database and SPEF as well as
# the scripts and constraints, so a view is redone only when one of them
# changes in content. A failed session or an empty view leaves no view of
# the session behind.
define views_rule
$(VIEWS_DIR)/stamps/$(1).sha1: FORCE $(FLOW_SCRIPTS)/$(2).tcl $(3)
	@$$(call content_stamp,$(FLOW_SCRIPTS)/$(2).tcl $(3))

$(VIEWS_DIR)/$(1) $(5) &: $(VIEWS_DIR)/stamps/$(1).sha1
	@mkdir -p $$(dir $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs/$(1))
	@rm -f $(VIEWS_DIR)/$(1) $(5)
	@log=$(VIEWS_DIR)/logs/$(1).log; \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$(VIEWS_DIR)/$(1) $(4) $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/$(2).tcl > $$$$log 2>&1 \
	  || { tail -n 30 $$$$log; rm -f $(VIEWS_DIR)/$(1) $(5); echo "views: $(1) failed, see $$$$log"; exit 1; }; \
	if grep -q '^\[ERROR' $$$$log; then \
	  grep '^\[ERROR' $$$$log; rm -f $(VIEWS_DIR)/$(1) $(5); echo "views: $(1) failed, see $$$$log"; exit 1; \
	fi; \
	for view in $(VIEWS_DIR)/$(1) $(5); do \
	  if [ ! -s $$$$view ]; then \
	    rm -f $(VIEWS_DIR)/$(1) $(5); echo "views: $$$$view is empty, see $$$$log"; exit 1; \
	  fi; \
	done; \
	echo "views: $(1) $(notdir $(5))"
endef

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
$(eval $(call views_rule,acf_bridge.lef,views_abstract,$(VIEWS_ODB)))
$(eval $(call views_rule,acf_bridge.v,views_netlist,$(VIEWS_ODB)))

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# Functional constraints, one corner a session with its own parasitics. The
# session writes the late model and its early twin for read_liberty -min.
# Both are written without the SDC's output load and with every input at
# the slew that the SDC's driving cell gives it on the block's own net.
$(foreach corner,ss ff,$(eval $(call views_rule,acf_bridge_$(corner).lib,views_timing, \
  $(VIEWS_LOAD) $(VIEWS_SPEF_$(corner)) $(FLOW_ROOT)/constraints/acf_bridge_func.sdc $(VIEWS_CONSTRAINTS), \
  VIEWS_PARASITICS="$(corner) $(VIEWS_SPEF_$(corner))" VIEWS_SDC=constraints/acf_bridge_func.sdc \
  VIEWS_EARLY=$(VIEWS_DIR)/acf_bridge_$(corner)_early.lib, \
  $(VIEWS_DIR)/acf_bridge_$(corner)_early.lib)))

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
$(foreach mode,func scan,$(eval $(call views_rule,acf_bridge_$(mode).sdc,views_sdc, \
  $(VIEWS_LOAD) $(VIEWS_SPEF_ss) $(VIEWS_SPEF_ff) $(FLOW_ROOT)/constraints/acf_bridge_$(mode).sdc $(VIEWS_CONSTRAINTS), \
  VIEWS_PARASITICS="ss $(VIEWS_SPEF_ss) ff $(VIEWS_SPEF_ff)" VIEWS_SDC=constraints/acf_bridge_$(mode).sdc)))

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------
# Each corner's late and early models are read beside the kit's files, with
# -max and -min, and with the abstract, and timed in a context netlist under
# the functional budgets. Their port slacks are held to the flat block's,
# read with the same SDC and the block's own SPEF, at every port of every
# interface. The bound covers the top's BUFx4, which drives the model's
# lumped pin capacitance where the flat block's drives its own net, and the
# model's arcs, which hold one input slew (within 5.5 ps at SS on run 014).
VIEWS_CHECK       := $(VIEWS_DIR)/check
VIEWS_BOUND_PS    ?= 8.0
VIEWS_INTERFACES  := rx0 rx1 tx0 tx1 msg_in msg_out ahb gptp

$(foreach corner,ss ff,$(eval $(call views_rule,check/boundary_$(corner).csv,views_boundary, \
  $(VIEWS_LOAD) $(VIEWS_SPEF_$(corner)) $(FLOW_ROOT)/constraints/acf_bridge_func.sdc $(VIEWS_CONSTRAINTS), \
  VIEWS_PARASITICS="$(corner) $(VIEWS_SPEF_$(corner))" VIEWS_SDC=constraints/acf_bridge_func.sdc)))

.PHONY: views-check
views-check: $(VIEWS) $(VIEWS_CHECK)/boundary_ss.csv $(VIEWS_CHECK)/boundary_ff.csv
	@mkdir -p $(VIEWS_DIR)/logs/check
	@rm -f $(VIEWS_CHECK)/readback.rpt $(VIEWS_CHECK)/readback_*.rpt
	@status=0; \
	for corner in ss ff; do \
	  log=$(VIEWS_DIR)/logs/check/readback_$$corner.log; \
	  VIEWS_CORNER=$$corner VIEWS_LEF=$(VIEWS_DIR)/acf_bridge.lef VIEWS_LIBERTY=$(VIEWS_DIR)/acf_bridge_$$corner.lib \
	  VIEWS_LIBERTY_EARLY=$(VIEWS_DIR)/acf_bridge_$${corner}_early.lib \
	  VIEWS_BOUNDARY=$(VIEWS_CHECK)/boundary_$$corner.csv VIEWS_BOUND_PS=$(VIEWS_BOUND_PS) \
	  VIEWS_SDC=constraints/acf_bridge_func.sdc VIEWS_OUTPUT=$(VIEWS_CHECK)/readback_$$corner.rpt \
	  $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/views_context.tcl > $$log 2>&1 \
	    || { grep -h 'FAIL\|^\[ERROR\|^Error' $$log; status=1; }; \
	  if grep -q '^\[ERROR' $$log; then grep '^\[ERROR' $$log; status=1; fi; \
	  cat $(VIEWS_CHECK)/readback_$$corner.rpt >> $(VIEWS_CHECK)/readback.rpt 2>/dev/null; \
	done; \
	for corner in ss ff; do \
	  for interface in $(VIEWS_INTERFACES); do \
	    grep -q "^$$interface " $(VIEWS_CHECK)/readback_$$corner.rpt 2>/dev/null \
	      || { echo "views-check: no rows for $$interface at $$corner"; status=1; }; \
	  done; \
	  grep -q "^section $$corner PASS" $(VIEWS_CHECK)/readback_$$corner.rpt 2>/dev/null \
	    || { echo "views-check: section $$corner did not pass"; status=1; }; \
	done; \
	cat $(VIEWS_CHECK)/readback.rpt 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL, see $(VIEWS_CHECK)/readback.rpt"; exit 1; fi; \
	echo "views-check: PASS"
