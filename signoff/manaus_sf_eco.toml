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
# make eco writes the ECO's build folder from the closed level's; its final
# stages run in the variant buffered. The synthesized netlist is the patched
# RTL's, which the ECO's cones copy.
[files]
synth = "$eco/synth/results/asap7/manaus_sf/base/1_2_yosys.v"
odb   = "$eco/results/asap7/manaus_sf/buffered/6_final.odb"
gds   = "$eco/results/asap7/manaus_sf/buffered/6_final.gds"

# The closed level's build folder and the ECO's, which a run may name with
# -D flow=FOLDER -D eco=FOLDER
[vars]
flow = "build/flow"
eco  = "build/eco_flow"

# ----------------------------------------------------------------------------
# Frozen against the closed database
# ----------------------------------------------------------------------------
# The exceptions are printed by eco/frozen_except.py from the change record
# that make eco writes (eco_changes.csv beside the ECO's database), a group
# for each reason. Removed gates keep the closed synthesis's names, so the
# list belongs to one closed database, and it is printed again when the
# closed database changes. The list below is the ECO's in run R16E.
[frozen]
start  = "$flow/results/asap7/manaus_sf/base/6_final.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the late change adds cells beside the error isolation and control registers, and every other cell keeps its place"
except = [
    # gates of the replaced data cones, dead once the copies drive their flops (188)
    "_45200_", "_45223_", "_45244_", "_45245_",
    "_45273_", "_45299_", "_45300_", "_45325_",
    "_45349_", "_45350_", "_45351_", "_45352_",
    "_45376_", "_45397_", "_45398_", "_45419_",
    "_45440_", "_45441_", "_45444_", "_45456_",
    "_45477_", "_45478_", "_45479_", "_45499_",
    "_45500_", "_45522_", "_45523_", "_45546_",
    "_45567_", "_45568_", "_45569_", "_45570_",
    "_45575_", "_45587_", "_45588_", "_45593_",
    "_45603_", "_45604_", "_45609_", "_45619_",
    "_45620_", "_45625_", "_45635_", "_45636_",
    "_45641_", "_45651_", "_45652_", "_45656_",
    "_45666_", "_45667_", "_45672_", "_45682_",
    "_45683_", "_45687_", "_45697_", "_45698_",
    "_45704_", "_45714_", "_45715_", "_45719_",
    "_45729_", "_45730_", "_45736_", "_45746_",
    "_45747_", "_45748_", "_45749_", "_45752_",
    "_45762_", "_45763_", "_45765_", "_45766_",
    "_45767_", "_45768_", "_45779_", "_45784_",
    "_45794_", "_45795_", "_45796_", "_45797_",
    "_45798_", "_45800_", "_45810_", "_45811_",
    "_46247_", "_46249_", "_46250_", "_46252_",
    "_46253_", "_46254_", "_46255_", "_46257_",
    "_46258_", "_46259_", "_46260_", "_46261_",
    "_46262_", "_46263_", "_46264_", "_46265_",
    "_46266_", "_46267_", "_46268_", "_46269_",
    "_46270_", "_46271_", "_46272_", "_46273_",
    "_46274_", "_46275_", "_46276_", "_46277_",
    "_46278_", "_46279_", "_46280_", "_46281_",
    "_46282_", "_46283_", "_46284_", "_46285_",
    "_46286_", "_46288_", "_46289_", "_46290_",
    "_46291_", "_46292_", "_46293_", "_46294_",
    "_46295_", "_46296_", "_48008_", "_48011_",
    "_48071_", "_48072_", "_48075_", "_48077_",
    "_48079_", "_48080_", "_48082_", "_48083_",
    "_48085_", "_48086_", "_48088_", "_48089_",
    "_48091_", "_48092_", "_48094_", "_48095_",
    "_48097_", "_48098_", "_48100_", "_48101_",
    "_48103_", "_48104_", "_48106_", "_48107_",
    "_48165_", "_48169_", "_48170_", "_48171_",
    "_48172_", "_48173_", "_48174_", "_48175_",
    "_48176_", "_48177_", "_48178_", "_48179_",
    "_48180_", "_48181_", "_48182_", "_48183_",
    "_48187_", "_48188_", "_48194_", "_48195_",
    "_48476_", "_48522_", "_48523_", "_48524_",
    "place4234", "place4250", "place4251", "place4255",
    "place4256", "place4281", "place4326", "wire13871",
    # unchanged cells that a repair sized up, moved to legal sites (24)
    "_40457_", "_40461_", "_40794_", "_43051_",
    "_43073_", "_43092_", "_44242_", "_44471_",
    "_44553_", "_44774_", "_44857_", "_44886_",
    "_44942_", "_45229_", "_45339_", "_45354_",
    "place4722", "place4858", "place5402", "place5956",
    "place5957", "place5961", "place5963", "place5965",
]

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
# Goals of the change
# ----------------------------------------------------------------------------
# From the read's issue edge I, the trigger is registered at E4 (I+3) and
# the way is retiring from the next edge. That is the earliest that two
# registered steps allow, and it is one edge ahead of the response that
# carries the error flag (I+5).
[[goal]]
figure = "bench_ue_retire_cycles"
max    = 4

# The change adds about 520 cells and sweeps about 100 to the closed
# database's 43,088 placed cells (run R9b). Two percent over that bounds
# the ECO's own instance count.
[[goal]]
figure = "placed_cells"
max    = 43950
