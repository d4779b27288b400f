# ==============================================================================
#  eco_region.tcl -- late change region before global placement
# ==============================================================================

# A partial blockage, because global placement here ignores padding on
# instances. It scales the target density, so it is set only when the
# target alone would fill the region beyond ECO_REGION_FILL.
set density [expr {100.0 * $::env(ECO_REGION_FILL) / $::env(PLACE_DENSITY)}]
if {$density < 100} {
    create_blockage -region $::env(ECO_REGION) -max_density $density
    utl::info FLW 960 "late change region ($::env(ECO_REGION)) um capped at\
        [format %.1f $density]% of the target density"
} else {
    utl::info FLW 961 "late change region ($::env(ECO_REGION)) um left uncapped\
        at target density $::env(PLACE_DENSITY)"
}

# The error isolation and control register cells join a group over the
# region, so that global placement keeps them together beside their spares.
# Left to connectivity alone, 342 to 654 of their 785 registers and clock
# gates landed in the box from one netlist to the next. spare_cells.tcl
# adds the other cells placed there.
set block [ord::get_db_block]
lassign [lmap value $::env(ECO_REGION) {ord::microns_to_dbu $value}] x1 y1 x2 y2
set region [odb::dbRegion_create $block late_change]
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region late_change]
set members 0
foreach inst [$block getInsts] {
    if {![string match u_err_iso.* [$inst getName]] && ![string match u_csr.* [$inst getName]]} continue
    $group addInst $inst
    incr members
}
if {$members == 0} {
    utl::error FLW 962 "no error isolation or control register cell found for the region"
}
utl::info FLW 963 "$members error isolation and control register cells held in the late change region"
