# ==============================================================================
#  eco_size.tcl -- setup repair by sizing on the routed ECO database
# ==============================================================================

# The repair before the route judges the ECO's nets by placement estimates,
# which ran short of their routes: run R11c ended its repair at -1.5 ps and
# its route at -34.1 ps on the routed extraction (-23.6 ps at sign-off after
# the threshold-voltage swaps), on long single-load nets of new gates. This
# session repairs setup on the routed extraction by sizing and pin swaps
# alone, so that every net keeps its route's parasitics as its estimate.
# The cells that change size are legalized with every other cell locked, and
# the nets of each changed cell are listed for the next route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULTS_DIR)/5_4_routed.spef

set block        [ord::get_db_block]
set setup_margin 20

proc timing_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO sizing %-7s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %6.1f ps" \
        $label $setup $tns $hold]
}

proc base_name {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

# ------------------------------------------------------------------------------
#  Fill out
# ------------------------------------------------------------------------------

# The route stage places fill again after its route.
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
utl::info FLW 970 "eco_size: $fill_count fill cells removed"

set masters   [dict create]
set locations [dict create]
set pins      [dict create]
set wired     [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters   $name [[$inst getMaster] getName]
    dict set locations $name [$inst getLocation]
    dict set pins      $name [connections $inst]
}
foreach net [$block getNets] {
    dict set wired [$net getName] [expr {[$net getWire] ne "NULL"}]
}

# ------------------------------------------------------------------------------
#  Setup
# ------------------------------------------------------------------------------

# The incremental router's callbacks must exist before a master is swapped.
global_route -start_incremental

timing_summary before
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
timing_summary setup
report_checks -path_delay max -fields {cap slew fanout} -digits 1

# ------------------------------------------------------------------------------
#  Legalize the cells that changed size
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[base_name [[$inst getMaster] getName]] ne [base_name [dict get $masters $name]]} continue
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
timing_summary legal

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

# The change record of the route before, with this session's rows. A net
# goes to the next route if it meets a cell that changed size, moved or had
# its pins swapped, or if the repair took its wire.
set record [open $::env(RESULTS_DIR)/eco_changes.csv a]
set reroute [dict create]
set sized 0
set swapped 0
set moved 0
set reconnected 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        utl::error FLW 971 "eco_size: the repair added instance $name"
    }
    set new_size [expr {[base_name $master] ne [base_name [dict get $masters $name]]}]
    set changed 0
    if {$master ne [dict get $masters $name]} {
        puts $record "resized,$name,$master,from [dict get $masters $name] by the post-route repair"
        incr [expr {$new_size ? "sized" : "swapped"}]
        set changed $new_size
    }
    if {[$inst getLocation] ne [dict get $locations $name]} {
        puts $record "moved,$name,$master,from [dict get $locations $name] to [$inst getLocation]"
        incr moved
        set changed 1
    }
    if {[connections $inst] ne [dict get $pins $name]} {
        puts $record "reconnected,$name,$master,inputs swapped by the post-route repair"
        incr reconnected
        set changed 1
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set reroute [$net getName] 1
            }
        }
    }
}
close $record
if {[dict size $masters] != [llength [$block getInsts]]} {
    utl::error FLW 972 "eco_size: the repair removed instances"
}

set unwired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wired $name] && [dict get $wired $name] && [$net getWire] eq "NULL"} {
        dict set reroute $name 1
        incr unwired
    }
}

set nets [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] { puts $nets $name }
close $nets

utl::info FLW 973 "eco_size: $sized cells sized, $swapped swapped to another threshold voltage, $moved moved, $reconnected with inputs swapped; [dict size $reroute] nets to route ($unwired unwired by the repair)"

orfs_write_db $::env(RESULTS_DIR)/eco_3_place.odb
