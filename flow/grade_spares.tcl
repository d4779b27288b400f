# ==============================================================================
#  grade_spares.tcl -- spare kits of the grade after global placement
# ==============================================================================
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Keep-out ring
# ------------------------------------------------------------------------------

set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $::env(KEEPOUT_RING_DENSITY)} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 4} {
    utl::error FLW 981 "grade_spares: $removed keep-out ring blockages found, 4 expected"
}

# ------------------------------------------------------------------------------
#  Kits
# ------------------------------------------------------------------------------

# The kits are manaus_sf's, at the same sites. spare_cells.tcl adds the
# region's kits to the late change group, which the grade does not fence,
# so the group is made for it and taken away again, leaving the kits as
# ordinary placed cells.
lassign [lmap value $::env(ECO_REGION) {ord::microns_to_dbu $value}] left bottom right top
set late_region [odb::dbRegion_create $block late_change]
odb::dbBox_create $late_region $left $bottom $right $top
set late_group [odb::dbGroup_create $late_region late_change]

source [file join [file dirname [info script]] spare_cells.tcl]

odb::dbGroup_destroy $late_group
odb::dbRegion_destroy $late_region
if {[$block findGroup late_change] ne "NULL" || [$block findRegion late_change] ne "NULL"} {
    utl::error FLW 982 "grade_spares: the late change group is still in the block"
}

# ------------------------------------------------------------------------------
#  SLVT masters
# ------------------------------------------------------------------------------

# The stages from the tree on read the SLVT Liberty views, and a Liberty cell
# whose master is not in the database when it is loaded is marked dont_use.
# Placement itself reads no SLVT view, so it places no SLVT cell.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
