# ==============================================================================
#  manaus_sf_shift.sdc -- scan shift mode constraints
# ==============================================================================
#  Units are ps and fF. The tester drives both clock pins at 10 ns.

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# The common file lies beside this one, in the project and in the hand-off set.
source [file join [file dirname [info script]] manaus_sf_common.sdc]
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  clk: chains 0 to 14 and the core ports
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

set core_in  [get_ports {req_valid req_data[*] binv_credit bcmp_valid bcmp_data[*]
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                         scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                         scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {req_ready resp_valid resp_data[*] binv_valid binv_data[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                         scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                         scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max 2000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# ------------------------------------------------------------------------------
#  axi_clk: chain 15 and the AXI4-Lite ports
# ------------------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[15]}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[15]}]

set_input_delay  {*}$axi_outside -max 2000 $axi_in
set_input_delay  {*}$axi_outside -min 0    $axi_in
set_output_delay {*}$axi_outside -max 2000 $axi_out
set_output_delay {*}$axi_outside -min 0    $axi_out

# BVALID and RVALID fall with axi_rst_n itself, through the AXI reset
# synchronizer's second stage (AXI4-Lite holds both low during reset). The
# bound counts the ports' output delay, so it leaves the path 500 ps inside
# the block, as the common file gives the reset wires.
set_max_delay [expr {500 + 2000}] -ignore_clock_latency -from [get_ports axi_rst_n] \
    -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# ------------------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in this mode. The flow SDC times its
# edges, and these delays give the port its shift budget on both clocks.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay {*}$axi_outside  -max 2000 [get_ports scan_en] -add_delay
set_input_delay {*}$axi_outside  -min 0    [get_ports scan_en] -add_delay
