# ==============================================================================
#  eco_slvt.tcl -- SLVT swaps on the ECO's worst setup paths
# ==============================================================================

# The LVT, RVT and SLVT versions of an ASAP7 cell differ only in their
# implant layers, so a swap leaves every pin and wire where it was, and the
# routed extraction still holds for every net. After the buffering round of
# run R11e the worst paths missed by 10.4 ps at sign-off, while the design
# had no SLVT cell (the specification allows 25%). Each round takes the
# worst setup path below the target and swaps every combinational LVT cell
# on it to SLVT, until the worst slack reaches the target or the path has
# nothing left to swap. Hold must stay at or above its floor.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

# The closed database carries the LVT and RVT cell views alone.
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {[llength [get_lib_cells */INVx1_ASAP7_75t_SL]] == 0} {
    utl::error FLW 990 "eco_slvt: no SLVT Liberty loaded (ASAP7_USE_VT must name SLVT)"
}
read_spef $::env(RESULTS_DIR)/5_4_routed.spef

set setup_target 15.0
set max_rounds   30

proc worst_setup {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc worst_hold {}  { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }
proc timing_summary {label} {
    puts [format "ECO SLVT %-7s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %6.1f ps" $label \
        [worst_setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst_hold]]
}

timing_summary before
set hold_floor [expr {min([worst_hold], 5.0)}]
set swapped {}
for {set round 0} {$round < $max_rounds && [worst_setup] < $setup_target} {incr round} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                          -slack_max $setup_target -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} continue
            if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
            lappend names [$inst getName]
        }
    }
    if {$names eq {}} break
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
        if {![$inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]]} {
            utl::error FLW 991 "eco_slvt: $name cannot take ${base}_ASAP7_75t_SL"
        }
        lappend swapped [list $name ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL]
    }
    timing_summary "round [expr {$round + 1}]"
}
timing_summary after
report_checks -path_delay max -fields {cap slew fanout} -digits 1
if {[worst_hold] < $hold_floor} {
    utl::error FLW 992 "eco_slvt: hold [format %.1f [worst_hold]] ps, below its floor of $hold_floor ps"
}

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

set record [open $::env(RESULTS_DIR)/eco_changes.csv a]
foreach entry $swapped {
    lassign $entry name from to
    puts $record "resized,$name,$to,from $from by the SLVT round"
}
close $record
utl::info FLW 993 "eco_slvt: [llength $swapped] cells swapped from LVT to SLVT"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
