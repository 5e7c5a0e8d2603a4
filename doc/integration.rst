.. ----------------------------------------------------------------------------
.. integration.rst  Bangkok-MVS notes for chip integration
.. ----------------------------------------------------------------------------

=============================
Bangkok-MVS Integration Notes
=============================

1 Block
=======

Bangkok-MVS is one of the 16 scoring engines of the retrieval accelerator. It
is delivered as the hardened top ``mvs_top``, which contains four placements of
the hardened lane ``mvs_lane``. The die is 466.722 x 278.37 um (129,921.4 um2),
with two lanes on either side of a north-south spine, and the lane is
146.88 x 127.17 um ("Bangkok-MVS Specification", Section 6.6). Document stream,
score stream and register ring use the west edge. The pass-through bus of a
neighbouring block enters at the north edge and leaves at the south edge, and
the scan ports lie on the south edge. The top routes on M1 to M7 and the lanes
on M1 to M6. M8 and M9 carry power only.

The ports, beats and registers are specified in "Bangkok-MVS Interface". The
figures below come from the frozen database of each level and its whole
sign-off run, and each names the run that gave it. The frozen lane is lane run
10 after its five rounds of routed repair. The frozen top is top repair 2,
which is top run 22 after the two rounds of ``make top-repair`` ("Run record:
closure of the lane and the top (runs 8 to 16)", Sections 15 and 16). The
clock round laid the port groups' clock feeds around the lanes, hung late
leaves of the port groups from earlier nets and gave registers far from their
clock driver a buffer of their own. The repair round, on the installed kit,
aimed the port groups again on extracted parasitics and repaired slew, setup
and hold, with the document port's inputs left out of the hold repair and the
hold buffers bounded at 2% of the instances. Top repair 2 reads the frozen
lane's views, and its sign-off found the lane's final LEF equal to the one
that the top was laid out with. The state of each database is given below.

======================  =======================================  ================================
Database                Run                                      Whole sign-off run
======================  =======================================  ================================
lane, frozen            lane run 10 after five repair rounds     SIGNOFF PASS, 28 checks passed
lane, kit-update ECO    ECO on the frozen lane (Section 9)       SIGNOFF PASS, 29 checks passed
top, frozen             top repair 2                             SIGNOFF FAIL, 26 checks passed
top, kit-update ECO     ECO on top repair 2 (Section 9)          SIGNOFF FAIL, 27 checks passed
======================  =======================================  ================================

Top repair 2 is not signed off. Its whole sign-off run failed the ``clocks``
check only because the pending entry of the clock slew had no miss left under
it. With that entry removed, ``clocks`` was run again on its own and is open
on the port-register skew alone (Section 2.1). Setup misses by 141.8 ps at SS
on 268 endpoints (-9.95 ns in all), 223 of them document port registers,
whose load enable runs from the dispatch logic out to the input muxes beside
the west pins and back, and by 6.1 ps at TT on one. Hold misses by up to
30.7 ps at SS (3 endpoints), 21.4 ps at TT (4) and 23.3 ps at FF (22). All
but one are inputs of the document port (Section 4.1). The exception, and the
worst at FF, is the scan path from ``u_doc_in/outstanding_q[7]`` to
``dn_tag_q[2]``, which also misses by 7.2 ps at TT. Two pins exceed the slew
limit of 320 ps at SS, the worst 337.1 ps at ``wire19796/A``. Routing, DRC,
LVS and the IR drop pass. The top's kit-update ECO starts from top repair 2
(Section 9).

The lanes are placed as follows in top repair 2, so that their link pins face
the centre of the spine.

============  ==========  ===========  ===================
Instance      Position    Orientation  Origin (um)
============  ==========  ===========  ===================
``u_lane0``   north-west  R0           0, 145.2
``u_lane1``   south-west  MX           0, 6.054
``u_lane2``   north-east  MY           319.842, 145.2
``u_lane3``   south-east  R180         319.842, 6.054
============  ==========  ===========  ===================

2 Clocks and resets
===================

2.1 Clocks
----------

The three clocks are asynchronous to one another, and no phase or frequency
relation between them is needed. They are listed below with the mean arrival
at the port registers in the sign-off run of top repair 2, from which every
port budget of Section 4 is counted.

==============  =========  ============  ==========================  ====================
Clock pin       Period     Shift period  Mean arrival SS / TT / FF   Pin
==============  =========  ============  ==========================  ====================
``clk``         909 ps     10 ns         639 / 481 / 393 ps          west, middle window
``pt_clk``      1,000 ps   10 ns         290 / 226 / 190 ps          north
``ring_clk``    10 ns      10 ns         242 / 186 / 155 ps          west, north window
==============  =========  ============  ==========================  ====================

The constraints allow 27 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the chip's jitter. The chip's tree must bring each
clock to the block's pin early by the mean arrival above, or the difference
comes out of the external budgets. In top repair 2 the ``pt_clk`` and
``ring_clk`` port registers lie within 16.5 and 5.7 ps of their mean at SS.
The ``clk`` port registers lie within 68.8 ps at SS, against the limit of
45.45 ps, and 6 of the 665 are over the limit. At TT they lie within 51.9 ps
with 4 over, and at FF within 41.9 ps, which passes. The worst is the south
skid register ``u_doc_in/skid_south_q[87]``. The spread comes from three
south skid registers that stand in the spine on their own feed from the south
gate (+65 ps) and four middle skid registers at -48 ps, whose group is aimed
by its mean ("Run record: closure of the lane and the top (runs 8 to 16)",
Section 16). The clock slew reaches 32.9 ps at TT, at
``u_score_out/score_data[60]``, and none of the 7,068 clock pins exceeds the
limit of 60 ps.

2.2 Resets
----------

Each domain has its own active-low reset, listed below with its minimum
length ("Bangkok-MVS Specification", Section 8.4).

================  ============  ====================  ==============================
Reset pin         Clock         Minimum length        Clears
================  ============  ====================  ==============================
``rst_n``         ``clk``       4 cycles, 3.7 ns      core of the top and the lanes
``pt_rst_n``      ``pt_clk``    4 cycles, 4 ns        both pass-through stages
``ring_rst_n``    ``ring_clk``  4 cycles, 40 ns       ring node and register file
================  ============  ====================  ==============================

A reset may be asserted and released at any time, alone or together with the
others, in any order. Its clock must run while it is low, for at least the
minimum length. The assertion reaches the clear pins of the domain's
synchronizer asynchronously, within one core period of the pin, and the release
is synchronized in the block by two flip-flops. Every other flip-flop resets
synchronously. The effect of each reset at the ports, with the first cycle in
which each port accepts a transfer again, is given in "Bangkok-MVS Interface",
Section 6.

After a core reset the host loads the query and sends its setup again. After a
reset of either domain the ring side sends the settings to the core again in
six transfers of four ``ring_clk`` cycles, and no query starts until this is
done, about 230 ns (23 ``ring_clk`` cycles) after the later of the two domains
leaves reset ("Bangkok-MVS Specification", Section 8.3).

3 Power grid and bumps
======================

3.1 Grid and bumps
------------------

The supply nets are ``VDD`` and ``VSS``. The lanes have M1 and M2 rails and M5
and M6 straps, with their supply pins on M6 (24 straps a rail at a 5.4 um
pitch). The top adds rails and straps in the spine and a mesh on M7, M8 and M9
over the whole die, which is joined to the M6 pins of the lanes. In top repair
2 each rail has a pin on every one of its M9 straps, 86 a rail.

The grid is designed for supply fed along the M9 straps by bumps on a 50 um
pitch. This is an assumption of the package. It must place the bumps of each
rail along that rail's M9 straps on a 50 um pitch, covering the die to within
half a pitch of each edge for both rails, and connect each bump to the straps
under its pad. A package with feeds at a wider spacing, or that leaves an edge
further from its nearest bump, needs a new IR analysis.

The drop analysis takes the feed points that ``scripts/power_sources.tcl``
writes from the top database into the top's sign-off configuration: 54 bumps a
rail in six rows 50 um apart, the two rails offset by half a pitch, each bump a
16 um pad over three or four M9 straps (177 points a rail), and every edge
within 20.9 um of a bump. The sign-off run of top repair 2 read these points.

3.2 IR-drop share
-----------------

The static IR-drop limit is 2.5% per rail in all, and the drops of the two
levels add along the path from bump to cell. The limit is shared between the
levels as given below, with the drops measured at 0.70 V (TT).

=========  ===============================  =============  ======================  ======================
Level      Path                             Share          VDD                     VSS
=========  ===============================  =============  ======================  ======================
top        bumps to the top's cells and     2.0%, 14 mV    1.21%, 8.44 mV          1.51%, 10.60 mV
           the lanes' M6 pins                              (top repair 2)          (top repair 2)
lane       M6 pins to the lane's cells      0.5%, 3.5 mV   0.49%, 3.41 mV          0.44%, 3.05 mV
                                                           (lane run 10, repair)   (lane run 10, repair)
sum                                         2.5%, 17.5 mV  1.69%, 11.85 mV         1.95%, 13.65 mV
=========  ===============================  =============  ======================  ======================

All these figures are estimates, because the SRAM views are typical only. The
top's also rest on the lane abstract, since each lane draws the power of its
own sign-off run (47.56 mW) through its M6 pins. The top's figures come from
the whole sign-off run of top repair 2, with its worst spots at ``u_lane3``
(393.3, 68.9) um for VDD and at ``u_lane1`` (73.4, 69.3) um for VSS. Each
level is within its share, and the sum is within 2.5% on both rails. The
lane's kit-update ECO reads 0.465% and 0.444% (Section 9), and the drop of the
top's ECO is not part of this table.

3.3 SRAM power
--------------

The sign-off power and IR runs add the specification's figure to each SRAM
instance, set as ``macro_mw`` in each level's limits. The figures used are
listed below.

====================  =====  ==============  ==========  ==========
Macro                 Level  Instances       Each        In all
====================  =====  ==============  ==========  ==========
fakeram7_64x256       lane   6 a lane, 24    1.8 mW      43.2 mW
fakeram7_256x256      top    4               4.0 mW      16.0 mW
fakeram_256x128       top    4               2.6 mW      10.4 mW
fakeram7_256x34       top    2               1.2 mW      2.4 mW
====================  =====  ==============  ==========  ==========

The power of the workload at TT was 47.56 mW for a lane (lane run 10 after its
five repair rounds), 29.54 mW of it in its six SRAMs, and 268.9 mW for the top
with four lanes (top repair 2), 250.0 mW of it in the lanes and SRAMs. The
lane's kit-update ECO read 48.02 mW. These are estimates, since the SRAM views
are typical only, and the top's rests on the lanes' own runs.

4 Ports and pins
================

4.1 Port budgets
----------------

The external delays below are those of the constraints, counted from the mean
clock arrival at the port registers (Section 2.1). The minimum external delay
of every port is 0.

=================================================  ============  =================  ======
Ports                                              Clock         func               shift
=================================================  ============  =================  ======
``doc_valid``, ``doc_data``, ``doc_ready``         ``clk``       410 ps             4 ns
``score_ready``, ``score_valid``, ``score_data``   ``clk``       320 ps             4 ns
``pt_in``                                          ``pt_clk``    500 ps             4 ns
``pt_out``                                         ``pt_clk``    450 ps             4 ns
``ring_in_*``, ``ring_out_*``                      ``ring_clk``  4 ns               4 ns
scan ports                                         per chain     45% of the period  4 ns
=================================================  ============  =================  ======

Every input goes into a register next to its pin, and every output comes from
one. The exceptions are ``doc_ready``, ``score_valid`` and ``ring_out_valid``,
which also pass through an AND with the synchronized reset, and
``score_ready``, which drives only the load of the score port register.
``scan_en`` drives the scan flip-flops directly. The reset pins are
asynchronous and have no external delay.

In top repair 2 inputs of the document port miss hold against the minimum
delay of 0 by up to 30.7 ps at SS and 21.4 ps at TT, all into the middle skid
window, and by up to 22.4 ps at FF, into the middle skid window and 18 port
registers. Some of their registers are clocked after the mean arrival from
which the budget counts. The repair round left these inputs out of its hold
repair, as the kit-update ECO does (Section 9). This is one of the open items
of Section 1.

4.2 West-edge pins
------------------

Over a lane only M7 to M9 are free, and M7 runs north to south, so the 396 west
pins lie in three windows on M4 and M6 (``flow/mvs_top/pins.tcl``). The windows
keep 1.08 um clear of the die corners. Their contents are given below from
north to south, with the span of pin centres in top repair 2.

========  ==================  ==================  ============================================  ====
Window    Allowed y (um)      Used y (um)         Ports                                         Pins
========  ==================  ==================  ============================================  ====
north     272.37 to 277.29    272.40 to 277.26    ``doc_data[127:0]``, ``ring_clk``,            148
                                                  ``ring_rst_n``, ``ring_in_valid``,
                                                  ``ring_in_first``, ``ring_in_data[15:0]``
middle    133.19 to 145.19    133.26 to 145.16    ``clk``, ``rst_n``, ``doc_valid``,            102
                                                  ``doc_ready``, ``doc_data[287:256]``,
                                                  ``score_valid``, ``score_ready``,
                                                  ``score_data[63:0]``
south     1.08 to 6.00        1.12 to 5.97        ``doc_data[255:128]``, ``ring_out_valid``,    146
                                                  ``ring_out_first``, ``ring_out_data[15:0]``
========  ==================  ==================  ============================================  ====

The middle window is the 12 um channel between ``u_lane0`` and ``u_lane1``, and
the other two are the 6 um margins along the north and south edges. Within a
window the pin placer sets the order of the bits and spaces the pins at least
one track apart, so the position of each bit is read from the delivered
layout. The pins are fixed before the kit-update ECO, which keeps them.

4.3 North and south pins
------------------------

The pass-through pins lie within the width of the spine on M5 and M7. In top
repair 2, ``pt_in``, ``pt_clk`` and ``pt_rst_n`` used x = 173.20 to 298.70 um
on the north edge, and ``pt_out`` x = 175.36 to 301.93 um on the south edge
(pin centres). The scan ports lie on the south edge below the logic column, on
M5 and M7, at x = 208.38 to 258.35 um.

5 Pass-through bus
==================

The 512-bit bus of the neighbouring block crosses the spine from north to
south through two register stages on ``pt_clk``, so ``pt_out`` repeats
``pt_in`` two ``pt_clk`` cycles later. There is no handshake. The stage
flip-flops belong to this block, are reset to zero by ``pt_rst_n`` and form
scan chains 8 (stage 1) and 7 (stage 2). Stage 1 is a register band at the
north end of the spine and stage 2 one at its south end, each held there by a
placement region. The bus runs between them on M7, and on M5 where free, over
the spine macros, and stays out of the boundary between lanes and spine.

The budgets of the bus are given below. The neighbour's share is the external
delay of Section 4.1, and the inside figures are those of "Bangkok-MVS
Specification", Section 10.1.

=====================  ==================================  ===========================
Path                   Neighbour must meet                 Inside the block
=====================  ==================================  ===========================
``pt_in`` to stage 1   data valid at most 500 ps after     about 435 ps
                       the ``pt_clk`` edge, and stable
                       until that edge
stage 1 to stage 2                                         about 830 ps for some
                                                           230 um of M7
stage 2 to ``pt_out``  at most 450 ps from ``pt_out`` to   about 420 ps
                       its register, setup included, with
                       its hold met by that path alone
=====================  ==================================  ===========================

The worst slack of each group of ``pt_clk`` paths in the sign-off run of top
repair 2 is given below, with the external delays above, setup at SS and hold
at FF, where each group has its least hold slack. The setup figures are those
of the ``func`` mode, and hold is the same in both modes.

=============================================  ==========  ==========  ========================================
Paths                                          Setup, SS   Hold, FF    Worst path
=============================================  ==========  ==========  ========================================
``pt_in`` into stage 1                         +272.9 ps   +12.5 ps    ``pt_in[458]`` (setup), ``pt_in[434]``
                                                                       (hold)
into stage 2, from stage 1 and the reset       +402.0 ps   +100.8 ps   reset to ``pt_out[232]`` (setup),
                                                                       stage 1 to ``pt_out[209]`` (hold)
stage 2 to ``pt_out``                          +334.3 ps   +44.1 ps    ``pt_out[186]`` (setup), ``pt_out[510]``
                                                                       (hold)
scan paths of chains 7 and 8                   +222.9 ps   +10.0 ps    ``scan_in[8]`` into stage 1 (setup),
                                                                       within chain 7, into ``pt_out[294]``
                                                                       (hold)
=============================================  ==========  ==========  ========================================

Every path on ``pt_clk`` meets setup and hold at every corner, in both modes.

6 Register ring
===============

The register rings of the 16 engines form one chain, from ``ring_out_*`` of
each engine to ``ring_in_*`` of the next, and responses travel on along the
chain to the host. A request is addressed by hop count, so the engines need no
identity straps. The packet, the register map and the rules that the host
keeps are given in "Bangkok-MVS Interface", Section 4. The ring has no
backpressure.

7 Scan chains
=============

In the ``shift`` mode ``scan_en`` is 1 and all three clocks run at 100 MHz.
``scan_en`` changes only between shift and capture. Chains never mix clock
domains, and the reset synchronizers (ten flip-flops) are the only flip-flops
outside them. ASAP7's scan flip-flop has only an inverted output, so a chain
inverts once for each scan flip-flop. ``scripts/scan_shift.sh`` traces every
chain of a netlist with ``scripts/scan_chains.py``, shifts it in simulation and
prints each length and inversion count.

The top's own flip-flops are stitched by the flow into ten chains on
``scan_in[9:0]`` and ``scan_out[9:0]``. The lane chains are hard chains of the
lane macro and have top ports of their own. Chain k of ``u_lane<n>`` is
shifted through ``lane_scan_in[2n+k]`` and ``lane_scan_out[2n+k]``, and each
of these 16 ports passes through one register on ``clk`` beside its south
pin, so a lane chain shifts one cycle longer at each end than inside the lane.
The chains of top repair 2 are listed below, as ``scripts/scan_chains.py``
traced them in its final netlist with the frozen lane's netlist.

=============================  ============  ==============================  ======
Chain bits                     Clock         Contents                        Length
=============================  ============  ==============================  ======
``scan_*`` 0 to 6              ``clk``       the top's core flip-flops       813
``scan_*`` 7                   ``pt_clk``    pass-through stage 2            512
``scan_*`` 8                   ``pt_clk``    pass-through stage 1            512
``scan_*`` 9                   ``ring_clk``  ring node and register file     327
``lane_scan_*`` 0, 2, 4, 6     ``clk``       lane chain 0 and two registers  2,325
``lane_scan_*`` 1, 3, 5, 7     ``clk``       lane chain 1 and two registers  2,324
=============================  ============  ==============================  ======

The trace found ten plain flip-flops outside the chains. The lane chains hold
2,323 and 2,322 flip-flops (lane run 10). A full shift takes 2,325 cycles,
23.3 us at 100 MHz. ``scripts/scan_shift.sh`` shifted all 18 chains
(25,638 flip-flops) without error on the netlists of top repair 2 with the
frozen lane, and of the top's ECO on top repair 2 with the lane's ECO
(2,825 shift cycles each).

8 Hand-off views
================

8.1 Views
---------

``scripts/handoff.sh`` writes the views of both levels into ``build/handoff``
(``HANDOFF_OUT``), one folder a level. ``make handoff`` runs it on the
kit-update ECO databases that ``eco/eco.sh`` writes (``build/eco/mvs_lane`` and
``build/eco/mvs_top``). ``make handoff-frozen`` (``scripts/handoff.sh
frozen`` into ``build/handoff_frozen``) runs it on the frozen databases, the lane after its repair rounds and
top repair 2 (``build/mvs_lane/repair`` and ``build/mvs_top/repair``). Each
level's databases are read from their results folder, which ``HANDOFF_LANE``
and ``HANDOFF_TOP`` can replace, and ``HANDOFF_LEVELS`` limits the levels. The
top is timed with the lane's Liberty of the same hand-off, so a top alone needs
the lane's views in the output folder first. The script stops on any missing
database, kit file, ECO change list or view, and lists the views of each level
with their SHA-256 in that level's ``manifest.tsv``, headed by the database
they come from. None of the views is committed. The views of each level are
listed below.

=============================  ======  ========================================================
File                           Level   Content
=============================  ======  ========================================================
``LEVEL.gds``                  both    final layout, with the lanes merged into the top's
``LEVEL.v``                    both    final netlist
``LEVEL_SS.spef``,             both    parasitics of the routed database (Section 8.3)
``_TT.spef``, ``_FF.spef``
``LEVEL_func.sdc``,            both    constraints of each mode (Section 8.4)
``LEVEL_shift.sdc``
``LEVEL_eco_changes.tsv``      both    instances changed by the ECO (ECO databases only,
                                       Section 9)
``mvs_lane.lef``               lane    abstract (Section 8.2)
``mvs_lane_slow.lib``          lane    timing model at SS, 0.63 V, 100 C
``mvs_lane_typical.lib``       lane    timing model at TT, 0.70 V, 25 C
``mvs_lane_fast.lib``          lane    timing model at FF, 0.77 V, 0 C
=============================  ======  ========================================================

No LEF or Liberty view of ``mvs_top`` is built, and no DEF is collected. The
pin positions of the top are read from its GDS.

The script has run only during its development, on earlier databases: the lane
after four of its repair rounds, a trial of the lane's ECO, and top run 16. It
wrote every view of them. Reading only the top's views of top run 16 in
OpenSTA (netlist, SS SPEF, ``func`` SDC, the kit's SS Liberty and the lane's
slow model) gave that run's sign-off setup figures at SS: -125.6 ps worst,
-5.06 ns in all, and +62.2 ps on ``pt_clk``. ``make handoff-frozen`` (into
``build/handoff_frozen``) wrote every view of the frozen lane and top repair 2
in 4 minutes, and ``make handoff`` wrote those of the lane's ECO and the top's
ECO on top repair 2 (lane first, then the top, 4 minutes). Those views were
not read back in OpenSTA.

8.2 Lane abstract
-----------------

The lane's views are written by ``eco/write_views.tcl`` in one OpenROAD
session per corner, from the routed database with the extracted parasitics of
Section 8.3. Each session reads the kit's LVT and SLVT libraries at that
corner with the SRAM's typical view, and writes a timing model with
``write_timing_model`` (library ``mvs_lane_slow``, ``mvs_lane_typical`` or
``mvs_lane_fast``, cell ``mvs_lane``). The lane's own derates are removed
before the model is written, because the top applies its own, and the clock
port is left undriven so that no boundary buffer is counted into every arc.
The slow session also writes the abstract with ``write_abstract_lef
-bloat_occupied_layers``. ``eco/eco.sh`` writes the views of the lane's ECO
for the top with the same script. For the trial of the lane's ECO, the views
of the hand-off were byte for byte those that ``eco/eco.sh`` had written. The
frozen lane's views, which top repair 2 reads, come from
``flow/mvs_lane/write_views.tcl`` in the same way.

The abstract is a 146.88 x 127.17 um block. Its 290 signal pins lie on M4
along the east edge (R0 view) between y = 6.0 and 33.8 um, and its supply
pins are the M6 straps of ``VDD`` and ``VSS`` across the whole width at a
5.4 um pitch. M1 to M6 are obstructed over the whole block, so the top
crosses a lane on M7 alone. A mirrored lane keeps its pins on the top's M4
tracks because every pin is on that layer. The abstract of the frozen lane
and that of the lane's ECO are the same file, byte for byte.

Every figure of the top that times a path through a lane rests on these
models, and the SRAM views under them are typical only, so such figures are
estimates. Flat timing of both netlists with their own parasitics
(``scripts/flat_timing.sh``) was read on top run 13 alone, not on top repair
2.

8.3 Parasitics
--------------

Each level's routed database is extracted by ``eco/extract.tcl`` with the
rules of the database's kit (the derived kit for the ECO databases, the
installed kit for the frozen ones), with the cuts given the via resistance of
``setRC.tcl`` as sign-off does. The kit's extraction rules hold a single
process model, and sign-off reads the same rules at every corner, so the
three SPEF files come from one extraction and are identical. The corners
differ in their Liberty alone.

