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

![Top level after the kit-update ECO](runs/mvs_top_eco_small.png)

The top after its kit-update ECO, with the lanes' layout merged: four lanes
two a side of the spine, the score banks and staging macros in two tiers,
the core logic in the central column.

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
| Scan chains | per clock domain, through every flop but the reset synchronizers | lane 2 chains (2,323 and 2,322), shift passes (lane run 10); at the top, 10 own chains (813 x 7, 512, 512, 327) and 8 lane chains on their own ports, all 18 shift without error on top repair 1 and on the top's ECO with the lane's ECO | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown after reset | 0 unknown at both levels | `scripts/reset_check.sh`, 981ab41 |
| SLVT share | at most 35% per level | lane 0.7%, top 0.0% in the final databases | `scripts/slvt_share.tcl`, lane run 10, top run 13 |
| Lane global route | no overflow | 13 single edges, left to the detailed router | lane run 10 |
| Top global route | no overflow | 0 (top runs 20 and 21, with the document port at the spine, overflowed and were stopped) | top runs 10 to 19b and 22 |
| Setup at SS, 909 ps | no negative slack | lane +18.6 ps; top -127.4 ps (175 endpoints, the document port's load-enable paths; top run 22: -128.0 ps on 158); after the kit-update ECO lane +11.2 ps, top -157.2 ps (275 endpoints) | signoff, lane run 10 after five repair rounds, top repair 1 (ea5aea8), the ECOs (top 0dcc4b5) |
| Hold | no negative slack at any corner | lane +5.5 ps at FF; top -49.3 ps at FF (193 endpoints) and -62.4 ps at SS (23), document port inputs (top run 22: -93.5 ps on 497); after the ECO lane +4.8 ps, top -46.2 ps at FF (22 endpoints, document port inputs, which its hold repair leaves out) | as above |
| Port-register skew | at most 45.45 ps | lane 40.2 ps; top 231.7 ps on 19 of 665 (south skid registers behind two bisection nodes in the spine; top run 22: 294.5 ps on 203) | signoff clocks, as above |
| Router violations | none | lane 0; top 0, LVS clean; both ECOs 0 | as above |
| Static IR drop | lane 0.5%, top 2%, sum 2.5% | lane 0.49% (VDD); top VDD 1.21%, VSS 1.51%; sum 1.70% and 1.95% | signoff ir, lane run 10 repaired, top repair 1 |
| Kit update, M1 to M5 +12% C | margin of about 30 ps (lane) and 40 ps (top) before the ECO | lane reached +18.6 ps and read -9.2 ps on the updated kit before the ECO's repair, +11.2 ps after it; top not reached (-127.4 ps on the installed kit, -154.0 ps on the updated one before the ECO's repair) | `runs/eco.rst` Sections 11, 12 and 14 |
| Banned cells | none after the ECO | lane 0 after the kit-update ECO (82 swapped); top 0 (none to swap: the top maps to LVT and RVT) | `eco/check_swap.sh`, `scripts/banned_cells.tcl`, `runs/eco.rst` |
| Power, workload at TT | | lane 47.56 mW (lane run 10 after five repair rounds), top 268.9 mW with four lanes (top repair 1) | signoff power |

## State

The lane and the lane's kit-update ECO are **signed off**. The top and the
top's kit-update ECO are **not** signed off. No release has been made:
`make signoff` has not been run end to end from a clean checkout.

The lane is lane run 10 after five rounds of the routed repair (`make
lane-repair`, `runs/eco.rst` Section 10). Its whole `signoff run
signoff/mvs_lane.toml --record` said SIGNOFF PASS with 28 checks passed:
setup +18.6 ps at SS, hold +5.5 ps at FF, router, DRC and LVS clean, IR
0.49%, port skew 40.2 ps. Its ECO (`make eco-lane`) swapped the 82 banned
instances and signed off with 29 checks (setup +11.2 ps, hold +4.8 ps,
`runs/eco.rst` Section 12).

