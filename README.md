# Bangkok-MVS

Bangkok-MVS is one late-interaction scoring engine of a retrieval accelerator,
built for ASAP7 at 1.1 GHz (909 ps). A query of up to 32 INT8 tokens of 128
dimensions is loaded once. Documents then stream in one 288-bit token per
beat. The top (`mvs_top`) prunes each document on centroid scores alone and
keeps its tokens in staging. Four copies of the hardened lane (`mvs_lane`)
score each survivor exactly, and every document leaves one 64-bit record on
the score stream. The top holds 10 SRAMs and each lane 6, 34 in all. A 512-bit
pass-through bus of a neighbouring block crosses the spine on its own clock,
and a 100 MHz register ring carries the settings.

![Routed top level](runs/mvs_top_routed_small.png)

The routed top with the lanes' layout merged (top run 16): four
lanes two a side of the spine, the score banks and staging macros in two
tiers, the core logic in the central column.

## Targets and results

Each figure names the run and the commit of its inputs. Records of the runs
are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Survivor rate, 64-token documents | at most 2,048 cycles | 2,048 | bench workload, d600e09 |
| Pruning rate, no survivors | at most 1,000 cycles per 1,000 tokens | 1,000 | bench prune_rate, d600e09 |
| Last token to pruned record | at most 8 cycles | 8 | bench prune_rate, d600e09 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | CI run, 2518674 |
| Line and branch coverage | 90% / 90% at each level | 100% / 100% at both levels | signoff coverage, 7a5ad8a |
| Lane cells at synthesis | planned 32,480 from the first synthesis (first estimate 23,000; ceiling 69,000) | 32,474 | signoff size, lane run 10 |
| `LANE_DIMS` | 16 to 32 | 32, kept for the survivor rate (16 maps to about 20,600 cells and 4,096 cycles) | `runs/synthesis_size.rst` |
| Top own cells at synthesis | planned 35,130 from the first synthesis (first estimate 15,000; ceiling 45,000) | 35,130 | top run 5, 8056ef4 |
| Lane utilization | 54% at the start of placement | 54.0% at the start, 58.0% final (reported) | `scripts/check_lane_targets.sh`, lane run 10 |
| Plain channels between lanes | at most 12 um | 11.98 um | check_floorplan, top run 10 |
| Die | about 1.6 : 1 | 466.722 x 278.37 um (1.68 : 1), a goal at RTL freeze | top run 10, 62cdf17 |
| Core clock, SS 0.63 V 100 C | 909 ps, 27 ps setup and 8 ps hold uncertainty | in every SDC | |
| Scan chains | per clock domain, through every flop but the reset synchronizers | lane 2 chains (2,323 and 2,322), shift passes (lane run 10); at the top, 10 own chains and 8 lane chains on their own ports, shifted only on a test copy of top run 15's placed netlist with the chain fault of that run taken out by hand, not yet on a netlist of the corrected flow | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown after reset | 0 unknown at both levels | `scripts/reset_check.sh`, 981ab41 |
| SLVT share | at most 35% per level | lane 0.7%, top 0.0% in the final databases | `scripts/slvt_share.tcl`, lane run 10, top run 13 |
| Lane global route | no overflow | 13 single edges, left to the detailed router | lane run 10 |
| Top global route | no overflow | 0 | top runs 10 to 14 |
| Setup at SS, 909 ps | no negative slack | lane +17.9 ps; top -125.6 ps (192 endpoints, the skid enable copies) | signoff, lane run 10 after the routed repair, top run 16 |
| Hold | no negative slack at any corner | lane +3.0 ps at FF (was -71.8 ps before the routed repair), top -277.2 ps at SS (links from `u_lane2`, read with lane views that had no wire) | as above |
| Port-register skew | at most 45.45 ps | lane 40.8 ps; top 174.9 ps on 6 of 665 (link registers of `u_lane2`; top run 14: 104.2 ps on 196) | signoff clocks, lane run 10 after the routed repair, top run 16 |
| Router violations | none | lane 0 (also after the routed repair), top 12 and no short | lane run 10, top run 16 |
| Static IR drop | lane 0.5%, top 2%, sum 2.5% | lane 0.49% (VDD, after the routed repair; 0.47% before); top VSS 2.05%, VDD 1.93% on top run 16 with its grid mended by the committed script (its own run has the rails in pieces); sum 2.52% | signoff ir, lane run 10, top run 16 (`runs/closure.rst`, Section 8) |
| Kit update, M1 to M5 +12% C | margin of about 30 ps (lane) and 40 ps (top) before the ECO | lane reached +15.8 ps and the update takes 21.5 ps (WNS -5.7 ps after it); top run 14 needs 37.9 ps | `scripts/kit_update_timing.tcl`, lane run 10, top run 14 |
| Banned cells | none after the ECO | lane 76 before the ECO (SLVT BUFx2 and INVx1 from repair), 0 after the kit-update ECO on lane run 10; top 0 (top run 14) | `scripts/banned_cells.tcl`, `runs/eco.rst` |
| Power, workload at TT | | lane 47.58 mW (lane run 10 after the routed repair), top 264.7 mW with four lanes (top run 14) | signoff power |

## State

The design is **not signed off**.

