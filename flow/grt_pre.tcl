# ==============================================================================
#  grt_pre.tcl -- repair margin at global routing
# ==============================================================================

# Hold was repaired after the tree with a 15 ps margin against placement
# estimates. The global routes are close to the final wires, so 5 ps is
# kept here.
set ::env(HOLD_SLACK_MARGIN) 5
