.. ----------------------------------------------------------------------------
.. bench.rst  Bench and mutant runs on the RTL
.. ----------------------------------------------------------------------------

==============================
Run record: bench and mutants
==============================

1 Runs
======

The twelve bench runs of ``design.json`` were run by ``signoff run
signoff/mvs_top.toml --only design,bench`` and ``signoff run
signoff/mvs_lane.toml --only lock,design,bench`` (the lane tested where it
stands, as ``dut.u_lane0`` to ``u_lane3``). The mutant check was run by
``signoff run signoff/mvs_top.toml --only mutants -j 4``.

2 Bench history
===============

The first run on the complete RTL (commit 03df60d) passed only ``setup`` and
``ring``. Three faults were found and fixed, one in the bench and two in the
RTL.

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - documents behind a setup's last centroid row came back with flag
       NO_QUERY (ten runs failed at doc 1)
     - ``doc_ready`` stayed high after the last row, so the next token was
       taken before the phase became DOCS
     - ``doc_ready`` falls on the edge that takes the last row and rises when
       the write-back ends (commit ae57c24)
   * - a discarded 300-token document was cut at token 256 with OVERLONG
     - the 256-token end applied to discarded documents too
     - the end and OVERLONG apply to scored documents only (commit ae57c24)
   * - ``backpressure`` gave doc 51 a pruning sum without its first token
     - the bench changed ``doc_valid`` at the sampling edge, and Verilator let
       the design see the new value at that edge while the monitor counted
       the old one
     - the bench drives the stream and ``score_ready`` while ``clk`` is low
       (commit ebd9119)
   * - ``ring`` reported a second request answered instead of dropped
     - the case sent the second request only after the first response had
       left, so answering it was right
     - the case sends it while the first write still waits (commit bd0387d)

3 Results
=========

At commit ebd9119 every run passes at both levels. The figures are the
bench's own and are held by the goals of the locked limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Goal
   * - ``survivor_cycles``
     - workload
     - 2048
     - at most 2048
   * - ``prune_cycles_per_ktoken``
     - prune_rate
     - 1000
     - at most 1000
   * - ``decision_cycles``
     - prune_rate
     - 8
     - at most 8

All three sit exactly at their goals. The survivor rate has no margin because
each lane takes exactly 128 cycles a token, and the decision has none because
the record reaches the port register one cycle after the decision register.

The mutant check first caught 27 of 30 mutants over all modules (one set
aside) and 19 of 20 in control logic, against bars of 26 and 14. Four
survived, and three of them got better tests (commit 0030e9a), after
which the check caught 29 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run saw it
     - Test added
   * - ``mvs_ring_link.sv`` line 151, ``snapshot_new`` inverted in the logic
       of ``core_swap_pending``
     - STATUS could mix ``swap_pending`` of a newer core report with the
       phase of an older one, which no run read at the right moment
     - every STATUS response is checked never to show phase SETUP with
       ``swap_pending``, over 48 back-to-back one-token queries (settings)
   * - ``mvs_ring.sv`` line 71, ``ring_rst_n`` stuck at 1 in the core-side
       reset copy
     - every ring reset was followed by a full rewrite of the settings
     - a ring reset alone, then one setting written and a query scored, which
       must use the defaults (reset_ring)
   * - ``mvs_lane_mac.sv`` line 167, the reset of ``valid_pipe`` stuck
     - no reset met a valid in the MAC pipe
     - a core reset swept over 40 cycles after a one-token survivor, each
       followed by the minimum query (reset_core)
   * - ``mvs_lane_decode.sv`` line 163, bit 5 of the bucket index constant
       inverted
     - Verilator cuts the out-of-range offset to the five bits of a 32-bit
       vector, so it selects the same byte as the correct index
     - none possible under Verilator, which the check uses; it stays a
       survivor

The catch of the first one depends on a read landing in a window of about two
ring cycles, and the third is caught by the watchdog of a hung run, which
takes about 12 s of the per-run limit.

4 Coverage
==========

Line and branch coverage was measured over all bench runs of each level
together, by ``signoff run signoff/mvs_top.toml --only coverage`` and
``signoff run signoff/mvs_lane.toml --only coverage``. The bar is 90% of the
lines and 90% of the branches. The lane is measured inside the top bench, as
``dut.u_lane0``, over the runs that ``designs/mvs_lane.json`` lists for it.

Both levels passed at the first measurement (commit f8978ae). The figures
before and after the changes below are given in the following table.

========  ==========  ===================  ================  ================  ===============
Level     Runs        Lines before         Branches before   Lines after       Branches after
========  ==========  ===================  ================  ================  ===============
mvs_top   12          99.59% (1204/1209)   99.41% (504/507)  100% (1207/1207)  100% (505/505)
mvs_lane  6 (was 1)   99.22% (253/255)     96.00% (96/100)   100% (255/255)    100% (100/100)
========  ==========  ===================  ================  ================  ===============

The lane ran only ``workload``. Its 64-token documents give every lane a
token, and its single query leaves the query buffers on one select, so lane 0
never took an empty entry (``mvs_lane_decode.sv`` line 134,
``mvs_lane_max.sv`` line 117) and never wrote or read the other buffer
(``mvs_lane_qbuf.sv`` lines 42 and 43). The lane now also runs ``short``,
``settings``, ``backpressure``, ``order`` and ``reset_core``, which add about
2 s of simulation.

