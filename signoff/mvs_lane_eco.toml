# -----------------------------------------------------------------------------
# mvs_lane_eco.toml  Sign-off configuration of the lane after the kit update
# -----------------------------------------------------------------------------

include = "signoff/mvs_lane.limits.toml"
design  = "designs/mvs_lane.json"

# The closed database and the ECO's output folder (eco/eco.sh), which -D
# start=... -D eco=... point at a trial instead
[vars]
start = "build/mvs_lane/repair/results/asap7/mvs_lane/eco/6_final.odb"
eco   = "build/eco/mvs_lane"

[files]
synth = "build/mvs_lane/results/asap7/mvs_lane/base/1_2_yosys.v"
odb   = "$eco/results/asap7/mvs_lane/eco/6_final.odb"
gds   = "$eco/results/asap7/mvs_lane/eco/6_final.gds"

# Updated kit (scripts/kit_update.py): no banned SLVT cell in the Liberty,
# M1 to M5 capacitance x1.12 in the extraction rules
# The withdrawn views hold the banned cells alone, so that the closed
# database's netlist, which still has them, can be read and compared. No
# ECO result may use them (eco/check_swap.sh and scripts/banned_cells.tcl).
[[corner]]
name = "SS"
lib  = ["build/kit_update/derived/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]
extra_lib = ["build/kit_update/derived/lib/withdrawn/asap7sc7p5t_withdrawn_*_SS_nldm_*.lib"]
rcx  = "build/kit_update/derived/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit_update/derived/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]
extra_lib = ["build/kit_update/derived/lib/withdrawn/asap7sc7p5t_withdrawn_*_TT_nldm_*.lib"]
rcx  = "build/kit_update/derived/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit_update/derived/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*"]
extra_lib = ["build/kit_update/derived/lib/withdrawn/asap7sc7p5t_withdrawn_*_FF_nldm_*.lib"]
rcx  = "build/kit_update/derived/rcx_patterns.rules"

# The ECO starts from the closed database. Every grid layer of the lane (M1,
# M2, M5 and M6) also carries signal wires that the ECO reroutes, so no
# layer is held. The clock repeater wire4762 keeps its master and nets, and
# is moved 1.4 um from the end of its row onto the M5 strap, because its
# 52 uA along the M1 rail set the lane's static drop on VDD.
[frozen]
start  = "$start"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["wire4762"]
reason = "the kit update is taken by sizing, buffering and Vt swaps on the routed lane, whose pins and outline the top already uses"

# Link budgets: each side of the boundary is registered and takes 40% of the
# period, so the outside share is 60%.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc  = ["constraints/mvs_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mvs_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

# The bench runs the lane inside the top, whose memories need their models.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

# Tag bits that no beat type uses ("Bangkok-MVS Interface",
# Sections 5.2 and 5.3)
[[allow]]
what   = "constant_output"
names  = ["up_tag[3]", "up_tag[4]", "up_tag[5]", "up_tag[6]", "up_tag[7]", "up_tag[8]", "up_tag[11]"]
reason = "up beat types 0 to 2 carry nothing in up_tag bits 8:3, and bit 11 of the type is zero"

[[allow]]
what   = "unread_input"
names  = ["dn_tag[8]"]
reason = "no down beat type carries anything in dn_tag bit 8"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
