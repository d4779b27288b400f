# ==============================================================================
#  check_handoff_sdc.tcl -- mode SDC read from its hand-off folder
# ==============================================================================
#  Run by sta with HANDOFF_NETLIST, HANDOFF_SDC and HANDOFF_LIBERTY set.
#  Exits 1 when the SDC fails or names something that matches nothing, and 2
#  when the check cannot run.

proc give_up {message} {
    puts "check_handoff_sdc: $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

# Every warning and error line, in sta's form and in OpenROAD's
proc complaints {log} {
    set found {}
    foreach line [split $log "\n"] {
        if {[regexp {^(Warning|Error)( [0-9]+)?:|\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
            lappend found $line
        }
    }
    return $found
}

proc check {} {
    # Inputs
    set netlist   [file normalize [setting HANDOFF_NETLIST]]
    set sdc       [file normalize [setting HANDOFF_SDC]]
    set libraries [lmap library [setting HANDOFF_LIBERTY] {file normalize $library}]
    foreach path [concat $libraries [list $netlist $sdc]] {
        if {![file isfile $path] || ![file readable $path]} {
            give_up "missing file $path"
        }
    }

    # Libraries
    # The kit's SIMPLE libraries give timing groups on output pins, which
    # sta reports and skips, so their warnings are kept out of the verdict
    # and of the log.
    sta::redirect_string_begin
    set failed [catch {
        foreach library $libraries {
            read_liberty $library
        }
    } message]
    set log [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $log
        give_up "Liberty not read: $message"
    }
    puts "[llength $libraries] Liberty files read"

    # Netlist
    sta::redirect_string_begin
    set failed [catch {
        read_verilog $netlist
        link_design manaus_sf
    } message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        give_up "netlist not linked: $message"
    }
    if {[llength [complaints $log]]} {
        give_up "netlist linked with warnings"
    }

    # Constraints, from an empty folder
    # A path that the SDC gives relative to the project root must not
    # resolve, as it would not where the hand-off set is read.
    set scratch [exec mktemp -d]
    cd $scratch
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    cd /
    file delete -force $scratch
    puts -nonewline $log

    # Verdict
    set misses [complaints $log]
    if {$failed} {
        lappend misses "read_sdc stopped: $message"
    }
    foreach miss $misses {
        puts "FAIL [file tail $sdc]: $miss"
    }
    if {[llength $misses]} {
        exit 1
    }
    puts "PASS [file tail $sdc]: read from [file dirname $sdc] without a warning"
    exit 0
}

# A Tcl error of the check itself must not look like a failed SDC, which
# sta's own exit status on an error would.
if {[catch check message]} {
    give_up "check stopped: $message"
}
