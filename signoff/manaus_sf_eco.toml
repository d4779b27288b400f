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
# closed database changes. The list below is the ECO's in run R11d.
[frozen]
start  = "$flow/results/asap7/manaus_sf/base/6_final.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the late change adds cells beside the error isolation and control registers, and every other cell keeps its place"
except = [
    # gates of the replaced data cones, dead once the copies drive their flops (194)
    "_45546_", "_45583_", "_45613_", "_45614_",
    "_45615_", "_45644_", "_45671_", "_45697_",
    "_45698_", "_45699_", "_45731_", "_45754_",
    "_45755_", "_45783_", "_45810_", "_45811_",
    "_45839_", "_45868_", "_45869_", "_45890_",
    "_45916_", "_45917_", "_45938_", "_45963_",
    "_45964_", "_45965_", "_45966_", "_45971_",
    "_45984_", "_45985_", "_45990_", "_46000_",
    "_46001_", "_46006_", "_46016_", "_46017_",
    "_46021_", "_46031_", "_46032_", "_46036_",
    "_46037_", "_46047_", "_46048_", "_46053_",
    "_46063_", "_46064_", "_46069_", "_46079_",
    "_46080_", "_46084_", "_46094_", "_46095_",
    "_46101_", "_46111_", "_46112_", "_46117_",
    "_46127_", "_46128_", "_46131_", "_46141_",
    "_46142_", "_46145_", "_46146_", "_46149_",
    "_46159_", "_46160_", "_46162_", "_46163_",
    "_46164_", "_46165_", "_46177_", "_46180_",
    "_46190_", "_46191_", "_46192_", "_46193_",
    "_46196_", "_46206_", "_46207_", "_46649_",
    "_46651_", "_46652_", "_46654_", "_46655_",
    "_46656_", "_46657_", "_46659_", "_46660_",
    "_46661_", "_46662_", "_46663_", "_46664_",
    "_46665_", "_46666_", "_46667_", "_46668_",
    "_46669_", "_46670_", "_46671_", "_46672_",
    "_46673_", "_46674_", "_46675_", "_46676_",
    "_46677_", "_46678_", "_46679_", "_46680_",
    "_46681_", "_46682_", "_46683_", "_46684_",
    "_46685_", "_46687_", "_46688_", "_46689_",
    "_46690_", "_46691_", "_46692_", "_46693_",
    "_46694_", "_46695_", "_46696_", "_46697_",
    "_46698_", "_46699_", "_46700_", "_46701_",
    "_46702_", "_46703_", "_46704_", "_46706_",
    "_46707_", "_46709_", "_46710_", "_46711_",
    "_46712_", "_46713_", "_46714_", "_46715_",
    "_48482_", "_48485_", "_48545_", "_48546_",
    "_48549_", "_48551_", "_48553_", "_48554_",
    "_48556_", "_48557_", "_48559_", "_48560_",
    "_48562_", "_48563_", "_48565_", "_48566_",
    "_48568_", "_48569_", "_48571_", "_48572_",
    "_48574_", "_48575_", "_48577_", "_48578_",
    "_48580_", "_48581_", "_48635_", "_48639_",
    "_48640_", "_48641_", "_48642_", "_48643_",
    "_48644_", "_48645_", "_48646_", "_48647_",
    "_48648_", "_48649_", "_48650_", "_48651_",
    "_48652_", "_48653_", "_48655_", "_48656_",
    "_48657_", "_48663_", "_48664_", "_48941_",
    "_48988_", "_48989_", "_48990_", "place4174",
    "place4294", "place4368",
    # unchanged cells that a repair sized up, moved to legal sites (20)
    "_28532_", "_40165_", "_40183_", "_43415_",
    "_43424_", "_43425_", "_43430_", "_43433_",
    "_43448_", "_45064_", "_45096_", "_45133_",
    "_45171_", "place4764", "place5817", "place5819",
    "place5820", "place5821", "place5823", "place5826",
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
