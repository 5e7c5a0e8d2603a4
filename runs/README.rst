.. ----------------------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

========
Runs
========

Every run that decided something is listed below with the stage it reached.
Timing is at SS for setup and FF for hold, with 5% OCV and the
specification's uncertainty. Placed figures use estimated parasitics and ideal
clocks. Overflow is of global routing, and DRC counts come from the router's
checker; a dash means the stage was not reached.

============  ==============  ==========  ========  =========  =========  ======  =========  ==================
Run           Stage           WNS (ps)    TNS (ps)  Hold (ps)  Overflow   DRC     Cell area  Record
============  ==============  ==========  ========  =========  =========  ======  =========  ==================
lane run 1    placement       -45.5       -10,678   not read   -          -       4,373 um2  lane_placement.rst
lane run 2    placement       0 (+148.5)  0         -13.3      -          -       4,373 um2  lane_placement.rst
lane run 2    clock tree      -23.3       -60.6     +5.2       3,103      -       not read   lane_placement.rst
top run 1     placement       -280        -150,000  -943       -          -       not read   top_placement.rst
top run 2     placement       0 (+4.3)    0         -25.3      -          -       not read   top_placement.rst
top run 5     placement       0 (+0.2)    0         -32.6      -          -       not read   top_placement.rst
lane run 3    clock tree      0 (+45.7)   0         0 (+8.7)   19         -       not read   lane_route.rst
lane run 4    global route    not read    not read  not read   19         -       not read   lane_route.rst
lane run 5    global route    not read    not read  not read   541 (1)    -       not read   lane_route.rst
lane run 6    global route    not read    not read  not read   14         -       not read   lane_route.rst
lane run 6b   global route    not read    not read  not read   5          -       not read   lane_route.rst
top run 6     clock tree      -565.9      -303,245  +8.6       -          -       not read   top_route.rst
top run 7     clock tree      -51.2       -11,415   -3.2       352 (1)    -       not read   top_route.rst
top run 8     global route    not read    not read  not read   352 (1)    -       not read   top_route.rst
top run 10    global route    not read    not read  not read   0          -       not read   top_route.rst
top run 11    global route    not read    not read  not read   0          -       not read   top_route.rst
top run 12    clock tree      -79.8       -1,184    0 (+10)    -          -       not read   top_route.rst
top run 12    detailed route  not read    not read  not read   0          14 (2)  not read   top_route.rst
lane run 6    detailed route  not read    not read  not read   14         7 (2)   not read   lane_route.rst
lane run 7    sign-off        -171.4      -2,953    -48.2      14         61      4,794 um2  lane_route.rst
top run 13    sign-off        -174.1      -10,740   -115.4     0          14      5,867 um2  top_route.rst
top run 14    sign-off        -149.8      -46,480   -113.5     0          13      5,882 um2  top_route.rst
lane run 8    global route    not read    not read  not read   424 (1)    -       not read   closure.rst
lane run 9    global route    not read    not read  not read   1,249 (1)  -       not read   closure.rst
lane run 10   global route    +30.0       0         not read   13         -       not read   closure.rst
lane run 10   sign-off        +15.8       0         -71.8      13         0       4,705 um2  closure.rst
top run 15    clock tree      not read    not read  not read   -          -       not read   closure.rst
top run 16    global route    -152.5      -4,271    not read   0          -       not read   closure.rst
top run 16    sign-off        -125.6      -5,059    -277.2     0          12      not read   closure.rst
top run 17    clock tree (3)  -110.9      -4,205    -121.2     -          -       not read   closure.rst
lane run 10   routed repair   +17.9       0         +3.0       -          0       4,894 um2  eco.rst
lane run 10   repair round 5  +18.6       0         +5.5       -          0       4,894 um2  eco.rst
top run 18    global route    -185.4      -11,467   not read   0          -       not read   closure.rst
top run 19    global route    -181.8 (4)  -12,790   not read   0          -       not read   closure.rst
top run 19b   global route    -133.3      -3,863    not read   0          -       not read   closure.rst
top run 19b   sign-off        -126.1      -10,400   -122.8     0          0       6,098 um2  closure.rst
lane run 13   global route    +30.1       0         not read   10         -       not read   closure.rst
lane run 13   detailed route  +21.5       0         -85.8      10         0       4,741 um2  closure.rst
top run 20    global route    not read    not read  not read   4,041 (5)  -       not read   closure.rst
top run 21    placement       -20.9       -441      not read   3,231 (6)  -       not read   closure.rst
top run 22    global route    -188.0      -19,932   -123.0     0          -       not read   closure.rst
top run 22    sign-off        -128.0      -8,076    -93.5      0          0       6,091 um2  closure.rst
lane run 13   sign-off (7)    +14.5       0         +6.0       10         0       5,008 um2  closure.rst
top run 22    ECO trial (8)   -156.0      -15,780   -70.5      0          0       not read   eco.rst
top repair 1  sign-off (9)    -127.4      -7,318    -49.3      0          0       6,093 um2  closure.rst
top ECO       sign-off (10)   -157.2      -13,990   -46.2      0          0       6,192 um2  eco.rst
lane run 13   repair 6 (11)   +14.0       0         +6.2       -          0       not read   closure.rst
top repair 2  sign-off (12)   -141.8      -9,951    -23.3      0          0       6,183 um2  closure.rst
top ECO 2     sign-off (13)   -172.4      -13,270   -18.4      0          0       6,199 um2  eco.rst
top run 23    placement       0 (+5.4)    0         not read   -          -       not read   closure.rst
top run 23b   placement       -176.7      -17,199   not read   -          -       not read   closure.rst
top run 23c   placement       0           0         not read   -          -       not read   closure.rst
top run 23c   tree (14)       -           -         -          -          -       -          closure.rst
top run 23e   placement       -24.4       -59       not read   -          -       not read   closure.rst
top run 23g   clock tree      -60.3       -231      not read   -          -       not read   closure.rst
top run 23g   global route    not read    not read  not read   76 (15)    -       not read   closure.rst
top run 23h   clock tree      -49.3       -180      not read   -          -       not read   closure.rst
top run 23h   route (17)      -65.5       -1,808    -67.9      0          0       not read   closure.rst
lane run 14   repair 1 (16)   -301.7      -2,834    -7.0       -          0       not read   closure.rst
lane run 14   repair 2 (16)   -108.6      -186      +5.2       -          0       not read   closure.rst
top run 23h   repair 1 (18)   -74.1       -1,337    -34.4      -          0       not read   closure.rst
top run 23h   repair 2 (18)   -96.8       -3,845    -32.6      -          0       not read   closure.rst
top run 23h   sign-off (19)   -96.8       -3,835    -32.6      0          0       6,083 um2  closure.rst
top run 24    clock tree      0 (+0.8)    0         not read   -          -       not read   closure.rst
top run 24    GRT (20)        -106.4      -117      not read   0          -       not read   closure.rst
top run 24    route (21)      -32.0       -855      -52.4      0          0       not read   closure.rst
top run 25    clock tree      0 (+24.2)   0         not read   -          -       not read   closure.rst
top run 25    global route    not read    not read  not read   (22)       -       not read   closure.rst
top run 24    repair 1 (18)   -22.8       -136      -61.4      -          0       not read   closure.rst
top run 24    repair 2 (18)   -113.6      -3,864    -22.5      -          0       not read   closure.rst
top run 26    clock tree      0 (+30.3)   0         not read   -          -       not read   closure.rst
top run 26    GRT (23)        -23.7       -1,231    not read   0          -       not read   closure.rst
top run 26    route (17)      -88.6       -989      -80.7      0          0       not read   closure.rst
top run 26    route (21)      -97.7       -1,356    -69.5      0          0       not read   closure.rst
top run 26    repair 1 (24)   -59.2       -1,013    -45.0      -          0       not read   closure.rst
top run 26    repair 2 (24)   -105.3      -2,797    -23.4      -          0       not read   closure.rst
top run 26    sign-off (25)   -105.2      -2,787    -23.3      0          0       6,036 um2  closure.rst
top run 26    repair 2b (26)  -57.1       -2,135    -24.0      -          0       not read   closure.rst
top run 27d   GRT (20)        -229.4      not read  not read   0          -       not read   closure.rst
top run 28    placement       0           0         not read   -          -       not read   closure.rst
top run 30    placement (27)  0           0         not read   -          -       not read   closure.rst
top run 29    GRT (20)        -8.3        -1,170    not read   0          -       not read   closure.rst
top run 29    route (17)      -39.5       -1,049    not read   0          0       not read   closure.rst
top run 29    route (21)      -47.5       -1,236    -93.1      0          0       not read   closure.rst
top run 29    repair 1 (28)   -25.1       -464      -50.5      -          0       not read   closure.rst
top run 29    repair 2 (28)   -161.8      -2,740    -10.6      -          0       not read   closure.rst
top run 29    sign-off (29)   -161.6      -2,736    -10.2      0          0       6,086 um2  closure.rst
lane run 14   repair 4 (28)   +12.8       0         +5.5       -          0       not read   closure.rst
lane run 14   repair 5 (28)   +12.8       0         +5.5       -          0       not read   closure.rst
lane run 14   sign-off (30)   +12.8       0         +5.5       0          0       5,017 um2  closure.rst
lane run 15   route (31)      +21.5       0         -90.2      10         0       not read   closure.rst
top run 31    GRT (32)        -152.5      -13,645   -79.4      0          -       not read   closure.rst
top run 31    route (21)      +8.4        0         -37.4      0          0       not read   closure.rst
top run 31    repair 1 (34)   +7.9        0         -85.7      -          0       not read   closure.rst
lane run 15   repair 1 (33)   -335.0      -3,379    -4.6       -          0       not read   closure.rst
top run 31    repair 1b (35)  +8.0        0         -38.6      -          0       not read   closure.rst
lane run 15   repair 2 (36)   -132.0      -144      +4.8       -          1       not read   closure.rst
lane run 15   repair 3 (36)   +15.2       0         +6.1       -          0       not read   closure.rst
lane run 17   route (21)      +20.4       0         -91.3      10         0       not read   closure.rst
top run 33    GRT (37)        -153.9      -11,158   not read   0          -       not read   closure.rst
top run 33    route (21)      -36.0       -808      -46.1      0          0       not read   closure.rst
top run 33    repair 1 (38)   -42.1       -1,088    -24.1      -          0       not read   closure.rst
lane run 18   route (21)      +17.4       0         -89.8      10         0       not read   closure.rst
top run 34    GRT (39)        -187.8      -13,124   not read   0          -       not read   closure.rst
top run 34    route (40)      -29.5       -56       -49.9      0          0       not read   closure.rst
============  ==============  ==========  ========  =========  =========  ======  =========  ==================

