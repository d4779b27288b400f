# ==============================================================================
#  grade_1g2.mk -- the 1.2 GHz grade, level manaus_sf_1g2
# ==============================================================================

G12_CONFIG := signoff/manaus_sf_1g2.toml
G12_BUILD  := build/1g2
G12_JOBS   ?= 7
G12_FLOW   ?= $(abspath build/flow_1g2)

# The grade implements release 1.0's function as shipped, the frozen RTL
# with the late change, so it reads the patched copy that eco-sources writes.
G12_RTL = $(ECO_RTL_PATCHED)

G12_SETTINGS = FLOW_BUILD=$(G12_FLOW) \
               FLOW_CONFIG=flow/config_1g2.mk \
               FLOW_CONFIG_FILES="flow/config.mk flow/config_1g2.mk" \
               FLOW_SDC=constraints/manaus_sf_1g2_flow.sdc \
               FUNC_SDC=constraints/manaus_sf_1g2_func.sdc \
               LEVEL_PLACE_INPUTS="flow/grade_place.tcl flow/grade_spares.tcl $(G12_CLOSED_PINS)" \
               LEVEL_CTS_INPUTS="flow/grade_cts_pre.tcl flow/grade_cts_post.tcl" \
               RTL_FILES="$(G12_RTL)"
G12_MAKE     = $(MAKE) --no-print-directory -f flow/flow.mk $(G12_SETTINGS)

G12_RESULTS    = $(G12_FLOW)/results/asap7/manaus_sf/base
G12_FLOORPLAN  = $(G12_RESULTS)/2_floorplan.odb

.PHONY: sources-1g2 synth-1g2 floorplan-1g2 place-1g2 check-floorplan-1g2 cts-1g2 grt-1g2 route-1g2 final-1g2 gds-1g2 \
        test-1g2-function test-1g2-early path-classes-1g2

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# The design JSON names the patched copy, and the grade's clocks and flow.
sources-1g2: $(G12_BUILD)/design.json

$(G12_BUILD)/design.json: $(ECO_BUILD)/design.json
	mkdir -p $(G12_BUILD)
	$(PYTHON) -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	periods = {"clk": 0.833, "axi_clk": 1.666}; \
	assert sorted(c["port"] for c in design["clocks"]) == sorted(periods), design["clocks"]; \
	[c.update(period_ns=periods[c["port"]], target_ns=periods[c["port"]]) for c in design["clocks"]]; \
	design["flow"] = {"config": "flow/config_1g2.mk", "sdc": ["constraints/manaus_sf_1g2_func.sdc"]}; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
#  Flow stages
# ------------------------------------------------------------------------------

synth-1g2 floorplan-1g2 place-1g2 check-floorplan-1g2 cts-1g2 grt-1g2 route-1g2 final-1g2 gds-1g2: $(G12_BUILD)/design.json
	$(G12_MAKE) $(@:-1g2=)

# From placement on, the grade takes manaus_sf's pin placement, so the
# closed level is placed first.
G12_CLOSED_PINS = build/flow/results/asap7/manaus_sf/base/3_2_place_iop.tcl

place-1g2 check-floorplan-1g2 cts-1g2 grt-1g2 route-1g2 final-1g2 gds-1g2: $(G12_CLOSED_PINS)

$(G12_CLOSED_PINS): $(PLACED_ODB)
	test -s $@

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

test-1g2-function: $(G12_BUILD)/design.json
	$(SIGNOFF) run $(G12_CONFIG) -j $(G12_JOBS) --only lock,design --out build/signoff/ci_1g2_function

# The early run reads the netlist after the floorplan's scan swap, as the
# ECO level's does.
test-1g2-early: floorplan-1g2
	$(SIGNOFF) run $(G12_CONFIG) -j $(G12_JOBS) --early $(G12_FLOORPLAN) --out build/signoff/ci_1g2_early

# ------------------------------------------------------------------------------
#  Timing triage
# ------------------------------------------------------------------------------

