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
set record [open $::env(RESULTS_DIR)/eco_changes.csv r]
while {[gets $record line] >= 0} {
    lassign [split $line ,] change name
    if {$change eq "added"} { lappend new_cells [$block findInst $name] }
}
close $record
utl::info FLW 940 "eco_place: [llength $new_cells] new cells"

# ------------------------------------------------------------------------------
#  Fill near the new cells
# ------------------------------------------------------------------------------

# Fill is removed only in windows of 6 um around the new cells' first
# locations, so that the rest of the fill keeps its names and places.
set bucket [expr {2 * $dbu}]
set fill_masters $::env(FILL_CELLS)
set fill_by_bucket [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_masters $master] < 0} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $bucket}]
    for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
        dict lappend fill_by_bucket "$column $row" $inst
    }
}

set window 1
set removed_fill [dict create]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    for {set i -$window} {$i <= $window} {incr i} {
        for {set j -$window} {$j <= $window} {incr j} {
            set key "[expr {$column + $i}] [expr {$row + $j}]"
            if {![dict exists $fill_by_bucket $key]} continue
            foreach fill [dict get $fill_by_bucket $key] {
                dict set removed_fill [$fill getName] [[$fill getMaster] getName]
            }
        }
    }
}
dict for {name master} $removed_fill {
    odb::dbInst_destroy [$block findInst $name]
}
utl::info FLW 941 "eco_place: [dict size $removed_fill] fill cells removed"

# ------------------------------------------------------------------------------
#  Legalize the new cells alone
# ------------------------------------------------------------------------------

set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }

set locked {}
set before [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement -max_displacement {40 20}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

filler_placement -prefix ECO_FILL_ $fill_masters
check_placement -verbose

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

set record [open $::env(RESULTS_DIR)/eco_changes.csv a]
set moved 0
dict for {name location} $before {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
        puts $record "moved,$name,[[$inst getMaster] getName],from $location to [$inst getLocation]"
        incr moved
    }
}
dict for {name master} $removed_fill {
    puts $record "removed,$name,$master,fill under the new cells"
}
set added_fill 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        puts $record "added,[$inst getName],[[$inst getMaster] getName],fill"
        incr added_fill
    }
}
close $record
utl::info FLW 942 "eco_place: $moved unchanged cells moved, $added_fill fill cells added"
if {$moved > 0} {
    utl::error FLW 943 "eco_place: $moved locked cells moved"
}

orfs_write_db $::env(RESULTS_DIR)/eco_3_place.odb
