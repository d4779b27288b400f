# ============================================================================
# eco.mk   Late change: patched RTL and bench, and their checks
# ============================================================================

ECO_BUILD  := build/eco
ECO_CONFIG := signoff/manaus_sf_eco.toml
ECO_JOBS   ?= 3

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
