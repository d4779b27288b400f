# ==============================================================================
#  final_pre.tcl -- strap resistance for the final report
# ==============================================================================

# Sheet resistance of the supply layers from the extraction rules (ohm/um of
# a minimum-width wire), which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
