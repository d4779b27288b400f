# ============================================================================
# eco.mk   Late change: patched RTL and bench, and their checks
# ============================================================================

ECO_BUILD  := build/eco
ECO_CONFIG := signoff/manaus_sf_eco.toml
ECO_JOBS   ?= 6
# Threads of the physical ECO's OpenROAD stages. The router's result
# depends on its thread count, and runs R11c to R11f ran these stages at 12.
ECO_FLOW_JOBS ?= 12

.PHONY: eco-sources test-eco-function eco-cases-frozen

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen rtl/ and tb/ stay as they are; the late change is a copy of
# both under build/eco with the patches applied, and a design JSON that
# names the copy.
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/patched.stamp: eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	patch -p1 -s -d $(ECO_BUILD) < eco/rtl.patch
	patch -p1 -s -d $(ECO_BUILD) < eco/tb.patch
	touch $@

$(ECO_BUILD)/design.json: design.json $(ECO_BUILD)/patched.stamp
	sed -e 's|"rtl/|"$(ECO_BUILD)/rtl/|g' -e 's|"tb/|"$(ECO_BUILD)/tb/|g' design.json > $@

# The ECO level's function checks, as CI runs them
test-eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function

# ----------------------------------------------------------------------------
# New cases on the frozen RTL
# ----------------------------------------------------------------------------
# The patched bench is built against the frozen RTL, and each case of the
# late change, and each run that the patch changes, must fail there. With
# ECO_FROZEN_DESIGN=build/eco/design.json it is built against the patched
# RTL instead, where they pass and the target fails.
ECO_FROZEN_BUILD  ?= $(ECO_BUILD)/frozen_bench
ECO_FROZEN_DESIGN ?= design.json
ECO_FROZEN_CASES := ue_retires_at_once ue_threshold_zero ue_beside_stuck_correctable ue_scrub_busy \
                    ue_found_by_scrub ue_during_walk ue_capture_core_reset ue_capture_axi_reset \
                    ue_refused_crossing ue_last_way_refused ue_capture_clear_cycle ue_capture_read_then_clear
ECO_FROZEN_RUNS  := workload errors axi

