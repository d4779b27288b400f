# ============================================================================
# Makefile   Manaus-SF build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/manaus_sf.toml
JOBS    ?= 8

.PHONY: all test test-model test-function test-place test-check-fails test-early test-sim picture \
        signoff signoff-record handoff project-checks picture-final picture-eco \
        check-fails-keepout check-fails-spares check-fails-region check-fails-abstract check-drm-deck

all: test

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/clock.mk
include eco/eco.mk
include flow/grade_1g2.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Three checks at a time, each level's in folders of its own, with each
# check's output kept together
TEST_CHECKS = test-model test-function test-eco-function test-1g2-function test-place test-check-fails \
              test-early test-eco-early test-1g2-early test-sim

test:
	$(MAKE) --no-print-directory --output-sync=target -j3 $(TEST_CHECKS)

test-model:
	$(PYTHON) -m pytest -q model

test-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

test-place: place check-floorplan

# The floorplan check must fail on copies of the placed DEF: one whose
# monitor keep-out lacks its M5 obstruction, one without its spare cells,
# and one whose late change region holds every cell twice. The hand-off
# abstract's check must fail on an abstract that still obstructs the
# keep-out on M7. The own design rule deck must find each of its rules
# broken in a layout drawn to break them, and nothing in the same shapes
# drawn at the rules' values; and the comparison of its report must fail on
# the first layout's report when told to expect no marker.
test-check-fails: check-fails-keepout check-fails-spares check-fails-region check-fails-abstract check-drm-deck

DRM_DECK  = scripts/drm_full.drc
DRM_CASES = build/drm_cases

check-drm-deck:
	mkdir -p $(DRM_CASES)
	$(PYTHON) scripts/drm_cases.py bad $(DRM_CASES)/bad.gds > $(DRM_CASES)/bad_rules.txt
	$(PYTHON) scripts/drm_cases.py good $(DRM_CASES)/good.gds
	for kind in bad good; do \
	    klayout -b -r $(DRM_DECK) -rd input=$(abspath $(DRM_CASES))/$$kind.gds -rd top_cell=TOP \
	        -rd report=$(abspath $(DRM_CASES))/$$kind.lyrdb -rd threads=1 > $(DRM_CASES)/$$kind.log 2>&1 \
	        || { tail -n 5 $(DRM_CASES)/$$kind.log; exit 1; }; \
	done
	$(PYTHON) scripts/drm_expect.py $(DRM_CASES)/bad.lyrdb --rules $(DRM_CASES)/bad_rules.txt
	$(PYTHON) scripts/drm_expect.py $(DRM_CASES)/good.lyrdb --none
	$(call expect_failure,$(PYTHON) scripts/drm_expect.py $(DRM_CASES)/bad.lyrdb --none)

check-fails-keepout: place
	sed 's/- LAYER M5 RECT/- LAYER M8 RECT/' $(PLACED_DEF) > build/bad_keepout.def
	$(call expect_failure,$(FLOORPLAN_CHECK) --def build/bad_keepout.def)

check-fails-spares: place
	sed '/^ *- spare_\(region\|channel\)[0-9]*_[0-9]* /d' $(PLACED_DEF) > build/bad_spares.def
	$(call expect_failure,$(FLOORPLAN_CHECK) --def build/bad_spares.def)

# Each component placed in the region is written five times more under new
# names, which fills the region past its sites
check-fails-region: place
	awk -v box="$(call flow_setting,ECO_REGION)" ' \
	    BEGIN { split(box, edge, " ") } \
	    /^COMPONENTS/ { listing = 1 } \
	    /^END COMPONENTS/ { listing = 0 } \
	    { print } \
	    listing && $$5 == "PLACED" && $$7 >= 1000 * edge[1] && $$7 <= 1000 * edge[3] && \
	        $$8 >= 1000 * edge[2] && $$8 <= 1000 * edge[4] { \
	        name = $$2; for (copy = 1; copy <= 5; copy++) { $$2 = name "_copy" copy; print } }' \
	    $(PLACED_DEF) > build/bad_region.def
	$(call expect_failure,$(FLOORPLAN_CHECK) --def build/bad_region.def)

check-fails-abstract:
	$(call expect_failure,$(ABSTRACT_CHECK) --lef tests/cases/abstract_keepout_m7.lef)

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
# Every level from synthesis to GDS, the signoff command on each, their
# hand-off views and the project's own checks: release 1.0's closed design
# and the late change's ECO on its database, side by side once the closed
# database is built, then the 1.2 GHz grade alone, whose route takes most of
# the cores. Every check runs even after an earlier one fails, and the
# target fails if any did. Every stage is held by content stamps, so a make
# that was stopped resumes at the first stage whose inputs changed.
PROJECT_CHECKS = scan-sim reset-sim clock-report vt-share check-fails-sim check-fails-clock worst-paths

# $(1) configuration, $(2) level, $(3) folder definitions
define signoff_level
	mkdir -p build/signoff; \
	$(SIGNOFF) run $(1) -j $(JOBS) $(3) $(SIGNOFF_ARGS) --out build/signoff/$(2) 2>&1 | tee build/signoff/$(2).txt; \
	test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: signoff-closed signoff-eco

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-closed signoff-eco || status=1; \
	$(MAKE) --no-print-directory -k signoff-1g2 || status=1; \
	exit $$status

# Renews runs/signoff.csv, the figures that later runs are held to.
signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--record

signoff-closed: handoff-views
	status=0; \
	{ $(call signoff_level,$(CONFIG),manaus_sf,-D flow=$(FLOW_BUILD)); } || status=1; \
	$(MAKE) --no-print-directory -k handoff project-checks || status=1; \
	exit $$status

signoff-eco: handoff-eco-views eco-sources
	status=0; \
	{ $(call signoff_level,$(ECO_CONFIG),manaus_sf_eco,-D flow=$(FLOW_BUILD) -D eco=$(ECO_FLOW)); } || status=1; \
	$(MAKE) --no-print-directory -k handoff-eco eco-project-checks || status=1; \
	exit $$status

handoff:
	$(call handoff_signoff,$(RESULTS),$(ORFS),$(HANDOFF),build/signoff/manaus_sf)

project-checks: $(PROJECT_CHECKS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture: place
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(PLACED_DEF) -rd out_file=build/place.png

# The routed pictures show cells, macros, the keep-out and the wires on M2
# to M7; the ECO's shows its added cells in red.
picture-final: $(RESULTS)/6_final.gds
	klayout -zz -r scripts/routing_picture.py -rd gds_file=$(RESULTS)/6_final.gds \
	    -rd def_file=$(RESULTS)/6_final.def -rd out_file=build/final.png

picture-eco: $(ECO_FINAL_RESULTS)/6_final.gds
	klayout -zz -r scripts/routing_picture.py -rd gds_file=$(ECO_FINAL_RESULTS)/6_final.gds \
	    -rd def_file=$(ECO_FINAL_RESULTS)/6_final.def -rd marked=$(ECO_FINAL_RESULTS)/eco_changes.csv \
	    -rd out_file=build/eco_final.png
