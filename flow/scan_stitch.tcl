# ==============================================================================
#  scan_stitch.tcl -- 16 scan chains ordered by location
# ==============================================================================
#  Chains 0 to 14 take the clk flops and chain 15 the axi_clk flops. Each clk
#  chain covers one of 15 vertical strips of equal flop count, running north
#  through the strip's west half and back south through its east half, so
#  that it starts and ends near the scan pins on the south edge.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Clock domain of each scan flop
# ------------------------------------------------------------------------------

# The clock port behind a net, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

set domain_flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        utl::error FLW 920 "[$inst getName]: clock from '$root', neither clk nor axi_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domain_flops $root [list $x $y $inst]
}

# ------------------------------------------------------------------------------
#  Chain order
# ------------------------------------------------------------------------------

# North along the west half of a strip, then south along its east half
proc strip_order {flops} {
    set by_x [lsort -integer -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $north $south]
}

set chains {}
set clk_flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last  [expr {($chain + 1) * $count / 15 - 1}]
    lappend chains [strip_order [lrange $clk_flops $first $last]]
}
lappend chains [strip_order [dict get $domain_flops axi_clk]]

# A chain must not end on the first stage of a synchronizer, where the tester
# would sample a flop that is meant to go metastable.
set first_stages {*sync_stage1*}
for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match $first_stages [[lindex $flops $end 2] getName]]} {
        incr end -1
    }
    if {$end < [llength $flops] - 1} {
        set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] \
            [list [lindex $flops $end]]]
        lset chains $chain $flops
    }
}

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 921 "no port $name" }
    return $bterm
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { utl::error FLW 922 "scan chain $chain is empty" }

    set scan_in [port_net $block "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    puts $listing "chain $chain [llength $flops] scan_in\[$chain\]"
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
        puts $listing "  [$inst getName]"
    }

    # The RTL ties scan_out low. The tie cell goes once nothing else reads it.
    set scan_out [port_net $block "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr readers }
        }
        if {$readers == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts $listing "  scan_out\[$chain\]"
}
close $listing

utl::info FLW 923 "scan_stitch: [llength $clk_flops] clk flops in 15 chains,\
    [llength [dict get $domain_flops axi_clk]] axi_clk flops in chain 15"
