# -----------------------------------------------------------------------------
# mvs_top_eco.toml  Sign-off configuration of the top after the kit update
# -----------------------------------------------------------------------------

include = ["signoff/mvs_top.limits.toml", "signoff/mvs_top.power.toml"]
design  = "design.json"

# The closed database and the output folders of both ECOs (eco/eco.sh),
# which -D start=... -D eco=... -D lane_eco=... point at trials instead
[vars]
start    = "build/mvs_top/repair/results/asap7/mvs_top/eco/6_final.odb"
eco      = "build/eco/mvs_top"
lane_eco = "build/eco/mvs_lane"

[files]
synth = "build/mvs_top/results/asap7/mvs_top/base/1_2_yosys.v"
odb   = "$eco/results/asap7/mvs_top/eco/6_final.odb"
gds   = "$eco/results/asap7/mvs_top/eco/6_final.gds"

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

# The ECO starts from the closed database. M8 and M9 and the cuts from M7 up
# carry the supply mesh alone, so they are held as they were.
[frozen]
start  = "$start"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the kit update is taken by sizing, buffering and Vt swaps on the routed top, whose pins, outline and upper mesh the package already uses"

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

# The lane after its own ECO (eco/eco.sh mvs_lane)
[[macro]]
name = "mvs_lane"
lef  = "$lane_eco/views/mvs_lane.lef"
gds  = "$lane_eco/views/mvs_lane.gds"
lib  = { slow = "$lane_eco/views/mvs_lane_slow.lib", fast = "$lane_eco/views/mvs_lane_fast.lib", typical = "$lane_eco/views/mvs_lane_typical.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# Bits that no record or beat uses ("Bangkok-MVS Interface", Sections 2.2
# and 3.1)
[[allow]]
what   = "constant_output"
names  = ["score_data[36]", "score_data[37]", "score_data[38]", "score_data[39]",
          "score_data[40]", "score_data[41]", "score_data[42]", "score_data[43]",
          "score_data[44]", "score_data[45]", "score_data[46]", "score_data[47]"]
reason = "flag bits 15:4 of the score record are zero"

[[allow]]
what   = "unread_input"
names  = ["doc_data[287]"]
reason = "bit 287 of a document beat is reserved and ignored"

# Crossings ("Bangkok-MVS Specification", Sections 7 and 8)
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n", "pt_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through mvs_reset_sync; rst_n and ring_rst_n also clear the other side of the crossings through a synchronizer of that side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_link.request_toggle", "u_ring.u_core.request_seen",
          "u_ring.u_core.snapshot_toggle", "u_ring.u_link.snapshot_seen",
          "u_ring.u_ring_link_reset_sync.rst_sync_n"]
reason = "request and snapshot toggles, their acknowledges and the ring side's reset state, each through mvs_sync2"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_link.request_word", "u_ring.u_core.snapshot_word",
          "u_ring.u_core.request_refused"]
reason = "held words, read by the receiver only after it sees the toggle through its synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_lane*.up_tag"]
to     = ["up_tag_q"]
reason = "up_tag bit 11 is tied low inside the lane, since no up beat type exceeds 2, so the lane's timing view gives that pin no clock"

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
