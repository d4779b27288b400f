# ==============================================================================
#  flow.mk -- synthesis, floorplan and placement through ORFS
# ==============================================================================
#  Run from the project root: make -f flow/flow.mk place

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(abspath build/flow)
FLOW_VARIANT ?= base
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
PYTHON       ?= python3

# Die in um, fixed at RTL freeze (commit d64ed2f). Empty sizes it from
# synthesis at 52% utilization.
OUTLINE      ?= 259.74 129.87

# The level's ORFS settings and constraints. The speed grade's settings file
# includes config.mk and sets its own values after it.
FLOW_CONFIG       ?= flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
FLOW_SDC          ?= constraints/manaus_sf_flow.sdc
FUNC_SDC          ?= constraints/manaus_sf_func.sdc
SHIFT_SDC         ?= constraints/manaus_sf_shift.sdc
COMMON_SDC         = constraints/manaus_sf_common.sdc

# Settings shared with the settings files, read from them rather than
# included, so that their exports stay out of the recipes of an including
# Makefile. The last file to set a value wins, as in ORFS.
flow_setting = $(shell sed -n 's/^\(export \)\?$(1) *= *//p' flow/config.mk $(FLOW_CONFIG) | tail -n 1)

ASAP7_DONT_USE = $(call flow_setting,ASAP7_DONT_USE)
STRAP          = $(foreach name,WIDTH SPACING PITCH OFFSET,$(call flow_setting,STRAP_$(name)))
MACRO_DIR      = $(FLOW_HOME)/platforms/asap7
FLOORPLAN_DIR  = $(FLOW_BUILD)/floorplan

RESULTS    = $(FLOW_BUILD)/results/asap7/manaus_sf/$(FLOW_VARIANT)
REPORTS    = $(FLOW_BUILD)/reports/asap7/manaus_sf/$(FLOW_VARIANT)
STAMPS     = $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
PLACED_ODB = $(RESULTS)/3_place.odb
PLACED_DEF = $(RESULTS)/3_place.def

ORFS_SETTINGS = DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                FLOW_VARIANT=$(FLOW_VARIANT) \
                WORK_HOME=$(FLOW_BUILD) \
                FLOW_BUILD=$(FLOW_BUILD) \
                RTL_FILES="$(abspath $(RTL_FILES))" \
                DONT_USE_CELLS="$(ASAP7_DONT_USE)"

# ORFS steps named together depend on each other through files, so they run
# one at a time even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)

# A level may pin the detailed route to more threads than its other stages
# (ROUTE_CORES in its settings file), since the route is the one stage that
# uses them all.
ROUTE_CORES = $(call flow_setting,ROUTE_CORES)

# A level may give the stages from the clock tree on more threshold voltages
# than synthesis and placement (LATE_VT in its settings file), so that only
# timing repair takes cells of the added ones.
LATE_VT    = $(call flow_setting,LATE_VT)
LATE_ORFS  = $(ORFS)$(if $(LATE_VT), ASAP7_USE_VT="$(LATE_VT)")
ROUTE_ORFS = $(LATE_ORFS)$(if $(ROUTE_CORES), NUM_CORES=$(ROUTE_CORES))

.PHONY: synth floorplan place check-floorplan cts grt route final gds handoff-views FORCE
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(STAMPS)/place.checked
check-floorplan: $(STAMPS)/floorplan.checked
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------

# A stamp holds a hash of its stage's input files and settings and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date. Paths are hashed relative to the checkout, so that a
# checkout elsewhere keeps the stamps of a build folder that it is given.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(subst $(CURDIR)/,,$(ORFS_SETTINGS)) $(2)'; \
	   sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) $(FLOW_CONFIG_FILES) \
                   $(FLOW_SDC) $(FUNC_SDC) $(COMMON_SDC)
FLOORPLAN_INPUTS = $(STAMPS)/synth.key flow/floorplan.py flow/macro_place.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.key flow/scan_stitch.tcl flow/io_place.tcl \
                   flow/global_connect.tcl flow/eco_region.tcl flow/spare_cells.tcl \
                   $(LEVEL_PLACE_INPUTS)
CHECK_INPUTS     = $(SHIFT_SDC) flow/check_place.tcl
CTS_INPUTS       = $(STAMPS)/place.key flow/config_route.mk flow/cts_pre.tcl flow/cts_post.tcl \
                   $(LEVEL_CTS_INPUTS)
GRT_INPUTS       = $(STAMPS)/cts.key flow/grt_pre.tcl
ROUTE_INPUTS     = $(STAMPS)/grt.key flow/route_pre.tcl flow/route_post.tcl
REPAIR_INPUTS    = $(STAMPS)/route.key flow/postroute_extract.tcl flow/postroute_repair.tcl \
                   flow/postroute_apply.tcl
FINAL_INPUTS     = $(STAMPS)/repair.key flow/final_pre.tcl

