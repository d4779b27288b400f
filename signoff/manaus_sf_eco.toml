# ============================================================================
# manaus_sf_eco.toml   Sign-off configuration of the late change's level
# ============================================================================

include = "signoff/manaus_sf_eco.limits.toml"
design  = "build/eco/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# The function checks read the patched copy that make eco-sources writes.

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# make eco writes the ECO's build folder from the closed level's. The
# synthesized netlist is the patched RTL's, which the ECO's cones copy.
[files]
synth = "$eco/synth/results/asap7/manaus_sf/base/1_2_yosys.v"
odb   = "$eco/results/asap7/manaus_sf/base/6_final.odb"
gds   = "$eco/results/asap7/manaus_sf/base/6_final.gds"

# The closed level's build folder and the ECO's, which a run may name with
# -D flow=FOLDER -D eco=FOLDER
[vars]
flow = "build/flow"
eco  = "build/eco_flow"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/manaus_sf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/manaus_sf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tag way model takes injected bit errors from the bench's package.
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tb/sf_tb_inject_pkg.sv", "build/eco/tb/models/fakeram_256x64.sv"]

# The kit's model of this macro has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ----------------------------------------------------------------------------
# Reserved port bits
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]",
          "bcmp_data[4]", "bcmp_data[5]", "bcmp_data[6]", "bcmp_data[7]", "bcmp_data[8]", "bcmp_data[9]", "bcmp_data[10]", "bcmp_data[11]"]
reason = "reserved request bits 71:66 and completion bits 11:4 are ignored (Manaus-SF interface, sections 3.1 and 3.4)"

[[allow]]
what   = "constant_output"
names  = ["binv_data[67]", "binv_data[68]", "binv_data[69]", "binv_data[70]", "binv_data[71]"]
reason = "reserved back-invalidate bits 71:67 are driven 0 (Manaus-SF interface, section 3.3)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through its two-flop
# synchronizer (Manaus-SF interface, section 8).
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync_core.sync_stage1", "u_rst_sync_core.sync_stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously, released by the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_rst_sync_axi.sync_stage1", "u_rst_sync_axi.sync_stage2"]
modes  = ["func"]
reason = "AXI reset, asserted asynchronously, released by the synchronizer"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# From the read's issue edge I, the trigger is registered at E4 (I+3) and
# the way is retiring from the next edge. That is the earliest that two
# registered steps allow, and it is one edge ahead of the response that
# carries the error flag (I+5).
[[goal]]
figure = "bench_ue_retire_cycles"
max    = 4
