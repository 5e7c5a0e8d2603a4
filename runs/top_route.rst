.. ----------------------------------------------------------------------------
.. top_route.rst  Scan, clock tree and routing of mvs_top
.. ----------------------------------------------------------------------------

============================================================
Run record: top scan, clock tree and routing (runs 6 to 13)
============================================================

1 Runs
======

Top runs 6 to 10 took the top from synthesis through scan stitching and the
clock tree to routing, with ``NUM_CORES = 6``, on lane views written from a
lane clock-tree database (lane run 3 for runs 6 to 9, lane run 6 for run 10).
Timing below is read with ``4_cts.odb``, placement parasitics, one corner per
session, and the flow's SDC (``scan_en`` free).

2 Clock tree
============

With the stock tree (top run 6), the tree builder balanced the lanes' clock
pins against their insertion delay (323 ps at SS) by putting 13 delay
buffers, about 330 ps, ahead of the whole register tree. The registers then
arrived near 800 ps at SS, and every clock gate ran about 290 ps ahead of its
registers. Three faults showed, given below with their fixes.

.. list-table::
   :header-rows: 1

   * - Worst path at SS (top run 6)
     - Slack
     - Fix
   * - ``scan_en`` into the ring's scan enables, held by the core-to-ring
       bound of one core period
     - -565.9 ps
     - the flow's SDC gives ``scan_en`` a shift period into the ring domain
   * - enable of the document port's clock gates, from ``doc_valid``
     - -492.7 ps
     - RTL: the gates' enables come from registers alone (commit d600e09)
   * - SRAM ``ce_in`` and the dispatch entry gate, behind the late register
       tree
     - -146 to -262 ps
     - macro clock pins taken off the tree builder and fed at their own
       arrival (``flow/common/post_cts.tcl``)

In top run 7 the register tree has no delay chain. Its registers arrive at a
mean of 503 ps at SS, the lanes are fed from the port net about 180 ps
earlier, by their insertion delay, and the SRAMs 40 ps earlier.

.. list-table::
   :header-rows: 1

   * - Item, after the tree and its repair
     - Top run 6
     - Top run 7
   * - setup WNS at SS, func
     - -565.9 ps
     - -51.2 ps (dispatch entry gate, ``scan_out[3]``)
   * - setup TNS at SS, func
     - -303,245 ps
     - -11,415 ps
   * - hold WNS at FF, func
     - +8.6 ps
     - -3.2 ps (SRAM ``wd_in``)
   * - hold buffers
     - 1,231
     - 3,916

3 Global routing
================

The first global routes (top runs 7 and 8) overflowed in the horizontal
layers inside the 30 um logic column, along the two bank edges where the
banks' read and write pins and the lane links enter it. The congestion report
after 15 iterations listed 352 overflowed places, 327 of them horizontal.

Run 8 fenced the pass-through stages into the north and south bands
(``flow/mvs_top/passthru_regions.tcl``), because pass-through nets were the
most frequent in the report. The report after 15 iterations was byte for
byte the same as run 7's, so the stage registers were not the cause; their
nets in the report are the bus itself, which crosses the column north to
south. The fences stay, since they keep the stages where the plan puts them.

Run 9 widened the logic column to 50 um and the die to 466.72 um. It was
stopped when the lane's missing ports were found (``lane_route.rst``), and
run 10 repeated it on the mended lane views.

Top run 10 routed globally with no overflow, with the flow's 25% layer
reduction on M2 to M7. Its worst setup path at global route was
``scan_out[3]`` (-204 ps), whose chain ended on a lane's chain in the middle
of the die, 250 um from the port; the port is held to 45% of the core period
in func mode as well. The stitch script now ends each chain at its southern
end on a flop of the top (top run 11).

4 Detailed routing
==================

Top run 10 stopped in detailed routing:

::

   [ERROR DRT-0255] Maze Route cannot find path of net doc_data[202] in
   worker of routeBox ( 0 0 ) ( 3990 3990 ).

The pin placer had put ``doc_data[202]`` at y = 0.016 um, in the die's
south-west corner, because the south window of the west pins started at the
die edge. The windows now keep 1.08 um (four rows) clear of the north and
south edges. Top run 11 had the same pins and was stopped at global route.

Hold repair on global-route parasitics took over 30 minutes in runs 10 and
11, because each buffer is routed again incrementally. Top run 12 leaves hold
to the repair after the tree and to sign-off.

Top run 12 repeated the flow with both fixes and eight threads. After its
tree the repair left setup at -79.8 ps (TNS -1,184 ps), worst on the path
into ``u_lane0/scan_in[0]``, and met hold with 3,602 hold buffers. Global
route had no overflow. The detailed router's violation count after each
iteration was as follows.

::

   21050 3506 2718 165 39 25 25 18 18 17 17 14