8.4 Constraints
---------------

``constraints/mvs_top.sdc`` and ``constraints/mvs_lane.sdc`` select their mode
from the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``), as the
sign-off configurations do. Without it they give the flow's variant of the
functional mode, in which ``scan_en`` is left free with multicycle paths of
one shift period. Their port delays are counted from the mean arrival of each
clock at the port registers, which ``at_mean_arrival`` of the sign-off
installation (``/opt/signoff/sdc.tcl``) computes from the layout.

The hand-off SDC of each mode is written by ``write_sdc`` from a session that
reads the routed database, its SPEF and the constraints with ``SIGNOFF_MODE``
set. Every port delay in it names, with ``-reference_pin``, the clock pin of
the register nearest the mean arrival, so the files stand alone and need no
part of the sign-off installation. They hold the 5% derates, the doubled
derates of the typical-only SRAMs and the case analysis of ``scan_en``.

9 Kit-update ECO
================

The kit update is taken by an ECO on the routed database of each level, which
keeps macros, outline, pins and grid. ``eco/eco.tcl`` lists every instance
that the ECO changes against its start database, with its kind (swapped,
resized, added, removed, moved or rewired), its cell before and after and its
place, and the hand-off carries that list as ``LEVEL_eco_changes.tsv``.

The lane's ECO ran ``eco/eco.sh`` on the frozen lane with the settings of
``make eco-lane`` (a hold margin of 5 ps) and is signed off. Its whole
sign-off run said SIGNOFF PASS with 29 checks passed, ``[frozen]`` among them,
which compares ports, logic, clock tree, pins, pin order and outline with the
frozen lane ("Run record: routed repairs and kit-update ECOs",
Sections 11 and 12). The ECO swapped
the 82 banned instances (39 BUFx2 and 43 INVx1) for their LVT twins and left
none among 77,503 cells. To bring the VDD drop within the lane's share, it
also moved two drivers at row ends onto the nearest VDD strap. One of them is
the clock repeater ``wire4762``, which keeps its master and nets and is the one
change that ``[frozen]`` allows in the clock tree. The changes of the lane's
ECO are given below.