The committed lane flow from a clean start (lane run 13, `runs/closure.rst`
Section 12) routes with 0 violations, and after its repair rounds it stands
at setup +14.8 ps and hold +6.1 ps, but its `signoff run` after three rounds
said SIGNOFF FAIL on 6 slew and 3 capacitance pins (the repair's split
buffers take an unrepeated wire) and one port register 65 ps early. The
lane in sign-off is therefore not rebuilt from committed files alone.

The top is top repair 1 (`runs/closure.rst` Section 15): top run 22 after
the clock round of `make top-repair`, which laid the port groups' clock
feeds around the lanes and aimed the groups again. Its whole `signoff run
signoff/mvs_top.toml --record` said SIGNOFF OPEN with 26 checks passed:
routing, DRC, LVS, grid, IR (VDD 1.21%, VSS 1.51%), equivalence and the
bench pass, and setup, hold, port skew, clock slew and pin slew stay open.
The top's ECO (`make eco-top`, `runs/eco.rst` Section 14) found no banned
cell to swap, repaired on the updated kit and routed 2,356 nets with 0
violations. Its whole `signoff run signoff/mvs_top_eco.toml --record`
said SIGNOFF OPEN with 27 checks passed: `[frozen]` (ports, logic, clock
tree, pins, pin order, outline and the M8 and M9 grid unchanged), levels,
routing, DRC, LVS and IR (VDD 1.22%, VSS 1.53%) pass, no banned instance is
left, and setup (-157.2 ps at SS), hold (-46.2 ps at FF, -58.6 ps at SS),
port skew (228.8 ps), clock slew (126.1 ps) and 2 slew pins stay open.

Open (`signoff/pending`, `runs/closure.rst`, `runs/eco.rst`):

* Top setup, -127.4 ps at SS (-157.2 ps after the kit update): the document
  port's load enable runs 330 um out to the input muxes that the placer puts
  beside the west pins, and back. Moving each port bit to the spine met
  setup at placement but overflowed global routing at the north-west lane's
  corner (top runs 20 and 21, `DOC_PORT_AT_SPINE`).
* Top hold, -49.3 ps at FF on 193 endpoints (-46.5 ps on 22 after the ECO):
  document port inputs, whose hold buffers the full west windows cannot
  hold. Buffers placed by the ECO were legalized up to 130 um away and
  missed setup by 863 ps, so the ECO leaves these inputs out.
* Top port skew, 231.7 ps on 19 of 665 port registers: south skid
  registers behind two bisection nodes in the spine, and three skid
  registers in the spine on a feed of their own (was 294.5 ps on 203).
* Top clock slew, 116.4 ps at TT on 24 link-register pins, not traced, and
  24 slew pins on the frozen top (2 after the ECO).
* Lane run 13 (the committed lane flow from a clean start) does not reach
  SIGNOFF PASS, as above.
* `make signoff` has not been run end to end. The hand-off views were built
  from the ECO databases of this state (`make handoff`), not from a clean
  run.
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
| `make signoff` | both levels from a clean checkout to GDS with their routed repairs, both kit-update ECOs, `signoff run` on the four configurations, the own checks, banned-cell counts and the hand-off (`scripts/signoff.sh`); takes hours and has not yet been run end to end |
| `make lane-gds`, `make top-gds` | each level to GDS with its routed repair (`make lane-repair`, `make top-repair`), with the lane's views for the top |
| `make eco-lane`, `make eco-top` | the kit-update ECO of each level on its frozen database, into `build/eco/` |
| `make handoff`, `make handoff-frozen` | GDS, netlist, SPEF and SDC of both levels and the lane's LEF and Liberty, from the ECO databases (or the frozen ones), in `build/handoff/` |
| `make kit-update` | derives the updated ASAP7 kit into `build/kit_update/derived` and checks it |
| `make pictures` | draws the routed levels from their GDS into `runs/` |
| `make bench` | the twelve bench runs at both levels |
| `make cases` | regenerates `tests/cases/` from the model |
| `make early` | `signoff run --early` on both levels |

The documents are in `doc/`: the specification (`plan.rst`), the ports,
registers and beats (`interface.rst`), the integration notes and the design
review table.
