# ==============================================================================
#  eco_buffer.tcl -- buffers, slew and clock leaves of the ECO's nets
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
timing_summary "setup buffered"

# ------------------------------------------------------------------------------
#  Slew
# ------------------------------------------------------------------------------

# The post-route repair mends a slew only by swapping its driver to LVT. In
# run R16E the LVT flops u_csr.capture_overflow and u_err_iso.retire_refused[5]
# drove about 50 um of wire to new gates, at up to 346 ps against Liberty's
# 320 ps at SS, on the routed extraction of this round and at sign-off.
# Each net that a new cell drives or loads, with a pin above slew_target,
# takes a buffer beside its driver as above. A trial is kept if every pin of
# both nets is then under the target, without costing the worst setup slack
# or taking hold below its floor.
set slew_target 256.0

proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value > $worst} { set worst $value }
    }
    return $worst
}

proc net_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        set value [pin_slew $pin]
        if {$value > $worst} { set worst $value }
    }
    return $worst
}

proc worst_load_slack {net_name} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"] {
        set value [get_property $pin slack_max]
        if {$value eq "INF" || $value eq ""} continue
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return [expr {$worst eq "" ? 1e9 : $worst}]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set slew_nets [dict create]
foreach name [dict keys $eco_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]] > 0} continue
        dict set slew_nets [$net getName] 1
    }
}
set slew_count 0
set slew_kept 0
foreach net_name [lsort [dict keys $slew_nets]] {
    set before_net [net_slew $net_name]
    if {$before_net <= $slew_target} continue
    set net    [$block findNet $net_name]
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
        utl::error FLW 987 "eco_buffer: net $net_name has no driver"
    }
    set before_worst [worst_setup]
    incr slew_count
    set buffer_name eco_slew_buffer_$slew_count
    set new_name    eco_slew_net_$slew_count
    set best_slack ""
    set best_cell ""
    set results {}
    foreach cell {BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        set split [split_net $net $driver $cell $buffer_name $new_name]
        set slew  [expr {max([net_slew $net_name], [net_slew $new_name])}]
        set slack [worst_load_slack $new_name]
        set worst [worst_setup]
        set hold  [worst_hold]
        join_net $net $split
        lappend results [format "%s %.1f ps (worst %.1f, hold %.1f)" \
                             [regsub {_ASAP7_75t_L} $cell {}] $slew $worst $hold]
        if {$slew <= $slew_target && $worst >= $before_worst - 0.05 && $hold >= $hold_floor &&
            ($best_slack eq "" || $slack > $best_slack)} {
            set best_slack $slack
            set best_cell $cell
        }
    }
    if {$best_cell eq ""} {
        puts [format "  slew: %s of %s (%.1f ps) not buffered: %s" $net_name [$driver getName] \
                  $before_net [join $results "; "]]
        continue
    }
    split_net $net $driver $best_cell $buffer_name $new_name
    puts [format "  slew: %s of %s (%s, %.1f ps) buffered with %s, %.1f ps" $net_name [$driver getName] \
              [[$driver getMaster] getName] $before_net $best_cell \
              [expr {max([net_slew $net_name], [net_slew $new_name])}]]
    lappend kept [list $net_name $buffer_name $new_name]
    incr slew_kept
}
utl::info FLW 988 "eco_buffer: $slew_kept of $slew_count nets over $slew_target ps buffered"
global_connect
timing_summary buffered
report_checks -path_delay max -fields {cap slew fanout} -digits 1

# ------------------------------------------------------------------------------
#  Clock leaves of the new flops
# ------------------------------------------------------------------------------

# The netlist stage hangs each new flop on the leaf of the nearest closed
# flop by the flop's estimated place, and legalization can then set it far
# from that leaf's buffer. In run R16E u_csr.capture_set[1] stood 51 um from
# the buffer of clknet_leaf_3_clk_regs, whose far pins then saw 63.4 ps of
# slew at TT against 60 ps. A new flop farther than leaf_reach from its leaf
# buffer moves to a leaf of the same tree whose buffer, and every pin, lie
# within leaf_reach. Of those, the leaf whose pins' mean arrival at the slow
# corner is nearest the flop's own is taken, within arrival_window, so that
# the setup and hold repairs made for the flop still hold. A trial on the
# same extraction took the stretched leaf clknet_leaf_4_clk_regs, whose
# arrival is late for the same reason, so a leaf must be compact. Every net
# that the tree builder made is named clknet_*, so the walk up a tree stops
# at its root.
set leaf_reach     20.0
set arrival_window 25.0

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

proc is_buffer {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc tree_root {net} {
    while {[string match clknet_* [$net getName]]} {
        set driver [output_driver $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

proc clock_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName /]]
    return [get_property $pin arrival_max_rise]
}

# Leaves: clock nets that a buffer drives and that reach flops alone
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
    }
    if {![llength $sinks]} continue
    set spread [tcl::mathfunc::max {*}[lmap iterm $sinks {distance [$iterm getInst] $driver}]]
    set arrivals [lmap iterm $sinks {clock_arrival $iterm}]
    dict set leaves [$net getName] [list [tree_root $net] $driver \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $spread]
}

set clock_moves {}
foreach name [lsort [dict keys $eco_cells]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getName]
    if {![dict exists $leaves $leaf]} continue
    lassign [dict get $leaves $leaf] root leaf_driver
    set reach [distance $inst $leaf_driver]
    if {$reach <= $leaf_reach} continue
    set arrival [clock_arrival $clock_pin]
    set best ""
    dict for {other entry} $leaves {
        lassign $entry other_root other_driver other_arrival other_spread
        if {$other eq $leaf || $other_root ne $root || $other_spread > $leaf_reach} continue
        if {[distance $inst $other_driver] > $leaf_reach} continue
        set gap [expr {abs($other_arrival - $arrival)}]
        if {$gap > $arrival_window} continue
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $other $gap] }
    }
    if {$best eq ""} {
        puts [format "  clock: %s stays on %s, %.1f um from its buffer, with no compact leaf of %s in reach" \
                  $name $leaf $reach $root]
        continue
    }
    lassign $best new_leaf gap
    $clock_pin disconnect
    $clock_pin connect [$block findNet $new_leaf]
    puts [format "  clock: %s from %s (%.1f um) to %s (%.1f um, arrival %+.1f ps)" $name $leaf $reach \
              $new_leaf [distance $inst [lindex [dict get $leaves $new_leaf] 1]] \
              [expr {[lindex [dict get $leaves $new_leaf] 2] - $arrival}]]
    lappend clock_moves [list $name [[$inst getMaster] getName] $leaf $new_leaf]
}
utl::info FLW 989 "eco_buffer: [llength $clock_moves] new flops moved to a nearer clock leaf"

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
foreach move $clock_moves {
    lassign $move name master leaf new_leaf
    puts $record "reconnected,$name,$master,clock from $leaf to $new_leaf"
    dict set reroute $leaf 1
    dict set reroute $new_leaf 1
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

utl::info FLW 985 "eco_buffer: [llength $kept] of $count trials kept, [llength $clock_moves] clock pins moved; [dict size $reroute] nets to route"

orfs_write_db $::env(RESULTS_DIR)/eco_3_place.odb