No setup of the top ended on quarter 0 or 2 of a centroid, so the entry that
pads such a centroid with zeros was never built (``mvs_dispatch.sv`` line
351). ``order`` now ends two setups there, at centroid 3 quarter 0 and
centroid 6 quarter 2, and scores six documents on each, every one with a token
on the cut centroid. The model had left the row of a cut centroid unwritten.
It now fills the missing quarters with zeros, as "Bangkok-MVS Interface",
Section 2.3, states. With the model changed to repeat the last quarter
instead, ``order`` failed at doc_id 41 (score -124 against 194).

Two case items of the ring cannot be reached and are excluded in
``signoff/mvs_top.toml``. They are listed below.

=================================  ==========  ====================================================
Place                              Item        Reason
=================================  ==========  ====================================================
``mvs_ring_core.sv`` line 111      default     standby writes come only from settings writes and
                                               resends, addresses 1 to 5
``mvs_ring_regs.sv`` line 174      default     the master copy is written only for settings
                                               addresses 1 to 5
=================================  ==========  ====================================================

The node holds the address of a write until its response has left, and either
reset pin clears a write still in the crossing, so no other address reaches
them. Nothing else is left uncovered. No level has emitted Verilog, so no
toggle figure applies.

The mutant check of the lane, which CI does not run, was also run with the
wider lane bench. It caught 29 of 30 and 15 of 20, and one control survivor
(``mvs_lane_qbuf.sv`` line 62, the write enable of the upper half of query
buffer 0 stuck at 0) showed that no run scored a query of more than 16 tokens
from the second buffer. ``short`` now ends with a second 32-token query and 16
documents on it, which catch that mutant.

With these changes every run passed at both levels (``--only
lock,design,bench``). The results of the mutant checks are given below.

========  =================  =================  ============
Level     All, caught        Control, caught    Time (-j 4)
========  =================  =================  ============
mvs_top   29 of 30 (bar 26)  20 of 20 (bar 14)  364 s
mvs_lane  29 of 30 (bar 26)  16 of 20 (bar 14)  166 s
========  =================  =================  ============

The lane's four control survivors were not pursued: ``empty_q`` stuck at 0 in
the rotate of ``mvs_lane_max.sv`` line 97, ``loop_valid`` stuck at 1 at
``mvs_lane_mac.sv`` lines 199 and 208, and ``issue`` stuck at 1 in the query
read of ``mvs_lane_decode.sv`` line 119. CI runs the coverage of both levels
after the mutants of the top, which took 51 s together (lane 24 s, top 27 s).

5 Record order under steady traffic
===================================

The score port offered pruned and NO_QUERY records always ahead of survivor
records, and dispatch offered query rows always ahead of entries, so a steady
stream of either held a survivor for as long as it lasted. Both now take
turns (commit e444f99). The bench checks the bound of "Bangkok-MVS
Interface", Section 3.2, and of "Bangkok-MVS Specification", Section 4.5: its
lane model makes a survivor record due once the lanes have taken its tokens
(128 cycles and one query row each) plus an allowance of 256 cycles for the
pipeline and merge latencies, which the documents do not total. After that at
most three other records may leave before it, and it may stay unsent for at
most four cycles with ``score_ready`` high. The bench takes at most 12 runs,
so the cases were added to the ends of ``prune_rate`` and ``backpressure``,
after their measured parts (commits d84dec8 and 4deda69).

.. list-table::
   :header-rows: 1

   * - Case
     - Before the turns
     - After
   * - ``prune_rate``: a 45-token survivor, then 6,000 one-token pruned
       documents at one a cycle
     - fails: the survivor still waits 1,796 cycles after its last token when
       a fourth record leaves after it was due; unchecked, it left after
       6,074 cycles
     - leaves after 1,641 cycles
   * - ``backpressure``: two survivors among 2,500 pruned documents each,
       ``score_ready`` high in a quarter of the cycles
     - fails on the run's first phase already (19,226 cycles)
     - passes, at most three records after a due point
   * - ``prune_rate``: a 45-token survivor, then 2,048 query rows back to
       back
     - fails (dispatch before e444f99): unsent for 5 ``score_ready`` cycles
       after it was due, 1,821 cycles after its last token
     - leaves after 1,640 cycles

With both turns all 17 bench items pass with the figures of Section 3,
coverage stays at 100% (1,277 lines, 528 branches) and the mutant check
catches 29 of 30 and 20 of 20. The allowance is the bench's own: the worst
measured wait past the lanes is 177 cycles, so a later change that adds
latency to merge or dispatch can fail the check with records still in
order. The model charges a query row to every survivor token even when none
is sent, so the check is tight only where the lanes are idle, as in these
cases, and it does not bound the wait while ``score_ready`` is held low.

6 Open
======

The bucket-index survivor remains. Gate-level simulation waits for a routed
netlist. The bench starts every run from Verilator's zero state, so the
required start from a random state is only exercised by the resets of
``reset_all``, not by a randomized initial state.