# Setup endpoints at SS of a stage's database (PATHS_STAGE, a file name in
# the grade's results without .odb) with less than PATHS_SLACK_MAX ps of
# slack, by path class and zone. Before the tree the clocks are ideal; from
# 4_cts on they are propagated. With PATHS_REPAIR=1 the flow's setup repair
# is tried first on a copy in memory.
PATHS_STAGE     ?= 3_place
PATHS_SLACK_MAX ?= 150
PATHS_REPAIR    ?= 0
G12_PATHS    = $(G12_FLOW)/reports/asap7/manaus_sf/base/paths_$(PATHS_STAGE)$(if $(filter 1,$(PATHS_REPAIR)),_repaired)

path-classes-1g2:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/config_1g2.mk) FLOW_VARIANT=base \
	    FLOW_BUILD=$(G12_FLOW) WORK_HOME=$(G12_FLOW)/triage NUM_CORES=$(G12_JOBS) \
	    DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath scripts/path_classes.tcl) RUN_LOG_NAME_STEM=$(notdir $(G12_PATHS)) \
	    PATHS_DB=$(G12_RESULTS)/$(PATHS_STAGE).odb PATHS_SDC=constraints/manaus_sf_1g2_func.sdc \
	    PATHS_IDEAL_CLOCKS=$(if $(filter 1_% 2_% 3_%,$(PATHS_STAGE)),1,0) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	    PATHS_REPAIR=$(PATHS_REPAIR) \
	    PATHS_OUT=$(G12_PATHS).tsv
	$(PYTHON) scripts/path_classes.py --paths $(G12_PATHS).tsv \
	    --floorplan $(G12_FLOW)/floorplan/floorplan.json | tee $(G12_PATHS).txt

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

G12_ORFS    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config_1g2.mk) FLOW_VARIANT=base \
              WORK_HOME=$(G12_FLOW) FLOW_BUILD=$(G12_FLOW) \
              RTL_FILES="$(abspath $(G12_RTL))" DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
              ASAP7_USE_VT="LVT RVT SLVT"
G12_HANDOFF = build/handoff_1g2
G12_SDCS    = constraints/manaus_sf_1g2_func.sdc constraints/manaus_sf_shift.sdc constraints/manaus_sf_common.sdc

.PHONY: signoff-1g2 handoff-1g2-views handoff-1g2 project-checks-1g2

handoff-1g2-views: gds-1g2
	$(call handoff_views,$(G12_RESULTS),$(G12_ORFS),$(G12_HANDOFF),$(G12_SDCS))

handoff-1g2:
	$(call handoff_signoff,$(G12_RESULTS),$(G12_ORFS),$(G12_HANDOFF),build/signoff/manaus_sf_1g2)

# The closed level's database is the [frozen] table's reference, so its
# build folder is named too.
signoff-1g2: handoff-1g2-views
	status=0; \
	{ $(call signoff_level,$(G12_CONFIG),manaus_sf_1g2,-D grade=$(G12_FLOW) -D flow=$(FLOW_BUILD)); } || status=1; \
	$(MAKE) --no-print-directory -k handoff-1g2 project-checks-1g2 || status=1; \
	exit $$status

# The project's checks of the closed level, on the grade's database,
# netlist and functional SDC
project-checks-1g2:
	$(MAKE) --no-print-directory -k scan-sim reset-sim clock-report vt-share worst-paths \
	    CHECKS_RESULTS=$(G12_RESULTS) CHECKS_BUILD=build/checks_1g2 \
	    RESET_NETLIST=$(G12_RESULTS)/1_2_yosys.v \
	    FLOW_BUILD=$(G12_FLOW) CLOCK_BUILD=$(abspath build/clock_1g2) \
	    CLOCK_FUNC_SDC=constraints/manaus_sf_1g2_func.sdc SIGNOFF_OUT=$(abspath build/signoff/manaus_sf_1g2) \
	    ASAP7_USE_VT="LVT RVT SLVT"
