# ==============================================================================
#  eco_route.tcl -- incremental route of the nets that the ECO changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_place.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc read_names {path} {
    set names {}
    if {![file exists $path]} { return $names }
    set stream [open $path r]
    while {[gets $stream line] >= 0} {
        if {$line ne ""} { lappend names $line }
    }
    close $stream
    return $names
}

proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        dict set shapes [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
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

# The ECO's nets, and the nets of pins that an earlier attempt's DRT-1231
# named
set eco_nets [read_names $::env(RESULTS_DIR)/eco_nets.txt]
foreach pin_name [read_names $::env(RESULTS_DIR)/eco_access_pins.txt] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 952 "eco_route: no net on pin $pin_name"
    }
    lappend eco_nets [[$iterm getNet] getName]
}
set eco_nets [lsort -unique $eco_nets]
set before [wire_shapes $block]

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# A net's wire is destroyed and one of its pins connected again, so that the
# incremental router sees the net as changed.
global_route -start_incremental
set count 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 950 "eco_route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr count
}
global_route -end_incremental
utl::info FLW 951 "eco_route: $count nets to route"

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

# A pin that loses its access point stops the router with DRT-1231. make
# lists the pin from the log and runs this stage again with its net's wire
# destroyed too.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_4_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $fill_masters
check_placement

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

set after [wire_shapes $block]
set listed [dict create]
foreach name $eco_nets { dict set listed $name 1 }
set stream [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
set others 0
dict for {name shape} $after {
    if {[dict exists $listed $name]} {
        puts $stream "$name eco"
    } elseif {![dict exists $before $name] || [dict get $before $name] ne $shape} {
        puts $stream "$name router"
        incr others
    }
}
close $stream
utl::info FLW 954 "eco_route: [llength $eco_nets] ECO nets routed, $others other nets changed by the router"

orfs_write_db $::env(RESULTS_DIR)/5_4_routed.odb
