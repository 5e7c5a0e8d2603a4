.. ----------------------------------------------------------------------------
.. top_route.rst  Scan, clock tree and routing of mvs_top
.. ----------------------------------------------------------------------------

========================================================
Run record: top scan, clock tree and routing (runs 6-10)
========================================================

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

5 Open
======

Top run 12 was still in detailed routing when this record was written. Its
GDS needs the lane's GDS, which comes from lane run 6. Neither level has a
whole sign-off run yet.