(1) Overflowed places in the congestion report after 15 of the 30
iterations; the route was stopped there.

(2) The router's own count after its latest optimization iteration (lane 46
iterations, top 12), read while both routes were still running; neither
finished.

(3) Stopped in the clock-tree stage: detailed placement could not legalize
the 8,403 hold buffers (DPL-0036). Hold is the worst path before repair.

(4) Before the stage's repair; the run was stopped during it, once top run
19b showed the rebuilt enable tree.

(5) A global route of the tree-stage database, 2 congestion iterations on 4
threads; the flow's own global route was stopped after it had dropped the
non-default rule of two clock nets without converging.

(6) A global route of the placed database, 2 congestion iterations on 4
threads; the run was stopped there.

(7) After three of its five repair rounds. SIGNOFF FAIL on 6 slew and 3
capacitance pins and a port skew of 65.4 ps on one register.

(8) The kit-update ECO on top run 22 (derived kit), read by ``signoff run
--only frozen,parasitics,slack,clocks,electrical``.

(9) Top run 22 after the clock round of ``make top-repair``, the frozen top.

(10) The kit-update ECO on top repair 1 (``make eco-top``), read with the
updated kit's Liberty and extraction rules.

(11) A sixth routed repair round on lane run 13 with the changed slew step
of ``eco/eco.tcl``, read by the ECO's own timing (1 slew pin left); no
``signoff run``.

