# =============================================================================
# Makefile : build, test and sign-off of the ACF stream bridge
# =============================================================================

SHELL        := /bin/bash
CONFIG       := signoff/acf_bridge.toml
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
BUILD        := build

.PHONY: all ci bench heap-unit mutants coverage xcheck early check-floorplan signoff signoff-run own-checks own-hold own-vt own-clock own-scan offset-table path-classes clean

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

# The heap alone under random inserts, removals, replaces and clears, checked
# against a reference queue after every operation.
HEAP_UNIT_BUILD  := $(BUILD)/heap_unit
HEAP_UNIT_SEED   ?= 1
HEAP_UNIT_ROUNDS ?= 200000
HEAP_UNIT_RTL    ?= rtl/heap_ctrl.sv

heap-unit:
	@mkdir -p $(HEAP_UNIT_BUILD)
	@verilator --timing --binary -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module heap_ctrl_tb -o heap_unit --Mdir $(HEAP_UNIT_BUILD)/obj -j 4 -Irtl -Irtl/lib \
	  rtl/acf_pkg.sv rtl/lib/regfile_64x64.sv sram/fakeregfile_64x64.sv $(HEAP_UNIT_RTL) tb/heap_ctrl_tb.sv \
	  > $(HEAP_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(HEAP_UNIT_BUILD)/build.log; echo "HEAP-UNIT FAIL: the testbench does not build"; exit 1; }
	@log=$(HEAP_UNIT_BUILD)/run.log; \
	prlimit --core=0 $(HEAP_UNIT_BUILD)/obj/heap_unit +seed=$(HEAP_UNIT_SEED) +rounds=$(HEAP_UNIT_ROUNDS) > $$log 2>&1; \
	grep '^HEAP-UNIT' $$log || echo "HEAP-UNIT FAIL: no verdict in $$log"; \
	grep -q '^HEAP-UNIT PASS' $$log

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_ODB)
	$(CHECK_FLOORPLAN)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# CI builds its own layout in build/ci/flow, with every core of the machine
# and with global placement driven by wirelength and routability alone. A
# stage repeats exactly only at a fixed thread count, so the full flow keeps
# its pinned counts and its own folder. The function checks and the layout
# run side by side.
CI_THREADS := $(shell nproc)

ci:
	FLOW_BUILD=$(CURDIR)/build/ci/flow FLOW_THREADS=$(CI_THREADS) FLOW_GPL_TIMING=0 SIGNOFF_JOBS=$(CI_THREADS) \
	  scripts/ci.sh mutants bench,coverage,xcheck legalize,early,check-floorplan

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
FINAL_ODB := $(BUILD)/flow/6_final.odb

own-checks: final
	scripts/ci.sh xcheck,own-hold,own-vt,own-clock,own-scan,offset-table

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
	@status=0; \
	for corner in ss ff; do \
	  pids=""; \
	  for mode in func scan; do \
	    STEP=measure MODE=$$mode CORNER=$$corner ODB=$(OFFSET_ODB) SPEF=$(OFFSET_SPEF) OUT=$(OFFSET_OUT) \
	      openroad -exit -no_init -threads 2 scripts/offset_table.tcl > $(OFFSET_OUT)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	if [ $$status -ne 0 ]; then tail -q -n 3 $(OFFSET_OUT)/*.log; exit 1; fi
	STEP=table OUT=$(OFFSET_OUT) openroad -exit -no_init scripts/offset_table.tcl

# The worst setup paths of a stage database by class (scripts/path_classes.tcl),
# a report for reading, not a check: make path-classes PATH_STAGE=5_1_grt
# PATH_PARASITICS=global_routing. It changes no database.
PATH_STAGE       ?= 3_place
PATH_PARASITICS  ?= placement
PATH_COUNT       ?= 100

path-classes:
	@mkdir -p $(BUILD)/checks
	FLOW_INPUT=$(PATH_STAGE).odb PATH_PARASITICS=$(PATH_PARASITICS) PATH_COUNT=$(PATH_COUNT) \
	  PATH_REPORT=$(BUILD)/checks/paths_$(PATH_STAGE).txt $(FLOW_OPENROAD) -threads 4 scripts/path_classes.tcl

# The views, their read-back and the own checks run in one lane, beside the
# sign-off in another. The sign-off reads the final database, its GDS and the
# synthesis netlist and no view, so it starts as soon as the final stage
# ends. SIGNOFF_FLAGS passes --release or --record to the sign-off run.
SIGNOFF_FLAGS ?=

signoff: final
	scripts/ci.sh views,views-check,own-checks signoff-run

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/acf_bridge

clean:
	rm -rf $(BUILD)/*
