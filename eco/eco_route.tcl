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
# DRT-1231 on their scan enable pins (run E3).
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
utl::info FLW 955 "eco_route: $fill_count fill cells removed"

# The closed route's pin access, beside new cells that have none, made the
# router crash when it wrote its own back (run E4: signal 11 in
# dbITerm::setAccessPoint). It is cleared, so that the router computes every
# pin's access afresh, as on a placed database.
set last_index -1
set masters [dict create]
foreach inst [$block getInsts] {
    set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    for {set index 0} {$index <= $last_index} {incr index} {
        $master clearPinAccess $index
    }
}
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}

# The ECO's nets, and the nets of pins that an earlier attempt's DRT-1231
# named
set eco_nets [read_names $::env(RESULTS_DIR)/eco_nets.txt]
foreach pin_name [read_names $::env(RESULTS_DIR)/eco_access_pins.txt] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::warn FLW 952 "eco_route: no net on pin $pin_name"
        continue
    }
    lappend eco_nets [[$iterm getNet] getName]
}
set eco_nets [lsort -unique $eco_nets]
set before [wire_shapes $block]

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# The global route is a whole one. An incremental route gave no guide to the
# nets that the netlist stage created (run R11: 554 nets left unrouted), as
# it routes only nets that change after it starts. The detailed router keeps
# the wires that remain and reroutes only what the new wires need.
set count 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 950 "eco_route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_4_congestion.rpt -verbose

utl::info FLW 951 "eco_route: $count nets to route"

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

# Every other wire stays regular, so that the router checks the new wires
# against it with every rule and may move it. Held as special wiring in run
# R10, the closed wires met the new ones at 366 corner spacing markers, which
# the router does not judge against special wiring.
set drc_report $::env(REPORTS_DIR)/eco_4_route_drc.rpt
detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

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

# A net that the router left without a wire is not a marker, so each one
# is counted here.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        utl::warn FLW 953 "eco_route: net [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted > 0} {
    orfs_write_db $::env(RESULTS_DIR)/eco_4_partial.odb
    utl::error FLW 957 "eco_route: $unrouted nets without a wire"
}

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
