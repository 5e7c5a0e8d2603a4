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
| Top global route | no overflow | 0 (top runs 20 and 21, with the document port at the spine, and 23g, with the skid blocks beside the pins, overflowed and were stopped) | top runs 10 to 19b, 22 and 23h |
| Setup at SS, 909 ps | no negative slack | lane +18.6 ps; top -141.8 ps (268 endpoints, the document port's load-enable paths; top repair 1: -127.4 ps on 175); after the kit-update ECO lane +11.2 ps, top -172.4 ps (264 endpoints) | signoff, lane run 10 after five repair rounds, top repair 2 and its ECO (5487220) |
| Hold | no negative slack at any corner | lane +5.5 ps at FF; top -23.3 ps at FF (22 endpoints, 21 of them document port inputs) and -30.7 ps at SS (3) (top repair 1: -49.3 ps on 193); after the ECO lane +4.8 ps, top -18.4 ps at FF (16 endpoints, all document port inputs, which its hold repair leaves out) | as above |
| Flat timing across the hierarchy (`scripts/flat_timing.sh`) | no negative slack in both modes, setup at SS and hold at FF, top with its four lanes | on the new layout, top run 31 after the clock round of `make top-repair` with lane run 15 after its third repair round: setup +8.0 ps at SS, hold -38.6 ps at FF on a scan path of the top, up links -5.7 ps at FF, down links +32.9 ps; before, with the far-sink buffers at the end of their leaf wires, up links -86.3 ps, and -35.6 ps before any round; not yet run on a fully repaired pair nor on the ECO pair; earlier, top run 13 with lane run 7: setup -174.1 ps, hold -115.4 ps | flat timing at 2c023be, `runs/closure.rst` Sections 23 and 24 |
| Port-register skew | at most 45.45 ps | lane 40.2 ps; top 68.8 ps on 6 of 665 at SS, 41.9 ps at FF (three south skid registers in the spine at +65 ps, four middle skid registers at -48 ps; top repair 1: 231.7 ps on 19); ECO 64.2 ps | signoff clocks, as above |
| Clock slew | at most 60 ps | lane passes; top 32.9 ps at TT (top repair 1: 116.4 ps on 24 pins); ECO 34.6 ps | signoff clocks, as above |
| Router violations | none | lane 0; top 0, LVS clean; both ECOs 0 | as above |
| Static IR drop | lane 0.5%, top 2%, sum 2.5% | lane 0.49% (VDD); top VDD 1.21%, VSS 1.51%; sum 1.70% and 1.95% | signoff ir, lane run 10 repaired, top repair 2 |
| Kit update, M1 to M5 +12% C | margin of about 30 ps (lane) and 40 ps (top) before the ECO | lane reached +18.6 ps and read -9.2 ps on the updated kit before the ECO's repair, +11.2 ps after it; top not reached (-141.8 ps on the installed kit, -173.5 ps on the updated one before the ECO's repair) | `runs/eco.rst` Sections 11, 12 and 15 |
| Banned cells | none after the ECO | lane 0 after the kit-update ECO (82 swapped); top 0 (none to swap: the top maps to LVT and RVT) | `eco/check_swap.sh`, `scripts/banned_cells.tcl`, `runs/eco.rst` |
| Power, workload at TT | | lane 47.56 mW (lane run 10 after five repair rounds), top 268.9 mW with four lanes (top repair 2) | signoff power |

## State

The lane and the lane's kit-update ECO are **signed off**. The top and the
top's kit-update ECO are **not** signed off. No release has been made:
`make signoff` has not been run end to end from a clean checkout.

