# ==============================================================================
#  grade_cts_post.tcl -- registers off trunk nets, then cts_post.tcl
# ==============================================================================

# ------------------------------------------------------------------------------
#  Registers on trunk nets
# ------------------------------------------------------------------------------
# The builder can hang a register on a net that also drives leaf buffers,
# at the end of a trunk wire of 100 um or more, where the clock pin's slew
# exceeds 60 ps at TT after routing. Each such register is moved to the
# leaf of the nearest buffer on that net, before the repairs in cts_post.tcl
# see its arrival.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend buffers $inst
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend registers $iterm
        }
    }
    if {![llength $buffers] || ![llength $registers]} continue

    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set best -1
        foreach buffer $buffers {
            lassign [[$buffer findITerm Y] getAvgXY] found bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set leaf [[$buffer findITerm Y] getNet]
            }
        }
        $iterm disconnect
        $iterm connect $leaf
        utl::info FLW 995 "grade_cts_post: [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName], [format %.1f [ord::dbu_to_microns $best]] um from its buffer"
        incr moved
    }
}
utl::info FLW 996 "grade_cts_post: $moved registers moved from trunk nets to leaves"

source [file join [file dirname [info script]] cts_post.tcl]
