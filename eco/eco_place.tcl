# ==============================================================================
#  eco_place.tcl -- new cells into free sites, all others locked
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_netlist.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  New cells from the change record
# ------------------------------------------------------------------------------

set new_cells {}
set record [open $::env(RESULTS_DIR)/eco_2_changes.csv r]
while {[gets $record line] >= 0} {
    lassign [split $line ,] change name
    if {$change eq "added"} { lappend new_cells [$block findInst $name] }
}
close $record
utl::info FLW 940 "eco_place: [llength $new_cells] new cells"

# ------------------------------------------------------------------------------
#  Fill out
# ------------------------------------------------------------------------------

# Every fill cell goes, so that the new cells and the repair's buffers find
# free sites. The route stage takes fill out of the whole block in any case
# and places it again after the route.
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
utl::info FLW 941 "eco_place: $fill_count fill cells removed"

set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set before [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set before [$inst getName] [$inst getLocation]
    }
}

# ------------------------------------------------------------------------------
#  Legalize the new cells alone
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
#  Estimates for the repair
# ------------------------------------------------------------------------------

# The repair in the next session reads these estimates for the ECO's nets
# and the closed design's extraction for every other net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/eco_3_estimated.spef

orfs_write_db $::env(RESULTS_DIR)/eco_3_legal.odb
