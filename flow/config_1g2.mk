# ==============================================================================
#  config_1g2.mk -- ORFS settings for the 1.2 GHz grade (manaus_sf_1g2)
# ==============================================================================
#  The grade is built from the same floorplan and hooks as manaus_sf. Only the
#  values below differ, so they are set after config.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
#  Threads
# ------------------------------------------------------------------------------

# Seven threads let the grade's stages run beside the closed level's eight.
# The detailed route runs alone and takes fourteen.
export NUM_CORES = 7
ROUTE_CORES      = 14

# ------------------------------------------------------------------------------
#  Constraints and synthesis
# ------------------------------------------------------------------------------

export SDC_FILE               = $(PROJECT_ROOT)/constraints/manaus_sf_1g2_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# No late change region, and a ring of partial blockage around the keep-out
# (record G1). The spare kits stay at manaus_sf's sites.
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/grade_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/grade_spares.tcl
export KEEPOUT_RING          = 4
export KEEPOUT_RING_DENSITY  = 50

# Pins at manaus_sf's places, from its placed build (run G4)
export MANAUS_SF_CLOSED_PINS = $(PROJECT_ROOT)/build/flow/results/asap7/manaus_sf/base/3_2_place_iop.tcl
ECO_REGION_GROUP             = 0

# ------------------------------------------------------------------------------
#  Threshold voltage
# ------------------------------------------------------------------------------

# Synthesis and placement take LVT and RVT, as manaus_sf. From the clock tree
# on, timing repair may also swap cells on failing paths to SLVT, within the
# 25% limit. In run G2 the tree's repair stopped at +1.9 ps against its
# 25 ps margin with LVT and RVT alone. The SLVT masters join the database
# before the tree.
LATE_VT            = LVT RVT SLVT
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/grade_cts_pre.tcl

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# Registers that the builder leaves on trunk nets join a leaf before the
# closed level's hook runs.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/grade_cts_post.tcl
