# ==============================================================================
#  cts_pre.tcl -- clock wire model and SRAM clock pins before the tree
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
