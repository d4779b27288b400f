# ==============================================================================
#  route_repair.tcl -- timing repair on the routed database
# ==============================================================================
#  Run through ORFS's 'run' target by flow.mk between detailed routing and
#  fill. Reads and rewrites 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)

# ------------------------------------------------------------------------------
#  Extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_repair.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_2_route_repair.spef
}

puts "Routed, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 960 "[dict size $changed] nets of new or moved cells routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

if {![design_is_routed]} {
    utl::error FLW 961 "nets left unrouted after repair"
}
file copy -force $results/5_2_route.odb $results/5_2_route_unrepaired.odb
orfs_write_db $results/5_2_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_repair.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_2_route_repair.spef
}
puts "Routed, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
