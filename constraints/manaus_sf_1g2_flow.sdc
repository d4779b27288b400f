# ==============================================================================
#  manaus_sf_1g2_flow.sdc -- flow constraints of the 1.2 GHz grade
# ==============================================================================
#  Sign-off holds scan_en by case analysis in each mode. The flow leaves it
#  free, so that hold repair also covers the shift paths.

set ::manaus_sf_scan_free 1
source constraints/manaus_sf_1g2_func.sdc
