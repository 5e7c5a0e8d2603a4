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

![Routed top level](runs/mvs_top_routed.png)

The routed top with the lanes' layout merged (top run 14, M2 to M7): four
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
| Lane cells at synthesis | about 23,000 (ceiling 69,000) | 32,480 | lane run 1, 0da5802 |
| `LANE_DIMS` | 16 to 32 | 32, kept for the survivor rate (16 maps to about 20,600 cells and 4,096 cycles) | `runs/synthesis_size.rst` |
| Top own cells at synthesis | about 15,000 (ceiling 45,000) | 35,130 | top run 5, 8056ef4 |
| Lane utilization | 54% at the start | 53.9% placed | lane run 6, 62cdf17 |
| Plain channels between lanes | at most 12 um | 11.98 um | check_floorplan, top run 10 |
| Die | about 1.6 : 1 | 466.722 x 278.37 um (1.68 : 1), a goal at RTL freeze | top run 10, 62cdf17 |
| Core clock, SS 0.63 V 100 C | 909 ps, 27 ps setup and 8 ps hold uncertainty | in every SDC | |
| Scan chains | per clock domain, through every flop but the reset synchronizers | lane 2 chains (2,323 and 2,322), top 10 chains with the lanes' chains inside; scan shift passes | `scripts/scan_shift.sh`, lane run 6, top run 8 |
| Four-state reset | no control output unknown after reset | 0 unknown at both levels | `scripts/reset_check.sh`, 981ab41 |
| SLVT share | at most 35% per level | lane 0.1%, top 0.0% in the final databases | `scripts/slvt_share.tcl`, lane run 7, top run 13 |
| Lane global route | no overflow | 14 edges over a FIFO macro, left to the detailed router | lane run 6 |
| Top global route | no overflow | 0 | top runs 10 to 14 |
| Setup at SS, 909 ps | no negative slack | lane -171.4 ps, top -149.8 ps (top run 13: -174.1 ps, flat -174.1 ps) | signoff, lane run 7, top run 14; `scripts/flat_timing.sh` on top run 13 |
| Hold at FF | no negative slack | lane -48.2 ps, top -113.5 ps (top run 13: -115.4 ps, flat -115.4 ps) | as above |
| Port-register skew | at most 45.45 ps | lane 64.7 ps, top 104.2 ps | signoff clocks, lane run 7, top run 14 |
| Router violations | none | lane 61, top 13 | lane run 7, top run 14 |
| Static IR drop | lane 0.5%, top 2%, sum 2.5% | lane 0.49%, top 4.10%, sum 4.59% | signoff ir, `scripts/ir_sum.py`, lane run 7, top runs 13 and 14 |
| Kit update, M1 to M5 +12% C | 30 ps of setup margin (R9) | needs 24.4 ps (lane, extracted), 37.9 ps (top, extracted) | `scripts/kit_update_timing.tcl`, lane run 7, top run 14 |
| Power, workload at TT | | lane 47.04 mW, top 264.7 mW with four lanes | signoff power, lane run 7, top run 14 |

## State

The design is **not signed off**.

