# ==============================================================================
#  spare_cells.tcl -- spare kits for the late change
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Region blockage
# ------------------------------------------------------------------------------

# A cap set by eco_region.tcl is for global placement only. Detailed
# placement takes a partial blockage for a full one and would empty the
# region.
lassign $::env(ECO_REGION) x0 y0 x1 y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
        [$box xMin] == round($x0 * $dbu) && [$box yMin] == round($y0 * $dbu)} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
#  Kit sites
# ------------------------------------------------------------------------------

# Region kits on two rows
set region_kits $::env(SPARE_REGION_KITS)
set columns [expr {($region_kits + 1) / 2}]
set sites {}
for {set kit 0} {$kit < $region_kits} {incr kit} {
    set x [expr {$x0 + ($x1 - $x0) * (2 * ($kit % $columns) + 1) / (2.0 * $columns)}]
    set y [expr {$y0 + ($y1 - $y0) * ($kit / $columns + 1) / 3.0}]
    lappend sites region$kit $x $y
}

# One kit in the middle of each channel, between facing ways of a row
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    lappend ways [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
}
set ways [lsort -integer -index 0 [lsort -integer -index 1 $ways]]
set channel 0
foreach left [lrange $ways 0 end-1] right [lrange $ways 1 end] {
    lassign $left bottom _ west_side top
    lassign $right right_bottom east_side
    if {$right_bottom != $bottom || $east_side - $west_side < 10 * $dbu} continue
    lappend sites channel$channel [expr {($west_side + $east_side) / 2.0 / $dbu}] \
        [expr {($bottom + $top) / 2.0 / $dbu}]
    incr channel
}
if {$channel == 0} {
    utl::error FLW 965 "spare_cells: no channel between ways"
}

# ------------------------------------------------------------------------------
#  Kits
# ------------------------------------------------------------------------------

# Every input is tied low and every output left open. Flops take the core
# clock, so that the tree reaches them now and a routed change needs no new
# clock branch, and stay off the scan chains with SE and SI tied low.
proc add_kit {block site x y clock_net} {
    set db  [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    lassign $::env(SPARE_TIE) tie_master tie_pin

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${site}_tie]
    set tie_net [odb::dbNet_create $block spare_${site}_low]
    [$tie findITerm $tie_pin] connect $tie_net
    set cells [list $tie]

    set count 0
    foreach {master_name number} $::env(SPARE_KIT) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 966 "spare_cells: no master $master_name"
        }
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block $master spare_${site}_$count]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
            incr count
        }
    }

    # In a line centred on the site, for detailed placement to legalize
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {round($x * $dbu) - $width / 2}]
    foreach inst $cells {
        $inst setLocation $left [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    return $count
}

set clock_net [[$block findBTerm clk] getNet]
set spares 0
foreach {site x y} $sites {
    incr spares [add_kit $block $site $x $y $clock_net]
}

# Detailed placement keeps every cell that is not in a region's group out
# of the region, so the region's kits join the group. The region then holds
# the error isolation and control register cells and their spares alone;
# letting the other cells that global placement put there join it as well
# cost 19 ps of setup at placement.
set group [$block findGroup late_change]
if {$group eq "NULL"} {
    utl::error FLW 968 "spare_cells: no late change group"
}
foreach inst [$block getInsts] {
    if {[string match spare_region* [$inst getName]]} {
        $group addInst $inst
    }
}

utl::info FLW 967 "spare_cells: $spares spares in [expr {[llength $sites] / 3}] kits,\
    $region_kits in the region and $channel in the channels"