=========  ========  =======  =====  =======  =====  ========  ===========
Level      Swapped   Resized  Added  Removed  Moved  Rewired   Nets routed
=========  ========  =======  =====  =======  =====  ========  ===========
lane       82        20       34     0        2      1         125
=========  ========  =======  =====  =======  =====  ========  ===========

The sign-off figures of the lane's ECO are given below against the frozen
lane, worst over both modes. The drop, the power and every path through an
SRAM are estimates, since the SRAM views are typical only.

==========================  ================  ================
Figure                      Frozen lane       Lane ECO
==========================  ================  ================
Kit                         installed         updated
Setup at SS                 +18.6 ps          +11.2 ps
Hold at FF                  +5.5 ps           +4.8 ps
Worst slew (FF)             288.9 ps          306.1 ps
Port-register skew at SS    40.2 ps           43.3 ps
IR drop VDD / VSS           0.487 / 0.435%    0.465 / 0.444%
Power, workload at TT       47.56 mW          48.02 mW
==========================  ================  ================

The top's ECO (``make eco-top``) starts from top repair 2 with the lane's ECO
views. The top holds no banned cell, so nothing was swapped. On the updated
kit, before its repair, the ECO's own timing read setup -173.5 ps at SS and
hold -28.4 ps at FF. The ECO repaired setup, hold and slew on the updated kit,
left the document port's inputs out of its hold repair and routed the 508 nets
that it changed again (780 signal nets in the detailed route) with 0
violations in 36 minutes. No banned instance is left among its 158,032 cells.
Its changes are given below, where ``reconnected`` counts the loads that moved
onto a new buffer's net.

