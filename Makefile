# =============================================================================
# Makefile : build, test and sign-off of the ACF stream bridge
# =============================================================================

SHELL        := /bin/bash
CONFIG       := signoff/acf_bridge.toml
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
BUILD        := build

.PHONY: all ci bench mutants coverage xcheck early check-floorplan signoff signoff-run own-checks own-hold own-vt own-clock own-scan offset-table clean

all: final

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage

xcheck:
	scripts/xcheck.sh

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk

early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	$(CHECK_FLOORPLAN)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	scripts/ci.sh bench mutants coverage xcheck place early check-floorplan

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
FINAL_ODB := $(BUILD)/flow/6_final.odb

own-checks: final
	scripts/ci.sh xcheck own-hold own-vt own-clock own-scan offset-table

own-hold:
	ODB=$(FINAL_ODB) openroad -exit -no_init -threads 4 scripts/check_hold_buffers.tcl

own-vt:
	ODB=$(FINAL_ODB) openroad -exit -no_init -threads 4 scripts/check_vt_share.tcl

# The clock targets hold in both modes at both corners.
own-clock:
	@status=0; \
	for mode in func scan; do for corner in SS FF; do \
	  echo "=== clock report, $$mode at $$corner"; \
	  ODB=$(FINAL_ODB) SPEF=$(BUILD)/flow/6_final.spef MODE=$$mode CORNER=$$corner OUT=$(BUILD)/checks/clock_$${mode}_$$corner \
	    openroad -exit -no_init -threads 4 scripts/clock_report.tcl || status=1; \
	done; done; \
	exit $$status

own-scan:
	OUT=$(BUILD)/checks/scan scripts/scan_shift.sh $(FINAL_ODB) $(BUILD)/flow/reports/scan_chains.rpt

OFFSET_ODB  ?= $(FINAL_ODB)
OFFSET_SPEF ?= $(BUILD)/flow/6_final.spef
OFFSET_OUT  ?= $(BUILD)/checks/offsets

offset-table:
	@mkdir -p $(OFFSET_OUT)
	@for part in func:ss func:ff scan:ss scan:ff; do \
	  STEP=measure MODE=$${part%:*} CORNER=$${part#*:} ODB=$(OFFSET_ODB) SPEF=$(OFFSET_SPEF) OUT=$(OFFSET_OUT) \
	    openroad -exit -no_init -threads 4 scripts/offset_table.tcl > $(OFFSET_OUT)/$${part/:/_}.log 2>&1 \
	    || { tail -n 5 $(OFFSET_OUT)/$${part/:/_}.log; exit 1; }; \
	done
	STEP=table OUT=$(OFFSET_OUT) openroad -exit -no_init scripts/offset_table.tcl

signoff: final views
	scripts/ci.sh views-check own-checks signoff-run

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acf_bridge

clean:
	rm -rf $(BUILD)/*
