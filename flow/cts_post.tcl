# ==============================================================================
#  cts_post.tcl -- port buffers, SRAM branches, axi_clk balance, repair
# ==============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc manaus_sf_arrival {pin_name} {
    # Mean of early and late clock arrival at the slow corner, in ps
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    sta::worst_slack_cmd max
    set found  [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $found {
        return [expr {[dict get $corners [lindex [dict keys $corners] 0]] * 1e12}]
    }
    return -1
}

proc manaus_sf_slow_mean {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means [lindex [dict keys $means] 0]] * 1e12}]
}

proc manaus_sf_buffer {name master_name driver_net load_net x y} {
    # A clock buffer from driver_net to load_net, placed at x y for the
    # legalizer to settle
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $load_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------------------------
#  Clock port buffers
# ------------------------------------------------------------------------------

# The builder roots the gates' tree in the spine, about 130 um from the clk
# pin, and leaves that wire to the port's driving cell (run R6: 84 ps at TT
# on the root buffer's input after routing). A buffer at the pin drives one
# buffer for each of the port's loads, halfway to a far load and beside the
# pin for a near one, so that the gates' tree and the register tree each
# gain one stage and keep the builder's balance.
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {[$pin_box yMax] + 3000}]
set root_loads [lmap iterm [$port_net getITerms] {expr {$iterm}}]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
manaus_sf_buffer clkbuf_port BUFx24_ASAP7_75t_L $port_net $root_net $px $py
set branch 0
foreach iterm $root_loads {
    lassign [$iterm getAvgXY] found x y
    set branch_net [odb::dbNet_create $block clknet_port_$branch]
    $branch_net setSigType CLOCK
    $iterm connect $branch_net
    if {abs($x - $px) + abs($y - $py) > [ord::microns_to_dbu 60]} {
        manaus_sf_buffer clkbuf_port_$branch BUFx24_ASAP7_75t_L $root_net $branch_net \
            [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
    } else {
        manaus_sf_buffer clkbuf_port_$branch BUFx24_ASAP7_75t_L $root_net $branch_net $px $py
    }
    incr branch
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM clock branches
# ------------------------------------------------------------------------------

# Every way register sits behind a clock gate, so no free leaf of the tree
# reaches the east macros. Each SRAM clock pin is driven instead by a short
# chain of buffers that starts on the clock input of the nearest clock gate
# and is lengthened until the SRAM is clocked a little ahead of the
# registers of its own unit. The lead helps stage R, which reads the SRAM
# and decodes in one cycle, at the cost of stage I, which has more slack.
set sram_lead_ps 40

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set register_pins [dict get $registers clk]

foreach entry $::manaus_sf_macro_clocks {
    lassign $entry inst_name pin_name net_name
    set sram  [$block findInst $inst_name]
    set iterm [$sram findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y

    # Clock gate nearest to the pin, on the ungated tree
    set source NULL
    set best -1
    foreach inst [$block getInsts] {
        if {![string match {ICG*} [[$inst getMaster] getName]]} continue
        set clock_in [$inst findITerm CLK]
        if {[$clock_in getNet] eq "NULL"} continue
        lassign [$clock_in getAvgXY] found gx gy
        set dist [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best < 0 || $dist < $best} {
            set best $dist
            set source [$clock_in getNet]
        }
    }
    if {$source eq "NULL"} {
        utl::error FLW 941 "no clock gate found to drive $inst_name/$pin_name"
    }

    # Target: the mean arrival of the unit's own registers, less the lead
    regsub {u_ram\.u_macro$} $inst_name {} unit
    set sum 0.0
    set count 0
    dict for {pin corners} $register_pins {
        if {![string match "${unit}*" [get_full_name [$pin instance]]]} continue
        set sum [expr {$sum + [lindex [dict values $corners] 0] * 1e12}]
        incr count
    }
    set target [expr {$sum / $count - $sram_lead_ps}]

    # Chain from the gate's clock input, one buffer at a time
    set tag [string map {. _ [ _ ] _ \\ {}} $inst_name]_$pin_name
    set load_net [odb::dbNet_create $block clknet_sram_${tag}_0]
    $load_net setSigType CLOCK
    $iterm connect $load_net
    manaus_sf_buffer clkbuf_sram_${tag}_0 BUFx12_ASAP7_75t_L $source $load_net \
        [expr {$x - 2000}] $y
    set stages 1
    estimate_parasitics -placement
    while {[manaus_sf_arrival $inst_name/$pin_name] < $target - 10 && $stages < 10} {
        set next_net [odb::dbNet_create $block clknet_sram_${tag}_$stages]
        $next_net setSigType CLOCK
        $iterm connect $next_net
        manaus_sf_buffer clkbuf_sram_${tag}_$stages BUFx12_ASAP7_75t_L $load_net $next_net \
            [expr {$x - 2000}] $y
        set load_net $next_net
        incr stages
        estimate_parasitics -placement
    }
    utl::info FLW 942 [format "%s/%s: %d buffers, clock at %.0f ps, its registers' mean %.0f ps" \
        $inst_name $pin_name $stages [manaus_sf_arrival $inst_name/$pin_name] \
        [expr {$target + $sram_lead_ps}]]
}

# ------------------------------------------------------------------------------
#  axi_clk balance
# ------------------------------------------------------------------------------

# axi_clk is divided from clk outside the block and timed with it, so its
# tree must end at clk's mean insertion delay. Its own tree is far shorter,
# so buffers of the kind that the builder uses for delay are put in front of
# its root until the means agree within half a buffer.
set port_net [[$block findBTerm axi_clk] getNet]
set root_loads [lmap iterm [$port_net getITerms] {expr {$iterm}}]
lassign [[lindex $root_loads 0] getAvgXY] found x y
set clk_mean [manaus_sf_slow_mean clk]
set stages 0
set driver_net $port_net
set tree_net [odb::dbNet_create $block clknet_axi_delay]
$tree_net setSigType CLOCK
foreach iterm $root_loads {
    $iterm connect $tree_net
}
manaus_sf_buffer delaybuf_axi_0 BUFx24_ASAP7_75t_L $port_net $tree_net $x $y
incr stages
estimate_parasitics -placement
while {[manaus_sf_slow_mean axi_clk] < $clk_mean - 15 && $stages < 20} {
    set inst [$block findInst delaybuf_axi_[expr {$stages - 1}]]
    set input_net [odb::dbNet_create $block clknet_axi_delay_$stages]
    $input_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    manaus_sf_buffer delaybuf_axi_$stages BUFx24_ASAP7_75t_L $port_net $input_net $x $y
    incr stages
    estimate_parasitics -placement
}
utl::info FLW 943 [format "axi_clk: %d delay buffers, mean %.0f ps against clk's %.0f ps" \
    $stages [manaus_sf_slow_mean axi_clk] $clk_mean]

global_connect

# ------------------------------------------------------------------------------
#  Port budgets against the built tree
# ------------------------------------------------------------------------------

# The SDC is read again now that clock arrivals exist, so that every port
# budget counts from the mean arrival of its clock at the registers.
set ::clock_tree_built 1
source $::env(MANAUS_SF_FLOW_SDC)

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
