# ============================================================================
# checks.mk   Scan shift and four-state reset simulations
# ============================================================================

PYTHON         ?= python3
CHECKS_BUILD   ?= build/checks
CHECKS_RESULTS ?= $(if $(RESULTS),$(RESULTS),build/flow/results/asap7/manaus_sf/base)
SCAN_ODB       ?= $(CHECKS_RESULTS)/6_final.odb
SCAN_FAIL_ODB  ?= $(CHECKS_RESULTS)/3_place.odb
RESET_NETLIST  ?= $(CHECKS_RESULTS)/1_2_yosys.v

SCAN_SIM  = $(PYTHON) scripts/scan_shift_sim.py
RESET_SIM = $(PYTHON) scripts/reset_sim.py

.PHONY: scan-sim reset-sim check-fails-sim \
        check-fails-scan-cut check-fails-scan-skip check-fails-scan-swap check-fails-scan-spare \
        check-fails-reset-x check-fails-reset-none

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The checks read the databases and netlists as they stand and build none
# of them, so that a check never starts a flow stage. A missing file fails.
scan-sim:
	$(SCAN_SIM) --odb $(SCAN_ODB) --build $(CHECKS_BUILD)/scan_sim

reset-sim:
	$(RESET_SIM) --build $(CHECKS_BUILD)/reset_rtl
	$(RESET_SIM) --netlist $(RESET_NETLIST) --build $(CHECKS_BUILD)/reset_netlist

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case must end with status 1, a detected fault. Status 0 is a check
# that passed a bad input and status 2 one that could not run.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@$(1) > $(CHECKS_BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "$@: failed as expected"; \
	elif [ $$status -eq 0 ]; then \
	    tail -n 5 $(CHECKS_BUILD)/$@.log; echo "$@: passed a bad input"; exit 1; \
	else \
	    tail -n 20 $(CHECKS_BUILD)/$@.log; echo "$@: could not run"; exit 1; \
	fi
endef

check-fails-sim: check-fails-scan-cut check-fails-scan-skip check-fails-scan-swap \
                 check-fails-scan-spare check-fails-reset-x check-fails-reset-none

# One scan input left open
check-fails-scan-cut:
	$(call expect_failure,$(SCAN_SIM) --odb $(SCAN_FAIL_ODB) --break cut --build $(CHECKS_BUILD)/scan_cut)

# One flop bypassed, so the chain is one shorter
check-fails-scan-skip:
	$(call expect_failure,$(SCAN_SIM) --odb $(SCAN_FAIL_ODB) --break skip --build $(CHECKS_BUILD)/scan_skip)

# Two neighbours swapped, which only the flop positions show
check-fails-scan-swap:
	$(call expect_failure,$(SCAN_SIM) --odb $(SCAN_FAIL_ODB) --break swap --build $(CHECKS_BUILD)/scan_swap)

# A spare flop whose output is taken into use but left off the chains
check-fails-scan-spare:
	$(call expect_failure,$(SCAN_SIM) --odb $(SCAN_FAIL_ODB) --break spare --build $(CHECKS_BUILD)/scan_spare)

# The req_ready flop forced to X during initialization
check-fails-reset-x:
	$(call expect_failure,$(RESET_SIM) --break x --build $(CHECKS_BUILD)/reset_x)

# rst_n never asserted
check-fails-reset-none:
	$(call expect_failure,$(RESET_SIM) --core-reset 0 --build $(CHECKS_BUILD)/reset_none)
