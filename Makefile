# ============================================================================
# Makefile   Manaus-SF build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/manaus_sf.toml
JOBS    ?= 8

.PHONY: all test test-model test-function test-place test-check-fails test-early picture

all: test

include flow/flow.mk
include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: test-model test-function test-place test-check-fails test-early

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

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture: place
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(PLACED_DEF) -rd out_file=build/place.png
