# ==============================================================================
#  grt_pre.tcl -- repair margins at global routing
# ==============================================================================

# Hold was repaired after the tree with a 15 ps margin against placement
# estimates. The global routes are close to the final wires, so 5 ps is
# kept here. With 15 ps the repair spent over 20 s an iteration on
# endpoints that the uncertainty of 8 ps already covers.
set ::env(HOLD_SLACK_MARGIN) 5
