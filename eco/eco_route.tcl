# ==============================================================================
#  eco_route.tcl -- incremental route of the nets that the ECO changed
# ==============================================================================

source [file join [file dirname [info script]] eco_route_setup.tcl]

proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        dict set shapes [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    }
    return $shapes
}

# Nets that eco_hazards.tcl listed on this route's input, each of which keeps a
# wire end that a worker of the router can hold without the pin's access
# points (record D1). A route without that list must not start.
set hazard_path $::env(RESULTS_DIR)/eco_hazard_nets.txt
if {![file exists $hazard_path]} {
    utl::error FLW 959 "eco_route: no hazard scan for this route ($hazard_path)"
}
set reasons [dict create]
foreach name $eco_nets { dict set reasons $name eco }
foreach line [read_names $hazard_path] {
    lassign [split $line " "] name pin grade
    if {$grade ni {certain possible tile}} {
        utl::error FLW 959 "eco_route: line not understood in eco_hazard_nets.txt: $line"
    }
    if {[dict exists $reasons $name]} continue
    dict set reasons $name hazard
    utl::info FLW 958 "eco_route: $name rerouted for its wire end on $pin ($grade)"
}
foreach name $access_nets {
    if {![dict exists $reasons $name]} { dict set reasons $name access }
}
set before [wire_shapes $block]

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# The global route is a whole one. An incremental route gave no guide to the
# nets that the netlist stage created (run R11: 554 nets left unrouted), as
# it routes only nets that change after it starts. The detailed router keeps
# the wires that remain and reroutes only what the new wires need.
set count 0
dict for {name reason} $reasons {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 950 "eco_route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}

# The global router can stop on a fault of its own: an edge's usage counter
# wraps below zero while it rips up nets in its overflow iterations, and the
# check after them stops with GRT-0228 or GRT-0229 and a usage of 65535 or
# 65534. The sized round's input of run R15 met it at one edge in every try.
# A second global route in the same session, with the nets taken in a
# seeded random order (set_global_routing_random), routed it with no
# overflow, as did that order from the start. A route that passes at the
# first try is not changed, and any other error, or a second failure, stops
# the stage.
proc eco_global_route {} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_4_congestion.rpt -verbose
}
if {[catch {eco_global_route} message]} {
    if {$message ni {GRT-0228 GRT-0229}} { error $message }
    utl::warn FLW 994 "eco_route: global route stopped on $message (usage counter below zero), routed again with the nets in seeded random order"
    set_global_routing_random -seed 42
    eco_global_route
}

set hazard_count [llength [lsearch -all -exact [dict values $reasons] hazard]]
utl::info FLW 951 "eco_route: $count nets to route, $hazard_count of them from the hazard scan"

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

# Every other wire stays regular, so that the router checks the new wires
# against it with every rule and may move it. Held as special wiring in run
# R10, the closed wires met the new ones at 366 corner spacing markers, which
# the router does not judge against special wiring.
#
# The router gets the kit's tip rules of M2 and M3 and the obstructions around
# the supply grid's M3 pads, as in the closed level's route, and the
# obstructions are taken out again after it.
set project_flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# The closed database already holds the trimmed supply vias, and beside them
# the originals, now unused. route_pre.tcl's trim step would copy an original
# again under a name that exists, and dbBox::create then crashes on the null
# via. Its rules and obstructions are taken without that step, which is
# replaced by a check that no placed supply via still needs a trim.
set stream [open [file join $project_flow route_pre.tcl] r]
set hook [read $stream]
close $stream
if {![regsub {\nroute_pre::run\s*$} $hook "\n" hook]} {
    utl::error FLW 997 "eco_route: route_pre.tcl does not end with its call route_pre::run"
}
eval $hook
proc route_pre::trim_pads {block} {
    set minimum {M4 24 M6 32}
    set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    set placed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
                foreach shape [[$box getBlockVia] getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $minimum [$layer getName]]} { continue }
                    set unit [expr {round([dict get $minimum [$layer getName]] * $scale)}]
                    set height [expr {[$shape yMax] - [$shape yMin]}]
                    if {$height >= 4 * $unit && $height % (2 * $unit) == 0} {
                        utl::error FLW 998 "eco_route: supply via [[$box getBlockVia] getName] keeps a [$layer getName] pad of $height dbu"
                    }
                }
                if {[string match *_trimmed [[$box getBlockVia] getName]]} { incr placed }
            }
        }
    }
    puts "route_pre: trim step left out, $placed trimmed supply vias placed in the closed database"
}
route_pre::run
set drc_report $::env(REPORTS_DIR)/eco_4_route_drc.rpt
detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source [file join $project_flow route_post.tcl]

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
set stream [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
set others 0
dict for {name shape} $after {
    if {[dict exists $reasons $name]} {
        puts $stream "$name [dict get $reasons $name]"
    } elseif {![dict exists $before $name] || [dict get $before $name] ne $shape} {
        puts $stream "$name router"
        incr others
    }
}
close $stream
utl::info FLW 954 "eco_route: [dict size $reasons] listed nets routed, $others other nets changed by the router"

orfs_write_db $::env(RESULTS_DIR)/5_4_routed.odb
