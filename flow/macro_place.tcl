# ==============================================================================
#  macro_place.tcl -- macro rows and keep-out from floorplan.py
# ==============================================================================

source $::env(MANAUS_SF_FLOORPLAN)/floorplan.tcl
