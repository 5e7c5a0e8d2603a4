.. ----------------------------------------------------------------------------
.. eco.rst  Routed repair and kit-update ECO of the lane
.. ----------------------------------------------------------------------------

==========================================================
Run record: routed repair and kit-update ECO of the lane
==========================================================

1 Runs
======

Both runs start from a copy of lane run 10's routed database and use
``eco/eco.sh``. The routed repair (``ECO_KIT=installed``) is the frozen
flow's last repair on the installed kit. The kit-update ECO
(``ECO_KIT=derived``) swaps the banned cells and repairs on the derived
Liberty and extraction rules. It was started on lane run 10 in parallel with
the routed repair rather than on its output, to fit the time. Every session
ran on four threads.

.. code-block:: text

   ECO_KIT=installed eco/eco.sh mvs_lane LANE10.odb build/eco_dev/lane_repair
   ECO_KIT=derived   eco/eco.sh mvs_lane LANE10.odb build/eco_dev/lane_eco
   ECO_KIT=...  ECO_FROM=route eco/eco.sh ...      (restart at the route)

2 Cause
=======

Lane run 10 fails sign-off on hold at FF (-71.8 ps, 428 endpoints, nearly
all scan-in pins of ``u_decode`` registers fed from ``u_link`` and
``u_qbuf``) and on 13 slew pins over 320 ps at SS. The flow repairs hold at
the clock tree on placement parasitics, and the capture clock leaves read
later on the routed, resistive wires.

