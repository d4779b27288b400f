# ==============================================================================
#  grade_place.tcl -- keep-out ring before the grade's global placement
# ==============================================================================
# The grade has no late change region: its function already holds the
# change, so the error isolation and control register cells are placed by
# connectivity alone. In record G1 the region's east edge and the keep-out's
# corners overflowed at global routing. A ring of partial blockage around
# the keep-out thins the cells whose pins compete with the routes that turn
# its corners. grade_spares.tcl removes the ring before detailed placement,
# which takes a partial blockage for a full one.
package require json

set plan    [json::json2dict [read [open $::env(MANAUS_SF_FLOORPLAN)/floorplan.json]]]
set ring    $::env(KEEPOUT_RING)
set density $::env(KEEPOUT_RING_DENSITY)
lassign [dict get $plan keepout] x1 y1 x2 y2

set sides [list \
    [list [expr {$x1 - $ring}] [expr {$y1 - $ring}] [expr {$x2 + $ring}] $y1] \
    [list [expr {$x1 - $ring}] $y2 [expr {$x2 + $ring}] [expr {$y2 + $ring}]] \
    [list [expr {$x1 - $ring}] $y1 $x1 $y2] \
    [list $x2 $y1 [expr {$x2 + $ring}] $y2]]
foreach side $sides {
    create_blockage -region $side -max_density $density
}
utl::info FLW 980 "keep-out ring of $ring um at $density% density"

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# The grade's pins and pin order are manaus_sf's. The pin placer places
# them by the grade's own cells, so the closed level's pin placement is
# replayed over its result before global placement. The pin placer itself
# stops on an assertion when every pin is placed beforehand.
source $::env(MANAUS_SF_CLOSED_PINS)
set block [ord::get_db_block]
set unplaced [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    utl::error FLW 986 "grade_place: [llength $unplaced] pins not placed, first [lindex $unplaced 0]"
}
utl::info FLW 987 "grade_place: [llength [$block getBTerms]] pins at manaus_sf's places"