$(STAMPS)/synth.key: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.key: FORCE | $(STAMPS)/synth.key
	$(call content_stamp,$(FLOORPLAN_INPUTS),OUTLINE=$(OUTLINE))

$(STAMPS)/place.key: FORCE | $(STAMPS)/floorplan.key
	$(call content_stamp,$(PLACE_INPUTS))

$(STAMPS)/check.key: FORCE | $(STAMPS)/place.key
	$(call content_stamp,$(STAMPS)/place.key $(CHECK_INPUTS))

$(STAMPS)/cts.key: FORCE | $(STAMPS)/place.key
	$(call content_stamp,$(CTS_INPUTS))

$(STAMPS)/grt.key: FORCE | $(STAMPS)/cts.key
	$(call content_stamp,$(GRT_INPUTS))

$(STAMPS)/route.key: FORCE | $(STAMPS)/grt.key
	$(call content_stamp,$(ROUTE_INPUTS))

$(STAMPS)/repair.key: FORCE | $(STAMPS)/route.key
	$(call content_stamp,$(REPAIR_INPUTS))

$(STAMPS)/final.key: FORCE | $(STAMPS)/repair.key
	$(call content_stamp,$(FINAL_INPUTS))

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key | $(RESULTS)/1_synth.odb
	$(PYTHON) flow/floorplan.py \
	    --stat $(REPORTS)/synth_stat.txt \
	    --macro-lef $(MACRO_DIR)/lef/fakeram_256x64.lef \
	    --macro-lef $(MACRO_DIR)/lef/fakeregfile_64x64.lef \
	    --strap "$(STRAP)" \
	    $(if $(OUTLINE),--outline "$(OUTLINE)") \
	    --out $(FLOORPLAN_DIR)
	$(ORFS) do-floorplan

