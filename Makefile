# =============================================================================
# Makefile : build, test and sign-off of the ACF stream bridge
# =============================================================================

SHELL        := /bin/bash
CONFIG       := signoff/acf_bridge.toml
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
BUILD        := build

.PHONY: all ci bench mutants coverage xcheck early check-floorplan signoff views clean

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
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acf_bridge

clean:
	rm -rf $(BUILD)/*
