# ============================================================================
# Makefile   Manaus-SF build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/manaus_sf.toml
JOBS    ?= 8

.PHONY: all test test-model test-function test-place test-check-fails test-early test-sim picture \
        signoff signoff-record project-checks picture-final

all: test

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/clock.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: test-model test-function test-eco-function test-place test-check-fails test-early test-sim

test-model:
	$(PYTHON) -m pytest -q model

test-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

test-place: place check-floorplan

# The floorplan check must fail on a copy whose monitor keep-out lacks its
# M5 obstruction.
test-check-fails: place
	sed 's/- LAYER M5 RECT/- LAYER M8 RECT/' $(PLACED_DEF) > build/bad_keepout.def
	if $(PYTHON) scripts/check_floorplan.py --def build/bad_keepout.def \
	        --stat $(REPORTS)/synth_stat.txt --config flow/config.mk \
	        --macro-lef $(MACRO_DIR)/lef/fakeram_256x64.lef \
	        --macro-lef $(MACRO_DIR)/lef/fakeregfile_64x64.lef; then \
	    echo "check_floorplan.py passed a keep-out without M5"; exit 1; \
	else \
	    test $$? -eq 1; \
	fi

test-early: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/ci_early

# Scan shift through every chain of the placed design, the four-state reset
# simulation, and each of them failing on its bad inputs
test-sim: place
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(PLACED_ODB)
	$(MAKE) --no-print-directory reset-sim check-fails-sim

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole level from synthesis to GDS and its hand-off views, then the
# signoff command and the project's own checks. Every check runs even after
# an earlier one fails, and the target fails if any did.
PROJECT_CHECKS = scan-sim reset-sim clock-report vt-share check-fails-sim check-fails-clock worst-paths

signoff: handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

# Renews runs/signoff.csv, the figures that later runs are held to.
signoff-record: SIGNOFF_ARGS = --record
signoff-record: signoff

project-checks: $(PROJECT_CHECKS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture: place
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(PLACED_DEF) -rd out_file=build/place.png

picture-final: $(RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(RESULTS)/6_final.def -rd out_file=build/final.png