The lane is lane run 10 after four rounds of the routed repair
(`make lane-repair`, `runs/eco.rst`). Its whole `signoff run
signoff/mvs_lane.toml --record` said SIGNOFF OPEN with 27 checks passed
and electrical OPEN on its pending row: three clock-buffer inputs at FF read
321.3 ps against 320 ps. Setup is +17.9 ps at SS and hold +3.0 ps at FF,
with router, DRC and LVS clean, IR 0.49%, port skew 40.8 ps and clock slew
41.4 ps. Lane run 10 itself was built before a change
to the clock-tree hook, so the committed flow does not rebuild it exactly,
and a clean rebuild from the committed files (lane run 12) stopped in its
global route with GRT-0232 (congestion too high) after 86 minutes of the
stage's repair, whose incremental routes it could not fit (`runs/closure.rst`,
Section 11).

The top is top run 16, whose whole run said SIGNOFF FAIL with 17 checks
passed (`runs/closure.rst`, Sections 6 to 8). Its lane figures were read
with lane views that carried no wire: the view writer never read the
extracted parasitics back, which put the lane's registers 150 to 200 ps
nearer its clock pin than sign-off reads them. The views now carry the
wires (Section 9). Top run 17, the first top with the corrected views, the
skid enable copies beside their logic, stacked SRAMs apart and the denser
M7 to M9 grid, stopped at the clock-tree stage: the lanes, aligned at SS,
met the top's registers about 150 ps early at FF, and 8,403 hold buffers
could not be legalized (Section 10).

Closed since the first sign-off:

* The lane's router hot spot (R29, R37): pins below the macro columns and a
  26 um link strip, 0 violations and 0 shorts.
* Port-register skew of the lane (R25): 39.4 ps against 45.45 ps, from
  balanced subtrees built in the clock-tree hooks.
* The lane's setup and hold: +16.9 ps at SS and hold met at every corner
  after the routed repair, against -171.4 ps and -48.2 ps in lane run 7.
* The lanes' scan chains on top ports of their own, through one register at
  each end (R23, R36), and the document port's gate enables (R26, R39), in
  the RTL with the bench, mutants and coverage unchanged.
* Own checks at their stage (R33), the planned size (R34), legible routed
  pictures (R32), the updated kit derived and tested (`make kit-update`).

Open (`signoff/pending`, `runs/closure.rst`, `runs/eco.rst`):

* Lane: 3 clock pins at FF 1.3 ps over the slew limit after the routed
  repair, which its own timing reads under the limit.
* Top: the clock tree. Its register tree scales less from SS to FF than the
  lanes' buffered feeds, and the tree builder's latency balancing puts delay
  chains ahead of the clock gates, so hold at the lanes' links cannot be met
  at both corners with the present hooks. Setup on the skid enable copies
  (-110.9 ps after repair at the tree stage of top run 17), the drop of the
  new grid, and the routing of the SRAM gap are not yet read on a routed top.
  The rows of top run 16 stay in `signoff/pending`.
* Kit-update ECO (`eco/`, `signoff/*_eco.toml`): on the repaired lane it
  leaves no banned instance and passes slack, electrical, clocks and routing
  with the updated kit, and `[frozen]` passes but for clock_tree, on a
  clock net that the repair split and now leaves alone; the banned cells'
  own views (`lib/withdrawn` of the derived kit) let the start netlist be
  compared (`runs/eco.rst`, Section 9). The ECO was not yet run again on
  the final repaired lane. The top's ECO waits for a closed top.
* `make signoff` has not been run end to end in one session, and the
  hand-off views have not been rebuilt.
* One mutant survives, which Verilator cannot show (`runs/bench.rst`).

## RTL freeze

The RTL was frozen at commit d600e09. After freeze an RTL change needs a
reason from a report, a review or a failing test; commit 35810bf changed the
top for findings R23, R26, R36 and R39 (`doc/design_review.rst`).
The outline that the 54% lane utilization gives is stated in `doc/plan.rst`,
Section 6.6, and is a goal on `die_area_um2` in both levels' locked limits:
lane 146.88 x 127.17 um (18,679 um2), die 466.722 x 278.37 um (129,921.4 um2,
a goal of at most 129,922 um2).

## Required tools

* `signoff`, the sign-off command installed on the machine, which judges every
  level. Only its SIGNOFF PASS is sign-off. Where it cannot serve the design,
  the item stays open in a row of `signoff/pending` whose reason starts with
  `tool:`, and the project's own check stands in. No such row is open: the
  two rows of top run 14 on the lanes' scan inputs were not a fault of the
  command, which reported rightly that those pins were tied in the
  synthesized netlist and driven in the final one; the RTL now gives the
  lane chains ports of their own (R23).
* OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
  OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants, the four-state reset check at both levels, the derived kit and its checks, the lane through placement with its gates, views, target and chain checks, scan shift and SLVT share, the top's synthesis, `signoff run --early` on both levels, and each own check on a deliberately bad input, in parallel groups |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks (`scripts/signoff.sh`); takes hours |
| `make lane-gds`, `make top-gds` | each level to GDS, with the lane's views for the top |
| `make handoff` | GDS, netlist, SPEF and SDC of both levels and the lane's LEF and Liberty, in `build/handoff/` |
| `make kit-update` | derives the updated ASAP7 kit into `build/kit_update/derived` and checks it |
| `make pictures` | draws the routed levels from their GDS into `runs/` |
| `make bench` | the twelve bench runs at both levels |
| `make cases` | regenerates `tests/cases/` from the model |
| `make early` | `signoff run --early` on both levels |

The documents are in `doc/`: the specification (`plan.rst`), the ports,
registers and beats (`interface.rst`), the integration notes and the design
review table.