Every routed top below was built from the RTL before commit e444f99, which
changed the top's score port and dispatch (RTL freeze, below). Top repair 2
and its ECO therefore no longer match the top's RTL, and the top must be laid
out again and signed off with its ECO. The lane's RTL did not change. Lane
run 15 and top run 31 build both levels again from the committed files with
the new RTL (`runs/closure.rst` Sections 22 to 24). Both routed with 0
violations. Before repair, top run 31 meets setup (+8.4 ps at SS) and reads
hold -37.4 ps at FF, by its repair's own timing, and flat timing of the two
unrepaired levels reads hold -88.2 ps inside the lanes and -35.6 ps on the
up links into the top. After the top's clock round at 2c023be, whose
far-sink buffers are fed from the level of their branch that matches its
other registers, and the lane's third repair round, flat timing meets setup
(+8.0 ps at SS) and reads -5.7 ps on the up links and -38.6 ps of hold at FF
on a scan path of the top. The build folder with both was lost before the
top's hold repair round and the lane's rounds 4 and 5 ended. Lane run 17 and
top run 33 build both levels again from the committed files at 14dba47
(`runs/closure.rst` Section 25): both routed with 0 violations, but the same
files gave a different lane (hold -91.3 ps at FF before repair, against
-90.2 ps on lane run 15), and top run 33 with its views misses setup before
repair (-36.0 ps at SS on 43 endpoints, behind a dispatch net of 100 fF) and
reads hold -46.1 ps at FF. After the top's clock round it reads setup
-42.1 ps at SS, hold -24.1 ps at FF, and the up links +1.6 ps or more at FF
against the lane's unrepaired view. The top's second round and the lane's
first were running when this was recorded, so neither level of the new RTL
is signed off.

The lane is lane run 10 after five rounds of the routed repair (`make
lane-repair`, `runs/eco.rst` Section 10). Its whole `signoff run
signoff/mvs_lane.toml --record` said SIGNOFF PASS with 28 checks passed:
setup +18.6 ps at SS, hold +5.5 ps at FF, router, DRC and LVS clean, IR
0.49%, port skew 40.2 ps. Its ECO (`make eco-lane`) swapped the 82 banned
instances and signed off with 29 checks (setup +11.2 ps, hold +4.8 ps,
`runs/eco.rst` Section 12).

