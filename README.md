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

The routed top with the lanes' layout merged (top run 22): four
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
| Top global route | no overflow | 0 (top runs 20 and 21, with the document port at the spine, overflowed and were stopped) | top runs 10 to 19b and 22 |
| Setup at SS, 909 ps | no negative slack | lane +18.6 ps; top -128.0 ps (158 endpoints, the document port's load-enable paths; top run 19b: -126.1 ps on 214) | signoff, lane run 10 after five repair rounds, top run 22 |
| Hold | no negative slack at any corner | lane +5.5 ps at FF; top -93.5 ps at FF (497 endpoints, worst a document port input; top run 19b: -122.8 ps on 678; top run 16: -277.2 ps), no routed repair at the top yet | as above |
| Port-register skew | at most 45.45 ps | lane 40.2 ps; top 294.5 ps on 203 of 665 (worst one south skid register placed 190 um from its window; the skid windows 30 to 35 ps after the mean; top run 19b: 274.9 ps on 99) | signoff clocks, as above |
| Router violations | none | lane 0; top 0, LVS clean (top run 16: 12 violations) | as above |
| Static IR drop | lane 0.5%, top 2%, sum 2.5% | lane 0.49% (VDD); top VDD 1.21%, VSS 1.51%; sum 1.70% and 1.95% | signoff ir, lane run 10 repaired, top run 22 (`runs/closure.rst`, Section 14) |
| Kit update, M1 to M5 +12% C | margin of about 30 ps (lane) and 40 ps (top) before the ECO | lane reached +18.6 ps and read -9.2 ps on the updated kit before the ECO's repair, +11.2 ps after it; top not reached | `runs/eco.rst` Sections 11 and 12 |
| Banned cells | none after the ECO | lane 0 after the kit-update ECO (82 swapped); top ECO not run | `eco/check_swap.sh`, `runs/eco.rst` |
| Power, workload at TT | | lane 47.56 mW (lane run 10 after five repair rounds), top 268.9 mW with four lanes (top run 22) | signoff power |

## State

The lane and the lane's kit-update ECO are **signed off**; the top is
**not**, and the top's ECO has not been run.

The lane is lane run 10 after five rounds of the routed repair (`make
lane-repair`, `runs/eco.rst` Section 10). Its whole `signoff run
signoff/mvs_lane.toml --record` said SIGNOFF PASS with 28 checks passed:
setup +18.6 ps at SS, hold +5.5 ps at FF, router, DRC and LVS clean, IR
0.49%, port skew 40.2 ps. The fifth round reads the SPEF per corner, which
put the last three FF clock-slew pins at sign-off's 321.3 ps, and routed
their clock net again on M5 and M6. The committed lane flow from a clean
start (lane run 13, `runs/closure.rst` Section 12) now routes with 0
violations and setup +21.5 ps, with hold at -85.8 ps before any routed
repair; after two of its five repair rounds it stood at setup +14.8 ps and
hold +5.9 ps with 9 slew pins, and the rest was not finished, so the lane in
sign-off is not yet rebuilt from committed files alone.

The top is top run 22 (`runs/closure.rst` Section 14): top run 17's
placement with the stray supply pins removed, the top's own clock tree (a
repeated trunk from the `clk` port, clock gates hung at their registers'
aim, feeds of macros, gates and port groups repeated as they are aimed, a
final trim that now takes the port registers under gates) and the document
port's load-enable tree rebuilt before global routing. It routed with 0
violations. Its whole `signoff run signoff/mvs_top.toml --record` said
SIGNOFF OPEN (not signed off) with 26 checks passed: routing, DRC, LVS, grid and IR now pass
(VDD 1.21%, VSS 1.51% against 2%; each rail has a pin on each of its M9
straps, added to the routed database by the same code that the placement
stage now runs), and setup (-128.0 ps at SS), hold (-93.5 ps at FF), port
skew, clock slew and pin slew stay open.

Open (`signoff/pending`, `runs/closure.rst`, `runs/eco.rst`):

* Top setup, -128.0 ps at SS: the document port's load enable runs 330 um
  out to the input muxes that the placer puts beside the west pins, and
  back. Moving each port bit to the spine met setup at placement (-23.6 ps
  to -0.9 ps) but overflowed global routing at the north-west lane's corner
  (top runs 20 and 21), so that move is off (`DOC_PORT_AT_SPINE`).
* Top hold, -93.5 ps on 497 endpoints at FF (document port inputs), 25
  slew pins and 24 clock slew pins: the routed repair has not been run at
  the top.
* Top port skew, 294.5 ps: one south skid register 190 um from its window
  at the end of a chain of bisection nodes; the skid windows 30 to 35 ps
  after the mean.
* Lane run 13 (the committed lane flow from a clean start) reached setup
  +14.8 ps and hold +5.9 ps after two of its five repair rounds, with 9 slew
  and 3 capacitance pins; the rest of its rounds and its `signoff run` were
  not finished.
* Kit-update ECO: the lane's signs off (`signoff run
  signoff/mvs_lane_eco.toml --record`, SIGNOFF PASS with 29 checks: 82
  banned instances swapped and none left, setup +11.2 ps at SS, hold +4.8 ps
  at FF, VDD drop 0.465% after two row-end drivers were moved onto a strap,
  one of them a clock repeater listed under `[frozen]` except;
  `runs/eco.rst` Section 12). The top's ECO waits for a closed top.
* `make signoff` has not been run end to end in one session, and the
  hand-off views have not been built from ECO databases.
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