5 Top run 13
============

Top run 13 took top run 12's global-route database, with unchanged inputs,
and routed it again with eight threads and the router stopped after 12
passes (``DETAILED_ROUTE_END_ITERATION = 12``). The passes repeat run 12's
counts, down to 14 after 1 h 44 min beside the lane's route and sign-off run.

Fill, the final report and the GDS merge were then run with the routed lane's
views and GDS (lane run 7), by the flow's ``do-finish`` and ``do-gds``
targets, because the flow's ``finish`` target saw the newer lane views and
started the top again from synthesis. It was stopped in placement, with
the stages after it untouched, and the files of the stages it redid (up to
global placement) belong to no run. So top run 13 was placed, clock-tree
built and routed with the lane views of lane run 6's clock-tree database, and
timed at the end with those of the routed lane; the clock insertion of the
two differs by under 1 ps (``lane_route.rst``, Section 6).

The final report stopped on the first try:

::

   [WARNING PSM-0020] M8 has zero resistance.
   [WARNING PSM-0020] M9 has zero resistance.
   [ERROR PSM-0021] Resistance map constains invalid values.

The platform gives M8 and M9 no resistance. ``flow/mvs_top/final_rc.tcl``
(``PRE_FINAL_REPORT_TCL``) now sets those of the kit's extraction rules.

6 Sign-off of top run 13
========================

``signoff run signoff/mvs_top.toml --record`` on top run 13 (whole, func
and shift at SS, TT and FF, 26 minutes) ended with SIGNOFF FAIL: 15 checks
passed, levels is open because the lane is, and equiv, rtl, structure,
crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical and goals
failed. What each was and what became of it:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Figure
     - Outcome
   * - structure
     - 12 constant ``score_data`` bits, ``doc_data[287]`` unread
     - the record's zero flag bits and the reserved bit, now under
       ``[[allow]]``; passes (``--only``, same database)
   * - crossings
     - 468 crossings with no entry
     - the resets, the ring's toggles and held words, and the lanes' tied
       ``up_tag`` bit, now under ``[[crossing]]``; passes (``--only``)
   * - goals
     - die area 129,921.4 um2 against 129,921
     - the goal had the width rounded to 466.72 um; it now holds the
       outline's 129,921.4 um2 rounded up
   * - equiv, rtl
     - 8 lane ``scan_in`` pins differ
     - ``tool:`` rows; ``[[inserted]]`` cannot name a block's pins
   * - rtl
     - 19 registers of ``u_prune`` differ
     - pending; reads as a merge of equal registers in synthesis
   * - macros
     - 10 LEF differences for ``mvs_lane``
     - pending; placed with the clock-tree database's LEF
   * - routing, lvs, drc
     - 14 violations, 2 shorts; 3 LVS shorts; 2 M4 spacing markers
     - pending; the north-west corner pins, six SRAM pins, and a marker in
       ``u_lane1``'s pin corner
   * - ir
     - VSS 4.10%, VDD 3.55% against 2%
     - pending; worst at ``u_lane3``
   * - slack
     - setup -174.1 ps (253 endpoints); hold -115.4 ps at FF (608)
     - pending
   * - clocks
     - port skew up to 63.8 ps; clock slew 253.7 ps at TT
     - pending
   * - electrical
     - 134 slew misses at SS, worst 578 ps
     - pending

Other figures of the run: 35,199 cells at synthesis, 5,866.5 um2 of the top's
own cells, 867,390 um of wire, 264.7 mW on the workload at TT with each lane
counted at its own run's 47.04 mW.

7 Diagnosis
===========