Both levels are routed to GDS and have had a whole `signoff run` in func and
shift mode at every corner (`runs/signoff.rst`): the lane (lane run 7) says
SIGNOFF OPEN, with 23 checks passed. The top's first run (top run 13) said
SIGNOFF FAIL, and what failed is either answered in its configuration
(structure, crossings, the die-area goal's rounding) or listed in
`signoff/pending` with its figure, after which its second run said SIGNOFF
OPEN with 18 checks passed. Top run 14, built from synthesis with the routed
lane's views, is the top's current database: its whole run passed 18 checks,
and after its pending rows were renewed, the checks whose rows changed say
OPEN (`runs/signoff.rst`). Nothing is waived.

Closed:

* RTL of both levels, frozen, with the reference model, the bench runs
  passing at both levels and on both levels' synthesised and final netlists,
  the mutant bars met, and 100% line and branch coverage, all in CI.
* Scan chains stitched by the flow at both levels, and shifted through every
  chain of both final netlists by `scripts/scan_shift.sh`.
* Clock trees with the project's own hooks (`doc/plan.rst`, Section 7.1),
  global routing of the top with no overflow, GDS of both levels with the
  lanes merged into the top.
* Checks that pass at both levels: lock, design, bench, coverage, mutants,
  gatesim, size, placement, grid, parasitics, corners, power, exceptions,
  constrained and sdc; at the lane also structure, crossings, equiv, rtl,
  macros, drc (on the windows the tool drew), ir and goals.

Open (`signoff/pending`, `runs/lane_route.rst`, `runs/top_route.rst`):

* Timing: setup -171.4 ps (lane, input paths loaded with hold buffers) and
  -149.8 ps (top run 14, the document port's clock-gate enables); hold
  -48.2 ps (lane) and -113.5 ps (top); port-register skew 64.7 and 104.2 ps
  against 45.45 ps; slew misses at both levels, clock slew at the top.
* Routing: 61 router violations in the lane's down-link pin corner and 13 at
  the top's north-west corner pins and SRAM pins, with their LVS shorts; the
  lane's global route leaves 14 overflowed edges to the detailed router.
* IR drop of the top: 4.10% against 2%.
* The top's rtl check: 19 registers of `u_prune`, read as a merge of equal
  registers in synthesis and not yet proved either way.
* `tool:` rows: `[[inserted]]` cannot name the lanes' scan inputs, which the
  stitch rewires, so equiv and rtl at the top fail on those 8 pins;
  `scripts/scan_shift.sh` stands in for them.
* `make signoff` has not been run end to end: lane run 7 and top run 13
  restarted from saved global-route databases, and top run 14 was built by
  the flow's make directly with the committed inputs.
* Own checks that fail: lane utilization in the final database (59.1%
  against 54% planned at placement), the top's floorplan utilization rows on
  the final database (which count fill cells, a fault of the call), the IR
  sum, flat timing and kit-update timing (negative slack before the update).
* One mutant survives, which Verilator cannot show (`runs/bench.rst`). Cell
  counts are over the requirements' estimates (`runs/synthesis_size.rst`),
  and the lanes' scan chains (2,322 and 2,323 flops) are far longer than
  1,000, since each lane has two chains for 4,645 flops.

## RTL freeze

The RTL is frozen at commit d600e09 (`rtl/` has not changed since). After
freeze an RTL change needs a reason from a report, a review or a failing test.
The outline that the 54% lane utilization gives is stated in `doc/plan.rst`,
Section 6.6, and is a goal on `die_area_um2` in both sign-off configurations:
lane 146.88 x 127.17 um (18,679 um2), die 466.722 x 278.37 um (129,921.4 um2,
a goal of at most 129,922 um2).

## Required tools

* `signoff`, the sign-off command installed on the machine, which judges every
  level. Only its SIGNOFF PASS is sign-off. Where it cannot serve the design,
  the item stays open in a row of `signoff/pending` whose reason starts with
  `tool:`, and the project's own check stands in: at present the lanes' scan
  inputs at the top, which `[[inserted]]` cannot name, for which
  `scripts/scan_shift.sh` shifts every chain through the lanes.
* OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
  OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants, the four-state reset check at both levels, the lane through placement with its gates, views, target and chain checks, scan shift and SLVT share, the top's synthesis, `signoff run --early` on both levels, and each own check on a deliberately bad input |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks (`scripts/signoff.sh`); takes hours |
| `make lane-gds`, `make top-gds` | each level to GDS, with the lane's views for the top |
| `make handoff` | GDS, netlist, SPEF and SDC of both levels and the lane's LEF and Liberty, in `build/handoff/` |
| `make bench` | the twelve bench runs at both levels |
| `make cases` | regenerates `tests/cases/` from the model |
| `make early` | `signoff run --early` on both levels |

The documents are in `doc/`: the specification (`plan.rst`), the ports,
registers and beats (`interface.rst`), the integration notes and the design
review table.
