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
| Survivor rate, 64-token documents | at most 2,048 cycles | 2,048 | bench workload, 4deda69 |
| Pruning rate, no survivors | at most 1,000 cycles per 1,000 tokens | 1,000 | bench prune_rate, 4deda69 |
| Last token to pruned or NO_QUERY record | at most 8 cycles while pruning does not stall, with no survivor record waiting | 8 | bench prune_rate, 4deda69 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | CI run, 4deda69 |
| Line and branch coverage | 90% / 90% at each level | 100% / 100% at both levels | signoff coverage, top 4deda69, lane 7a5ad8a (lane RTL unchanged since) |
| Lane cells at synthesis | planned 32,480 from the first synthesis (first estimate 23,000; ceiling 69,000) | 32,474 | signoff size, lane run 10 |
| `LANE_DIMS` | 16 to 32 | 32, kept for the survivor rate (16 maps to about 20,600 cells and 4,096 cycles) | `runs/synthesis_size.rst` |
| Top own cells at synthesis | planned 35,130 from the first synthesis (first estimate 15,000; ceiling 45,000) | 35,130 | top run 5, 8056ef4 |
| Lane utilization | 54% at the start of placement | 54.0% at the start, 58.0% final (reported) | `scripts/check_lane_targets.sh`, lane run 10 |
| Plain channels between lanes | at most 12 um | 11.98 um | check_floorplan, top run 10 |
| Die | about 1.6 : 1 | 466.722 x 278.37 um (1.68 : 1), a goal at RTL freeze | top run 10, 62cdf17 |
| Core clock, SS 0.63 V 100 C | 909 ps, 27 ps setup and 8 ps hold uncertainty | in every SDC | |
| Scan chains | per clock domain, through every flop but the reset synchronizers | lane 2 chains (2,323 and 2,322), shift passes (lane run 10); at the top, 10 own chains (813 x 7, 512, 512, 327) and 8 lane chains on their own ports, all 18 shift without error on top repair 2 and on its ECO with the lane's ECO | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown after reset | 0 unknown at both levels | `scripts/reset_check.sh`, 981ab41 |
| SLVT share | at most 35% per level | lane 0.7%, top 0.0% in the final databases | `scripts/slvt_share.tcl`, lane run 10, top run 13 |
| Lane global route | no overflow | 13 single edges, left to the detailed router | lane run 10 |
| Top global route | no overflow | 0 | top run 22 (top repair 2), 5487220; top run 34, f39d3ba |
| Setup at SS, 909 ps | no negative slack | lane +18.6 ps; top -141.8 ps (268 endpoints, the document port's load-enable paths); after the kit-update ECO lane +11.2 ps, top -172.4 ps (264 endpoints); the RTL at the head, not repaired: top run 34 -29.5 ps (6 endpoints), lane run 18 +17.4 ps | signoff, lane run 10 after five repair rounds, top repair 2 and its ECO (5487220); the repair's own timing, top run 34 and lane run 18 (f39d3ba) |
| Hold | no negative slack at any corner | lane +5.5 ps at FF; top -23.3 ps at FF (22 endpoints, 21 of them document port inputs) and -30.7 ps at SS (3); after the ECO lane +4.8 ps, top -18.4 ps at FF (16 endpoints, all document port inputs, which its hold repair leaves out); the RTL at the head, not repaired: top run 34 -49.9 ps at FF (264 endpoints), lane run 18 -89.8 ps (1,265) | as above |
| Flat timing across the hierarchy (`scripts/flat_timing.sh`) | no negative slack in both modes, setup at SS and hold at FF, top with its four lanes | on the new layout, top run 31 after the clock round of `make top-repair` with lane run 15 after its third repair round: setup +8.0 ps at SS, hold -38.6 ps at FF on a scan path of the top, up links -5.7 ps at FF, down links +32.9 ps; before, with the far-sink buffers at the end of their leaf wires, up links -86.3 ps, and -35.6 ps before any round; not yet run on a fully repaired pair nor on the ECO pair; earlier, top run 13 with lane run 7: setup -174.1 ps, hold -115.4 ps | flat timing at 2c023be, `runs/closure.rst` Sections 23 and 24 |
| Port-register skew | at most 45.45 ps | lane 40.2 ps; top 68.8 ps on 6 of 665 at SS, 41.9 ps at FF (three south skid registers in the spine at +65 ps, four middle skid registers at -48 ps); ECO 64.2 ps | signoff clocks, as above |
| Clock slew | at most 60 ps | lane passes; top 32.9 ps at TT; ECO 34.6 ps | signoff clocks, as above |
| Router violations | none | lane 0; top 0, LVS clean; both ECOs 0; top run 34 0 by its router, but six of its nets lie over lane run 18's wires inside the lanes' edges | as above; top run 34, `scripts/analysis/lane_edge_wires.py` |
| Static IR drop | lane 0.5%, top 2%, sum 2.5% | lane 0.49% (VDD); top VDD 1.21%, VSS 1.51%; sum 1.70% and 1.95% | signoff ir, lane run 10 repaired, top repair 2 |
| Kit update, M1 to M5 +12% C | margin of about 30 ps (lane) and 40 ps (top) before the ECO | lane reached +18.6 ps and read -9.2 ps on the updated kit before the ECO's repair, +11.2 ps after it; top not reached (-141.8 ps on the installed kit, -173.5 ps on the updated one before the ECO's repair) | `runs/eco.rst` Sections 11, 12 and 15 |
| Banned cells | none after the ECO | lane 0 after the kit-update ECO (82 swapped); top 0 (none to swap: the top maps to LVT and RVT) | `eco/check_swap.sh`, `scripts/banned_cells.tcl`, `runs/eco.rst` |
| Power, workload at TT | | lane 47.56 mW (lane run 10 after five repair rounds), top 268.9 mW with four lanes (top repair 2) | signoff power |

