# ==============================================================================
#  check_place.tcl -- placed database against its SDC, macros and supplies
# ==============================================================================
#  Run through ORFS's 'run' target. CHECK_SDC names the SDC to read. With
#  CHECK_FULL set, the endpoints, macros and supplies are checked as well,
#  once, against the flow SDC that times both modes. Every miss is listed,
#  and any miss ends the run with an error.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set sdc_name [file tail $::env(CHECK_SDC)]
set failures {}

proc verdict {failures sdc_name} {
    foreach failure [lrange $failures 0 99] {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        utl::error FLW 930 "[llength $failures] placement checks failed for $sdc_name"
    }
    utl::info FLW 931 "placement checks passed for $sdc_name"
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# The SDC is read as written, so that a pattern that matches nothing shows
# as the warning that the written-out copy would hide.
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
        lappend failures "sdc: $line"
    }
}

if {![info exists ::env(CHECK_FULL)] || !$::env(CHECK_FULL)} {
    verdict $failures $sdc_name
    exit
}

tee -variable setup_log {check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# An asynchronous input has no input delay but must still be bounded by a
# set_max_delay, which gives it a timed path.
tee -variable input_log {check_setup -verbose -no_input_delay}
foreach line [split $input_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
        lappend failures "check_setup: input $port has neither an input delay nor a bound"
    }
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }

    # Signal pins must sit on M4 tracks for the router to reach them.
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_step != 0} {
            lappend failures "macro: $name pin [[$iterm getMTerm] getName] is off the M4 track grid"
            break
        }
    }
}

set placement_errors [check_placement -verbose]
if {$placement_errors ne "" && $placement_errors != 0} {
    lappend failures "placement: $placement_errors cells are not legally placed"
}

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}

# The platform gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net: $message"
    }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    write_def $::env(CHECK_DEF)
}
verdict $failures $sdc_name
