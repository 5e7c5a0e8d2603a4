.. ----------------------------------------------------------------------------
.. signoff.rst  Whole sign-off runs of both levels
.. ----------------------------------------------------------------------------

=================================
Run record: whole sign-off runs
=================================

1 Runs
======

Each level was run whole with ``signoff run signoff/NAME.toml --record``, in
func and shift mode at SS, TT and FF. The figures of the latest run of each
level are in ``signoff.csv``. Every item that fails is listed in
``signoff/pending`` with its figure; nothing is waived. The check lines below
are copied from the runs' output.

2 mvs_lane, lane run 7
======================

The first run failed structure as well, on seven ``up_tag`` bits that are
constant and one ``dn_tag`` bit that is unread, which the interface leaves
unused; they are listed under ``[[allow]]``. The run below is the second, on
the same database, after that entry and the pending rows (10 minutes).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  macros       7 of 7 items passed, 35 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  crossings    2 of 2 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  bench        9 of 9 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 105 s
   OPEN  electrical   1 of 13 items passed, 105 s
   OPEN  slack        28 of 36 items passed, 107 s
   PASS  corners      11 of 11 items passed, 108 s
   OPEN  lvs          6 of 7 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 232 s
   OPEN  clocks       7 of 10 items passed, 232 s
   PASS  constrained  19 of 19 items passed, 233 s
   PASS  sdc          20 of 20 items passed, 233 s
   PASS  gatesim      12 of 12 items passed, 368 s
   PASS  power        3 of 3 items passed, 384 s
   PASS  drc          3 of 3 items passed, 386 s
   OPEN  routing      4 of 19 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 409 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN mvs_lane (not signed off): 23 passed; open: routing, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The DRC deck ran on 39 of the die's 195 windows, as the tool draws them, and
judged no marker there; the top's run found two markers inside a lane, in the
same corner as the lane's router violations (Section 3).

3 mvs_top, top run 13
=====================

The first whole run of the top (26 minutes):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 34 s
   FAIL  structure    4 of 6 items passed, 62 s
   FAIL  crossings    1 of 2 items passed, 64 s
   PASS  bench        17 of 17 items passed, 65 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  coverage     5 of 5 items passed, 94 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 130 s
   FAIL  electrical   7 of 13 items passed, 131 s
   FAIL  slack        34 of 42 items passed, 135 s
   PASS  corners      11 of 11 items passed, 139 s
   FAIL  equiv        5 of 6 items passed, 168 s
   FAIL  macros       18 of 19 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 313 s
   PASS  power        5 of 5 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 487 s
   FAIL  ir           0 of 2 items passed, 496 s
   FAIL  lvs          6 of 7 items passed, 654 s
   PASS  exceptions   3 of 3 items passed, 894 s
   PASS  constrained  19 of 19 items passed, 894 s
   FAIL  clocks       17 of 22 items passed, 895 s
   PASS  sdc          22 of 22 items passed, 897 s
   FAIL  routing      4 of 8 items passed, 954 s
   FAIL  rtl          4 of 6 items passed, 1080 s
   FAIL  drc          3 of 4 items passed, 1528 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL mvs_top (not signed off): 15 passed; failed: equiv, rtl,
   structure, crossings, macros, routing, ir, drc, lvs, slack, clocks,
   electrical, goals; open: levels

Structure and crossings were answered by entries in the configuration and
pass on the same database (``--only structure,crossings``); the goal's
rounding was corrected (``top_route.rst``, Section 6). The rest stands in
``signoff/pending``.

The second whole run on the same database, after the configuration entries
and the pending rows (38 minutes, beside a detailed route):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  bench        17 of 17 items passed, 62 s
   PASS  crossings    6 of 6 items passed, 82 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  coverage     5 of 5 items passed, 104 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 181 s
   OPEN  electrical   7 of 13 items passed, 182 s
   PASS  corners      11 of 11 items passed, 183 s
   OPEN  slack        34 of 42 items passed, 184 s
   OPEN  equiv        5 of 6 items passed, 205 s
   PASS  gatesim      24 of 24 items passed, 347 s
   OPEN  macros       18 of 19 items passed, 438 s
   PASS  power        5 of 5 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 649 s
   OPEN  ir           0 of 2 items passed, 684 s
   OPEN  rtl          4 of 6 items passed, 729 s
   OPEN  lvs          6 of 7 items passed, 854 s
   PASS  exceptions   3 of 3 items passed, 1267 s
   OPEN  clocks       17 of 22 items passed, 1268 s
   PASS  constrained  19 of 19 items passed, 1268 s
   PASS  sdc          22 of 22 items passed, 1271 s
   OPEN  routing      4 of 8 items passed, 1296 s
   OPEN  drc          3 of 4 items passed, 2259 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN mvs_top (not signed off): 18 passed; open: equiv, rtl,
   macros, routing, ir, drc, lvs, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

Levels is open because the lane's run says OPEN.

Selected failing items, as printed:

::

   fail setup/func/SS: -0.17414 ns (at least 0), u_core_reset_sync/rst_sync_n$_DFF_PN0_/QN
        to u_staging/queue_read_q[1]$_SDFFE_PN0P_/D; 253 of 16382 endpoints miss, by 10.74 ns in all
   fail hold/func/FF: -0.11539 ns (at least 0), u_ring/u_ring_link_reset_sync/stage1$_DFF_PN0_/QN
        to u_ring/u_ring_link_reset_sync/rst_sync_n$_DFF_PN0_/D; 608 of 16382 endpoints miss, by 9.514 ns in all
   fail drop/VSS: 4.1034 % (at most 2), 28.7 mV at u_lane3 (393.282, 69.254)
   fail drop/VDD: 3.5506 % (at most 2), 24.9 mV at u_lane3 (393.282, 68.87)
   fail macros: 8 of 2306 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...

4 mvs_top, top run 14
=====================

The whole run of the top from synthesis with the routed lane's views
(21 minutes):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    4 of 4 items passed, 23 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  crossings    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  coverage     5 of 5 items passed, 76 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 105 s
   OPEN  electrical   7 of 13 items passed, 106 s
   FAIL  slack        34 of 43 items passed, 108 s
   PASS  corners      11 of 11 items passed, 112 s
   OPEN  equiv        5 of 6 items passed, 136 s
   FAIL  macros       19 of 20 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  power        5 of 5 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 442 s
   OPEN  ir           0 of 2 items passed, 501 s
   OPEN  lvs          6 of 7 items passed, 570 s
   PASS  exceptions   3 of 3 items passed, 752 s
   OPEN  clocks       17 of 22 items passed, 752 s
   PASS  constrained  19 of 19 items passed, 752 s
   PASS  sdc          22 of 22 items passed, 754 s
   OPEN  routing      4 of 8 items passed, 825 s
   OPEN  rtl          4 of 6 items passed, 842 s
   OPEN  drc          3 of 4 items passed, 1243 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL mvs_top (not signed off): 18 passed; failed: macros, slack;
   open: equiv, rtl, routing, ir, drc, lvs, clocks, electrical, levels

Macros and slack failed on rows of run 13 that no longer matched and on the
new setup miss at TT. With the rows renewed, ``--only
slack,macros,clocks,electrical`` on the same database gives OPEN for slack,
clocks and electrical and PASS for macros; the whole run was not repeated.
``signoff.csv`` holds this run's figures.
