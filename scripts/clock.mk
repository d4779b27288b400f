# ==============================================================================
#  clock.mk -- clock tree report and Vt share
# ==============================================================================
#  Included by the Makefile after flow/flow.mk. The database is overridable,
#  for example: make clock-report CLOCK_DB=$(RESULTS)/4_cts.odb

CLOCK_BUILD   ?= $(abspath build/clock)
CLOCK_DB      ?= $(RESULTS)/6_final.odb
CLOCK_MODES   ?= func shift
CLOCK_CORNERS ?= SS TT FF
CLOCK_THREADS ?= 4
VT_SOURCE     ?= $(CLOCK_DB)
# A level whose functional SDC is not constraints/manaus_sf_func.sdc names it
# here; the shift mode's is the same for every level.
CLOCK_FUNC_SDC ?=

# The routed database is read with its SPEF, any other with placement
# estimates.
CLOCK_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(CLOCK_DB))),$(dir $(CLOCK_DB))6_final.spef)

CLOCK_LOGS = $(CLOCK_BUILD)/logs/asap7/manaus_sf/$(FLOW_VARIANT)
CLOCK_BAD  = $(CLOCK_BUILD)/bad

# ORFS's 'run' target gives the platform's Liberty lists and RC, with its
# logs kept apart from the flow's.
CLOCK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_VARIANT=$(FLOW_VARIANT) \
             FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(CLOCK_BUILD) NUM_CORES=$(CLOCK_THREADS) \
             run RUN_SCRIPT=$(abspath scripts/clock_report.tcl)

.PHONY: clock-report vt-share check-fails-clock worst-paths

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

# Every mode and corner runs even after a miss, and the verdicts are
# gathered at the end.
clock-report:
	@mkdir -p $(CLOCK_BUILD)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        $(CLOCK_ORFS) RUN_LOG_NAME_STEM=clock_$${mode}_$${corner} \
	            CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(if $(CLOCK_FUNC_SDC),CLOCK_SDC=$$(test $$mode = func && echo $(CLOCK_FUNC_SDC))) \
	            CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) || status=1; \
	    done; \
	done; \
	echo; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CLOCK_LOGS)/clock_$${mode}_$${corner}.log; \
	        grep -h -E '^(PASS|FAIL) ' $$log || \
	            echo "FAIL $$mode $$corner $$(grep -h -m 1 '\[ERROR' $$log || echo 'no verdict')"; \
	    done; \
	done; \
	exit $$status

vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_SOURCE)

# ------------------------------------------------------------------------------
#  Checks on bad inputs
# ------------------------------------------------------------------------------

# $(call clock_must_fail,case,message,settings): the report must stop with an
# error and name the cause.
define clock_must_fail
	@echo "check-fails-clock: $(1)"
	@if $(CLOCK_ORFS) RUN_LOG_NAME_STEM=bad_$(1) CLOCK_MODE=func CLOCK_CORNER=SS \
	        CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(3) > /dev/null 2>&1; then \
	    echo "clock_report.tcl passed $(1)"; exit 1; \
	fi
	@grep -q -F '$(2)' $(CLOCK_LOGS)/bad_$(1).log || \
	    { echo "clock_report.tcl failed $(1) without '$(2)'"; exit 1; }
endef

# $(call vt_must_fail,case,exit status): the share check must end with that
# status.
define vt_must_fail
	@echo "check-fails-clock: $(1)"
	@$(PYTHON) scripts/vt_share.py $(CLOCK_BAD)/$(1).v; \
	status=$$?; \
	test $$status -eq $(2) || { echo "vt_share.py ended with $$status on $(1), not $(2)"; exit 1; }
endef

check-fails-clock:
	@mkdir -p $(CLOCK_BAD)
	printf '%s\n' 'create_clock -name clk -period 937 [get_ports clk]' \
	    'create_clock -name axi_clk -period 1874 [get_ports scan_en]' > $(CLOCK_BAD)/stopped.sdc
	printf '%s\n' 'module slvt_heavy (a, y);' 'input a;' 'output y;' 'wire n1, n2, n3;' \
	    'INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));' 'INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));' \
	    'INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));' 'BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(y));' \
	    'TAPCELL_ASAP7_75t_L tap ();' 'endmodule' > $(CLOCK_BAD)/slvt_heavy.v
	sed -e 's/slvt_heavy/unknown_cell/' -e 's/INVx1_ASAP7_75t_SL/INVx1_ASAP7_75t_SRAM/' \
	    $(CLOCK_BAD)/slvt_heavy.v > $(CLOCK_BAD)/unknown_cell.v
	$(call clock_must_fail,port_limit,FAIL func SS port registers clk,CLOCK_PORT_LIMIT_PS=0.1)
	$(call clock_must_fail,balance,FAIL func SS axi_clk mean,CLOCK_BALANCE_PS=0)
	$(call clock_must_fail,no_tree,no clock tree,CLOCK_DB=$(RESULTS)/3_place.odb CLOCK_SPEF=)
	$(call clock_must_fail,missing_spef,missing file,CLOCK_SPEF=$(CLOCK_BAD)/missing.spef)
	$(call clock_must_fail,no_arrival,no propagated arrival,CLOCK_SDC=$(CLOCK_BAD)/stopped.sdc)
	$(call vt_must_fail,slvt_heavy,1)
	$(call vt_must_fail,unknown_cell,2)

# ------------------------------------------------------------------------------
#  Worst paths
# ------------------------------------------------------------------------------

# The worst setup paths at SS and hold paths at FF in func, on sign-off's
# layout and extraction, each end with its floorplan zone
SIGNOFF_OUT ?= $(abspath build/signoff/manaus_sf)
PATHS_COUNT ?= 5

worst-paths:
	@mkdir -p $(CLOCK_BUILD)
	@for check in "SS max" "FF min"; do \
	    set -- $$check; \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	        DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_VARIANT=$(FLOW_VARIANT) \
	        FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(CLOCK_BUILD) NUM_CORES=$(CLOCK_THREADS) \
	        run RUN_SCRIPT=$(abspath scripts/worst_paths.tcl) RUN_LOG_NAME_STEM=paths_$$1 \
	        PATHS_DB=$(SIGNOFF_OUT)/layout/final.odb PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$1.spef \
	        PATHS_FLOORPLAN=$(FLOW_BUILD)/floorplan/floorplan.json PATHS_CORNER=$$1 \
	        PATHS_CHECK=$$2 PATHS_COUNT=$(PATHS_COUNT) $(if $(CLOCK_FUNC_SDC),PATHS_SDC=$(CLOCK_FUNC_SDC)) || exit 1; \
	done
