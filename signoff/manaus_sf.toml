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
# Design rules over the whole die
# ----------------------------------------------------------------------------
# The kit's deck runs on sampled windows and codes some rules of the kit's
# design rule manual too narrowly: the width rule W.3 of M4 to M7 only on
# short shapes, the gaps of M2 and M3 that depend on edge lengths hardly at
# all. scripts/drm_full.drc measures those over the whole GDS.
[decks]
own = ["scripts/drm_full.drc"]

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
# The second stage's register takes the name of the wrapper's rst_n_async
# output, which also gates BVALID and RVALID at the ports.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync_core.sync_stage1", "u_rst_sync_core.rst_n_async"]
modes  = ["func"]
reason = "core reset, asserted asynchronously, released by the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_rst_sync_axi.sync_stage1", "u_rst_sync_axi.rst_n_async"]
modes  = ["func"]
reason = "AXI reset, asserted asynchronously, released by the synchronizer"
