.. ----------------------------------------------------------------------------
.. lane_route.rst  Scan, clock tree and routing of mvs_lane
.. ----------------------------------------------------------------------------

========================================================
Run record: lane scan, clock tree and routing (runs 3-6)
========================================================

1 Runs
======

Lane runs 3 to 6 took the lane from its placement through scan stitching,
the clock tree and global routing, with ``NUM_CORES = 8``. Run 3 was a
development run that went back to earlier stages by hand. Runs 4 to 6 were
started from synthesis by ``scripts/flow_stage.sh``. Run 6 went back to its
clock-tree database once, after the global-route settings changed; the stages
before it do not read those settings. A side run with a 26 um link strip was
made from a copy of the scripts and is listed as run 6b.

2 Scan stitching
================

The stitch script (``flow/common/scan_stitch.tcl``) first ordered the flops of
a chain by location alone. After the tree, hold repair then added 4,156
buffers, most of them on scan hops between registers of different clock
gates. Ordering each chain by clock gate first, then by location, cut the
count to 1,859 (run 3, same tree).

The first stitch script also removed every tie net left with one cell pin.
Destroying a net destroys its ports, so the lane lost its constant outputs
``up_tag[3:8]`` and ``up_tag[11]`` from global placement on. The flat-timing
script found it, since the top netlist no longer matched the lane's abstract.
Nets that reach a port are now kept, and the lane target check counts the
signal ports (290 in run 6).

3 Clock tree
============

With the stock tree, the registers behind the six clock gates and the free
registers spread over about 90 ps at SS, and the SRAMs sat on a macro tree of
their own. Run 3 took the SRAM clock pins off before the tree and fed each
from its own buffer 80 ps ahead of the mean register. A hook that balances
gated subtrees found all six within 12 ps of the free registers and added no
buffer. The results, from ``4_cts.odb`` with placement parasitics, are given
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 2 (stock tree)
     - Lane run 3
   * - hold buffers added after the tree
     - 4,676
     - 1,859
   * - setup WNS at SS, func
     - -23.3 ps
     - 0 (worst +45.7 ps)
   * - hold WNS at FF, func
     - +5.2 ps
     - 0 (worst +8.7 ps)

4 Global routing
================

The link strip between the FIFO column and the east edge decides the lane's
routability. The final overflow of each global route is given below. Each
route ran 30 congestion iterations at the platform's 25% layer reduction.

.. list-table::
   :header-rows: 1

   * - Run
     - Link strip, FIFO orientations
     - Overflow
     - Where
   * - lane run 2
     - 10.8 um, MY and R180
     - 3,103
     - the whole strip
   * - lane run 3
     - 20 um, MY and R180
     - 19 (M5 17)
     - over the lower FIFO macro beside its read pins
   * - lane run 3, M5 reduced to 20%
     - 20 um, MY and R180
     - 25
     - the same place
   * - lane run 5
     - 20 um, both MY
     - 541 after 15 iterations, stopped
     - the link pins' corner and the FIFO write pins
   * - lane run 6
     - 20 um, MY and R180
     - 14
     - over the lower FIFO macro
   * - lane run 6b
     - 26 um, MY and R180
     - 5 (M5 4, M3 1)
     - over the lower FIFO macro

The read pins of a FIFO macro take every M4 track over 12 um of its edge,
and the routes that leave them turn south along the edge on M5, over the
macro. Standing both macros upright spread the two read-pin groups apart but
moved the congestion to the link pins and the write pins (run 5), so it was
dropped. Reducing M5 by less only moved the overflow (run 3). A wider strip
brings it down (run 6b), at the cost of the MAC channel.

The flow stops on any overflow that is left after global routing or after
an incremental route. Run 6 therefore allows the main global route and the
incremental routes after repair to end with overflow
(``flow/common/route_congestion.tcl``), and leaves the 14 edges to the
detailed router. This departs from the rule of starting detailed routing only
with no overflow, and the outcome is in Section 5.

Two faults of the flow's own stage were met on the way. Its repair at global
route placed a long-wire buffer over a macro column, beyond the legalizer's
default reach of 27 um (DPL-0036 on ``wire7040``, run 4). The repair is now
run in ``flow/common/grt_repair.tcl`` with a reach of 60 um. Its antenna
repair, which finds nothing on ASAP7, left no global routes behind it
(EST-0005, run 6), and is skipped.

5 Detailed routing
==================

Lane run 6 went into detailed routing with the 14 overflowed edges. The
router's violation count after each optimization iteration was as follows.

::

   20836 4463 3714 746 585 492 433 418 405 332 180 134 90 84 62 61 61 531
   171 96 68 62 62 61 61 65 60 55 54 54 54 54 27 27 27 14 14 14 14 10 10 10
   10 7 7 7

It had not cleared the last seven violations after 46 iterations, and the
later iterations took up to ten minutes each. The run was
still going when this record was written; its outcome goes into the runs
table. A level that reaches detailed routing with overflow costs over an hour
in the router, against about 35 minutes planned, which supports the wider
link strip of run 6b for the next run.
