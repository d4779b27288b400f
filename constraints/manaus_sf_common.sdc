# ==============================================================================
#  manaus_sf_common.sdc -- environment and resets for every mode
# ==============================================================================
#  Units are ps and fF, as the ASAP7 libraries give them.

# ------------------------------------------------------------------------------
#  Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
#  Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------

# rst_n and axi_rst_n are asserted asynchronously and reach only the reset
# synchronizers. The bound keeps their wires from the south edge short.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The synchronizers retime the release, so removal is not checked there.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# The AXI synchronizer's second stage also gates BVALID and RVALID at the
# ports (mode files). OpenSTA times no path through a clear or preset
# arc unless this is set.
set ::sta_preset_clear_arcs_enabled 1
