# ==============================================================================
#  route_pre.tcl -- the kit's tip rules on M2 and M3, given to the detailed router
# ==============================================================================
#  Sourced before detailed routing (PRE_DETAIL_ROUTE_TCL), here and in the
#  ECO's routes.
#
#  The kit's design rule manual (M1-M3 design rules) sorts the edges of M2
#  and M3 by length: an edge of 36 nm or less is a tip, and a tip wants 25 nm
#  to a side (S.2), 27 or 31 nm to another tip (S.3 to S.5). The technology
#  LEF gives the router an end-of-line rule of 18 nm for edges under 25 nm,
#  so the router may leave a tip 18 nm from a side. Here the end-of-line rule
#  of M2 and M3 covers edges up to 36 nm and asks 25 nm; the end-to-end
#  spacing stays 31 nm.
#
#  The router checks end-of-line rules on its own shapes only, not on the
#  supply grid's. Each stack from the M2 rails to the M9 straps has an M3 pad
#  142 nm wide and 34 nm tall, whose 34 nm edges are tips, and the router put
#  signal wires 18 to 24 nm beside them. The manual also asks 40 nm along
#  the track between any two facing edges on M4 to M7 (S.2, "regardless of
#  the edge lengths"), where the router keeps an end 24 nm (M4, M5), 32 nm
#  (M6) or 30 nm (M7) from a pad wider than its end-of-line width. Each of
#  the grid's via pads on M3 to M7 therefore gets a routing obstruction
#  beyond its edges, so that a wire at the router's spacing from the
#  obstruction keeps the manual's from the pad:
#    M3  13 nm beside the tips (31 nm in all), 7 nm beyond the long edges (25)
#    M4  16 nm along the track (40 nm in all)     M6   8 nm along the track
#    M5  16 nm along the track                    M7  10 nm along the track
#  route_post.tcl takes the obstructions out again after the route, so that
#  the database and its GDS hold none of them.
#
#  The PLRU store's M4 supply pins are 96 nm tall in the kit's LEF, and the
#  grid's stacks onto them have M4 pads as tall as the pin. The manual
#  forbids an M4 height that is an even multiple of the 24 nm minimum
#  (M4-M5 design rules, W.3), so before the route each supply via whose M4
#  or M6 pad is such a multiple gets a copy with that pad one minimum width
#  lower (96 nm to 72 nm), centred on the same line; its cuts keep 24 nm of
#  enclosure. The pad still lies on the pin.
# ==============================================================================

namespace eval route_pre {
    variable tip_length 37      ;# nm: end-of-line rule for edges shorter than this
    variable tip_space  25      ;# nm: tip to side (S.2)
    # layer: nm of obstruction beyond a pad's edges in x and in y
    variable pad_margin {M3 {13 7} M4 {16 0} M5 {0 16} M6 {8 0} M7 {0 10}}

    # Supply vias whose M4 or M6 pad height is an even multiple of the
    # layer's minimum width get a copy with the pad one minimum lower.
    proc trim_pads {block} {
        set minimum {M4 24 M6 32}
        set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
        set copies [dict create]
        foreach via [$block getVias] {
            set trim {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || ![dict exists $minimum [$layer getName]]} { continue }
                set unit [expr {round([dict get $minimum [$layer getName]] * $scale)}]
                set height [expr {[$shape yMax] - [$shape yMin]}]
                if {$height >= 4 * $unit && $height % (2 * $unit) == 0} { lappend trim [$layer getName] }
            }
            if {[llength $trim] == 0} { continue }
            set copy [odb::dbVia_create $block "[$via getName]_trimmed"]
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set y0 [$shape yMin]; set y1 [$shape yMax]
                if {[$layer getName] in $trim} {
                    set unit [expr {round([dict get $minimum [$layer getName]] * $scale)}]
                    set y0 [expr {$y0 + $unit / 2}]; set y1 [expr {$y1 - $unit / 2}]
                }
                odb::dbBox_create $copy $layer [$shape xMin] $y0 [$shape xMax] $y1
            }
            dict set copies $via $copy
        }
        set count 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} { continue }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] || ![dict exists $copies [$box getBlockVia]]} { continue }
                    set via [$box getBlockVia]
                    set xs {}; set ys {}
                    foreach shape [$via getBoxes] {
                        lappend xs [$shape xMin]; lappend ys [$shape yMin]
                    }
                    set x [expr {[$box xMin] - [tcl::mathfunc::min {*}$xs]}]
                    set y [expr {[$box yMin] - [tcl::mathfunc::min {*}$ys]}]
                    odb::dbSBox_create $swire [dict get $copies $via] $x $y [$box getWireShapeType]
                    odb::dbSBox_destroy $box
                    incr count
                }
            }
        }
        dict for {via copy} $copies {
            puts "route_pre: [$via getName] replaced by [$copy getName] at its places"
        }
        puts "route_pre: $count supply vias with trimmed pads"
    }

    proc run {} {
        variable tip_length
        variable tip_space
        variable pad_margin
        set tech  [ord::get_db_tech]
        set block [ord::get_db_block]
        set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]   ;# database units per nm

        foreach name {M2 M3} {
            set layer [$tech findLayer $name]
            set rules [$layer getTechLayerSpacingEolRules]
            if {[llength $rules] == 0} {
                error "route_pre: $name has no end-of-line rule to raise"
            }
            foreach rule $rules {
                $rule setEolWidth [expr {round($tip_length * $scale)}]
                $rule setEolSpace [expr {round($tip_space * $scale)}]
                puts "route_pre: $name end-of-line rule: edges under [$rule getEolWidth] dbu keep [$rule getEolSpace] dbu, end to end [$rule getEndToEndSpace] dbu"
            }
        }

        trim_pads $block

        # Pads of the supply grid's vias, one obstruction for each place
        set done [dict create]
        set count [dict create]
        set ::route_pre_obstructions {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} { continue }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} { continue }
                    set via [$box getBlockVia]
                    set shapes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
                    # the via's boxes are drawn around its origin; the placed
                    # box is their union moved to the via's place
                    set xs {}; set ys {}
                    foreach shape $shapes {
                        lappend xs [$shape xMin] [$shape xMax]
                        lappend ys [$shape yMin] [$shape yMax]
                    }
                    set dx [expr {[$box xMin] - [tcl::mathfunc::min {*}$xs]}]
                    set dy [expr {[$box yMin] - [tcl::mathfunc::min {*}$ys]}]
                    foreach shape $shapes {
                        set layer [$shape getTechLayer]
                        if {$layer eq "NULL" || ![dict exists $pad_margin [$layer getName]]} { continue }
                        lassign [dict get $pad_margin [$layer getName]] mx my
                        set x0 [expr {[$shape xMin] + $dx - round($mx * $scale)}]
                        set y0 [expr {[$shape yMin] + $dy - round($my * $scale)}]
                        set x1 [expr {[$shape xMax] + $dx + round($mx * $scale)}]
                        set y1 [expr {[$shape yMax] + $dy + round($my * $scale)}]
                        set key "[$layer getName] $x0 $y0 $x1 $y1"
                        if {[dict exists $done $key]} { continue }
                        dict set done $key 1
                        lappend ::route_pre_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                        dict incr count [$layer getName]
                    }
                }
            }
        }
        puts "route_pre: obstructions around the supply grid's via pads: $count"
    }
}

route_pre::run