(12) Top run 22 after the two rounds of ``make top-repair`` (clock round,
then a repair round), the frozen top. SIGNOFF FAIL on a pending row with
nothing left under it, then OPEN once that row was removed (``runs/closure.rst``
Section 16).

(13) The kit-update ECO on top repair 2 (``make eco-top``), read with the
updated kit's Liberty and extraction rules. SIGNOFF FAIL on two pending rows
with nothing left under them, then OPEN once they were removed
(``runs/eco.rst`` Section 15).

(14) Top runs 23c, 23d and 23e stopped in the tree stage, where detailed
placement found no site within 27 um for 472, 463 and 144 instances in the
west corners (DPL-0036). 23d took 23c's placement with the skid windows
aimed early, 23e a new global placement with the blocks spread over 55 um
(``runs/closure.rst`` Section 17). Top run 23f, 23e's placement with a 60 um
reach in the tree stage, was stopped in global routing for 23g.

(15) Overflowed edges after the 30 extra iterations, all in the west
corners; the route after the stage's repair stopped with GRT-0232.

(16) The committed lane flow from a clean start, after the first of the five
routed repair rounds of ``make lane-repair``, by the round's own timing;
lane run 13 read -457.3 ps after its first round and +14.8 ps after its
second.

(17) The flow's final report on the extracted SPEF (its own session, not
sign-off); hold is its worst path, at the slow corner, on a document input
that the repair round leaves out.

