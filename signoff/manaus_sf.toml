# ============================================================================
# manaus_sf.toml   Sign-off configuration of the manaus_sf level
# ============================================================================

include = "signoff/manaus_sf.limits.toml"
design  = "design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "$flow/results/asap7/manaus_sf/base/1_2_yosys.v"
odb   = "$flow/results/asap7/manaus_sf/base/6_final.odb"
gds   = "$flow/results/asap7/manaus_sf/base/6_final.gds"

# The flow's build folder, which a run may name with -D flow=FOLDER
[vars]
flow = "build/flow"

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
model = ["tb/sf_tb_inject_pkg.sv", "tb/models/fakeram_256x64.sv"]

# The kit's model of this macro has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
