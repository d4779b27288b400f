# ==============================================================================
#  eco_buffer.tcl -- buffers at the drivers of long nets on the ECO's worst paths
# ==============================================================================

# After the sizing round of run R11d the worst paths ended in new gates
# that drive long wires at their largest size: eco_gate_95, an AOI21x1,
# drove 8.2 fF over about 50 um into u_csr.capture_way[1] at 111 ps of slew
# (-15.0 ps at sign-off). A buffer beside such a driver takes over the
# net's loads. Its output net runs where the old net ran, so each trial is
# judged on the routed extraction with the old net's network moved to the
# buffer's output (eco/eco_spef_buffer.py) and a short wire left between
# the driver and the buffer. A trial is kept if it gains slack at its
# endpoint without costing the worst setup slack or taking hold below its
# floor; otherwise the net is joined again and its network read back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_routed.spef

set block [ord::get_db_block]
set db    [ord::get_db]
set spef  $::env(RESULTS_DIR)/5_4_routed.spef
set work  $::env(RESULTS_DIR)/eco_buffer
set spef_tool [file join [file dirname [file normalize [info script]]] eco_spef_buffer.py]
file mkdir $work

# Paths below this setup slack are searched, and a net is a candidate if its
# wire carries at least min_wire fF to at most max_loads loads from a
# driver weaker than x6. A BUFx4 lost to a BUFx6f on every net of the first
# trial, so it is not tried.
set setup_target 20.0
set min_wire     5.0
set max_loads    8
set max_trials   60
set max_passes   3

proc worst_setup {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc worst_hold {}  { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

proc timing_summary {label} {
    puts [format "ECO buffering %-7s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %6.1f ps" $label \
        [worst_setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst_hold]]
}

proc net_figures {net_name} {
    sta::redirect_string_begin
    report_net -digits 3 $net_name
    set text [sta::redirect_string_end]
    # A range (min-max over the corners) gives its larger end.
    if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?\s} $text -> low - high] ||
        ![regexp {Number of loads: ([0-9]+)} $text -> loads]} {
        utl::error FLW 980 "eco_buffer: no figures for net $net_name"
    }
    return [list [expr {$high ne "" ? $high : $low}] $loads]
}

proc annotate {mode lines} {
    set list_file $::work/edits.txt
    set stream [open $list_file w]
    foreach line $lines { puts $stream $line }
    close $stream
    set arguments [list --spef $::spef --edits $list_file --out $::work/partial.spef]
    if {$mode eq "restore"} { lappend arguments --restore }
    if {[catch {exec python3 $::spef_tool {*}$arguments} message]} {
        utl::error FLW 981 "eco_buffer: $message"
    }
    read_spef $::work/partial.spef
}

# ------------------------------------------------------------------------------
#  Fill out
# ------------------------------------------------------------------------------

set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
utl::info FLW 982 "eco_buffer: $fill_count fill cells removed"

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}

# ------------------------------------------------------------------------------
#  Candidates
# ------------------------------------------------------------------------------

# New cells of the change record drive the nets that may take a buffer;
# the closed design's nets stay as they are.
set eco_cells [dict create]
set stream [open $::env(RESULTS_DIR)/eco_changes.csv r]
while {[gets $stream line] >= 0} {
    lassign [split $line ,] change name
    if {$change eq "added"} { dict set eco_cells $name 1 }
}
close $stream

proc split_net {net driver cell buffer_name new_name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $buffer_name]
    set new_net [odb::dbNet_create $block $new_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    annotate split [list "[$net getName] $buffer_name $cell $new_name"]
    return [list $buffer $new_net $loads]
}
proc join_net {net split} {
    lassign $split buffer new_net loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    annotate restore [list [$net getName]]
}