(18) The rounds of ``make top-repair`` (at 37e8225), by each round's own
timing on its extracted parasitics (``runs/closure.rst`` Section 19).

(19) Run from a worktree of its own: ``lock`` had no locked files to compare
there and ``levels`` found no lane run of its own beside it, so the verdict
was SIGNOFF FAIL; slack, clocks and electrical were open on the pending rows.

(20) The global-route stage's repair, by its own count with the flow's 40 ps
setup margin; the worst endpoint is ``port_q[267]``.

(21) The routed repair's timing before its first round, on the routed
database's extracted parasitics (``eco/eco.sh``, not sign-off).

(22) Not converged after 60 extra iterations, with overflow in the north
margin; the run was stopped there.

(23) The global-route stage's repair while still running, after 460
iterations, by its own count with the flow's 40 ps setup margin.

(24) The rounds of ``make top-repair`` with each port group trimmed on its
extracted bias (eb54caf), by each round's own timing on its extracted
parasitics (``runs/closure.rst`` Section 20).

(25) As (19): SIGNOFF FAIL with slack, electrical and clocks failed; it
also missed ``doc_ready``'s output setup (-6.0 ps) and found five document
inputs with no buffer, which top repair 2 passes.

(26) The second round again from the first round's database, without load
splits in its setup repair, by its own timing; no ``signoff run``.

(27) Top run 28's flow with the score port's chosen record kept as a net of
its own in the RTL (not committed): ``score_ready``'s worst path +43.5 ps,
against +35.0 ps on top run 28 (``runs/closure.rst`` Section 21).

(28) The repair rounds at 7ffa44f to 5183837 (top) and 3dbd785 and c9dacde
(lane), by each round's own timing on its extracted parasitics
(``runs/closure.rst`` Section 21).

(29) Run from the main checkout with its build folder pointing at the
run: SIGNOFF FAIL with electrical and levels failed and slack and clocks
open; ``levels`` because the lane's report predates a change of
``rtl/top/mvs_doc_in.sv``.

(30) From its worktree: SIGNOFF FAIL on port skew alone (one query register
66.8 ps early); lock, levels and record did not apply there.

(31) The flow to GDS from the committed files, extracted by the first repair
round before its changes; its repair was stopped in the first round's route.

(32) The flow's report after the global route's repair, both corners, with
the unrepaired lane's views; the hold figure is an up link, whose capture
clock's leaf runs 54 um to its registers.

(33) The first round of ``make lane-repair``, its repair on 4 threads and its
route resumed at its retry on 6 (``ECO_FROM=route``), by the round's own
timing after its route (``runs/closure.rst`` Section 23).

