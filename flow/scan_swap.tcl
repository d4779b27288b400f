# ==============================================================================
#  scan_swap.tcl -- every plain flop to its scan twin
# ==============================================================================
#  Synthesis maps flops to DFFHQNx1 to x3, whose twins SDFHx1 to x3 add SE and
#  SI. The reset synchronizers keep their asynchronous flops and stay out of
#  the chains. SI is left open here and stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en drives no net"
}

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

set swapped   0
set left_out  {}
set unswapped {}

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    if {[string match {u_rst_sync_core.*} $name] || [string match {u_rst_sync_axi.*} $name]} {
        lappend left_out $name
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        lappend unswapped "$name ($master)"
        continue
    }

    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

utl::info FLW 911 "scan_swap: $swapped flops swapped, [llength $left_out] synchronizer flops left out"
if {[llength $unswapped]} {
    foreach entry [lrange $unswapped 0 19] {
        puts "  no scan twin: $entry"
    }
    utl::error FLW 912 "[llength $unswapped] functional flops have no scan twin"
}
