# ==============================================================================
#  cts_pre.tcl -- wire model, SRAM pins and gates before the tree
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock wire model
# ------------------------------------------------------------------------------

# The tree is routed on M5 and above, with 19 mohm/um. The platform's clock
# estimate of 51 mohm/um would make the builder choose short, slow stages.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

# The builder puts macros on a tree of their own, which arrives well ahead of
# the flops. Each SRAM clock pin is taken off its net here and joined to the
# nearest register leaf of the same tree by cts_post.tcl, so that the macro
# and the registers that read and write it are clocked together.
set ::manaus_sf_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::manaus_sf_macro_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::manaus_sf_macro_clocks] SRAM clock pins held out of the tree"

# ------------------------------------------------------------------------------
#  Clock gates split at the keep-out
# ------------------------------------------------------------------------------

# The builder clusters no tree of fewer than 200 registers, so each gated
# tree is an H-tree over its registers' bounding box with its leaf buffers
# on the branch points, and the gate is moved to the tree's root. Where that
# box takes in the keep-out, the gate and branch points fall inside it and
# are pushed to its edge, tens of um from their registers (run R6). Such a
# gate is cloned, with the gate's three inputs, for each further side of the
# keep-out that holds its registers, so that no tree spans the keep-out.
set block [ord::get_db_block]
if {[llength [$block getBlockages]] != 1} {
    utl::error FLW 945 "expected the keep-out as the one placement blockage"
}
set keepout [[lindex [$block getBlockages] 0] getBBox]
set kx1 [$keepout xMin]
set ky1 [$keepout yMin]
set kx2 [$keepout xMax]
set ky2 [$keepout yMax]

set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue

    # Registers by side of the keep-out
    set sides {}
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {$x < $kx1} {
            dict lappend sides west $iterm
        } elseif {$x > $kx2} {
            dict lappend sides east $iterm
        } elseif {$y < $ky1} {
            dict lappend sides south $iterm
        } else {
            dict lappend sides north $iterm
        }
    }
    if {![llength $xs]} continue
    if {[tcl::mathfunc::max {*}$xs] <= $kx1 || [tcl::mathfunc::min {*}$xs] >= $kx2} continue
    if {[tcl::mathfunc::max {*}$ys] <= $ky1 || [tcl::mathfunc::min {*}$ys] >= $ky2} continue

    # The side with the most registers keeps the gate
    set counts [lmap side [dict keys $sides] {list [llength [dict get $sides $side]] $side}]
    set order [lmap entry [lsort -integer -decreasing -index 0 $counts] {lindex $entry 1}]
    foreach side [lrange $order 1 end] {
        set registers [dict get $sides $side]
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$gated_net getName]_$side"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $clone_net
        }

        # Clone at its registers' centre
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [$iterm getAvgXY] 1}]] / [llength $registers]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [$iterm getAvgXY] 2}]] / [llength $registers]}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
utl::info FLW 946 "$clones clock gates cloned at the keep-out"
detailed_placement