proc candidate_nets {} {
    global setup_target min_wire max_loads eco_cells
    set candidates {}
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $setup_target -sort_by_slack] {
        set endpoint [get_property $path_end endpoint]
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
            set inst [sta::sta_to_db_inst $cell]
            if {![dict exists $eco_cells [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|DFF|SDF|DHL|DLL|fake)} $master]} continue
            if {![regexp {x([0-9]+)f?_ASAP7} $master -> drive] || $drive >= 6} continue
            set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
            if {[dict exists $seen $net_name]} continue
            dict set seen $net_name 1
            lappend candidates [list $net_name [$inst getName] $endpoint]
        }
    }
    set trials {}
    foreach candidate $candidates {
        lassign $candidate net_name cell_name endpoint
        lassign [net_figures $net_name] wire loads
        if {$wire < $min_wire || $loads > $max_loads} continue
        lappend trials [list {*}$candidate $wire]
    }
    utl::info FLW 983 "eco_buffer: [llength $candidates] new cells' nets on paths below $setup_target ps, [llength $trials] with long wires"
    return $trials
}

# Each pass takes the nets of the paths that are then below the target.
# Each net is tried with three buffers, and the best trial that passes is
# kept. A net tried once is not tried again.
timing_summary before
set hold_floor [expr {min([worst_hold], 5.0)}]
set kept {}
set count 0
set tried [dict create]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set kept_before [llength $kept]
    foreach trial [candidate_nets] {
        lassign $trial net_name cell_name endpoint wire
        if {[dict exists $tried $net_name] || $count >= $max_trials} continue
        dict set tried $net_name 1
        set net    [$block findNet $net_name]
        set driver [$block findInst $cell_name]
        if {$net eq "NULL" || $driver eq "NULL"} {
            utl::error FLW 986 "eco_buffer: no net $net_name or instance $cell_name"
        }
        set before_slack [get_property $endpoint slack_max]
        set before_worst [worst_setup]
        incr count
        set buffer_name eco_sizing_buffer_$count
        set new_name    eco_sizing_net_$count
        set best_gain 1.0
        set best_cell ""
        set results {}
        foreach cell {BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
            set split [split_net $net $driver $cell $buffer_name $new_name]
            set slack [get_property $endpoint slack_max]
            set worst [worst_setup]
            set hold  [worst_hold]
            join_net $net $split
            set gain [expr {$slack - $before_slack}]
            lappend results [format "%s %+.1f ps (worst %.1f, hold %.1f)" \
                                 [regsub {_ASAP7_75t_L} $cell {}] $gain $worst $hold]
            if {$gain > $best_gain && $worst >= $before_worst - 0.05 && $hold >= $hold_floor} {
                set best_gain $gain
                set best_cell $cell
            }
        }
        if {$best_cell eq ""} {
            puts [format "  pass %d: %s of %s (%.1f fF) not buffered at %s: %s" $pass $net_name $cell_name \
                      $wire [get_full_name $endpoint] [join $results "; "]]
            continue
        }
        split_net $net $driver $best_cell $buffer_name $new_name
        puts [format "  pass %d: %s of %s (%s, %.1f fF) buffered with %s, %+.1f ps at %s" $pass $net_name \
                  $cell_name [[$driver getMaster] getName] $wire $best_cell $best_gain [get_full_name $endpoint]]
        lappend kept [list $net_name $buffer_name $new_name]
    }
    timing_summary "pass $pass"
    if {[llength $kept] == $kept_before} break
}
global_connect
timing_summary buffered
report_checks -path_delay max -fields {cap slew fanout} -digits 1

# ------------------------------------------------------------------------------
#  Legalize the buffers alone
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

set record [open $::env(RESULTS_DIR)/eco_changes.csv a]
set reroute [dict create]
foreach entry $kept {
    lassign $entry net_name buffer_name new_name
    set buffer [$block findInst $buffer_name]
    puts $record "added,$buffer_name,[[$buffer getMaster] getName],buffer at the driver of $net_name"
    dict set reroute $net_name 1
    dict set reroute $new_name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name]} continue
    if {[$inst getLocation] ne [dict get $locations $name]} {
        utl::error FLW 984 "eco_buffer: $name moved"
    }
}
close $record

set nets [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] { puts $nets $name }
close $nets

utl::info FLW 985 "eco_buffer: [llength $kept] of $count trials kept; [dict size $reroute] nets to route"

orfs_write_db $::env(RESULTS_DIR)/eco_3_place.odb
