# ==============================================================================
#  global_connect.tcl -- supply pins of cells added by repair
# ==============================================================================
#  Buffers from repair_design and timing repair arrive with open supply pins.
#  The rules stored by pdn.tcl connect them.

global_connect
