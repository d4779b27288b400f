# ==============================================================================
#  worst_paths.tcl -- worst setup and hold paths with their places
# ==============================================================================
#  Run from the project root through ORFS's 'run' target, one mode and
#  corner per session, as checks.mk does.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        utl::error FLW 960 "missing file $path"
    }
}

set mode      [setting PATHS_MODE func]
set corner    [setting PATHS_CORNER SS]
set check     [setting PATHS_CHECK max]
set count     [setting PATHS_COUNT 5]
set database  [setting PATHS_DB]
set spef      [setting PATHS_SPEF]
set floorplan [setting PATHS_FLOORPLAN]
set sdc       [setting PATHS_SDC constraints/manaus_sf_$mode.sdc]

# Slack is read in the SDC's units, ps.

# ------------------------------------------------------------------------------
#  Libraries, database and parasitics
# ------------------------------------------------------------------------------

set platform_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $platform_lists $corner]} {
    utl::error FLW 961 "unknown corner $corner, expected one of [dict keys $platform_lists]"
}
source $::env(PLATFORM_TCL)
foreach library [concat $::env([dict get $platform_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    need_file $library
    read_liberty $library
}

need_file $database
need_file $spef
need_file $sdc
need_file $floorplan
read_db $database
read_spef $spef

# The SDC counts its port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Floorplan zones
# ------------------------------------------------------------------------------

# The zones are those of the plan: the west zone, the macro field with its
# channels and the spine between the rows, and the east strip.
set channel [open $floorplan]
set plan [string map {" " "" "\n" ""} [read $channel]]
close $channel
set channels {}
regexp {"field":\[([0-9.]+),([0-9.]+)\]} $plan - field_x1 field_x2
regexp {"keepout":\[([0-9.]+),([0-9.]+),([0-9.]+),([0-9.]+)\]} $plan - kx1 ky1 kx2 ky2
if {[regexp {"channels":\[(.*?)\]\]} $plan - channel_text]} {
    set channels [regexp -all -inline {[0-9.]+} $channel_text]
}
if {![info exists field_x1] || ![info exists kx1] || [llength $channels] != 32} {
    utl::error FLW 962 "floorplan file $floorplan lacks the field, keep-out or channels"
}

proc zone {x y} {
    global field_x1 field_x2 kx1 ky1 kx2 ky2 channels
    if {$x < $field_x1} { return "west zone" }
    if {$x > $field_x2} { return "east strip" }
    foreach {x1 y1 x2 y2} $channels {
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set row [expr {$y1 < 60 ? "south" : "north"}]
            return "channel [expr {int(($x1 - $field_x1) / 54.338)}] $row"
        }
    }
    if {$x > $kx1 - 5 && $x < $kx2 + 5 && $y > $ky1 - 5 && $y < $ky2 + 5} { return "beside keep-out" }
    return "spine"
}

proc place_of {pin} {
    if {[$pin is_top_level_port]} {
        set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [$term getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [list $x $y [zone $x $y]]
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 \
               -sort_by_slack]
if {[llength $paths] == 0} {
    utl::error FLW 963 "no $check paths found in $mode at $corner"
}
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend rows [list $slack [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

puts ""
puts "Worst $check paths, mode $mode, corner $corner, [file tail $database] with [file tail $spef]"
puts [format "%9s  %-58s %-22s %-58s %s" "Slack ps" Startpoint "Start at (um)" Endpoint "End at (um)"]
foreach row $rows {
    lassign $row slack start start_place end end_place
    lassign $start_place sx sy szone
    lassign $end_place ex ey ezone
    puts [format "%9.1f  %-58s %-22s %-58s %s" $slack $start \
              [format "%.0f,%.0f %s" $sx $sy $szone] $end [format "%.0f,%.0f %s" $ex $ey $ezone]]
}
utl::info FLW 964 "[llength $rows] worst $check paths reported in $mode at $corner"
