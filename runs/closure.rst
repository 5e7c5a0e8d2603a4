.. ----------------------------------------------------------------------------
.. closure.rst  Closure runs of both levels after the first sign-off
.. ----------------------------------------------------------------------------

==========================================================
Run record: closure of the lane and the top (runs 8 to 16)
==========================================================

1 Runs
======

These runs follow the whole sign-off runs of lane run 7 and top run 14 and
take the review findings R23 to R39 (``doc/design_review.rst``) into the
flow. Each lane run started from lane run 7's synthesis, which no change
touched, and was judged at the clock tree and global route before it went
on. Top run 15 was a development run with lane run 7's views. Top run 16 is
built from synthesis of the changed RTL with lane run 10's views from the
clock-tree stage, since the lane's pins and outline are fixed at the
floorplan and the top could start before the lane was routed. All runs used
``NUM_CORES`` of 6 or 8 (a development run 4).

2 Lane pins and the link strip
==============================

Lane run 7 left 57 of its 61 router violations and all 16 shorts in the
south-east corner, where the down-link pins sat on every second M4 track
from 2 um and 605 cells stood in a 9 x 6 um box. The first change moved the
column to every fourth track from 6 um (290 pins over about 56 um, lane run
8). The corner then stayed clear, but the column reached the strip between
the FIFO macros' pins and the east edge (the FIFO column spans 33.2 to
126.9 um), and global routing overflowed there:

.. code-block:: text

   congestion-5.rpt    428 places      x 125 to 145 um, y 63 to 100 um
   congestion-25.rpt   412 places      (lane run 8, stopped)

Lane run 9 kept the column below the macro columns, on every second track
from 6 um (6.0 to 33.8 um). Its global route was worse still, 2,402 places
after 5 iterations and 1,249 after 15, all beside and over the FIFO's pin
edge. A count of the placed cells showed the cause: the 20 um strip held
about 7,700 cells (the FIFO read logic of ``u_decode``, the FIFO and link
logic and 813 hold buffers), about 4 a square micron, against 2 in the MAC
channel. Lane run 10 widens the strip to 26 um, taken from the MAC channel.
Its global route fell from 778 places after 5 iterations to 13 overflowed
edges after 30 (lane run 7: 14), single edges at y = 93 um in the strip, one
over the FIFO and one in the MAC channel.

=============  ==================  ==============  ===============
Lane run       Pin column          Link strip      Overflow
=============  ==================  ==============  ===============
7              2nd track from 2    20 um           14
8              4th track from 6    20 um           424 (stopped)
9              2nd track from 6    20 um           1,249 (stopped)
10             2nd track from 6    26 um           13
=============  ==================  ==============  ===============

3 Port registers and macro clocks
=================================

``flow/common/pre_cts.tcl`` now takes the port registers (the registers
within a few gates of a signal port, found in the database) off the clock
net before the tree is built, with every register of a clock gate that
mostly clocks port registers. ``flow/common/post_cts.tcl`` gives them
subtrees of their own: 40 um tiles, each split by bisection into leaves of at
most 16 registers under one buffer level per split, fed from the tree net
whose arrival puts them at the mean of the clock's other registers, measured
and fed again when late, and trimmed with delay buffers when early. A gate
that clocks port registers alone is moved beside them and fed the same way.

The macro clocks are measured and corrected in the same way. In the first
clock tree of lane run 10, the estimate had put the FIFO macros 80 ps later
than aimed (373 and 377 ps against 294 ps), and hold repair then needed 3,717
buffers, most on the FIFO's write data (-83 ps). Measured and corrected, the
SRAMs lie within 10 ps of their aim and the repair needed 2,619. An SRAM
lead of 40 ps in place of 80 ps cut lane run 7's placement from 4,069 hold
buffers to 2,761.

At the top, the feeds of the macros loaded the upper nets of the register
tree with long wires, and the registers' mean arrival rose from 556 to
653 ps after the macros were hung on (top run 16, first clock tree). Each
feed now starts with a tap buffer beside its driver, and the repeated run
kept the mean where it was aimed.

A hardened lane's registers sit 352 ps (lane run 10's slow view) below its
clock pin. The top's register tree is delayed at its root until its mean
reaches what the lanes need (460 to 556 ps, four buffers), and the lanes are
fed from ahead of that delay.

4 Diagnoses left for the next run
=================================

*Far lanes.* The estimate of what the east lanes need is short: in top run
16, ``u_lane2`` and ``u_lane3`` are clocked 116 and 125 ps after their aim
(320 and 329 ps against 204 ps), fed straight from the port through two
repeaters. The root delay should be set from the measured arrival at the
lanes' pins, not from the estimate.

*Hold at global route.* Hold repair on global-route parasitics stalled at
-46.9 ps on ``u_link/sim_shift[3]`` after 1,040 passes and 25 minutes (lane
run 10), and the stage now repairs setup only at both levels.

