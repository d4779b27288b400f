# ==============================================================================
#  eco_route.tcl -- incremental route of the nets that the ECO changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_held.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc read_names {path} {
    set names {}
    set stream [open $path r]
    while {[gets $stream line] >= 0} {
        if {$line ne ""} { lappend names $line }
    }
    close $stream
    return $names
}

proc wire_shapes {block names} {
    set shapes [dict create]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        dict set shapes $name [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    }
    return $shapes
}

# Fill goes before the route and comes back after it, as in the flow, since
# the router's pin access met fill beside untouched flops and stopped with
# DRT-1231 on their scan enable pins.
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
utl::info FLW 955 "eco_route: $fill_count fill cells removed"

# eco_hold.py has made every other routed net special, with its wiring
# copied into special wires.
set held [read_names $::env(RESULTS_DIR)/eco_held_nets.txt]
set before [wire_shapes $block $held]

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORTS_DIR)/eco_4_congestion.rpt -verbose

# The global router counts a net's regular wire as used tracks and ignores
# the special wires of a signal net, so the held wires stay attached for
# it. The detailed router destroys the regular wire of a special net, so
# each held wire is detached for the detailed route and attached again
# after it. Detached for both, the guides of run R9E led through full
# tracks and the route stopped at 494 markers.
set detached [dict create]
foreach name $held {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set detached $name $wire
    }
}

set drc_report $::env(REPORTS_DIR)/eco_4_route_drc.rpt
detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ------------------------------------------------------------------------------
#  Held nets back to regular wiring
# ------------------------------------------------------------------------------

foreach name $held {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 959 "eco_route: held net $name was given a wire"
    }
    if {[dict exists $detached $name]} {
        [dict get $detached $name] attach $net
    }
}

# A marker that needs a held wire moved stops the stage. The database is
# kept, make lists the markers' nets from the report, and the next attempt
# routes those nets and every net near a marker on it.
set markers 0
set stream [open $drc_report r]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $stream
if {$markers > 0} {
    orfs_write_db $::env(RESULTS_DIR)/eco_4_partial.odb
    utl::error FLW 956 "eco_route: $markers markers left"
}

filler_placement $fill_masters
check_placement

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

set after [wire_shapes $block $held]
set changed 0
dict for {name shape} $after {
    if {[dict get $before $name] ne $shape} {
        utl::warn FLW 957 "eco_route: held net $name changed"
        incr changed
    }
}
if {$changed > 0} {
    utl::error FLW 958 "eco_route: $changed held nets changed"
}

utl::info FLW 954 "eco_route: [llength $held] held nets unchanged"

orfs_write_db $::env(RESULTS_DIR)/5_4_routed.odb
