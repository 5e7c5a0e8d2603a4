# -----------------------------------------------------------------------------
# mvs_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/mvs_top.limits.toml", "signoff/mvs_top.power.toml"]
design  = "design.json"

[files]
synth = "build/mvs_top/results/asap7/mvs_top/base/1_2_yosys.v"
odb   = "build/mvs_top/results/asap7/mvs_top/base/6_final.odb"
gds   = "build/mvs_top/results/asap7/mvs_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mvs_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mvs_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

[[macro]]
name = "mvs_lane"
lef  = "build/mvs_lane/views/mvs_lane.lef"
gds  = "build/mvs_lane/results/asap7/mvs_lane/base/6_final.gds"
lib  = { slow = "build/mvs_lane/views/mvs_lane_slow.lib", fast = "build/mvs_lane/views/mvs_lane_fast.lib", typical = "build/mvs_lane/views/mvs_lane_typical.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# Settings address decodes
# The node holds a write's address until its response has left, and either
# reset pin clears a write still in the crossing, so no other address arrives.
[[coverage.exclude]]
module = "mvs_ring_core"
text   = ["default: ;"]
reason = "standby writes come only from settings writes and resends, addresses 1 to 5"

[[coverage.exclude]]
module = "mvs_ring_regs"
text   = ["default: ;"]
reason = "the master copy is written only for settings addresses 1 to 5"

# Outline at RTL freeze, from the 54% lane utilization
[[goal]]
figure = "die_area_um2"
max    = 129921