*Routed repair.* A repair stage on the routed database with extracted
parasitics was tried on lane run 7 (``extract_parasitics``, repair, the
touched nets' wires destroyed, then ``detailed_route``). The router did not
route the touched nets alone: its first pass took in every net and reported
765,776 violations at 30%, with 15 GB in use, also when only the touched
nets kept their guides. The stage was dropped, and the last misses are left
to the next ECO.

5 Lane run 10 to GDS and its sign-off
=====================================

Lane run 10 went on from its global route (13 overflowed edges) to detailed
routing, which ended with no violation after four passes in 36 minutes, then
to GDS. Its clock tree was built with ``post_cts.tcl`` as it stood before the
tap buffers of Section 3 were added; the committed script gives a tree with
taps, which was not run at the lane. The views for the top were written from
the routed database with extracted parasitics, one corner a session.

The whole ``signoff run signoff/mvs_lane.toml`` said SIGNOFF FAIL with 23
checks passed. Five checks failed, three of them (routing, lvs, clocks) only
because their pending rows of lane run 7 no longer had a failure under them.
With the rows renewed, ``--only routing,lvs,slack,clocks,electrical`` said
PASS for routing, lvs and clocks and OPEN for slack and electrical; the whole
run was not repeated.

.. code-block:: text

   PASS  routing      (router_violations 0)
   PASS  clocks       port_skew 39.4 ps, clock_slew 40.25 ps
   OPEN  slack        setup +15.8 ps at SS; hold -71.8 ps at FF (428 endpoints)
   OPEN  electrical   13 pins over 320 ps at SS, worst 384.8 ps
   PASS  ir           0.47% (3.30 mV)

=========================  ====================  ====================
Figure                     Lane run 7            Lane run 10
=========================  ====================  ====================
Router violations, shorts  61, 16                0, 0
LVS shorts                 8                     0
Setup at SS                -171.4 ps             +15.8 ps
Hold at FF                 -48.2 ps (202)        -71.8 ps (428)
Port-register skew         64.7 ps               39.4 ps
Clock slew (TT)            not read              40.25 ps
Slew pins over 320 ps, SS  52                    13
Capacitance misses         1                     0
Static IR drop             0.49%                 0.47%
Cell area                  4,794 um2             4,705 um2
Utilization, final         59.1%                 58.0%
Power, workload at TT      47.04 mW              47.20 mW
=========================  ====================  ====================

The hold misses are scan-in pins of ``u_decode`` fed from ``u_link`` and
``u_qbuf`` registers, and grew because hold is now repaired only at the tree
stage on placement parasitics (Section 4); the tree stage's hold margin of
10 ps does not cover the routed wires. The slew misses are on routed wires
that global routing repair left over 320 ps.

Own checks on lane run 10: scan shift passes (2 chains, 2,323 and 2,322
flops, 72 s); SLVT share 0.7% (236 of 35,058 cells); utilization 54.0% at the
start of placement and 58.0% final (reported); kit-update timing fails, with
WNS going from +15.8 ps to -5.7 ps under the update, so the update needs
21.5 ps of margin and the aim of 30 ps was not reached; the banned-cell count
finds 76 banned instances (33 SLVT BUFx2, 43 SLVT INVx1, from timing repair),
which the ECO must swap.

Lane run 11 took lane run 10's placement and rebuilt the tree with the
committed hooks (taps included) and a hold margin of 50 ps at the tree stage.
Hold repair found 8,614 endpoints under that margin and stopped on the
resizer's limit (RSZ-0060) after 6,839 buffers, so the margin went back to
10 ps and lane run 10 stays the lane's database. The hold misses need a
repair on routed parasitics, which Section 4 could not yet provide.

6 Top run 16
============

Top run 16 was synthesized from the changed RTL (35,596 cells before the
flow's buffering; the skid enable copies and the lane scan registers kept
their names, and ``u_prune.maxima_q`` its RTL names) and placed with lane run
10's views from the clock-tree stage. Its first clock tree showed the macro
feeds slowing the register tree (Section 3) and was built again with taps;
the taps of ``u_lane2`` and ``u_lane3`` were then found in the die's
north-west corner, placed at the ``clk`` pin and moved by the legalizer, and
were moved beside the root buffers by hand in the clock-tree database before
global routing (a script in the build folder, not committed; the committed
hook now places such taps at the port's first load).

=============================  ==================  ==================
Figure                         Top run 14          Top run 16
=============================  ==================  ==================
Hold buffers at the tree       4,335               4,032
Port groups from their aim     up to 104 ps (SS)   within 12 ps (tree)
Global route overflow          0                   0 (after 14 of 30)
Setup at global route, SS      not read            -152.5 ps
Router violations, pass 6      14 (pass 12)        15
=============================  ==================  ==================

The setup miss at global route is on the skid register's enable copies
(``skid_enable_south_q`` and its siblings): their input is computed in the
logic column from ``doc_valid`` and the dispatch handshakes, while each copy
was placed toward its gate in a margin 135 um away. The copies belong beside
their logic, with the long wire on the register-to-gate side, which has
nearly a whole cycle.

The router held at 15 violations from its sixth pass. Six are the same M4
spacing at the first read pin of six SRAMs as in top run 14 (the pin lies
48 nm from the macro's corner). Six are end-of-line rules between M6 west
pins and the M6 straps of the north window: the straps now stop 2 um short
of the edge, but a pin on the strap's own track is routed east along M6 past
the strap's end. Two are M4 spacing between ``ring_clk`` and its neighbours
in the same window, and one between ``clk`` and ``doc_data[287]`` in the
middle window. The M6 pins should keep off the tracks beside each strap, and
the clock pins should have a free track on each side.

7 Top run 16 to GDS and its sign-off
====================================

The detailed route ended after its 30 passes with 15 violations. The flow's
final report then stopped on its own drop analysis (PSM-0069, a VDD shape cut
off at the west edge), after the final database was written, and the GDS was
built from that database. The whole ``signoff run signoff/mvs_top.toml`` was
run on it. It said SIGNOFF FAIL with 17 checks passed; equiv and rtl failed
only on their pending rows of top run 14, which no longer had a failure under
them, and drc on four M6 width markers of the strap-end pins at the west edge
(the grid fault below). levels failed because lane run 10's report says FAIL
(Section 5). The rows were renewed for top run 16 and the whole run was not
repeated.

.. code-block:: text

   PASS  equiv, rtl (macros and registers), structure, crossings, bench,
         gatesim, coverage, mutants, corners, parasitics, power, sdc
   FAIL  grid         VDD and VSS each have 5 pieces cut off at the west edge
   OPEN  ir           no figure while the rails are in pieces
   FAIL  macros       lef/mvs_lane: 300 differences from the LEF of the run
   FAIL  lvs          1,122 of 47,158 nets open at the lanes' pins
   FAIL  routing      12 rule violations, no short
   OPEN  slack        setup -125.6 ps at SS, hold -277.2 ps at SS
   OPEN  clocks       port skew 174.9 ps (6 of 665), clock slew 154.7 ps
   OPEN  electrical   20 slew pins, worst 626.6 ps

=============================  ==================  ==================
Figure                         Top run 14          Top run 16
=============================  ==================  ==================
equiv and rtl, lane pins       8 pins fail         pass
rtl, u_prune registers         19 fail             pass
Setup at SS                    -149.8 ps (589)     -125.6 ps (192)
Hold, worst corner             -113.5 ps FF        -277.2 ps SS
Port skew, SS                  104.2 ps (196)      174.9 ps (6)
Clock slew, TT                 296.1 ps (102)      154.7 ps (22)
Slew pins over 320 ps, SS      136                 20
Router violations, shorts      13, 1               12, 0
=============================  ==================  ==================

The lanes' scan inputs now compare in equiv and rtl, and the 19 registers of
``u_prune`` keep their RTL names (R23, R24). Every port-skew miss left is a
link register of ``u_lane2``, whose clock arrives late with ``u_lane3``'s, as
are the worst hold paths: the lanes' clock feeds were aimed by an estimate
that was 116 and 125 ps short (Section 4). The top was placed and routed with
the lane's abstract from its clock-tree stage, and the sign-off reads it
against the lane's final LEF and GDS, which gives the LEF differences and the
open nets at the lanes' pins: a top must be routed with the final lane
abstract. The grid check failed because ``pdn_west.tcl`` cut the M6 straps
but left their edge pins and one M5 piece; the script now removes them, and a
copy of the final database with the committed script applied again was given
to ``--only grid,power,ir`` (Section 8).

8 The top's drop with the west-window grid mended
=================================================

The committed ``pdn_west.tcl`` was applied again to a copy of top run 16's
final database, which removed the 16 strap-end pins and the M5 pieces with
their vias (37 shapes), and ``signoff run --only grid,power,ir`` was run on
that copy with the new feed points (``scripts/power_sources.tcl``: 54 bumps
a rail, within 20.9 um of every edge). The grid check passed, and the drop
was read as follows.

=========  ===============  ===============================
Rail       Top run 14       Top run 16, grid mended
=========  ===============  ===============================
VDD        3.55%            1.93% (13.5 mV)
VSS        4.10%            2.05% (14.4 mV, at ``u_lane2``)
=========  ===============  ===============================

M8 and M9 at twice the density and the bump grid that reaches every edge
halved the drop. VSS is still 0.05 points over the top's 2.0%, and with the
lane's 0.47% the sum is 2.52% against 2.5%. This copy is not the database
that the flow builds; the next top run builds the mended grid from the
start. Own check: scan shift of top run 16 passed through all 18 chains (the
top's 10 of 813, 512 and 327 flops, and the 8 lane chains of 2,325 and
2,324 on their own ports) in 176 s.

9 The lane's timing views carried no wire
=========================================

The lane's views are written by ``flow/mvs_lane/write_views.tcl``, one
corner a session, from the routed database with extracted parasitics. The
script ran ``extract_parasitics`` but never ``read_spef``, and the timer
reads extracted parasitics only from a SPEF, so every arc of the views was
timed with pin loads alone. Lane run 10's slow view put the registers 117 to
196 ps below the clock pin, where the sign-off run of the same database
reads about 340 ps at SS (``u_decode/operand[164]``: 0.411 ns with the port's
drive and the late derate). Every top-level figure that rests on the lane's
final views (top run 16's sign-off, Section 7) was read with these views.

The script now writes the SPEF and reads it back, gives the cuts the via
resistance of ``setRC.tcl`` as sign-off does (which changed nothing by
itself), and writes beside each view the mean clock arrival of the lane's
registers (``mvs_lane_CORNER.clock``). The top's tree aims at that mean,
since the lane's port registers sit there, and no longer at the latest
register.

The following table gives lane run 10's views written again.

=====================================  ===============  ===============
Figure, ps                             Without wires    With wires
=====================================  ===============  ===============
Clock pin to registers, SS (min/max)   117 / 196        218 / 402
Clock pin to registers, FF (min/max)   68 / 115         137 / 307
Mean register arrival, SS / TT / FF    not written      306.9 / 240.7 / 202.3
=====================================  ===============  ===============

10 Top run 17
=============

Top run 17 took top run 16's synthesis and the corrected views of lane run
10, with the skid enable copies moved onto their data driver after global
placement, stacked SRAMs two rows apart, and the M7 to M9 straps at 5.4 um.
Each lane's clock pin was measured on a trial feed from the port before the
register tree was delayed (``FLW-0929``):

.. code-block:: text

   u_lane0: clock pin reached at 311 ps from clk, registers at 618 ps.
   u_lane3: clock pin reached at 455 ps from clk, registers at 762 ps.
   clk: registers at 643 ps, now 764 ps after 5 root buffers, blocks need 762 ps.

The skid enable copies now sit within 19 um of their driver, but the setup
miss on ``skid_enable_north_q`` stayed at -110.9 ps after repair: the path
from ``doc_data[270]`` crosses about 250 um from the middle window to the
logic column (205 ps before the first gate) and then seven gates, inside
the port's 40% budget, and the copy's clock arrives 108 ps before the
reference register's.

Hold before repair was -121.2 ps at FF on ``g_link[1].up_word_q`` (2,257
endpoints). The lanes were aligned with the top's registers at SS, but
their feeds and trees are buffer chains, whose delay falls by about 45%
from SS to FF, while the top's register tree starts with a 168 ps resistive
wire behind ``wire15164`` that falls by 18%. At FF each lane's outputs then
arrive about 150 ps before the top's link registers are clocked. The tree
builder also left the gated subtrees 25 to 200 ps after the free registers
(611 ps), against 12 ps in top run 16. Hold repair inserted 8,403 buffers,
after which detailed placement could not legalize 613 cells (DPL-0036), and
the run stopped at the clock-tree stage. Top run 16's tree stage had
needed 4,032.

A second tree stage from the same placement (top run 17b, four threads)
repeated the trunk from the ``clk`` port at 70 um (``repair_clock_nets
-max_wire_length 70``) before the hooks' measurements. The lanes' clock pins
were then reached 127 ps sooner (184 to 326 ps), but the trunk alone took
295 ps through ten repeaters to the tree roots, the gated subtrees lay 56 to
278 ps after the free registers, and the tree builder's latency balancing
had put 19 delay buffers ahead of the skid register's gate
(``delaybuf_5_clk`` to ``delaybuf_23_clk``), whose registers were clocked
at 1,150 ps against a reference of 634 ps (hold -503 ps at SS on
``doc_data[8]``). The stage was stopped before repair and the change was
not kept.

The next top run needs a register tree whose delay scales with the corner as
the lanes' feeds do: the trunk from the ``clk`` port repeated at about 70 um
(``repair_clock_nets -max_wire_length``), the clock gates kept off the tree
builder's macro tree (whose latency balancing inserts the delay chains), the
gated subtrees balanced in both directions, and the lanes aimed so that SS and FF misalign by equal amounts
if the scaling still differs. The drop of the new grid was not read, since
sign-off extracts routed nets only.

11 Lane run 12: the committed flow from a clean start
=====================================================

Lane run 12 rebuilt the lane from synthesis with the committed files
(``scripts/flow_stage.sh mvs_lane finish``, eight threads), to show that
the flow gives what lane run 10 gave. Synthesis was identical (the same
netlist byte for byte, 32,474 cells). The tree stage inserted 2,311 hold
buffers (lane run 10: 2,619). Global routing ended its first pass with 26
overflowed edges (M3 9, M5 16, M6 1; lane run 10: 13), and the stage's
repair then ran single-threaded for 86 minutes, after which the incremental
route stopped:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The run differs from lane run 10 in its clock tree, which the committed hook
builds with tap buffers (Section 5). The overflow was not traced further,
and the lane in sign-off stays lane run 10 with its routed repair
(``runs/eco.rst``).

12 Lane run 13: hold delay cells in the link strip
==================================================

Lane run 12 overflowed where lane run 10 did, in the link strip east of the
FIFO macros. Its 26 edges lie in two rows of global-routing cells, at
y = 84.4 um and from 92.3 to 94.1 um, beside and just above the read pins of
``u_fifo/u_codes`` (80.1 to 92.4 um). Each edge is one wire over its
capacity, which is 21 for most of them (M3 and M5 after the kit's 25%
adjustment). The wires across these rows
are the FIFO write data on its way to both macros, the FIFO read data,
``entry_codes`` on its way down to ``u_decode``, and the gated clock trees of
``u_decode`` and ``u_fifo``. Global routes of both tree databases with the
same settings (4 threads, which gave each run's own count again) were
compared by their guides: vertical wires cross the two boundaries of the
upper row 1,822 times in lane run 10 and 1,858 times in lane run 12. Both runs fill these
rows, and the count of overflowed edges there follows small changes of the
tree.

Lane run 12 does not carry more cells in the strip (238.5 um2 for
x > 115 um and 80 < y < 97 um, against 235.8 um2) nor more wire (441,655 um
against 442,740 um). Its tree moved wiring into the two rows. The feed of
``u_fifo/u_codes`` runs from its tap on the spine at (50.2, 58.9) um to a
repeater at (123.8, 93.2) um, and the feed of ``u_fifo/u_rows`` starts from
its tap at (124.5, 84.5) um, one in each overflowed row. The repeater stays
where the first choice of feed put it when the feed is chosen again, which
gives the 108 um wire from the spine. The changed clock arrivals also moved
the hold repair: 580 of its buffers stand in the strip between y = 60 and
120 um, against 490 in lane run 10, 71 of them on inputs of ``u_decode``
gates that had none before. Clock segments across the upper row rose from
41 to 52, and the router dropped the spacing rule of two clock roots
(GRT-0273), one round of 30 iterations each.

The taps are not the whole cause. The same tree built without them
overflowed 37 edges after four rounds, and lane run 12's tree without the
clock roots' rule overflowed 32. Hold buffering is the largest share of the
strip that the tree stage sets: two thirds of the hold buffers stand there
(1,575 of 2,311 in lane run 12), because the platform bars the kit's delay
cells with every other ``*xp*`` cell and the repair strings BUFx2 cells.
``post_cts.tcl`` now frees the cells of ``HOLD_DELAY_CELLS`` (HB1xp67 to
HB4xp67, LVT) for the tree stage's hold repair alone. The repair then
inserted 1,732 HB4xp67, 1,110 of them in the strip and 360 between y = 60 and
120 um, and global routing ended its first round with 10 overflowed edges.

The 86 minutes of lane run 12 were one incremental route. ``repair_design``
had passed about 3,000 of 36,228 nets when it inserted its first buffer (the
legalization inside it counts 34,547 cells, one more than the tree stage
left). The incremental route that followed ran on one thread for about 57
minutes and stopped with GRT-0232. ``global_route -start_incremental`` sets
``-allow_congestion`` from its own flags, so the routes during repair try to
clear the overflow that the main route left. With lane run 10's 13 edges
they did (2 left after the stage), and with 26 they did not. Passing
``-allow_congestion`` at the start as well let the stage's repair finish in
144 s, but left 84 overflowed edges after the stage (lane run 10's tree: 52
in place of 2), so ``route_congestion.tcl`` was left as it is.

The trials below were global routes alone (the flow's settings, no repair)
on copies of lane run 12's placement, or of a tree database, with 4 threads.

==============================  ===========  ========  ======  ==========  =============
Tree                            Hold         Overflow  Rounds  Route       Setup, before
                                buffers                        time        repair
==============================  ===========  ========  ======  ==========  =============
Lane run 10's database          2,619        13        1       480 s       -93.9 ps
Lane run 12's database          2,311        26        3       1,221 s     -9.9 ps
Committed hook without taps     2,850        37        4       1,583 s     -55.0 ps
Lane run 12's, no clock rule    2,311        32        1       460 s       -197.1 ps
Hold delay cells                1,732        10        1       462 s       -158.9 ps
Delay cells, hold margin 20 ps  4,378        5         1       592 s       -176.9 ps
==============================  ===========  ========  ======  ==========  =============

Setup before repair depends on the detours of a few long nets, and the
stage's repair brings it to the 30 ps margin. Lane run 13 then ran the
committed flow from synthesis (the same netlist and placement as lane runs 10
and 12, 4 threads) to the final stage. The following table sets it against
the two earlier runs.

==============================  ==================  ==================  ==================
Figure                          Lane run 10         Lane run 12         Lane run 13
==============================  ==================  ==================  ==================
Hold buffers at the tree        2,619 BUFx2         2,311 BUFx2         1,732 HB4xp67
Of these in the link strip      1,679               1,575               1,110
Overflow, main route            13                  26                  10
By layer                        M3 4, M4 1, M5 8    M3 9, M5 16, M6 1   M3 1, M5 8, M6 1
Main route                      590 s, 1 round      1,536 s, 3 rounds   439 s, 1 round
Repair at global route          725 s               stopped (GRT-0232)  304 s
Setup after that repair         +30.0 ps            not reached         +30.1 ps
Overflow after the stage        2                   not reached         1
Global-route stage              25 min              86 min              16 min
Router violations               0 (pass 7)          not reached         0 (pass 8)
Detailed route                  36 min              not reached         60 min
Setup, final report             +15.8 ps            not reached         +21.5 ps
Hold, final report              -64.0 ps (516)      not reached         -85.8 ps (1,349)
Standard-cell area, final       4,761 um2           not reached         4,741 um2
==============================  ==================  ==================  ==================

Lane run 10 used 8 threads at global route and detailed route, lane run 13
four. The final-report figures are the flow's own, with both corners loaded.
The router went from 16,977 violations after its first pass to 2,732,
2,289, 97, 10, 8, 8 and 0.

Hold came out worse. The tree stage repairs hold on placement parasitics
with a 10 ps margin. With global-route parasitics, before the stage's
repair, 2,069 endpoints failed hold against 1,430 for lane run 10's tree and
277 for lane run 12's, and after routing the final report counts 1,349
against 516. The worst path runs from the port register ``dn_data_q[9]`` to
``u_link/bucket[9]`` (-85.8 ps at FF), whose clock comes through the port
subtree and its tap. The cause was not traced; one HB4xp67 may leave less
surplus over the margin than the string of BUFx2 cells that it replaces.
These misses fall to the routed repair, as lane run 10's did
(``runs/eco.rst``). A tree stage with the delay cells and a 20 ps hold margin
(last row of the trials) inserted 4,378 of them, left 1,257 endpoints
failing hold at global route and overflowed 5 edges. It was not taken
further than the route alone and is not in the flow.

Commands: lane run 13 is ``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=flow/mvs_lane/config.mk WORK_HOME=build/lane_repro
FLOW_VARIANT=run13 NUM_CORES=4 finish``, which is what
``scripts/flow_stage.sh mvs_lane finish`` runs with its own work folder. The
trials used the same call with ``do-cts`` and ``do-5_1_grt`` on copied
databases, with ``POST_GLOBAL_ROUTE_TCL`` left empty for the routes alone.

Not checked: no ``signoff run`` was made on lane run 13, so sign-off hold
at FF, the slew of the HB4xp67 cells and the drop are not read, and the
routed repair was not run on it. The kit update bans no LVT delay cell, but
the ECO was not run on this database, and the lane's views and the top were
not rebuilt. The repeater of a macro feed that is
chosen again stays where the first choice put it; this was found and not
changed. The strip stays about as full as before, and a later change of the
tree can tip it again. The top's configuration points to its own clock-tree
hooks and does not read ``post_cts.tcl``. It still reads
``route_congestion.tcl`` and ``grt_repair.tcl``, which were not changed.

Lane run 13's routed repair (``make lane-repair``'s five rounds, run by
hand into ``build/lane_repro/repair_N`` on 4 threads) was started in a later
session. Round 1 added 4,160 hold buffers and routed 6,454 nets again
(81 minutes, with one retry after DRT-1231); hold came to -4.5 ps at FF on
one endpoint, but setup fell to -457.3 ps at SS on 18 endpoints, where an
inverter in the down-link path drove 97.9 fF after the route of the touched
nets, with 92 slew and 9 capacitance misses and one short left. Round 2
repaired them (66 cells added, 57 resized, 211 nets routed again, 0
violations):

===================================  ============  ============  ============
Lane run 13, eco_before/after.tsv    Routed        Round 1       Round 2
===================================  ============  ============  ============
Setup at SS (ps)                     +21.5         -457.3        +14.8
Hold at FF (ps)                      -90.2         -4.5          +5.9
Hold endpoints missing               1,291         1             0
Slew / capacitance pins              13 / 1        92 / 9        9 / 3
Router violations after the round    0             1 (short)     0
===================================  ============  ============  ============

Rounds 3 to 5 were still running when this record was written; no
``signoff run`` has been made on lane run 13, and the lane in sign-off stays
lane run 10 after its five rounds.

13 Top runs 18 and 19: a clock tree of the top's own
====================================================

Top runs 18, 19 and 19b start from top run 17's placement and read the
repaired lane's views (four repair rounds, written one corner a session;
mean register arrival 309.9, 243.1 and 204.4 ps at SS, TT and FF). They
replace the tree builder's handling of the top's clock with the top's own
hooks (``flow/mvs_top/pre_cts.tcl``, ``post_cts.tcl``):

- the ``clk`` port feeds a trunk of BUFx12 repeated every 60 um, from the
  first row past the lane channel to the centre of the registers, and the
  tree builder works below the trunk's end (``-clk_nets``);
- the 14 clock gates are taken off the tree before it is built; their nets
  get trees of their own, and each gate is hung after the tree on the net
  that puts its registers at the free registers' mean, re-aimed in both
  directions;
- the lanes, SRAMs and port-register groups are fed as before, and a last
  pass trims every group that is still early against the mean of all
  registers, since each tap added after the aims loads the tree.

Two tree trials on top run 17's placement (stopped before repair, written
as ``4_1_trial.odb``) found the first trunk buffers pulled 130 um up the
west edge by the legalizer, because the lane channel has no rows (a 170 ps
wire), and the trunk now starts past the channel. The last trial, read one
corner a session with placement parasitics, gave the following arrivals.

=====================================  ============  ============
Clock arrival, ps                      SS            FF
=====================================  ============  ============
Free registers (2,347), mean           675.0         408.1
Lanes' registers (pin + view's mean)   647 to 665    411 to 420
Gated groups, means                    651 to 700    391 to 424
Skid window registers, means           719 / 727     456 / 460
SRAM clock pins                        620 to 688    378 to 426
=====================================  ============  ============

Top run 17 had the lanes about 150 ps early at FF; here they lie 10 to 28
ps before the top's registers at SS and 1 to 10 ps after at FF. The lanes
are aimed 15 ps early at SS for that reason.

Top run 18 took this tree through the tree stage and global route. Hold
repair inserted 4,221 buffers (top run 16: 4,032; top run 17: 8,403), and
detailed placement legalized them. Global routing ended with no overflow,
and its setup repair stopped at -185.4 ps (TNS -11.47 ns, 287 endpoints),
nearly all on the document port registers ``port_q``. Their load enable
reaches 288 register muxes in the three windows, and placement and repair
had grown its tree to 139 buffers, the sinks 3 to 22 buffers deep, about
600 ps from the enable's gate to the muxes:

.. code-block:: text

   u_doc_in/_3042_/Y (OR5x1)            1090.0
   u_doc_in/rebuffer20063/Y ... 15171/Y  1267.2   nine BUFx6f in a row
   u_doc_in/wire14778/Y (BUFx16f)       1397.8
   ...
   u_doc_in/port_q[226]$_DFFE_PP_/D     1764.3   slack -233.9 (global-route parasitics, SS)

Every input path is timed against a reference register at the mean with
the derates on both clock paths and no reconvergence credit, which costs
about 80 ps at SS with this tree's 650 ps latency (the lanes set it: their
registers sit 310 ps below their clock pin).

Top run 19 added two changes at the tree stage: the skid enable and ready
registers clocked 35 ps past the mean (``CLOCK_LATE_REGISTERS``; their own
paths have 130 to 580 ps to spare), and port-group leaves wider than 80 um
split once more, after one south skid register had a 300 ps clock slew at
its leaf. Top run 19b added, before global routing, a hook that takes down
any buffer tree of 100 sinks or more that is 8 buffers deep or deeper and
builds it again (``flow/mvs_top/fanout_trees.tcl``): one cluster for each
window, a tree by bisection in each with its nodes on sinks, and repeaters
along the L-shaped path that keeps more of them on rows. A first version
with nodes at the sinks' centres put them over the lanes, where the
legalizer moved them up to 150 um (WNS -1.36 ns), and ``repair_design
-buffer_gain`` crashed in its early sizing round.

======================================  ============  ============  ============
Global route, SS                        Top run 18    Top run 19    Top run 19b
======================================  ============  ============  ============
WNS before the stage's repair (ps)      not read      -181.8        -133.3
TNS before the stage's repair (ns)      not read      -12.79        -7.21
WNS after repair (ps)                   -185.4        stopped       -133.3
TNS after repair (ns)                   -11.47        stopped       -3.86
Violating endpoints after repair        287           stopped       285
Overflow                                0             0             0
======================================  ============  ============  ============

The worst path of top run 19b is a middle-window input, ``doc_data[257]``
to ``port_q[257]``: 124 ps from the pin across the 147 um channel between
the west lanes (it has no rows), four wire buffers, and a mux whose two
gates lie 90 um apart.

Top run 19b was routed with 0 violations after 9 passes (73 minutes, eight
threads; top run 16 stopped at 12 after 30). The flow's final report then
stopped on ``PSM-0069``: the pin placer had given VDD and VSS one pin each
on M4 at the south-east corner (3_2_place_iop), which nothing joins to the
grid. The GDS was merged without the report, and the whole sign-off run
read the final database as it is. The global-placement hook now removes
supply pins off M9; a copy of the final database without the two pins was
read by grid and ir alone.

====================================  ===================  ===================
Sign-off figure                       Top run 16           Top run 19b
====================================  ===================  ===================
Setup, SS (ps)                        -125.6 (192)         -126.1 (214)
Hold, SS / TT / FF (ps)               -277.2 / -248.9 /    -97.6 / -115.3 /
                                      -231.6               -122.8
Hold endpoints missing at FF          870                  678
Port skew at SS (ps)                  174.9 (6)            274.9 (99)
Clock slew at TT (ps)                 154.7 (22 pins)      87.4 (1 pin)
Slew pins over 320 ps at SS           20                   22
Router violations                     12                   0
LVS open nets                         1,122                2
IR drop VDD / VSS                     no figure            1.31% / 1.51% (1)
====================================  ===================  ===================

(1) On the copy without the two M4 supply pins; grid and ir pass there.

The setup misses are the document port registers: inputs from the middle
window (147 um of channel without rows, then four wire buffers) and the
load enable from the dispatch logic, each with about 80 ps of derate on the
clock paths. The hold misses are scan-in pins inside the port groups, whose
leaves the routed wires put apart, and the routed repair, which closed the
lane's hold, has not been run at the top. The port skew comes from the
south skid window: its 128 registers hang three repeaters, their gate and a
subtree below the root delay, and arrive up to 275 ps after the mean at
SS, where the tree trial read 90 ps; the routed wires along the margin are
slower than the placement estimate. The worst slew pin (682.8 ps) is a
port group's trim buffer fed from a tap more than 60 um away: the hook
repeats the feeds of macros and gates but not those of port groups. These
two are the next changes to the tree hooks.

14 Top runs 20 to 22: the document port's load enable and the tree feeds
=========================================================================

The sign-off run of top run 19b put its setup miss (-126.1 ps at SS, 214
endpoints) down to derate on the clock paths. The worst path, read again
with the placed locations of its cells, says otherwise:

.. code-block:: text

   u_doc_in/_3042_  (216.9, 143.4)   load enable, at 1.05 ns
   fanout_buffer_74 .. _47           10 repeaters, (217, 204) to (6.5, 275)  380 ps
   u_doc_in/_3406_  (5.5, 275.4)     the port register's input mux (OA211)
   u_doc_in/_3407_  (169.8, 274.3)   back east, 165 um: mux, buffer, AO21  220 ps
   u_doc_in/port_q[8]  (169.7, 274.6) at 1.65 ns, required 1.52 ns

The placer puts each skid register and the port register's input mux beside
the west pins, because they read the pin, and the port registers along the
6 um margins over the west lanes. The load enable, which settles late in the
cycle, then runs 330 um out to the pins and the mux's output comes back.
The clock paths of this path carry 16 ps of derate after reconvergence
credit, not 80 ps.

Top run 20 (committed flow from synthesis, the round-5 lane views) moved each
skid register and the cells that only feed the port register's data input
to the port register after global placement. Setup at detailed placement
went from -23.6 ps (TNS -307 ps, top run 17) to -1.0 ps, but global routing
did not converge: after 30 extra iterations the router began to drop the
non-default rule of one clock net after another. A global route of the
tree-stage database, 2 iterations on 4 threads, read 4,041 overflowed edges
against 674 for top run 19b's tree stage, in the south and north margins
between x = 60 and 140 um. Top run 21 moved each document port bit (port
register, skid register, input mux within four gates and the inverter on the
port register's output) to the spine, first in an 8 x 16 grid in the
spine's corner, then in 4 rows of 32 places along the die edge, so that only
the pin nets cross the margins. The same 2-iteration global route on the
placed database:

=====================================  ===========  ===========  ==============
Placement                              Setup (ps)   TNS (ps)     Overflow (1)
=====================================  ===========  ===========  ==============
Top run 17                             -23.6        -307         751
Top run 21, corner grid                -24.3        -592         44,734
Top run 21, corner grid, inverter      -0.9         -2           6,106
Top run 21, corner grid, four gates    -2.5         -15          3,160
Top run 21, edge rows, four gates      -20.9        -441         3,231
=====================================  ===========  ===========  ==============

(1) Global route of the placed database with the flow's layer adjustments,
2 congestion iterations on 4 threads, no clock tree.

Without the port register's output inverter, each port output went back
across the margin to the inverter; with the cone followed three gates deep,
40 two-input gates of the mux stayed beside the pins. The edge rows are what
``doc_port_spine.tcl`` holds now.

The overflow of top run 21 sits at the north-east corner of the north-west
lane (x = 110 to 150 um, y = 250 to 280 um), over the lane, where the lane's
obstruction leaves no horizontal track below M7. Its cause was not found in
this session. The move stays in ``flow/mvs_top/doc_port_spine.tcl`` behind
``DOC_PORT_AT_SPINE``, which is 0.

The tree hooks changed twice. A macro feed aimed again took its new tap but
kept the repeater chain of its first, none: bank 0 of the score table hung
155 um of bare wire behind its tap and came 150 ps late at SS (top run 19b),
and its hold paths missed by 116 ps at FF. The gates' and port groups'
repeaters were added after their aim was measured, so the north skid window
landed 33 ps past it (tree stage of top run 20). Every feed chain is now made
again each time its tap moves (``feed_chain`` in ``post_cts.tcl``). Port
registers under a gate that also clocks deeper registers (two under the
dispatch gate, one under a score-table half and one under a link gate) came
85 ps before the mean; they now join the final trim. In the tree stage of
top run 20b (top run 20's placement), the north skid window came 7 ps past
its aim and the four gated port registers lay within 41 ps of the mean.

Top run 22 takes top run 17's placement, with the two stray supply pins
removed by the same code as ``global_place.tcl`` (the placement predates
it), and the tree hooks above. Arrivals at the tree stage with placement
parasitics, from ``4_cts.odb``:

=====================================  ==============  ==============
Clock arrival, ps                      SS              FF
=====================================  ==============  ==============
Free registers, mean                   678.9           411.4
Lanes' registers (pin + insertion)     646 to 661      411 to 419
SRAM clock pins                        622 to 689      375 to 427
North skid window, mean                714.2           452.6
South skid window, mean (max)          711.6 (955.6)   450.1 (606.7)
=====================================  ==============  ==============

One south skid register that the placer put in the spine, 190 um from its
window, hangs at the end of a chain of bisection nodes and arrives 277 ps
after the mean; the bisection does not isolate such a register, and this
was not changed. Global routing converged with 0 overflowed edges (25
minutes on 4 threads); setup after the stage's repair was -188.0 ps (TNS
-19.93 ns) and hold -123.0 ps, against -133.3 ps (TNS -3.86 ns) for top run
19b. The worst setup path at that stage runs through a BUFx3 in
``u_merge`` whose wire carries 712 ps of slew after the stage's repair.

Top run 22 routed with 0 violations (55 minutes on 10 threads). The final
report's drop analysis found both rails connected. Its first whole
``signoff run`` then failed LVS on the supply ports: with the stray M4 pins
gone, VDD and VSS had no pin at all, since the grid's M9 straps stop short
of the die's edge and the grid definition's M9 pins were never made.
``global_place.tcl`` now puts a pin of each rail on each of its M9 straps (86
each), and the same code was run on top run 22's final database before its
GDS was merged again (``6_final.odb`` and ``6_final.def`` rewritten; no wire
changed). The second whole run, ``signoff run signoff/mvs_top.toml
--record``, said SIGNOFF OPEN (not signed off) with 26 checks passed,
grid, ir and lvs among them, and slack, clocks and electrical open, each
under a row of ``signoff/pending``:

====================================  ===================  ===================
Sign-off figure                       Top run 19b          Top run 22
====================================  ===================  ===================
Setup at SS (ps)                      -126.1 (214)         -128.0 (158)
Setup TNS at SS (ns)                  -10.40               -8.08
Hold at FF (ps)                       -122.8 (678)         -93.5 (497)
Port skew at SS (ps)                  274.9 (99 of 665)    294.5 (203 of 665)
Clock slew at TT (ps)                 87.4 (1 pin)         116.4 (24 pins)
Slew pins over 320 ps at SS           22                   25
Router violations                     0                    0
LVS open nets                         2                    0
IR drop VDD / VSS                     no figure            1.21% / 1.51%
Cell area (um2)                       6,098                6,091
====================================  ===================  ===================

The worst hold path is no longer a scan-in pin inside a port group or the
SRAM write data of bank 0 but a document port input: ``doc_data[248]`` to
its port register at FF, whose input hold budget counts from the mean
register arrival while the register is clocked after it. The other 496
misses were not sorted by kind. The
port skew is one south skid register that the placer put in the spine,
190 um from its window, at the end of a chain of bisection nodes (+294.5 ps
at SS); the skid windows themselves lie 30 to 35 ps after the mean. The
worst clock slew pin is a link register, ``g_link[2].up_word_q[38]``; the
cause of the 24 pins was not traced. The worst setup path runs from
``port_q[264]``, a field of the beat in the port register, through the load
enable to ``port_q[2]`` in the north window: the load enable still runs out
to the muxes beside the west pins.

Not run: the routed repair at the top (hold, slew; on top run 19b it added
6,875 cells, and its detailed route of 10,645 nets was stopped at the end of
a session with 106,369 violations in its first pass), and a bisection that
isolates a register far from its group. The supply pins of top run 22 were
added to its final database by script, not by its own placement stage.
