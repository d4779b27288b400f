# ==============================================================================
#  manaus_sf_flow.sdc -- flow constraints, functional with scan_en free
# ==============================================================================
#  Sign-off holds scan_en by case analysis in each mode. The flow leaves it
#  free, so that hold repair also covers the shift paths.

set ::manaus_sf_scan_free 1
source constraints/manaus_sf_func.sdc
