# ==============================================================================
#  manaus_sf_1g2_func.sdc -- functional mode of the 1.2 GHz grade
# ==============================================================================
#  Units are ps and fF. Sourced by manaus_sf_1g2_flow.sdc with
#  ::manaus_sf_scan_free set, which leaves scan_en free for the flow.

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

set clk_period   833
set axi_period   [expr {2 * $clk_period}]
set shift_period 10000

create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is divided by two from clk outside the block, with its rising edges
# on every other clk rising edge. Both clocks are timed together.
create_clock -name axi_clk -period $axi_period -waveform [list 0 $clk_period] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

if {![info exists ::manaus_sf_scan_free] || !$::manaus_sf_scan_free} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# The common file lies beside this one, in the project and in the hand-off set.
source [file join [file dirname [info script]] manaus_sf_common.sdc]
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------

# Each budget is a share of its clock's period, rounded up to 0.1 ps so that
# the delay is never under the share.
proc port_budget {percent period} {
    return [expr {ceil($percent * $period / 10.0) / 10.0}]
}

set request_in_delay  [port_budget 40.1 $clk_period]
set request_out_delay [port_budget 44.9 $clk_period]
set mesh_delay        [port_budget 50.2 $clk_period]
set axi_delay         [port_budget 48.1 $axi_period]

# ------------------------------------------------------------------------------
#  clk: home agent, west edge
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

set request_in  [get_ports {req_valid req_data[*]}]
set request_out [get_ports req_ready]
set response    [get_ports {resp_valid resp_data[*]}]

set_input_delay  {*}$core_outside -max $request_in_delay  $request_in
set_input_delay  {*}$core_outside -min 0                  $request_in
set_output_delay {*}$core_outside -max $request_out_delay $request_out
set_output_delay {*}$core_outside -min 0                  $request_out
set_output_delay {*}$core_outside -max $request_out_delay $response
set_output_delay {*}$core_outside -min 0                  $response

# ------------------------------------------------------------------------------
#  clk: mesh stop, north edge
# ------------------------------------------------------------------------------

set mesh_in  [get_ports {binv_credit bcmp_valid bcmp_data[*]}]
set mesh_out [get_ports {binv_valid binv_data[*]}]

set_input_delay  {*}$core_outside -max $mesh_delay $mesh_in
set_input_delay  {*}$core_outside -min 0           $mesh_in
set_output_delay {*}$core_outside -max $mesh_delay $mesh_out
set_output_delay {*}$core_outside -min 0           $mesh_out

# ------------------------------------------------------------------------------
#  axi_clk: AXI4-Lite, south edge
# ------------------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi_outside -max $axi_delay $axi_in
set_input_delay  {*}$axi_outside -min 0          $axi_in
set_output_delay {*}$axi_outside -max $axi_delay $axi_out
set_output_delay {*}$axi_outside -min 0          $axi_out

# BVALID and RVALID fall with axi_rst_n itself, through the AXI reset
# synchronizer's second stage (AXI4-Lite holds both low during reset). The
# bound counts the ports' output delay, so it leaves the path 500 ps inside
# the block, as the common file gives the reset wires.
set_max_delay [expr {500 + $axi_delay}] -ignore_clock_latency -from [get_ports axi_rst_n] \
    -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------

set scan_core_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                              scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max 2000 $scan_core_in
set_input_delay  {*}$core_outside -min 0    $scan_core_in
set_output_delay {*}$core_outside -max 2000 $scan_core_out
set_output_delay {*}$core_outside -min 0    $scan_core_out
set_input_delay  {*}$axi_outside  -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_outside  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside  -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside  -min 0    [get_ports {scan_out[15]}]

if {[info exists ::manaus_sf_scan_free] && $::manaus_sf_scan_free} {
    # The scan ports and scan_en switch at the 10 ns shift rate, so each
    # path from them gets the whole periods of its capturing clock that fit
    # in one shift period (12 of clk, 6 of axi_clk). The flow then sizes the
    # scan_en tree for shift and still repairs hold on every scan path.
    set clk_shift_cycles [expr {int($shift_period / $clk_period)}]
    set axi_shift_cycles [expr {int($shift_period / $axi_period)}]
    set scan_sources [get_ports {scan_en scan_in[*]}]
    set_multicycle_path -setup $clk_shift_cycles -from $scan_sources -to [get_clocks clk]
    set_multicycle_path -setup $axi_shift_cycles -from $scan_sources -to [get_clocks axi_clk]
    # Hold stays on the launch edge of the same shift.
    set_multicycle_path -hold -end [expr {$clk_shift_cycles - 1}] -from $scan_sources -to [get_clocks clk]
    set_multicycle_path -hold -end [expr {$axi_shift_cycles - 1}] -from $scan_sources -to [get_clocks axi_clk]
    # The chain ends are read at the same 10 ns rate.
    set_multicycle_path -setup $clk_shift_cycles -to $scan_core_out
    set_multicycle_path -setup $axi_shift_cycles -to [get_ports {scan_out[15]}]
    # Hold stays on the launch edge of the same shift.
    set_multicycle_path -hold [expr {$clk_shift_cycles - 1}] -to $scan_core_out
    set_multicycle_path -hold [expr {$axi_shift_cycles - 1}] -to [get_ports {scan_out[15]}]
} else {
    # With scan_en held low every flop takes D, so nothing from a scan input
    # is captured in this mode.
    set_false_path -from [get_ports {scan_in[*]}]
    # scan_out is read by the tester only while shifting.
    set_false_path -to [get_ports {scan_out[*]}]
}
