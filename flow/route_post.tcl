# ==============================================================================
#  route_post.tcl -- take out the routing obstructions of route_pre.tcl
# ==============================================================================
#  Sourced after detailed routing (POST_DETAIL_ROUTE_TCL), in the session
#  that sourced route_pre.tcl. The raised end-of-line rules stay in the
#  database's technology, so that later routes of the same database keep them.
# ==============================================================================

if {![info exists ::route_pre_obstructions]} {
    error "route_post: route_pre.tcl was not sourced in this session"
}
foreach obstruction $::route_pre_obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "route_post: [llength $::route_pre_obstructions] obstructions taken out"
unset ::route_pre_obstructions