The committed lane flow from a clean start (lane run 13, `runs/closure.rst`
Section 12) routes with 0 violations, and after its repair rounds it stands
at setup +14.0 ps and hold +6.2 ps by the repair's own timing. Its `signoff
run` after three rounds said SIGNOFF FAIL on 6 slew and 3 capacitance pins
and one port register 65 ps early. The repair's slew step now buffers weak
drivers and repeats the wire to each split buffer; a sixth round with it
left 1 slew pin (800.6 ps at a split buffer whose 28.6 um connection was
routed 333 um round the link strip). The lane in sign-off is therefore not
rebuilt from committed files alone.

The top is top repair 2 (`runs/closure.rst` Section 16): top run 22 after
the two rounds of `make top-repair`. The clock round lays the port groups'
feeds around the lanes, hangs late leaves of a group earlier, gives
registers far from their clock driver a buffer of their own and aims the
groups again; the repair round aims them on extracted parasitics and repairs
slew, setup and hold. Its whole `signoff run signoff/mvs_top.toml --record`
passed 26 checks, including routing, DRC, LVS, grid, IR (VDD 1.21%, VSS
1.51%), equivalence, the bench and the clock slew (32.9 ps), and said SIGNOFF
FAIL on a pending row with nothing left under it; with that row removed the
clocks check reads OPEN. Setup (-141.8 ps at SS), hold (-23.3 ps at FF,
-30.7 ps at SS), port skew (68.8 ps) and 2 slew pins stay open. The top's
ECO (`make eco-top`, `runs/eco.rst` Section 15) found no banned cell to
swap, repaired on the updated kit and routed 780 nets with 0 violations. Its
whole `signoff run signoff/mvs_top_eco.toml --record` passed 27 checks
(`[frozen]`, levels, routing, DRC, LVS, IR at 1.22% and 1.53%, no banned
instance left, clock slew and pin slew) and said SIGNOFF FAIL on two pending
rows with nothing left under them, which were removed; setup (-172.4 ps at
SS), hold (-18.4 ps at FF, document port inputs only) and port skew (64.2
ps) stay open.

Since top repair 2 the top's RTL and flow changed at the document port
(`runs/closure.rst` Section 17): the word to load is chosen beside the pins
as a net of its own, so that the load enable ends at the port registers,
each window reads its own copy of `skid_valid_q`, the skid windows are aimed
30 ps early, the tree stage legalizes within 60 um, and the tree hooks follow
inputs 6 gates deep to the port registers. With the word chosen beside the
pins the port registers' worst setup slack at placement is +9.7 ps (top run
23, ideal clocks) against -23.6 ps on the placement that top repair 2
carries. Skid registers in compact blocks beside the pins put every port
register within -29.9 to +19.2 ps of the mean at the tree stage (top run
23g), but global routing overflowed in the west corners, so the blocks are
off. Top repair 2 was built before these changes. The committed top flow
from synthesis at b077d62 (top run 23h), repaired by `make top-repair`,
signed off at setup -96.8 ps at SS on 154 endpoints, better than top repair
2, but with hold -32.6 ps at FF, port skew 66.7 ps and 20 slew pins, all
worse, so the top in sign-off stays top repair 2 (`runs/closure.rst`
Section 19). Its worst input paths ran into the ready logic 60 um east of
the document channel's mouth; that logic and the registers it feeds are now
placed at the mouth, and `hold_q` is clocked late with them. With that, top
run 24 met setup at its tree stage (+0.8 ps, placement parasitics) and
routed with 0 violations, and before repair it read setup -32.0 ps at SS
(extracted, 50 endpoints, against -73.8 ps on 124 for top run 23h), and
-22.8 ps on 26 after the first repair round; its second round lost that
again (-113.6 ps on 111, by the round's own timing, on a middle-window input
through a buffer that top run 26 takes out), and no `signoff run` was made
on it. Taking the buffers
off every document input after global placement (top run 25) made the
north margin's global route fail to converge; only the channel's inputs
lose theirs now, and with that top run 26, the committed flow at 5e81468,
met setup at its tree stage (+30.3 ps) and routed with 0 violations.
Repaired by `make top-repair`, whose clock round now trims each port group
on its extracted bias (every group within 2 ps of the offset that it predicted, after the round's
route), it signed off at setup -105.2 ps at SS on 114 endpoints (-2.79 ns in
all; top repair 2: -141.8 ps, -9.95 ns), but with `doc_ready` 6.0 ps late,
port skew 70.9 ps on 63 registers and five document inputs without a
buffer, so the top in sign-off stays top repair 2 (`runs/closure.rst`
Section 20). The five inputs now get their port buffer back at the channel's
mouth, and the repair's second round no longer splits loads, whose one
split put a BUFx2 on 34.8 fF behind `score_ready`: run again that way on
top run 26, the round kept the first round's setup, and a sign-off run
limited to slack, clocks and electrical read -57.2 ps at SS on 112
endpoints, port skew 60.6 ps and one slew pin at 321.0 ps.

Top run 29, the committed flow at dfb0ae0 from synthesis, routed with 0
violations and gives every input a buffer (`port_buffers` passes). Its
repair ran at 7ffa44f to 5183837: the clock round keeps the leaves of the
registers clocked late on purpose, aims each port group by most of its
registers and the score port's groups 25 ps late, the hold repair keeps 40
ps of setup on the paths that it buffers, and the inputs left out of hold
repair get delay cells in place of their buffers. Its whole `signoff run`
(`runs/closure.rst` Section 21) said SIGNOFF FAIL: hold -10.2 ps at FF on 9
endpoints (SS met), the best of any routed top, and by an analysis
session `score_ready` and `doc_ready` now have +21.8 and +58.2 ps, but setup -161.6 ps at SS on 107
endpoints (-2.74 ns), 20 slew pins and one capacitance pin, all behind one
delay cell that the step put on a repeater added in the same round and
priced without wire (since mended, 9af52ae, not yet run), and port skew
61.7 ps on `skid_enable_north_q`, a late register that the first round's
group trims left 78 to 96 ps after the mean. Top repair 2 stays the top in
sign-off.

The committed lane flow from a clean start (lane run 14, after its five
repair rounds) passed 26 groups of its whole `signoff run` and failed only
port skew: one query register, alone on its port subtree's leaf, 66.8 ps
early at SS (`runs/closure.rst` Section 21). The lane's repair has no clock
step to mend it.

Open (`signoff/pending`, `runs/closure.rst`, `runs/eco.rst`):

* Top setup, -141.8 ps at SS (-172.4 ps after the kit update): the document
  port's load enable runs 330 um out to the input muxes that the placer puts
  beside the west pins, and back. Moving each port bit to the spine met
  setup at placement but overflowed global routing at the north-west lane's
  corner (top runs 20 and 21, `DOC_PORT_AT_SPINE`). The RTL now chooses the
  word beside the pins without the enable: top run 23h signed off at -96.8
  ps with it, and top run 26, with the ready logic at the channel's mouth,
  at -105.2 ps (above), on `score_ready`'s load enable, whose wires
  detour from the channel's mouth to x = 233 um and back. With the score
  port's groups aimed late, top run 29 has +21.8 ps there (analysis
  session), and its misses
  are one delay cell on a new repeater (-161.6 ps, since mended) and the
  document port's load enable from `port_q[257]` (-40.5 ps on 83
  endpoints), whose last buffer drives 111 loads.
* Top hold, -23.3 ps at FF on 22 endpoints (-18.4 ps on 16 after the ECO):
  document port inputs, whose hold buffers the full west windows cannot
  hold, and one scan path left at the repair round's bound. Buffers placed
  by the ECO were legalized up to 130 um away and missed setup by 863 ps, so
  both repairs leave these inputs out. Top run 29, whose repair gives those
  inputs delay cells in their buffers' places, reads -10.2 ps on 9.
* Top port skew, 68.8 ps at SS on 6 of 665 port registers: three south skid
  registers in the spine on their own 280 um feed from the south gate (+65
  ps), and four middle skid registers at -48 ps, since the trims aim a
  group's mean, not its range. Top run 29: 61.7 ps on 21 registers, worst a
  register clocked late on purpose that its group's trims carried along.
* Two slew pins on the frozen top (337.1 ps at SS), none after the ECO.
* The committed lane flow from a clean start does not reach SIGNOFF PASS:
  lane run 14, after its five repair rounds (`runs/closure.rst` Sections 18
  and 21), fails port skew alone, `u_qbuf/query_row[17]` 66.8 ps early at
  SS (lane run 13: the same register, 65.4 ps), alone on its port subtree's
  leaf while its neighbours hang on the row clock gate's tree; its first
  repair round took 254 minutes after six DRT-1231 retries.
* The lane flow does not repeat on a pinned thread count: lane runs 15, 16
  and 17, the same committed files on 8 threads, read hold -90.2, -90.3 and
  -91.3 ps at FF before repair, on 1,291, 1,254 and 1,291 endpoints
  (`runs/closure.rst` Section 25). Where they part was not traced.
* Flat timing across the hierarchy has not been run on a fully repaired
  pair nor on the ECO pair. On the new layout, top run 31 after the clock
  round of `make top-repair` with lane run 15 after its third repair round,
  it reads setup +8.0 ps at SS, hold -38.6 ps at FF on a scan path of the
  top between two of link 3's far clusters, and -5.7 ps on
  the up links into the top's link word registers, which sign-off of the top
  times only against the lane's Liberty view. There the tree builder left
  five leaves of the up-link gates 57 to 83 um from their registers, beyond
  score banks 2 and 3; the clock round gives each cluster a buffer fed from
  the level of its branch that matches the branch's other registers, and
  keeps the incremental route of the new feeds, which crosses the SRAMs on
  M5 and M6 (`runs/closure.rst` Sections 23 and 24). The step picks each
  cluster's level on its own, so two clusters that a scan chain joins stand
  49 ps apart at SS. `make signoff` runs flat timing on the frozen and on
  the ECO pair.
* `make signoff` has not been run end to end, and at that pace it does not
  fit the five hours asked. The hand-off views were built from the databases
  of this state (`make handoff`, `make handoff-frozen`), not from a clean
  run.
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

The documents are in `doc/`: the specification (`plan.rst`), the ports,
registers and beats (`interface.rst`), the integration notes and the design
review table.