(34) The clock round of ``make top-repair``, by the second round's own
timing before its changes (``runs/closure.rst`` Section 23); the hold figure
is an up link whose far-sink buffer hangs at the end of its old leaf wire.

(35) The clock round of ``make top-repair`` at 2c023be, far-sink buffers fed
from their branch, by the second round's own timing before its changes
(``runs/closure.rst`` Section 24); the hold figure is a scan path between two
of link 3's far clusters.

(36) The rounds of ``make lane-repair`` after the first, the second resumed
at its route (``ECO_FROM=route``), on 6 threads, by each round's own timing
after its route (``runs/closure.rst`` Section 24).

(37) The flow's report after the global route's repair, both corners, with
lane run 17's unrepaired views (``runs/closure.rst`` Section 25).

(38) The clock round of ``make top-repair`` at 14dba47, by the round's own
timing after its route (``runs/closure.rst`` Section 25).

(39) The flow's report after the global route's repair, both corners, with
the views of lane run 18's clock-tree stage (``runs/closure.rst`` Section
26).

(40) As (21), with lane run 18's routed views. The route lays six top nets
over lane run 18's own wires inside the lanes' north edges, since the
clock-tree stage's abstract that it was routed on stops 0.247 um short of
them (``runs/closure.rst`` Section 26).

Lane run 17 and top run 33 build both levels again from the committed files
at 14dba47, after the build folder with lane run 15 and top run 31 was lost
before their repair rounds ended (``closure.rst`` Section 25). Lane run 18
and top run 34 build them again at f39d3ba, after that folder was lost as
well; the top started on the views of the lane's clock-tree stage
(``closure.rst`` Section 26).

Flat timing of top run 31 with lane run 15 before repair is in
``closure.rst`` Section 23: its hold (-88.2 ps at FF) lies inside the
unrepaired lanes, and the up links read -35.6 ps before the top's clock
round and -86.3 ps after it. After the clock round at 2c023be, with lane
run 15 after its third round, the up links read -5.7 ps at FF, the worst
hold -38.6 ps (the top's scan path of (35)) and setup +8.0 ps at SS
(``closure.rst`` Section 24).

Sign-off rows are the whole ``signoff run`` of the routed level
(``signoff.rst``): worst setup at SS and hold at FF over both modes, with the
specification's uncertainty and derates, router violations after the
router's last pass, and the cell area of the level's own standard cells. Lane
run 7 and top run 13 are the global-route databases of lane run 6 and top run
12, routed again with the router stopped after 16 and 12 passes. Top run 14
is the top from synthesis with the routed lane's views.

Clock-tree figures are the flow's repair summary, with both corners loaded
and placement parasitics; hold of top run 12 is the repair's target margin.

The lane's overflow of 3,103 comes from a trial global route of five
iterations after the clock tree, in a session of its own. Bench and mutant
runs are in ``bench.rst``, and the cell counts at synthesis in
``synthesis_size.rst``.

The pictures ``mvs_lane_placed.png`` (lane run 2) and ``mvs_top_placed.png``
(top run 5) show the placed levels, and ``mvs_lane_routed.png`` (lane run 10)
and ``mvs_top_routed.png`` (top repair 2, with the lanes' layout merged) the
routed ones, and ``mvs_top_eco_small.png`` the top after its kit-update
ECO on top repair 2, drawn from their GDS by ``scripts/layout_picture.py`` (``make
pictures``). ``mvs_top_run23h_small.png`` is top run 23h as the flow routed
it, before its repair rounds, drawn by the same script from the flow's
``6_final.gds`` (not part of ``make pictures``), and
``mvs_top_run26_small.png`` top run 26 after its first repair round and the
second round without load splits, drawn the same way from that round's
GDS, as is ``mvs_top_run29_small.png``, top run 29 after its two repair
rounds. ``mvs_top_run31_small.png`` is top run 31 as the flow routed it,
before repair, drawn from the flow's ``6_final.gds``, as are
``mvs_top_run33_small.png`` (top run 33) and ``mvs_lane_run17_small.png``
(lane run 17).