=========  ========  =======  =====  =======  =====  ========  ===========  ===========
Level      Swapped   Resized  Added  Removed  Moved  Rewired   Reconnected  Nets routed
=========  ========  =======  =====  =======  =====  ========  ===========  ===========
top        0         82       124    0        0      32        282          508
=========  ========  =======  =====  =======  =====  ========  ===========  ===========

The top's ECO is not signed off. Its whole sign-off run said SIGNOFF FAIL with
27 checks passed, ``frozen`` among them. The ``clocks`` and ``electrical``
checks failed on their pending entries of slew, which had no miss left under
them, and ``clocks`` is also open on the port-register skew. The ``slack``
check is open. Routing, DRC, LVS, the IR drop and ``levels`` (the lane's ECO
run says PASS) pass. The sign-off figures of the top's ECO on top repair 2 are
given below against top repair 2, worst over both modes. The drop, the power
and every path through an SRAM are estimates.

==========================  ================  ================
Figure                      Frozen top        Top ECO
==========================  ================  ================
Kit                         installed         updated
Setup at SS                 -141.8 ps (268)   -172.4 ps (264)
Setup at TT                 -6.1 ps (1)       -16.4 ps (3)
Hold at FF                  -23.3 ps (22)     -18.4 ps (16)
Hold at SS                  -30.7 ps (3)      -20.7 ps (2)
Slew pins over 320 ps (SS)  2                 0
Port-register skew at SS    68.8 ps (6)       64.2 ps (6)
Clock slew at TT            32.9 ps           34.6 ps
IR drop VDD / VSS           1.21 / 1.51%      1.22 / 1.53%
Power, workload at TT       268.9 mW          271.2 mW
Banned instances            0                 0
==========================  ================  ================

In the ECO's own timing the kit update cost top repair 2 31.7 ps of setup at
SS, and the repair won back 1.1 ps. The worst paths are still the document
port's load-enable paths (``u_doc_in/port_q[264]`` to
``u_doc_in/port_q[8]``), which the repair did not shorten. Every hold miss of the top's ECO is an input of the document port,
into the middle skid window and the port registers.
