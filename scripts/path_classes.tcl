# ==============================================================================
#  path_classes.tcl -- setup endpoints of a database, for triage
# ==============================================================================
#  Run from the project root through ORFS's 'run' target, one corner per
#  session. Without PATHS_SPEF the wires are estimated from placement or,
#  where the database has them, from the global route.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        utl::error FLW 970 "missing file $path"
    }
}

set corner   [setting PATHS_CORNER SS]
set database [setting PATHS_DB]
set sdc      [setting PATHS_SDC]
set spef     [setting PATHS_SPEF]
set limit    [setting PATHS_SLACK_MAX 0]
set out      [setting PATHS_OUT]
set ideal    [setting PATHS_IDEAL_CLOCKS 1]
set repair   [setting PATHS_REPAIR 0]

# ------------------------------------------------------------------------------
#  Libraries, database and parasitics
# ------------------------------------------------------------------------------

set platform_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $platform_lists $corner]} {
    utl::error FLW 971 "unknown corner $corner, expected one of [dict keys $platform_lists]"
}
source $::env(PLATFORM_TCL)
foreach library [concat $::env([dict get $platform_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    need_file $library
    read_liberty $library
}
need_file $database
need_file $sdc
if {$out eq ""} {
    utl::error FLW 972 "PATHS_OUT is not set"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree the clocks are ideal and the port budgets count from the
# clock edge, as the flow times them.
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc
if {!$ideal} {
    set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
    need_file $spef
    read_spef $spef
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL" && [grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
#  Trial repair
# ------------------------------------------------------------------------------

# With PATHS_REPAIR set, the setup repair that the flow makes after the tree
# is tried on the placed database first, with the flow's margin, so that the
# paths left are the ones that repair cannot mend. Nothing is written back.
if {$repair} {
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
    detailed_placement
    estimate_parasitics -placement
    report_design_area
}

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------

proc place_of {pin} {
    set block [ord::get_db_block]
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    set scale [$block getDbUnitsPerMicron]
    return [format "%.1f\t%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc clock_of {path key} {
    set clock [get_property $path $key]
    if {$clock eq "" || $clock eq "NULL"} {
        return "-"
    }
    return [get_name $clock]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
set channel [open $out w]
puts $channel "slack_ps\tstart\tstart_clock\tstart_x\tstart_y\tend\tend_clock\tend_x\tend_y"
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts $channel [join [list [format "%.1f" [get_property $path slack]] \
                             [get_full_name $start] [clock_of $path startpoint_clock] [place_of $start] \
                             [get_full_name $end] [clock_of $path endpoint_clock] [place_of $end]] "\t"]
}
close $channel
report_worst_slack -max
report_tns
utl::info FLW 973 "[llength $paths] endpoints at or under $limit ps written to $out"