# The bench's initial block makes one C++ function of about 15 MB, which
# takes gcc over ten minutes at -O1 and under one at -O0.
$(ECO_FROZEN_BUILD)/bench: $(ECO_BUILD)/patched.stamp eco/icg_model.sv $(ECO_FROZEN_DESIGN) $(wildcard rtl/*.sv)
	rm -rf $(ECO_FROZEN_BUILD)
	mkdir -p $(ECO_FROZEN_BUILD)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --output-groups $(ECO_JOBS) --output-split-cfuncs 1000 \
	    --Mdir $(ECO_FROZEN_BUILD)/obj --prefix Vbench --top-module manaus_sf_tb -o bench \
	    $(ECO_BUILD)/tb/sf_tb_inject_pkg.sv $(ECO_BUILD)/tb/models/fakeram_256x64.sv \
	    $(ECO_BUILD)/tb/models/fakeregfile_64x64.sv eco/icg_model.sv \
	    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_FROZEN_DESIGN)"))["files"]))') \
	    $(ECO_BUILD)/tb/manaus_sf_tb.sv > $(ECO_FROZEN_BUILD)/build.log 2>&1
	$(MAKE) -s -C $(ECO_FROZEN_BUILD)/obj -f Vbench.mk -j $(ECO_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O1 \
	    >> $(ECO_FROZEN_BUILD)/build.log 2>&1
	cp $(ECO_FROZEN_BUILD)/obj/bench $@

eco-cases-frozen: $(ECO_FROZEN_BUILD)/bench
	@status=0; \
	for name in $(ECO_FROZEN_CASES:%=case=%) $(ECO_FROZEN_RUNS:%=run=%); do \
	    log=$(ECO_FROZEN_BUILD)/$${name/=/_}.log; \
	    if [ $${name%%=*} = case ]; then plusargs="+test=late_change +$$name"; else plusargs="+test=$${name#run=}"; fi; \
	    timeout 300 $(ECO_FROZEN_BUILD)/bench $$plusargs +period_ns=0.937 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log; then \
	        echo "$$name: passes on the frozen RTL"; status=1; \
	    elif grep -q "^BENCH FAIL" $$log; then \
	        echo "$$name: fails on the frozen RTL: $$(grep -m1 -E '^CASE .* FAIL|^BENCH FAIL' $$log)"; \
	    else \
	        echo "$$name: did not finish"; tail -n 5 $$log; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Physical ECO on the closed database
# ----------------------------------------------------------------------------
# Each stage reads the one before from the ECO's own build folder, so that a
# failed stage is run again alone. The closed level's database is copied
# and never written.
ECO_CLOSED  ?= $(FLOW_BUILD)
ECO_FLOW    ?= $(abspath build/eco_flow)
ECO_RTL_PATCHED = $(patsubst rtl/%,$(abspath $(ECO_BUILD))/rtl/%,$(RTL_FILES))
ECO_RTL        ?= $(ECO_RTL_PATCHED)
# Each attempt after a DRT-1231 starts again from the placed database. The
# closed route went from 15,334 markers to none in nine iterations.
ECO_ROUTE_ATTEMPTS   ?= 3
ECO_ROUTE_ITERATIONS ?= 40

ECO_CLOSED_RESULTS = $(ECO_CLOSED)/results/asap7/manaus_sf/base

# Each stage's scripts and settings are held in a content stamp, as the
# closed flow's are, so that a checkout laid anew, whose files all carry new
# dates, reruns only the stages whose inputs changed. The databases between
# the stages are the build folder's own and keep their dates.
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_ROUTE_SETTINGS = ECO_FLOW_JOBS=$(ECO_FLOW_JOBS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
                     ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

$(ECO_STAMPS)/netlist.key: FORCE
	$(call content_stamp,eco/eco_netlist.py eco/access_pins.txt)

$(ECO_STAMPS)/place.key: FORCE
	$(call content_stamp,eco/eco_place.tcl,ECO_FLOW_JOBS=$(ECO_FLOW_JOBS))

$(ECO_STAMPS)/parasitics.key: FORCE
	$(call content_stamp,eco/eco_parasitics.py)

$(ECO_STAMPS)/repair.key: FORCE
	$(call content_stamp,eco/eco_repair.tcl,ECO_FLOW_JOBS=$(ECO_FLOW_JOBS))

$(ECO_STAMPS)/route.key: FORCE
	$(call content_stamp,$(ECO_ROUTE_SCRIPTS),$(ECO_ROUTE_SETTINGS))

$(ECO_STAMPS)/extract.key: FORCE
	$(call content_stamp,flow/postroute_extract.tcl,ECO_FLOW_JOBS=$(ECO_FLOW_JOBS))

$(ECO_STAMPS)/size.key: FORCE
	$(call content_stamp,eco/eco_size.tcl,ECO_FLOW_JOBS=$(ECO_FLOW_JOBS))

$(ECO_STAMPS)/buffer.key: FORCE
	$(call content_stamp,eco/eco_buffer.tcl eco/eco_spef_buffer.py,ECO_FLOW_JOBS=$(ECO_FLOW_JOBS))

$(ECO_STAMPS)/postroute.key: FORCE
	$(call content_stamp,flow/postroute_extract.tcl flow/postroute_repair.tcl flow/postroute_apply.tcl \
	    eco/eco_slvt.tcl,ECO_FLOW_JOBS=$(ECO_FLOW_JOBS))
ECO_RESULTS        = $(ECO_FLOW)/results/asap7/manaus_sf/base
ECO_SYNTH_BUILD    = $(ECO_FLOW)/synth
ECO_SYNTH          = $(ECO_SYNTH_BUILD)/results/asap7/manaus_sf/base/1_synth.odb
ECO_LIBERTY        = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*

# The route and its repairs run in the variant base. The setup repair by
# sizing on the routed database and its route run in the variant sized,
# which starts from a copy of the first route; the buffering round, and
# every stage after it, in the variant buffered, which starts from a copy
# of the second. Its post-route stages end with SLVT swaps on the worst
# paths (eco/eco_slvt.tcl), which keep every wire.
ECO_SIZED_RESULTS  = $(ECO_FLOW)/results/asap7/manaus_sf/sized
ECO_FINAL_RESULTS  = $(ECO_FLOW)/results/asap7/manaus_sf/buffered

eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_VARIANT=$(1) \
           WORK_HOME=$(ECO_FLOW) FLOW_BUILD=$(ECO_FLOW) \
           DONT_USE_CELLS="$(ASAP7_DONT_USE)" NUM_CORES=$(ECO_FLOW_JOBS)
ECO_ORFS       = $(call eco_orfs,base)
ECO_SIZED_ORFS = $(call eco_orfs,sized)
ECO_FINAL_ORFS = $(call eco_orfs,buffered)
# The SLVT round and every stage after it read the SLVT views as well.
ECO_FINAL_POST_ORFS = $(ECO_FINAL_ORFS) ASAP7_USE_VT="LVT RVT SLVT"

.PHONY: eco eco-synth eco-netlist eco-place eco-route eco-route-hazards eco-size eco-buffer eco-repair eco-scan-sim \
        test-eco-early check-fails-eco-netlist check-fails-eco-hazards

eco: $(ECO_FINAL_RESULTS)/6_final.gds
eco-synth: $(ECO_SYNTH)
eco-netlist: $(ECO_RESULTS)/eco_2_netlist.odb
eco-place: $(ECO_RESULTS)/eco_3_place.odb
eco-route: $(ECO_RESULTS)/5_4_routed.odb
eco-size: $(ECO_SIZED_RESULTS)/5_4_routed.odb
eco-buffer: $(ECO_FINAL_RESULTS)/5_4_routed.odb
eco-repair: $(ECO_FINAL_RESULTS)/5_route.odb

$(ECO_RTL_PATCHED): $(ECO_BUILD)/patched.stamp ;

# Patched logic, synthesized as the closed design was
$(ECO_SYNTH): $(ECO_RTL) flow/config.mk
	$(MAKE) --no-print-directory -f flow/flow.mk synth FLOW_BUILD=$(ECO_SYNTH_BUILD) \
	    RTL_FILES="$(ECO_RTL)" NUM_CORES=$(ECO_JOBS)

# The early run reads the patched netlist after the floorplan's scan swap.
# On the bare netlist no flop has a scan input, so the two exceptions of
# the functional mode on scan_in and scan_out match no path and fail.
ECO_FLOORPLAN = $(ECO_SYNTH_BUILD)/results/asap7/manaus_sf/base/2_floorplan.odb

$(ECO_FLOORPLAN): $(ECO_SYNTH)
	$(MAKE) --no-print-directory -f flow/flow.mk floorplan FLOW_BUILD=$(ECO_SYNTH_BUILD) \
	    RTL_FILES="$(ECO_RTL)" NUM_CORES=$(ECO_JOBS)

test-eco-early: $(ECO_FLOORPLAN)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_JOBS) --early $(ECO_FLOORPLAN) --out build/signoff/ci_eco_early

# New flops, the copied cones and the swept gates, checked by simulation
# against the patched netlist
$(ECO_RESULTS)/eco_2_netlist.odb: $(ECO_SYNTH) $(ECO_STAMPS)/netlist.key $(ECO_CLOSED_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	sed '/^#/d' eco/access_pins.txt > $(ECO_RESULTS)/eco_access_pins.txt
	cp $(ECO_CLOSED_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_closed.odb
	cp $(ECO_CLOSED_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	openroad -python -exit eco/eco_netlist.py \
	    --closed $(ECO_RESULTS)/eco_0_closed.odb --patched $(ECO_SYNTH) \
	    --chains $(ECO_CLOSED_RESULTS)/scan_chains.txt --liberty "$(ECO_LIBERTY)" \
	    --out-odb $@.new --out-chains $(ECO_RESULTS)/scan_chains.txt \
	    --changes $(ECO_RESULTS)/eco_2_changes.csv --nets $(ECO_RESULTS)/eco_2_nets.txt \
	    > $(ECO_RESULTS)/eco_2_netlist.log 2>&1 || { tail -n 20 $(ECO_RESULTS)/eco_2_netlist.log; exit 1; }
	grep "^ECO netlist" $(ECO_RESULTS)/eco_2_netlist.log
	mv $@.new $@

# The netlist stage's own comparison must fail when one copied gate reads a
# wrong net.
check-fails-eco-netlist: $(ECO_RESULTS)/eco_2_netlist.odb
	$(call expect_failure,openroad -python -exit eco/eco_netlist.py \
	    --closed $(ECO_RESULTS)/eco_0_closed.odb --patched $(ECO_SYNTH) \
	    --chains $(ECO_CLOSED_RESULTS)/scan_chains.txt --liberty "$(ECO_LIBERTY)" \
	    --out-odb $(CHECKS_BUILD)/eco_bad.odb --out-chains $(CHECKS_BUILD)/eco_bad_chains.txt \
	    --changes $(CHECKS_BUILD)/eco_bad_changes.csv --nets $(CHECKS_BUILD)/eco_bad_nets.txt --break input)

# The scan step must stop when the scan's listing ends before its summary,
# as a scan cut short leaves it. It runs on a copy of the first route's
# input, in a variant of its own.
ECO_HAZARD_CHECK = $(ECO_FLOW)/results/asap7/manaus_sf/hazard_check

check-fails-eco-hazards: $(ECO_RESULTS)/eco_3_place.odb
	rm -rf $(ECO_HAZARD_CHECK) $(ECO_FLOW)/logs/asap7/manaus_sf/hazard_check
	mkdir -p $(ECO_HAZARD_CHECK) $(CHECKS_BUILD)
	cp $(ECO_RESULTS)/eco_3_place.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/eco_nets.txt \
	    $(ECO_RESULTS)/eco_access_pins.txt $(ECO_HAZARD_CHECK)/
	sed '/^out.write(f"summary wire ends/,$$d' $(ECO_HAZARD_SCAN) > $(CHECKS_BUILD)/scan_hazards_cut.py
	$(call expect_failure,( $(call eco_hazard_scan,hazard_check,$(abspath $(CHECKS_BUILD))/scan_hazards_cut.py) || \
	    { grep -q "FLW-0949" $(ECO_FLOW)/logs/asap7/manaus_sf/hazard_check/eco_4_hazards.log && exit 1; exit 2; } ))

$(ECO_RESULTS)/eco_3_legal.odb: $(ECO_RESULTS)/eco_2_netlist.odb $(ECO_STAMPS)/place.key
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_place.tcl) RUN_LOG_NAME_STEM=eco_3_place

# The repair reads the closed design's extraction for every net that the
# ECO leaves as it is, and placement estimates for the others. Both
# corners share one set of RC rules.
$(ECO_RESULTS)/eco_3_parasitics.spef: $(ECO_RESULTS)/eco_3_legal.odb $(ECO_STAMPS)/parasitics.key \
                                      $(ECO_CLOSED_RESULTS)/6_final.spef
	$(PYTHON) eco/eco_parasitics.py --closed $(ECO_CLOSED_RESULTS)/6_final.spef \
	    --estimated $(ECO_RESULTS)/eco_3_estimated_SS.spef --nets $(ECO_RESULTS)/eco_2_nets.txt --out $@

$(ECO_RESULTS)/eco_3_place.odb: $(ECO_RESULTS)/eco_3_parasitics.spef $(ECO_STAMPS)/repair.key
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_repair.tcl) RUN_LOG_NAME_STEM=eco_3_repair

# Hazard scan of a route's input database. It lists every net whose kept
# wire ends on one of its pins where a worker box of the router can hold
# the end without the pin's access points, the cause of DRT-1231 in record
# D1, and the route destroys and reroutes those nets with the ECO's. A scan
# that cannot run, or a listing that is not understood, stops the stage.
ECO_HAZARD_SCAN    ?= $(abspath scripts/drt1231/scan_hazards.py)
ECO_HAZARD_VARIANT ?= base
ECO_ROUTE_SCRIPTS   = eco/eco_route.tcl eco/eco_route_setup.tcl eco/eco_hazards.tcl scripts/drt1231/scan_hazards.py \
                      flow/route_pre.tcl flow/route_post.tcl

# Arguments: variant, scan script
eco_hazard_scan = rm -f $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_hazard_nets.txt && \
                  $(call eco_orfs,$(1)) run RUN_SCRIPT=$(abspath eco/eco_hazards.tcl) RUN_LOG_NAME_STEM=eco_4_hazards \
                      ECO_HAZARD_SCAN=$(2) && \
                  test -f $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_hazard_nets.txt

# The scan alone, on a variant's input as it stands
eco-route-hazards:
	$(call eco_hazard_scan,$(ECO_HAZARD_VARIANT),$(ECO_HAZARD_SCAN))

# The router routes the ECO's nets, the nets of the hazard scan and every
# net that it must move for them. A route that stops on DRT-1231 names a
# pin in its log, and the next attempt routes that pin's net as well. The
# pins stay listed for later routes, since the same pin stopped the routes
# of both R11 builds in their third iteration, on different placements;
# eco/access_pins.txt lists it from the start, as the routes of runs R11c
# to R11f had it listed. A route that ends its iterations with markers
# keeps its database (eco_4_partial.odb) and fails. The one argument is
# the variant.
define eco_route_attempts
	rm -f $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/5_4_routed.odb \
	    $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_4_partial.odb \
	    $(ECO_FLOW)/reports/asap7/manaus_sf/$(1)/eco_4_route_drc.rpt
	$(call eco_hazard_scan,$(1),$(ECO_HAZARD_SCAN))
	test -f $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_access_pins.txt || \
	    : > $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_access_pins.txt
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	    $(call eco_orfs,$(1)) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) RUN_LOG_NAME_STEM=eco_4_route_$$attempt \
	        DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) && break; \
	    test -f $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_4_partial.odb && exit 1; \
	    sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	        $(ECO_FLOW)/logs/asap7/manaus_sf/$(1)/eco_4_route_$$attempt.log \
	        | sort -u > $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_access_pins_$$attempt.txt; \
	    test -s $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_access_pins_$$attempt.txt || exit 1; \
	    cat $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_access_pins_$$attempt.txt \
	        >> $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/eco_access_pins.txt; \
	done
	test -s $(ECO_FLOW)/results/asap7/manaus_sf/$(1)/5_4_routed.odb
endef

$(ECO_RESULTS)/5_4_routed.odb: $(ECO_RESULTS)/eco_3_place.odb $(ECO_STAMPS)/route.key
	$(call eco_route_attempts,base)

# Extraction of the first route, for the setup repair by sizing
$(ECO_RESULTS)/5_4_routed.spef: $(ECO_RESULTS)/5_4_routed.odb $(ECO_STAMPS)/extract.key
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_extract.tcl) RUN_LOG_NAME_STEM=5_4_postroute_extract
	test -s $@

# The variant sized starts from a copy of the first route. Post-route swap
# rows, which an earlier build of the variant base may have left in its
# change record, go, since the copied database does not carry them.
$(ECO_SIZED_RESULTS)/eco_3_place.odb: $(ECO_RESULTS)/5_4_routed.spef $(ECO_STAMPS)/size.key
	rm -rf $(ECO_SIZED_RESULTS)
	mkdir -p $(ECO_SIZED_RESULTS)
	cp $(ECO_RESULTS)/5_4_routed.odb $(ECO_RESULTS)/5_4_routed.spef $(ECO_RESULTS)/5_route.sdc \
	    $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/eco_access_pins.txt $(ECO_SIZED_RESULTS)/
	sed '/^resized,.*,from [^ ]*$$/d' $(ECO_RESULTS)/eco_changes.csv > $(ECO_SIZED_RESULTS)/eco_changes.csv
	$(ECO_SIZED_ORFS) run RUN_SCRIPT=$(abspath eco/eco_size.tcl) RUN_LOG_NAME_STEM=eco_5_size
	test -s $@

# The second route lists the nets of both routes, each under its first
# reason.
$(ECO_SIZED_RESULTS)/5_4_routed.odb: $(ECO_SIZED_RESULTS)/eco_3_place.odb $(ECO_STAMPS)/route.key
	$(call eco_route_attempts,sized)
	awk '!seen[$$1]++' $(ECO_RESULTS)/eco_rerouted.txt $(ECO_SIZED_RESULTS)/eco_rerouted.txt \
	    > $(ECO_SIZED_RESULTS)/eco_rerouted_both.txt
	mv $(ECO_SIZED_RESULTS)/eco_rerouted_both.txt $(ECO_SIZED_RESULTS)/eco_rerouted.txt

# Extraction of the second route, for the buffering round
$(ECO_SIZED_RESULTS)/5_4_routed.spef: $(ECO_SIZED_RESULTS)/5_4_routed.odb $(ECO_STAMPS)/extract.key
	rm -f $@
	$(ECO_SIZED_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_extract.tcl) RUN_LOG_NAME_STEM=5_4_postroute_extract
	test -s $@

# The variant buffered starts from a copy of the second route, puts buffers
# at the drivers of long nets on the worst paths and of nets over the slew
# target, moves far new flops to nearer clock leaves, and routes the nets.
$(ECO_FINAL_RESULTS)/eco_3_place.odb: $(ECO_SIZED_RESULTS)/5_4_routed.spef $(ECO_STAMPS)/buffer.key
	rm -rf $(ECO_FINAL_RESULTS)
	mkdir -p $(ECO_FINAL_RESULTS)
	cp $(ECO_SIZED_RESULTS)/5_4_routed.odb $(ECO_SIZED_RESULTS)/5_4_routed.spef $(ECO_SIZED_RESULTS)/5_route.sdc \
	    $(ECO_SIZED_RESULTS)/scan_chains.txt $(ECO_SIZED_RESULTS)/eco_access_pins.txt $(ECO_FINAL_RESULTS)/
	sed '/^resized,.*,from [^ ]*$$/d' $(ECO_SIZED_RESULTS)/eco_changes.csv > $(ECO_FINAL_RESULTS)/eco_changes.csv
	$(ECO_FINAL_ORFS) run RUN_SCRIPT=$(abspath eco/eco_buffer.tcl) RUN_LOG_NAME_STEM=eco_6_buffer
	test -s $@

$(ECO_FINAL_RESULTS)/5_4_routed.odb: $(ECO_FINAL_RESULTS)/eco_3_place.odb $(ECO_STAMPS)/route.key
	$(call eco_route_attempts,buffered)
	awk '!seen[$$1]++' $(ECO_SIZED_RESULTS)/eco_rerouted.txt $(ECO_FINAL_RESULTS)/eco_rerouted.txt \
	    > $(ECO_FINAL_RESULTS)/eco_rerouted_all.txt
	mv $(ECO_FINAL_RESULTS)/eco_rerouted_all.txt $(ECO_FINAL_RESULTS)/eco_rerouted.txt

# Extraction, repair and the swaps, in sessions of their own as in the flow
$(ECO_FINAL_RESULTS)/5_route.odb: $(ECO_FINAL_RESULTS)/5_4_routed.odb $(ECO_STAMPS)/postroute.key
	rm -f $@ $(ECO_FINAL_RESULTS)/5_4_routed.spef $(ECO_FINAL_RESULTS)/5_4_swaps.txt
	$(ECO_FINAL_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_extract.tcl) RUN_LOG_NAME_STEM=5_4_postroute_extract
	test -s $(ECO_FINAL_RESULTS)/5_4_routed.spef
	$(ECO_FINAL_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_repair.tcl) RUN_LOG_NAME_STEM=5_4_postroute_repair
	test -f $(ECO_FINAL_RESULTS)/5_4_swaps.txt
	awk '{ from = $$2; to = $$3; sub(/_ASAP7_75t_.*/, "", from); sub(/_ASAP7_75t_.*/, "", to) } from == to' \
	    $(ECO_FINAL_RESULTS)/5_4_swaps.txt > $(ECO_FINAL_RESULTS)/5_4_swaps_vt.txt
	mv $(ECO_FINAL_RESULTS)/5_4_swaps_vt.txt $(ECO_FINAL_RESULTS)/5_4_swaps.txt
	$(ECO_FINAL_ORFS) run RUN_SCRIPT=$(abspath flow/postroute_apply.tcl) RUN_LOG_NAME_STEM=5_4_postroute_apply
	test -s $@
	sed -i '/^resized,.*,from [^ ]*$$/d' $(ECO_FINAL_RESULTS)/eco_changes.csv
	sed 's/^\([^ ]*\) \([^ ]*\) \([^ ]*\)$$/resized,\1,\3,from \2/' $(ECO_FINAL_RESULTS)/5_4_swaps.txt \
	    >> $(ECO_FINAL_RESULTS)/eco_changes.csv
	$(ECO_FINAL_POST_ORFS) run RUN_SCRIPT=$(abspath eco/eco_slvt.tcl) RUN_LOG_NAME_STEM=eco_7_slvt

