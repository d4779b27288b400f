# ==============================================================================
#  step_route.tcl -- the router's first iterations, one step at a time
# ==============================================================================
# Environment: INPUT_DB, OFFSETS (one worker offset per iteration). Each step
# takes iteration 0 to 2's settings from the router's schedule; on a routed
# database these run in incremental ripup mode (3).

read_db $::env(INPUT_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -single_step_dr -no_pin_access -verbose 1 \
    -output_drc work/step_drc.rpt -drc_report_iter_step 1

set iteration 0
foreach offset $::env(OFFSETS) {
  set marker_cost [expr {$iteration == 0 ? 0 : 8}]
  puts "step: iteration $iteration offset $offset"
  drt::step_dr 7 $offset 3 8 $marker_cost 8 0.95 3 1
  puts "step: iteration $iteration offset $offset finished, [drt::detailed_route_num_drvs] markers"
  incr iteration
}
drt::step_end