An earlier trial on lane run 7 stopped in the detailed route with DRT-1231.
Its repaired database showed that the first pass was not the cause of the
run time: 3,943 nets had no wires and 35,971 kept theirs, and the router's
first three passes skip nets that keep their wires. The pin named in the
error belonged to an untouched net (``net5087`` on a flop's SE pin).

3 Fix
=====

The repair reads the extracted SPEF, repairs slew and load, then setup with
a margin of 10 ps, then hold with a margin of 10 ps at every corner, with
every unchanged cell locked around the detailed placement. The wires of the
touched nets are taken off and routed again from incremental global routes.

The route stopped again with DRT-1231, in the third pass (about 35 minutes
in), on two pins of untouched nets. Both ECOs stopped on the same two pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_mac/g_level\[4\].in_rows\[1\]\[100\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_max/working\[0\]\[232\]$_SDFF_PP0_/SE does not have access point

``eco/eco.sh`` now reads every such pin from the log, takes the wires of its
net off as well (of every net of its instance if the instance comes back),
and starts the route again from the kept repaired database, at most six
times. A second route in the same session is avoided, because the router
keeps its own copy of the design after an error.

4 First round
=============

Both routes finished with no router violation after retry 1 (45 and 46
minutes for the route itself, 50 minutes for each whole run). Hold met at
every corner, but the repair had hung weak hold buffers on long wires. The
repair sessions warned ``EST-0027 no estimated parasitics`` and so saw no
wire on the nets that they made. A ``BUFx2`` between a ``dn_data`` port and
its input buffer then drove 43 fF, and placement buffers behind new hold
buffers read up to 735 ps of slew:

.. code-block:: text

   hold9435/Y (BUFx2_ASAP7_75t_L)   cap 43.2   slew 284.7   input50/Y delay 224.3
   setup/func/SS: -0.099348 ns, dn_data[17] to dn_data_q[17]$_DFF_P_/D; 9 of 10876 endpoints miss
   slew/func/SS: 19 pins over; worst place4013/A 0.7351 ns (at most 0.32)

A placement estimate for the new nets beside the SPEF was tried and stops the
resizer (``EST-0104 inconsistent parasitics state``), so a second round on the
routed result repairs on its own extraction, with a hold margin of 5 ps.

The sign-off runs give the following figures (worst over both modes, setup
at SS, hold at FF). Lane run 10 is the frozen flow's database.

===========================  ==========  ==========  ===========
Figure                       Lane run 10 Repair, 1   Kit ECO, 1
===========================  ==========  ==========  ===========
Kit                          installed   installed   derived
Setup SS (ps)                +15.8       -99.3       -63.9
Setup TT (ps)                +179.7      -22.1       +22.2
Hold FF (ps)                 -71.8       +0.1        +2.2
Hold endpoints missing       428         0           0
Slew pins over, SS           13          19          37
Capacitance pins over        0           0           0
Clocks                       pass        pass        not run
Routing                      pass        pass        not run
Frozen                       -           pass (1)    fail (2)
Cells added                  -           2,528       2,622
Cells resized or swapped     -           4           27 + 76
Nets routed again            -           4,752       4,958
===========================  ==========  ==========  ===========

(1) ``[frozen]`` of ``signoff/mvs_lane_eco.toml`` on the installed kit,
against lane run 10 (``--only frozen``).

(2) ``logic``: 500 changes, among them the swapped buffer ``place3895``
(``BUFx2_ASAP7_75t_SL`` to ``_L``), reported as removed. The same check
passes on the routed repair, which swaps nothing, so the cause is most likely
that the start netlist's banned cells have no Liberty in the derived kit that
the configuration reads. This was not confirmed.

5 Second round
==============

The second round ran ``eco/eco.sh`` again on each routed result with
``ECO_HOLD_MARGIN=5``. Its repair changed few cells and routed 52 and 108
nets again, with no DRT-1231, in 31 minutes (37 for each whole run):

.. code-block:: text

   repair:  12 resized, 17 added, 52 nets to route again
   kit ECO: 17 resized, 36 added, 108 nets to route again
   eco: detailed route in 31 min, 0 violations left

The sign-off figures after the second round follow, worst over both modes.

===========================  ==========  ==========  ===========
Figure                       Lane run 10 Repair, 2   Kit ECO, 2
===========================  ==========  ==========  ===========
Kit                          installed   installed   derived
Setup SS (ps)                +15.8       +17.9       +10.7
Setup TT (ps)                +179.7      +88.3       +80.5
Hold SS (ps)                 -3.5        +16.8       +14.0
Hold TT (ps)                 -42.5       +16.2       +16.1
Hold FF (ps)                 -71.8       +2.5        +4.8
Slew pins over, SS / TT / FF 13/2/1      10/5/7      27/17/24
Capacitance pins over        0           0           0
Clocks                       pass        pass        not run
Routing                      pass        pass        not run
Frozen                       -           not run     fail (logic)
Banned instances             76          -           0
Cells added                  -           2,545       2,658
Cells resized                -           16          103 (76 swaps)
Nets routed again            -           4,804       5,492
===========================  ==========  ==========  ===========

The verdicts were ``SIGNOFF FAIL mvs_lane_repair2 ... failed: electrical``
and ``SIGNOFF FAIL mvs_lane_eco ... failed: frozen, electrical``. The kit
ECO's cell and net counts are sign-off's ``[frozen]`` figures against lane
run 10. The repair's are the sum of both rounds' own counts.

6 Open items
============

- Slew stays over 320 ps on placement buffers behind long nets
  (``u_fifo/u_rows/place3369/A`` at 591 ps, driven by ``u_link/_3351_``).
  ``repair_design`` reports these nets repaired, because the resizer runs
  with no estimate for the nets that it makes (EST-0027), and combining a
  placement estimate with the SPEF stops it (EST-0104). A repair with
  parasitics of the incremental global route was not tried.
- Hold at FF ends 2.5 ps (repair) and 4.8 ps (kit ECO) over zero at
  sign-off, against margins of 10 and then 5 ps in the ECO's own timing,
  which read about 3 ps better than sign-off.
- ``[frozen] logic`` of the kit ECO fails on the swaps (section 4, note 2).
- The kit ECO ran on lane run 10, not on the repaired lane. Lock, design,
  slack, electrical and frozen were run for it. Clocks, routing, DRC, LVS,
  antenna, IR drop and the other checks were not run on either result.
- The retry was seen only in the first round: one failure, two pins, then a
  clean route. The cap of six retries was not reached.
- ``eco/eco.sh mvs_top`` was only run to its input checks (missing lane
  views, unknown kit, unknown level), which fail as intended.

7 Further rounds and the frozen flow
====================================

A third round (``ECO_HOLD_MARGIN=5`` on the second round's database) first
changed nothing: its own timing read the same 10 slew pins, yet
``repair_design`` neither resized nor buffered a cell, also with the drivers
of the misses left unlocked.

.. code-block:: text

   eco: before 10 slew and 0 capacitance violations
   eco:   90 s  changes: 0 swapped, 0 resized, 0 added, 0 removed, 0 moved, 0 rewired, 0 nets to route again

``eco/eco.tcl`` therefore reads sign-off-like slew misses from its own
extracted timing, leaves their drivers unlocked, sizes each inverter or
buffer among them to the strongest cell of its family and Vt (up to x16,
dont-use cells excepted), and splits loads more than 25 um from such a
driver behind a BUFx6f at their centre (data nets only). The third round
then resized 6 drivers and the fourth split one net, each routing 12 and 2
nets again in 28 and 26 minutes with no router violation.

The following table gives sign-off's figures after each round, worst over
both modes.

===========================  ==========  ==========  ==========
Figure                       Round 2     Round 3     Round 4
===========================  ==========  ==========  ==========
Setup SS (ps)                +17.9       +17.6       +17.9
Hold FF (ps)                 +2.5        +2.5        +3.0
Slew pins over, SS           10          2           0
Slew pins over, FF           7           5           3
Worst slew (ps)              590.8       379.9       321.3 (FF)
===========================  ==========  ==========  ==========

The three pins left after round 4 are clock-buffer inputs at FF
(``clkbuf_leaf_36_clk_regs/A`` at 321.3 ps), on tree nets whose BUFx12
driver was then the largest size the repair gave. A fifth round, allowed
x16 for such drivers, changed nothing: the repair's own timing reads these
pins about 1.5 ps faster than sign-off and found no slew miss, so no driver
was left free. It was stopped before its route.

The rounds are now the frozen flow's last stage (``make lane-repair``, run
by ``make lane-gds``): the lane's sign-off configuration, its views for the
top and the kit-update ECO all start from
``build/mvs_lane/repair/results/asap7/mvs_lane/eco/6_final.odb``. The
Makefile runs four rounds with the present ``eco/eco.tcl``. The rounds of
this record ran by hand on lane run 10 while the script changed (sizing and
splitting came in at round 3), so ``make lane-repair`` has not yet been run
as such.

8 Whole sign-off of the repaired lane
=====================================

Round 4's database was copied to the frozen flow's place and given the
whole ``signoff run signoff/mvs_lane.toml -j 4 --record``, which wrote the
new figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   figures: cell_area_um2=4893.9 wire_length_um=3.8661e+05 power_mw=47.575 setup_slack_ns=0.017908 hold_slack_ns=0.002977
   SIGNOFF OPEN mvs_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them routing (0 violations), DRC, LVS,
equiv, rtl, gatesim, IR (VDD 0.487%, VSS 0.435% against 0.5%), clocks (port
skew 40.8 ps, clock slew 41.4 ps) and slack. The open item is the row in
``signoff/pending``.

9 Kit-update ECO on the repaired lane
=====================================

The kit-update ECO ran once more on the repaired lane of round 3, with the
sizing and splitting of Section 7 (before clock nets were excluded from
the split). It swapped 82 banned instances to their LVT twins, resized 26,
added 506 cells and routed 869 nets again with no router violation, in 36
minutes, and left no banned instance (``banned_cells.tcl``: 0 among 77,778
cells).

.. code-block:: text

   signoff run signoff/mvs_lane_eco.toml -D start=.../lane_repair3/.../6_final.odb -D eco=build/eco_dev/lane_eco3 \
       --only lock,design,slack,electrical,frozen,clocks,routing
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  frozen       4 of 6 items passed
           fail logic: 513 changes: dn_data_q[9] (its cell or an input differs), ... place3895 (removed) ...
           fail clock_tree: 18 changes: clkbuf_leaf_36_clk_regs (... is BUFx12_ASAP7_75t_L on slew_split_994010159.Y ...)

With the updated kit the ECO's own timing read setup +11.5 ps at SS and hold
+8.8 ps at FF. The clock-tree failure is the split of a clock net, which
``eco/eco.tcl`` now skips. The logic failure is the one of Section 4 (the
banned cells of the start netlist have no Liberty in the derived kit) and
stays open. Bench, equiv, rtl, DRC, LVS, IR and the other checks were not
run on this result, and the kit ECO has not yet run on round 4's database.

The logic failure was then traced: with the banned cells' own views
readable, the same check passes. ``scripts/kit_update.py`` now also writes
``lib/withdrawn``, the banned cells alone under library names of their own,
which both ECO configurations read as ``extra_lib`` so that the closed
database's netlist can be compared. Run again on the same result:

.. code-block:: text

   signoff run signoff/mvs_lane_eco.toml -D start=... -D eco=build/eco_dev/lane_eco3 --only lock,design,frozen
   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 18 changes: clkbuf_leaf_36_clk_regs (... on slew_split_994010159.Y ...)

Only the split clock net is left, which the present script no longer makes;
a kit ECO on round 4's database with it was not run.
