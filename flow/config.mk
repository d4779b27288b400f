# ==============================================================================
#  config.mk -- ORFS settings for manaus_sf on asap7
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME     = manaus_sf
export DESIGN_NICKNAME = manaus_sf
export PLATFORM        = asap7
export NUM_CORES       = 8

# The detailed route runs alone and takes fourteen threads.
ROUTE_CORES            = 14

# ------------------------------------------------------------------------------
#  Sources and constraints
# ------------------------------------------------------------------------------

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/manaus_sf_flow.sdc

# Kit macros
MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS  = $(MACRO_DIR)/lef/fakeram_256x64.lef \
                          $(MACRO_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The regfile has no GDS in the kit, so the merge must accept its empty cell.
export GDS_ALLOW_EMPTY  = fake.*

# ------------------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------------------

# Setup repair at SS and hold repair at FF in one session. The macros have
# only a typical view, which serves both corners under a 10% derate.
export CORNER        = WC
export CORNERS       = SS FF
export SS_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TT_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# LVT gives the flops and clock buffers. SLVT is added only for paths that
# still fail, under the 25% cap.
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 937

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# DONT_USE_CELLS is set on make's command line by flow.mk, because the
# platform overwrites it here. DFFHQx4 has no scan twin, so it is barred.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/macro_place.tcl
export PDN_TCL               = $(PROJECT_ROOT)/flow/pdn.tcl
export MANAUS_SF_FLOORPLAN   = $(FLOORPLAN_DIR)

# Supply straps on M9 (um), read by pdn.tcl and floorplan.py
export STRAP_WIDTH    = 1.6
export STRAP_SPACING  = 1.6
export STRAP_PITCH    = 6.48
export STRAP_OFFSET   = 4.32

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                   = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL   = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL            = $(PROJECT_ROOT)/flow/io_place.tcl
export POST_DETAIL_PLACE_TCL           = $(PROJECT_ROOT)/flow/global_connect.tcl
export HOLD_SLACK_MARGIN               = 15
export TNS_END_PERCENT                 = 100

# Late change region (x0 y0 x1 y1, um), where connectivity puts most of the
# error isolation and control register cells; eco_region.tcl holds them
# there by a group. Global placement fills a
# bin to PLACE_DENSITY times a partial blockage's density, so eco_region.tcl
# caps the region at ECO_REGION_FILL only when PLACE_DENSITY is higher. At
# 0.60 the region was 47% free uncapped, and a cap to 51% cost 55 ps of
# setup slack on the tag return path (run P5).
export ECO_REGION                      = 32.40 32.40 75.60 79.92
export ECO_REGION_FILL                 = 0.70
export PRE_GLOBAL_PLACE_TCL            = $(PROJECT_ROOT)/flow/eco_region.tcl

# Spare kits, eight in the region and one in each way channel. The late
# change adds about 30 flops (a trigger bit beside each of the 16 ways and
# the 14 bits of UE_CAPTURE) and about 100 gates (trigger enables, the OR
# into the retirement request, capture enables and the read leg). The 16
# kits hold 32 flops and 176 gates, since logic built from fixed kinds takes
# more gates than synthesis would.
export SPARE_KIT                       = SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_R 2 \
                                         NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 \
                                         AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 1 \
                                         BUFx2_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1
export SPARE_REGION_KITS               = 8
export SPARE_TIE                       = $(TIELO_CELL_AND_PORT)
export POST_GLOBAL_PLACE_TCL           = $(PROJECT_ROOT)/flow/spare_cells.tcl

# Clock tree, routing and final report, kept apart so that a change there
# reruns the flow from the clock tree only
include $(PROJECT_ROOT)/flow/config_route.mk