## State

The lane and the lane's kit-update ECO are **signed off**. The top and the
top's kit-update ECO are **not** signed off. No release has been made:
`make signoff` has not been run end to end from a clean checkout.

**The delivered top carries a known defect.** The top in sign-off and in the
hand-off views is top repair 2 (top run 22 after the two rounds of `make
top-repair`, inputs at commit 5487220) with its kit-update ECO; it is the
last top laid out, repaired and put through `signoff run`. Its RTL is the
one before commit e444f99, so its record select in `mvs_score_out` offers
pruned and NO_QUERY records ahead of a waiting survivor record, and its
dispatch gives query rows the same priority over survivor entries on the
lane links. A survivor record is then held for as long as pruned traffic
lasts, against the bound of Interface Section 3.2 (one pruned or NO_QUERY
record at most ahead of it): in the bench's `prune_rate` case, a survivor
behind 6,000 one-token pruned documents left 6,074 cycles after its last
token (`runs/bench.rst` Section 5). The RTL at the head passes that case and
`backpressure`'s; no routed and signed-off top carries it yet.

The lane is lane run 10 after five rounds of the routed repair (`make
lane-repair`, `runs/eco.rst` Section 10). Its whole `signoff run
signoff/mvs_lane.toml --record` said SIGNOFF PASS with 28 checks passed:
setup +18.6 ps at SS, hold +5.5 ps at FF, router, DRC and LVS clean, IR
0.49%, port skew 40.2 ps. Its ECO (`make eco-lane`) swapped the 82 banned
instances and signed off with 29 checks (setup +11.2 ps, hold +4.8 ps,
`runs/eco.rst` Section 12). The lane's RTL has not changed since. The
committed lane flow does not rebuild that lane: from a clean start it fails
port skew alone (lane run 14, one query register 66.8 ps early at SS), and
it gives a different lane on each run at the same thread count (lane runs 15
to 18, `runs/closure.rst` Sections 25 and 26).

Top repair 2's whole `signoff run signoff/mvs_top.toml --record` passed 26
checks, including routing, DRC, LVS, grid, IR (VDD 1.21%, VSS 1.51%),
equivalence, the bench of its own RTL and the clock slew (32.9 ps), and
failed setup (-141.8 ps at SS), hold (-23.3 ps at FF, -30.7 ps at SS), port
skew (68.8 ps) and 2 slew pins (`runs/closure.rst` Section 16). Its ECO
(`make eco-top`, `runs/eco.rst` Section 15) found no banned cell to swap and
passed 27 checks; setup (-172.4 ps at SS), hold (-18.4 ps at FF, document
port inputs only) and port skew (64.2 ps) fail.

The RTL at the head has no finished layout. Its latest build from the
committed files, lane run 18 and top run 34 at f39d3ba (`runs/closure.rst`
Section 26), started the top on the views of the lane's clock-tree stage so
that the two levels ran side by side. Both routed with 0 violations. Before
repair, lane run 18 reads setup +17.4 ps at SS and hold -89.8 ps at FF on
1,265 endpoints, and top run 34, against the routed lane's views, setup
-29.5 ps at SS on 6 endpoints, hold -49.9 ps at FF on 264 and 17 slew pins.
But top run 34 is not a layout that can go with lane run 18: the
clock-tree stage's abstract stops 0.247 um inside the lane's south and north
edges, and six top nets run over lane run 18's own wires there (31
overlapping segments, `scripts/analysis/lane_edge_wires.py`). The committed
flow writes the top's views from the routed lane, whose abstract blocks
them; these nets need routing again by an ECO before the top's DRC and LVS
can pass. The repair rounds of both levels were running when this was
recorded. So neither level of the RTL at the head is repaired or signed
off, and flat timing has not run on a repaired pair. Earlier builds of that
RTL (top runs 31 and 33, `runs/closure.rst` Sections 22 to 25) routed with
0 violations and were lost with their build folders before their repair
rounds ended.

