# ==============================================================================
#  eco_repair.tcl -- sizing, buffering and hold repair of the new logic
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_legal.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The flow's stages bar these cells themselves, and load_design does not.
# Without it the repair of run R11 buffered with HB1xp67, which took 117 ps
# for 11.7 fF once routed.
set_dont_use $::env(DONT_USE_CELLS)

# The ECO's nets carry placement estimates, and every other net the closed
# design's extraction.
read_spef $::env(RESULTS_DIR)/eco_3_parasitics.spef

set block [ord::get_db_block]

proc read_names {path} {
    set names [dict create]
    set stream [open $path r]
    while {[gets $stream line] >= 0} {
        if {$line ne ""} { dict set names $line 1 }
    }
    close $stream
    return $names
}

proc timing_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO repair %-7s setup WNS %7.1f ps  hold WNS %6.1f ps" $label $setup $hold]
}

# ------------------------------------------------------------------------------
#  Unchanged cells and nets
# ------------------------------------------------------------------------------

set new_names [dict create]
set stream [open $::env(RESULTS_DIR)/eco_2_changes.csv r]
while {[gets $stream line] >= 0} {
    lassign [split $line ,] change name
    if {$change eq "added"} { dict set new_names $name 1 }
}
close $stream

set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# An unchanged cell may change its threshold voltage, which keeps its
# footprint, or its size, when a new load needs a stronger driver. A cell
# that changed size is legalized with the new cells, and the frozen check
# lists it if it moved.
proc base_name {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

# The repair may buffer and size the ECO's nets and cells alone. Pin swaps
# and clones would connect new pins to unchanged nets, which dont_touch
# forbids.
set eco_nets [read_names $::env(RESULTS_DIR)/eco_2_nets.txt]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $eco_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# ------------------------------------------------------------------------------
#  Slew, capacitance and setup
# ------------------------------------------------------------------------------

# Slew and capacitance are repaired with margins, since the estimates of the
# ECO's nets run short of their routes. Without them the route of run R11
# started from -9.3 ps, with a new AOI21x1 driving 17.5 fF at 235 ps, and
# with them from +10.2 ps.
timing_summary before
repair_design -slew_margin 30 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
timing_summary setup
report_checks -path_delay max -fields {cap slew} -digits 1

# ------------------------------------------------------------------------------
#  Hold
# ------------------------------------------------------------------------------

# Hold buffers may also go on unchanged signal nets, since the new flops on
# the register tree's leaves clock its other flops later (run R10: -24.4 ps
# at FF on scan inputs of u_err_iso flops).
foreach net $held_nets {
    if {[$net getSigType] ne "CLOCK"} { $net setDoNotTouch 0 }
}
repair_timing -hold -hold_margin 8 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
timing_summary hold

foreach net $held_nets { $net setDoNotTouch 0 }

# ------------------------------------------------------------------------------
#  Legalize the new cells alone
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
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

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement -verbose

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------

# New cells carry the master that the repair gave them. The repair's own
# cells, with the nets that they split, and the unchanged cells that took
# another threshold voltage join the record.
set stream [open $::env(RESULTS_DIR)/eco_2_changes.csv r]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set record [open $::env(RESULTS_DIR)/eco_changes.csv w]
foreach line $lines {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "added"} {
        lset fields 2 [[[$block findInst [lindex $fields 1]] getMaster] getName]
        set line [join $fields ,]
    }
    puts $record $line
}

set moved 0
set added 0
set sized 0
set swapped 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ECO_FILL_* $name] || [dict exists $new_names $name]} continue
    if {[dict exists $locations $name]} {
        set new_size [expr {[base_name $master] ne [base_name [dict get $masters $name]]}]
        if {[$inst getLocation] ne [dict get $locations $name]} {
            puts $record "moved,$name,$master,from [dict get $locations $name] to [$inst getLocation]"
            incr moved
        }
        if {$master ne [dict get $masters $name]} {
            puts $record "resized,$name,$master,from [dict get $masters $name] by the repair"
            incr [expr {$new_size ? "sized" : "swapped"}]
        }
        if {$new_size} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
        continue
    }
    puts $record "added,$name,$master,added by the repair"
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
close $record

set nets [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys [dict merge $eco_nets $touched]]] {
    if {[$block findNet $name] ne "NULL"} { puts $nets $name }
}
close $nets

utl::info FLW 962 "eco_repair: $added cells added, $sized unchanged cells sized, $swapped swapped to another threshold voltage, $moved moved"

orfs_write_db $::env(RESULTS_DIR)/eco_3_place.odb