*Setup.* The worst paths start at the core reset synchronizer's output and
end at synchronous resets across the staging logic (-174.1 ps), and at
``doc_ready`` through its reset AND (-99.5 ps). The synchronized reset fans
out across the core through a chain of repair buffers (six in series on the
worst path, 0.86 ns from the synchronizer's clock pin to the endpoint), with
no register stage between the synchronizer and its loads.

*Hold and clock slew.* The worst hold misses are between flip-flops of one
clock whose capture clock comes late from a leaf buffer with a long routed
net: ``clkbuf_leaf_21_ring_clk`` takes 144 ps and leaves a 122 ps slew at its
sinks, so the second stage of ``u_ring_link_reset_sync`` is clocked 170 ps
after the first. The clock slew miss (253.7 ps at TT) is of the same kind.
The tree was built and hold repaired on placement parasitics; the routed
clock nets came out longer.

*Macro clock buffers.* Each macro's own clock buffer is driven from a tree
net chosen for its arrival, not its distance, so ``clkbuf_macro_u_lane3``
takes a 578 ps slew at its input at SS, and an SRAM's buffer can clock it
later than the registers that feed it (-70 ps of hold at
``u_staging/u_info_b``).

*IR drop.* The drop is worst at ``u_lane3``, where each lane draws its own
run's 47 mW through its M6 pins from the top's M7 straps.

*Corner pins.* As in run 12, the west pins packed into the top of the north
window break spacing with the M6 straps and short each other there.

8 Own checks on top run 13
==========================

================================  ============================================
Check                             Result
================================  ============================================
scan shift (``scan_shift.sh``)    pass: 10 chains (5,002, 2,448, 2,911,
                                  5,579, 2,458, 2,324, 3,556, 512, 512, 327
                                  flops with the lanes' chains inside), 6,079
                                  shift cycles, 158 s
floorplan and channels            macros, pins, lanes and channels pass; the
                                  utilization rows fail (100.0%) because the
                                  check counts the final database's fill
                                  cells, a fault of how ``scripts/signoff.sh``
                                  calls it on 6_final
SLVT share                        0.0% (0 of 42,454 cells), limit 35%
IR sum (``ir_sum.py``)            fail: VDD 0.41% + 3.55% = 3.97%, VSS 0.49%
                                  + 4.10% = 4.59%, limit 2.5%
kit update, func SS, extracted    fail to run: after the flow's extraction,
                                  read_spef finds no net for 7 drivers of the
                                  cloned clock gate
                                  ``clone_1_u_doc_in/u_skid_gate/u_icg``
                                  (STA-1650), and the script stops on
                                  unannotated drivers
kit update, func SS, estimate     on global routes: WNS -165.6 to -193.3
                                  ps, wire C x1.091; the update needs 27.7 ps
                                  of setup margin
flat timing (``flat_timing.sh``,  fail: setup at SS -174.1 ps (TNS -12.08 ns)
both netlists, signoff's SPEF of  in func; hold at FF -115.4 ps (TNS
each level and lane copy)         -22.17 ns in func, -5.66 ns in shift);
                                  shift setup +5,081.9 ps
flat timing of the links          setup at SS +47.8 ps to the lanes, +486.5
                                  ps from them; hold at FF +82.3 ps to the
                                  lanes, -8.4 ps from them
================================  ============================================

Flat timing first failed to read the SPEF of both levels: sign-off writes them
with the divider ``|``, because its flat names hold slashes, and the netlist
reader keeps those slashes escaped, so ``u_doc_in/_3030_`` was not found.
``scripts/flat_timing.tcl`` now reads a copy with the divider ``/`` and every
slash of a name escaped. The link figures are new in that script (R14).

The kit-update figure of the top is therefore an estimate on global routes,
not on extracted wires. Escaping the '/' in those names in the SPEF did not
help (tried, not kept).

9 Top run 14
============

Top run 14 is the top from synthesis to GDS with the committed inputs and the
routed lane's views and GDS (lane run 7), eight threads, 2 h 20 min, of which
detailed routing took 1 h 33 min (12 passes, 13 violations). Global route had
no overflow; the repair after the tree inserted 4,335 hold buffers (3,602 in
run 12). Its whole sign-off run (21 minutes) passed 18 checks; macros, which
failed on the lane's LEF in run 13, now passes. The run said FAIL only
because two pending rows of run 13 no longer matched (the LEF row, and
output setup, which now meets) and setup at TT newly failed; the rows were
renewed from this run and ``--only slack,macros,clocks,electrical`` on the
same database then says OPEN for each.

=====================  ========================  ==========================
Figure                 Top run 13                Top run 14
=====================  ========================  ==========================
setup WNS, SS          -174.1 ps (253, -10.74    -149.8 ps (589, -46.48 ns),
                       ns), core reset fanout    document port gate enables
hold WNS, FF           -115.4 ps (608)           -113.5 ps (953), document
                                                 port skid to port registers
port-register skew     63.8 ps at FF             104.2 ps at SS
clock slew, TT         253.7 ps                  296.1 ps
router violations      14, 2 shorts              13 (11 in sign-off), 1 short
IR drop, VSS           4.10%                     4.10%
kit update (R9)        27.7 ps, estimate         37.9 ps extracted, 33.3 ps
                                                 estimate
=====================  ========================  ==========================

The kit-update extraction annotates every net of run 14, which has no cloned
clock gate. Scan shift passes on run 14 (10 chains, 6,080 cycles, 136 s) and
its SLVT share is 0.0% (0 of 42,995 cells). Flat timing was read on run 13
only. Run 14 is the top's current database; its timing is worse than run
13's at the document port, whose registers now lie up to 104 ps from the
mean arrival.

10 Open
=======

Every miss of top run 14 stands in ``signoff/pending``. The fixes that the
diagnoses point to (port-register balance, the reset's fanout, clock leaf
nets after routing, macro clock buffer placement, the corner pins and the
lane's down-link pin window) have not been tried.