Open (`signoff/pending`, `runs/closure.rst`, `runs/eco.rst`):

* The delivered top carries the record select before e444f99 (above).
* Top setup, -141.8 ps at SS on 268 endpoints (-172.4 ps after the kit
  update): the document port's load enable runs 330 um from the dispatch
  logic out to the input muxes beside the west pins and back. The committed
  flow chooses the word beside the pins and places the ready logic at the
  channel's mouth; routed and repaired at earlier RTL, it signed off at
  -96.8 ps (top run 23h), -105.2 ps (top run 26) and -161.6 ps (top run 29),
  each failing on other items (`runs/closure.rst` Sections 19 to 21).
* Top hold, -23.3 ps at FF on 22 endpoints (-18.4 ps on 16 after the ECO):
  document port inputs, which both repairs leave out since their hold
  buffers were legalized up to 130 um from the full west windows, and one
  scan path left at the repair round's bound of 2% of the instances.
* Top port skew, 68.8 ps at SS on 6 of 665 port registers (64.2 ps after
  the ECO): three south skid registers on their own 280 um feed (+65 ps) and
  four middle skid registers at -48 ps.
* Two slew pins on the frozen top (337.1 ps at SS), none after the ECO.
* The committed lane flow from a clean start fails port skew (lane run 14,
  `u_qbuf/query_row[17]` 66.8 ps early at SS, alone on its port subtree's
  leaf); the lane's repair has no clock step to mend it.
* The lane flow does not repeat at a pinned thread count (lane runs 15 to
  18). Where the runs part was not traced.
* Flat timing across the hierarchy (`scripts/flat_timing.sh`) has not
  run on a fully repaired pair nor on the ECO pair. Its latest run, top run
  31 after the clock round of `make top-repair` with lane run 15 after its
  third repair round (2c023be), read setup +8.0 ps at SS, hold -38.6 ps at
  FF on a scan path of the top between two of link 3's far clusters, and
  -5.7 ps on the up links into the top, which the top's sign-off times only
  against the lane's Liberty view (`runs/closure.rst` Section 24). The clock
  round picks each far cluster's level on its own, so two clusters that a
  scan chain joins stood 49 ps apart at SS. `make signoff` runs flat timing
  on the frozen and on the ECO pair.
* `make signoff` has not been run end to end and, at the pace of the runs
  above, does not fit the five hours asked. The hand-off views were built
  from the databases of top repair 2 and its ECO (`make handoff`, `make
  handoff-frozen`), not from a clean run.
* One mutant survives, which Verilator cannot show (`runs/bench.rst`).

## RTL freeze

The RTL was frozen at commit d600e09. After freeze an RTL change needs a
reason from a report, a review or a failing test; commit 35810bf changed the
top for findings R23, R26, R36 and R39 (`doc/design_review.rst`). Commits
a972c0a and 9134ece changed the document port for R26 and R25, with the
same function: the word to load is chosen beside the pins as a net of its
own, so that the load enable ends at the port registers, and each window's
choice reads its own copy of `skid_valid_q` (`runs/closure.rst` Section
17). Commit e444f99 changed the top for a failing bench case: a steady
stream of pruned records held a survivor record in the score port, and one
of query rows held survivor entries in dispatch, for as long as either
lasted. Each select now gives the waiting side the next turn once the other
side has gone (`runs/bench.rst` Section 5).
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
| `make signoff` | both levels from a clean checkout to GDS with their routed repairs, both kit-update ECOs, `signoff run` on the four configurations, the own checks, banned-cell counts and the hand-off (`scripts/signoff.sh`); the lane's sign-off, ECO and checks run beside the top's build, and the top's sign-off beside its ECO; takes hours and has not yet been run end to end |
| `make lane-gds`, `make top-gds` | each level to GDS with its routed repair (`make lane-repair`, `make top-repair`), with the lane's views for the top |
| `make eco-lane`, `make eco-top` | the kit-update ECO of each level on its frozen database, into `build/eco/` |
| `make handoff`, `make handoff-frozen` | GDS, netlist, SPEF and SDC of both levels and the lane's LEF and Liberty, from the ECO databases in `build/handoff/` (the frozen ones in `build/handoff_frozen/`) |
| `make kit-update` | derives the updated ASAP7 kit into `build/kit_update/derived` and checks it |
| `make pictures` | draws the routed levels from their GDS into `runs/` |
| `make bench` | the twelve bench runs at both levels |
| `make cases` | regenerates `tests/cases/` from the model |
| `make early` | `signoff run --early` on both levels |

The scripts in `scripts/analysis/` are the analysis sessions that the run
records (`runs/closure.rst`) quote. They are outside the build and CI, and
the record that quotes one names the run that its session read.

The documents are in `doc/`: the specification (`plan.rst`), the ports,
registers and beats (`interface.rst`), the integration notes and the design
review table.
