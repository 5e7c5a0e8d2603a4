.. ----------------------------------------------------------------------------
.. lane_route.rst  Scan, clock tree and routing of mvs_lane
.. ----------------------------------------------------------------------------

===========================================================
Run record: lane scan, clock tree and routing (runs 3 to 7)
===========================================================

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

It had not cleared the last seven violations after 46 iterations, some of
which took 20 minutes, and the session that ran it ended there with no routed
database.

Lane run 7 took run 6's global-route database, whose inputs are unchanged,
and routed it again with eight threads and the router stopped after 16 passes
(``DETAILED_ROUTE_END_ITERATION = 16`` in ``flow/mvs_lane/config.mk``). The
passes repeat run 6's counts exactly, down to 61 after 65 minutes. Fill, the
final report and the GDS followed (6_final at 04:51, 87 minutes from the
start of detailed routing, with a sign-off run of the top's route beside it).

6 Views
=======

The lane's LEF and its slow, fast and typical Liberty were written from lane
run 7's final database by ``flow/mvs_lane/write_views.sh``, one corner in
each session, and its GDS copied beside them for the top. The slow view's
clock insertion (``max_clock_tree_path``) is 325.6 ps. The top's tree in top
run 12 had used views from run 6's clock-tree database and aimed the lanes'
clock pins 326 ps ahead of its register mean (171 ps against 497 ps), so the
routed lane's view moves that aim by under 1 ps.

7 Sign-off
==========

``signoff run signoff/mvs_lane.toml --record`` on lane run 7 (whole, func and
shift at SS, TT and FF) ended with SIGNOFF OPEN: 23 checks passed, and
routing, lvs, slack, clocks and electrical fail, each with its rows in
``signoff/pending``. The first whole run also failed structure on seven
``up_tag`` bits that are constant and one ``dn_tag`` bit that is unread; no
beat type of the interface uses them, and they are now listed under
``[[allow]]`` with that reason. Excerpts are in ``signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Lane run 7
     - Note
   * - setup WNS, func SS
     - -171.4 ps (70 endpoints, -2.95 ns)
     - input paths from ``dn_data``, see below
   * - hold WNS, FF / TT / SS
     - -48.2 / -37.0 / -20.1 ps
     - 202 / 30 / 2 endpoints, scan-in pins
   * - port-register skew, func
     - 62.1 to 64.7 ps
     - limit 45.45 ps; 204 of 280 over
   * - slew over limit, SS
     - 52 pins, worst 639 ps
     - placement repair buffers on long routes
   * - router violations
     - 61, 16 shorts
     - 57 in the south-east corner
   * - cell area, placed cells
     - 4,794.2 um2, 36,506
     - 59.1% of the free core, 53.9% at placement
   * - wire length, vias
     - 388,181 um, 447,628
     -
   * - power, TT, workload
     - 47.04 mW
     - 29.5 mW of it in the six SRAMs
   * - static IR drop, VDD / VSS
     - 0.415% / 0.489%
     - limit 0.5%
   * - DRC deck
     - 0 markers judged
     - 39 of 195 windows, as the tool samples them

8 Diagnosis
===========

*Router violations.* The 141 down-link pins and ``rst_n`` sit on the east
edge from y = 2.0 um upward, 0.096 um apart (136 of them below y = 15 um),
and 57 of the 61 violations lie in the corner beside them (x 138.7 to
142.5 um, y 2.3 to 6.7 um), where 605 cells stand in a 9 x 6 um box. The
other four are M2 spacing at the codes FIFO macro's write pins. The pin
window is the cause as read here; a longer window on the east edge, matched by
the top's lane channel, is the fix proposed for the next floorplan and has not
been tried.

*Input setup.* ``dn_data[4]`` to ``dn_data_q[4]`` carries 13 hold buffers
(the names show three rounds of repair), which cost about 480 ps at SS
against an inside budget of 364 ps. Input hold is measured from the mean
arrival of the port registers, and they lie up to 65 ps from it at FF, so a
late capture register needs that much delay on its input. Bringing the port
registers within the 45 ps limit and repairing input hold with setup in view
are one task; neither has been tried yet.

*Hold.* The remaining hold misses are on scan-in pins inside the lane, at
-48 ps worst at FF, after routing. The flow repaired hold on placement
parasitics only, because its repair at global route was skipped.

*Slew.* The 52 pins over the slew limit are inputs driven by buffers from
placement repair (``place4423``, ``wire8874``) whose routed wires came out
longer than estimated; the flow's repair at global route was skipped (run 6).

9 Own checks on lane run 7
==========================

================================  ============================================
Check                             Result
================================  ============================================
scan shift (``scan_shift.sh``)    pass: 2 chains (2,323 and 2,322), 2,823
                                  shift cycles, 54 s
lane targets                      fail on utilization: 59.1% in the final
                                  database against the 54% target of
                                  placement; macros, ports, pins, layers and
                                  chains pass
lane utilization at placement     53.9%
SLVT share                        0.1% (21 of 36,506 cells), limit 35%
kit update, func SS, extracted    WNS -259.1 ps before, -283.5 ps after wire
                                  capacitance x1.104 on M1 to M5; the update
                                  needs 24.4 ps of setup margin (R9 plans 30)
================================  ============================================

The kit-update timing reads the flow's own extraction, whose worst slack
(-259.1 ps) is not sign-off's (-171.4 ps); the margin is the difference of its
two runs.
