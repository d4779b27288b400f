# ============================================================================
# manaus_sf_1g2.toml   Sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = "signoff/manaus_sf_1g2.limits.toml"
design  = "build/1g2/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# The function checks read the late change's patched copy, which make
# sources-1g2 names with the grade's clocks.

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "$grade/results/asap7/manaus_sf/base/1_2_yosys.v"
odb   = "$grade/results/asap7/manaus_sf/base/6_final.odb"
gds   = "$grade/results/asap7/manaus_sf/base/6_final.gds"

# The grade's build folder and manaus_sf's, which a run may name with
# -D grade=FOLDER -D flow=FOLDER
[vars]
grade = "build/flow_1g2"
flow  = "build/flow"

# ----------------------------------------------------------------------------
# Frozen against manaus_sf
# ----------------------------------------------------------------------------
[frozen]
start  = "$flow/results/asap7/manaus_sf/base/6_final.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "the grade fits the same tile as manaus_sf, so its outline, pins and pin order are those of the closed database"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/manaus_sf_1g2_func.sdc"]

# The tester shifts at 10 ns in both grades, so the shift mode is manaus_sf's.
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

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------
# The late change's bound, from the read's issue edge I to the way retiring
# (I+4), holds in the grade too, since its cycle timing is release 1.0's.
[[goal]]
figure = "bench_ue_retire_cycles"
max    = 4