$(ECO_FINAL_RESULTS)/6_final.odb: $(ECO_FINAL_RESULTS)/5_route.odb
	$(ECO_FINAL_POST_ORFS) do-finish

$(ECO_FINAL_RESULTS)/6_final.gds: $(ECO_FINAL_RESULTS)/6_final.odb
	$(ECO_FINAL_POST_ORFS) do-gds

eco-scan-sim: $(ECO_FINAL_RESULTS)/6_final.odb
	$(PYTHON) scripts/scan_shift_sim.py --odb $< --build $(ECO_FLOW)/scan_sim

# ----------------------------------------------------------------------------
# Hand-off and checks of the ECO database
# ----------------------------------------------------------------------------
HANDOFF_ECO = build/handoff_eco

.PHONY: handoff-eco-views handoff-eco eco-project-checks

handoff-eco-views: $(ECO_FINAL_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO_FINAL_RESULTS),$(ECO_FINAL_POST_ORFS),$(HANDOFF_ECO))
	cp $(ECO_FINAL_RESULTS)/eco_changes.csv $(ECO_FINAL_RESULTS)/eco_rerouted.txt $(HANDOFF_ECO)/

handoff-eco:
	$(call handoff_signoff,$(ECO_FINAL_RESULTS),$(ECO_FINAL_POST_ORFS),$(HANDOFF_ECO),build/signoff/manaus_sf_eco)

# The scan shift, reset, clock and Vt checks of the closed level, run on the
# ECO's database and netlist
eco-project-checks: check-fails-eco-netlist check-fails-eco-hazards
	$(MAKE) --no-print-directory -k scan-sim reset-sim clock-report vt-share \
	    CHECKS_RESULTS=$(ECO_FINAL_RESULTS) CHECKS_BUILD=build/checks_eco \
	    RESET_NETLIST=$(ECO_SYNTH_BUILD)/results/asap7/manaus_sf/base/1_2_yosys.v \
	    FLOW_BUILD=$(ECO_FLOW) FLOW_VARIANT=buffered ASAP7_USE_VT="LVT RVT SLVT" \
	    CLOCK_BUILD=$(abspath build/clock_eco)