$(PLACED_ODB): $(STAMPS)/place.key | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key | $(PLACED_ODB)
	$(LATE_ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.key | $(RESULTS)/4_cts.odb
	$(LATE_ORFS) do-grt

# The router's result is kept as 5_4_routed.odb. Its parasitics are
# extracted in a session of their own, the repair lists threshold-voltage
# swaps against them, and the swaps are made on the routed database to give
# the 5_route.odb that the final stage reads.
#
# The detailed router gets the kit's tip rules of M2 and M3, with routing
# obstructions around the supply grid's via pads on M3 to M7 during the route alone
# (flow/route_pre.tcl and flow/route_post.tcl).
ROUTE_HOOKS = PRE_DETAIL_ROUTE_TCL=$(abspath flow/route_pre.tcl) \
              POST_DETAIL_ROUTE_TCL=$(abspath flow/route_post.tcl)

$(RESULTS)/5_4_routed.odb: $(STAMPS)/route.key | $(RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) $(ROUTE_HOOKS) do-5_2_route
	$(LATE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(RESULTS)/5_route.odb $@

$(RESULTS)/5_route.odb: $(STAMPS)/repair.key | $(RESULTS)/5_4_routed.odb
	rm -f $@ $(RESULTS)/5_4_routed.spef $(RESULTS)/5_4_swaps.txt
	$(LATE_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_extract.tcl) RUN_LOG_NAME_STEM=5_4_postroute_extract
	test -s $(RESULTS)/5_4_routed.spef
	$(LATE_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_repair.tcl) RUN_LOG_NAME_STEM=5_4_postroute_repair
	test -f $(RESULTS)/5_4_swaps.txt
	$(LATE_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_apply.tcl) RUN_LOG_NAME_STEM=5_4_postroute_apply
	test -s $@

$(RESULTS)/6_final.odb: $(STAMPS)/final.key | $(RESULTS)/5_route.odb
	$(LATE_ORFS) do-finish

# The final stage writes its extraction beside the database.
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb
	test -s $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(LATE_ORFS) do-gds

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

# Each SDC is read afresh against the placed netlist, where a name that
# matches nothing fails. The flow SDC, which times both modes, is also held
# to constrained endpoints, legal macros and connected supplies.
$(STAMPS)/place.checked: $(STAMPS)/check.key $(PLACED_ODB)
	@rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check_flow \
	    CHECK_SDC=$(FLOW_SDC) CHECK_FULL=1 CHECK_DEF=$(PLACED_DEF)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check_func \
	    CHECK_SDC=$(FUNC_SDC)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check_shift \
	    CHECK_SDC=$(SHIFT_SDC)
	@touch $@

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py \
                  --stat $(REPORTS)/synth_stat.txt \
                  $(addprefix --config ,$(FLOW_CONFIG_FILES)) \
                  --macro-lef $(MACRO_DIR)/lef/fakeram_256x64.lef \
                  --macro-lef $(MACRO_DIR)/lef/fakeregfile_64x64.lef \
                  $(addprefix --cell-lef ,$(wildcard $(MACRO_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef))

$(STAMPS)/floorplan.checked: $(STAMPS)/place.checked scripts/check_floorplan.py
	@rm -f $@
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)
	@touch $@

FORCE:

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own. With several
# corners loaded, the fast view takes the slow corner's clock-to-output.
# The views read a copy of the final database as stage 6_views, whose SDC
# has no set_driving_cell, because write_timing_model adds the port driver's
# delay into every arc and the integrating level drives the pins itself.
# The SPEF of each corner and the report come from the sign-off run, so
# handoff needs that run's folder. $(1) is the results folder, $(2) the
# ORFS command and $(3) the hand-off folder. handoff_views takes the mode SDCs
# as $(4), by default the level's own, and handoff_signoff the sign-off
# folder as $(4).
HANDOFF         = build/handoff
HANDOFF_CORNERS = SS TT FF

# ORFS writes the abstract with -bloat_occupied_layers, which obstructs the
# whole core on M1 to M7 and so the monitor keep-out too. The hand-off
# abstract has the box cut out of those layers, and the keep-out check
# must fail on ORFS's abstract and pass on the cut one.
ABSTRACT_KEEPOUT = $(PYTHON) scripts/abstract_keepout.py
ABSTRACT_CHECK   = $(PYTHON) scripts/check_abstract.py

# Each mode SDC is read from the hand-off folder against the hand-off
# netlist, from an empty working folder, as the integrating level would
# read it. A copy of the func SDC that sources the common file by its
# project path must fail there. The slow corner's libraries of all three
# threshold voltages link the netlist of every level.
HANDOFF_LIBERTY   = $(foreach vt,LVT RVT SLVT,$(wildcard $(MACRO_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                    $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib
HANDOFF_SDC_CHECK = HANDOFF_LIBERTY="$(HANDOFF_LIBERTY)" sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

define handoff_views
	rm -f $(1)/6_views.odb $(1)/6_views.sdc $(1)/6_views.spef
	ln -s 6_final.odb $(1)/6_views.odb
	if [ -f $(1)/6_final.spef ]; then ln -s 6_final.spef $(1)/6_views.spef; fi
	sed '/^set_driving_cell /d' $(1)/6_final.sdc > $(1)/6_views.sdc
	! grep -q driving_cell $(1)/6_views.sdc || { echo "handoff: driving cell left in $(1)/6_views.sdc"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    $(2) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views || exit 1; \
	done
	rm -f $(1)/6_views.odb $(1)/6_views.sdc $(1)/6_views.spef
	$(call expect_failure,$(ABSTRACT_CHECK) --lef $(1)/manaus_sf.lef)
	rm -rf $(3)
	mkdir -p $(3)
	cp $(1)/6_final.gds  $(3)/manaus_sf.gds
	cp $(1)/6_final.v    $(3)/manaus_sf.v
	cp $(1)/6_final.sdc  $(3)/manaus_sf_flow.sdc
	$(ABSTRACT_KEEPOUT) --lef $(1)/manaus_sf.lef --out $(3)/manaus_sf.lef
	$(ABSTRACT_CHECK) --lef $(3)/manaus_sf.lef
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(1)/manaus_sf_$$corner.lib $(3)/ || exit 1; \
	done
	cp $(if $(4),$(4),$(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC)) $(3)/
	mkdir -p $(CHECKS_BUILD)/$@
	cp $(3)/manaus_sf_common.sdc $(CHECKS_BUILD)/$@/
	sed 's|^source \[file join .* manaus_sf_common.sdc\]$$|source constraints/manaus_sf_common.sdc|' \
	    $(3)/*_func.sdc > $(CHECKS_BUILD)/$@/project_path_func.sdc
	$(call expect_failure,HANDOFF_NETLIST=$(3)/manaus_sf.v HANDOFF_SDC=$(CHECKS_BUILD)/$@/project_path_func.sdc $(HANDOFF_SDC_CHECK))
	for sdc in $(3)/*_func.sdc $(3)/*_shift.sdc; do \
	    HANDOFF_NETLIST=$(3)/manaus_sf.v HANDOFF_SDC=$$sdc $(HANDOFF_SDC_CHECK) || exit 1; \
	done
endef

define handoff_signoff
	test -f $(4)/report.json || { echo "handoff: no sign-off report in $(4); run make signoff"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(4)/parasitics/$$corner.spef $(3)/manaus_sf_$$corner.spef || exit 1; \
	done
	cp $(4)/report.json $(3)/signoff_report.json
	cp $(4).txt $(3)/signoff_report.txt
	{ echo "Views of manaus_sf from commit $$(git rev-parse --short HEAD), written by make."; \
	  echo "The SRAM macros have typical Liberty views only, derated by 10% at every corner,"; \
	  echo "so the Liberty views and every SRAM timing figure are estimates."; } > $(3)/NOTES.txt
endef

handoff-views: $(RESULTS)/6_final.gds
	$(call handoff_views,$(RESULTS),$(LATE_ORFS),$(HANDOFF))
