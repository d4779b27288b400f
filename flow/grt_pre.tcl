# ==============================================================================
#  grt_pre.tcl -- no timing repair at global routing
# ==============================================================================

# The global routes put 46 fF and a 200 ps slew on clock leaves whose
# placement estimate was 25 fF, so hold repair at this stage chased clock
# skew that the detailed routes may not have (160 ps of hold on 1,000
# endpoints, 20 s an iteration). Timing is repaired after the tree against
# placement estimates and after detailed routing against extracted
# parasitics instead.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
