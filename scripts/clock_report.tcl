# ==============================================================================
#  clock_report.tcl -- clock insertion, balance and port register offsets
# ==============================================================================
#  Run from the project root through ORFS's 'run' target, one mode and
#  corner per session, as clock.mk does.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        utl::error FLW 950 "missing file $path"
    }
}

set mode     [setting CLOCK_MODE func]
set corner   [setting CLOCK_CORNER SS]
set database [setting CLOCK_DB]
set spef     [setting CLOCK_SPEF]
set sdc      [setting CLOCK_SDC constraints/manaus_sf_$mode.sdc]
set clocks   {clk axi_clk}

# ------------------------------------------------------------------------------
#  Libraries, database and parasitics
# ------------------------------------------------------------------------------

# The SRAM views are typical only and are read at every corner.
set platform_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $platform_lists $corner]} {
    utl::error FLW 951 "unknown corner $corner, expected one of [dict keys $platform_lists]"
}
source $::env(PLATFORM_TCL)
foreach library [concat $::env([dict get $platform_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    need_file $library
    read_liberty $library
}

need_file $database
need_file $sdc
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

if {$spef ne ""} {
    need_file $spef
    read_spef $spef
    set parasitics [file tail $spef]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# The SDC counts its port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# With scan_en held at 1, OpenSTA drops the rising arc of every clock gate,
# so 6,362 registers behind the 108 gates would have no arrival. The gates
# are open in shift mode and the tree is the same in both modes, so the
# constant is taken off for the arrivals. Timing of this mode is read by
# sign-off, not here.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
#  Arrivals
# ------------------------------------------------------------------------------

# A pin's arrival is taken midway between its early and late rising arrival,
# which cancels the early and late derates. A pin that the rising edge does
# not reach has no finite arrival, so it is left out of the figures and
# counted as a miss.
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {abs($early) > 1e9 || abs($late) > 1e9} continue
        dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc spread {times} {
    set values [dict values $times]
    if {![llength $values]} {
        return {- - - -}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

set verdicts {}
set srams [get_cells -filter "is_memory == 1"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]

foreach clock $clocks {
    if {[all_registers -cells -fall_clock $clock -edge_triggered] ne ""} {
        utl::error FLW 952 "$clock has falling-edge registers, which this report does not measure"
    }
    set registers [get_cells [all_registers -cells -rise_clock $clock -edge_triggered] \
                       -filter "is_memory != 1"]
    set register_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
    set register_times($clock) [arrivals $register_pins]
    if {![dict size $register_times($clock)]} {
        utl::error FLW 953 "$clock has no propagated arrival at any register"
    }
    set unreached [expr {[llength $register_pins] - [dict size $register_times($clock)]}]
    if {$unreached} {
        lappend verdicts [list 0 "$clock reaches $unreached of [llength $register_pins] registers without a rising arrival"]
    }

    set sram_pins {}
    foreach pin $sram_inputs {
        foreach reaching [get_property $pin clocks] {
            if {[get_name $reaching] eq $clock} { lappend sram_pins $pin }
        }
    }
    set sram_times($clock) [arrivals $sram_pins]
    set unreached [expr {[llength $sram_pins] - [dict size $sram_times($clock)]}]
    if {$unreached} {
        lappend verdicts [list 0 "$clock reaches $unreached of [llength $sram_pins] SRAM clock pins without a rising arrival"]
    }
    set mean($clock) [lindex [spread $register_times($clock)] 1]
    set period($clock) [get_property [get_clocks $clock] period]
}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# Before the tree is built, the clock port drives flops and gates directly.
# Once built, it drives only the root buffer or inverter.
set block [ord::get_db_block]
foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 954 "$clock has no source port in the database"
        }
        set root [get_nets [[$bterm getNet] getName]]
        foreach pin [get_pins -of_objects $root -filter "direction == input"] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                utl::error FLW 955 "no clock tree: $clock port drives [get_full_name $pin] directly"
            }
        }
    }
}

# ------------------------------------------------------------------------------
#  Registers on port paths
# ------------------------------------------------------------------------------

# Only constrained paths count, so false paths and inputs held by case
# analysis drop out. A reset input bounded by set_max_delay has no launching
# clock and is left out, because its bound ignores clock latency. In shift
# mode scan_en is held at 1 by the SDC, but its constant was taken off above
# for the arrivals, so it is left out here by name: otherwise all 7,137 scan
# registers on clk counted as port registers through their SE pins (run R3).
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {$mode eq "shift" && [get_name $port] eq "scan_en"} continue
    lappend inputs $port
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL}} continue
    set clock [get_name $capture]
    set pin [get_full_name [get_property $path endpoint_clock_pin]]
    set endpoint [get_full_name [get_property $path endpoint]]

    # An input that runs straight to an output ends at a port, whose clock
    # pin is the output delay's reference register.
    set same_cell [expr {[string range $pin 0 [string last / $pin]] eq
                         [string range $endpoint 0 [string last / $endpoint]]}]
    if {$same_cell && $clock in $clocks && [dict exists $register_times($clock) $pin]} {
        dict set port_registers $pin [list $clock input]
    }
}

foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] != 1} continue
    set paths [find_timing_paths -from $pin -to [all_outputs] -path_delay max]
    if {![llength $paths]} continue
    set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
    set name  [get_full_name $pin]
    if {$clock in $clocks && [dict exists $register_times($clock) $name]} {
        set side [expr {[dict exists $port_registers $name] ? "both" : "output"}]
        dict set port_registers $name [list $clock $side]
    }
}

set offsets {}
dict for {pin entry} $port_registers {
    lassign $entry clock side
    set offset [expr {[dict get $register_times($clock) $pin] - $mean($clock)}]
    lappend offsets [list [expr {abs($offset)}] $pin $clock $side $offset]
}
set offsets [lsort -real -decreasing -index 0 $offsets]

set listing [file join [setting REPORTS_DIR .] clock_${mode}_${corner}_ports.txt]
set channel [open $listing w]
foreach entry $offsets {
    lassign $entry - pin clock side offset
    puts $channel [format "%-8s %-7s %8.1f  %s" $clock $side $offset $pin]
}
close $channel

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

puts ""
puts "Clock report, mode $mode, corner $corner"
puts "Database [file tail $database], parasitics $parasitics, SDC [file tail $sdc]"
puts ""
puts [format "%-8s %-10s %6s %8s %8s %8s %8s" Clock Sinks Pins Min Mean Max Skew]
foreach clock $clocks {
    foreach {kind times} [list registers $register_times($clock) SRAM $sram_times($clock)] {
        set figures [lmap value [spread $times] {
            expr {$value eq "-" ? "-" : [format %.1f $value]}
        }]
        puts [format "%-8s %-10s %6d %8s %8s %8s %8s" $clock $kind [dict size $times] {*}$figures]
    }
}
puts ""
puts [format "%-8s %-10s %6s %8s %8s  %s" Clock "Port regs" Count Limit Worst Register]

foreach clock $clocks {
    set limit [setting CLOCK_PORT_LIMIT_PS [expr {min(0.05 * $period($clock), 30.0)}]]
    set count 0
    set worst {}
    foreach entry $offsets {
        if {[lindex $entry 2] ne $clock} continue
        incr count
        if {$worst eq ""} { set worst $entry }
    }
    if {$worst eq ""} {
        puts [format "%-8s %-10s %6d %8.1f %8s" $clock "" 0 $limit -]
        lappend verdicts [list 0 "port registers $clock: none found on a timed port path"]
        continue
    }
    lassign $worst - pin - side offset

    # The specification's port budgets, counted from the mean arrival, are
    # those of the functional interfaces. In shift mode the scan ports and
    # the held functional ports have the SDC's 2,000 ps of a 10 ns cycle,
    # which sign-off times on the built tree, so the offsets are listed
    # without a limit.
    if {$mode eq "shift"} {
        puts [format "%-8s %-10s %6d %8s %8.1f  %s (%s)" $clock "" $count none $offset $pin $side]
        continue
    }
    puts [format "%-8s %-10s %6d %8.1f %8.1f  %s (%s)" $clock "" $count $limit $offset $pin $side]
    lappend verdicts [list [expr {abs($offset) <= $limit}] \
        [format "port registers %s within %.1f ps of the mean, worst %.1f ps at %s" \
             $clock $limit $offset $pin]]
}
puts "Every port register is listed in $listing"

# No separate tolerance is set for the balance, so the port register limit
# of clk applies.
set difference [expr {$mean(axi_clk) - $mean(clk)}]
set balance [setting CLOCK_BALANCE_PS [expr {min(0.05 * $period(clk), 30.0)}]]
puts ""
puts [format "axi_clk mean - clk mean %8.1f ps" $difference]
lappend verdicts [list [expr {abs($difference) <= $balance}] \
    [format "axi_clk mean within %.1f ps of clk mean, %.1f ps" $balance $difference]]

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

puts ""
set failures {}
foreach verdict $verdicts {
    lassign $verdict passed text
    puts "[expr {$passed ? "PASS" : "FAIL"}] $mode $corner $text"
    if {!$passed} { lappend failures $text }
}
if {[llength $failures]} {
    utl::error FLW 956 "[llength $failures] clock targets missed in $mode at $corner"
}
utl::info FLW 957 "clock targets met in $mode at $corner"
