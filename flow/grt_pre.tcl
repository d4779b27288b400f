# ==============================================================================
#  grt_pre.tcl -- repair margin at global routing
# ==============================================================================

# Hold was repaired after the tree with a 15 ps margin against placement
# estimates. Run R3 kept 5 ps here, and 14 paths from clk into axi_clk
# registers then read -6.4 ps at FF after detailed routing and extraction,
# 11 ps or more below their global-route figure. The global routes keep the
# same 15 ps margin as the tree stage.
set ::env(HOLD_SLACK_MARGIN) 15
