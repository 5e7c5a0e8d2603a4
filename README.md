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

![Placed top level](runs/mvs_top_placed.png)

The placed top (top run 5, before the logic column was widened): four lanes
two a side of the spine, the score banks and staging macros in two tiers, the
core logic in the central column.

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
| Die | about 1.6 : 1 | 466.72 x 278.37 um (1.68 : 1), a goal at RTL freeze | top run 10, 62cdf17 |
| Core clock, SS 0.63 V 100 C | 909 ps, 27 ps setup and 8 ps hold uncertainty | in every SDC | |
| Scan chains | per clock domain, through every flop but the reset synchronizers | lane 2 chains (2,323 and 2,322), top 10 chains with the lanes' chains inside; scan shift passes | `scripts/scan_shift.sh`, lane run 6, top run 8 |
| Four-state reset | no control output unknown after reset | 0 unknown at both levels | `scripts/reset_check.sh`, 981ab41 |
| SLVT share | at most 35% per level | lane 0.1% at the tree | `scripts/slvt_share.tcl`, lane run 3 |
| Lane global route | no overflow | 14 edges over a FIFO macro, left to the detailed router | lane run 6 |
| Top global route | no overflow | 0 | top runs 10 and 11 |

## State

The design is **not signed off**.

No whole `signoff run` has been made yet at either level, because neither
level has finished detailed routing at this commit. Lane run 6 was down to 7
router violations after 46 iterations and top run 12 to 14 after 12, both
still running (`runs/README.rst`). No routed database, GDS or sign-off figure
of either level is recorded yet.

Closed:

* RTL of both levels, frozen, with the reference model, twelve bench runs
  passing at both levels, the mutant bars met, and 100% line and branch
  coverage, all in CI.
* Scan chains stitched by the flow at both levels, checked by the lane target
  check and pushed through by the scan shift simulation.
* Clock trees with the project's own hooks: macro clocks fed at their own
  arrival and gated subtrees balanced (`doc/plan.rst`, Section 7.1).
* Global routing of the top with no overflow (top runs 10 and 11).
* The project's own checks: four-state reset simulation, scan shift, SLVT
  share, lane targets and utilization, the top's floorplan and channels, the
  sum of both levels' IR drop, flat timing and kit-update timing
  (`scripts/signoff.sh`).

Open:

* The lane's global route leaves 14 overflowed edges over its lower FIFO
  macro for the detailed router (`runs/lane_route.rst`). A 26 um link strip
  brought it to 5 (lane run 6b).
* The top missed setup by 51 ps and hold by 3 ps after its tree in top run 7,
  and its timing after routing is not read yet (`runs/top_route.rst`).
* One mutant survives, which Verilator cannot show (`runs/bench.rst`).
* Cell counts are over the requirements' estimates (`runs/synthesis_size.rst`),
  and the lanes' scan chains (2,322 and 2,323 flops) are far longer than
  1,000, since each lane has two chains for 4,645 flops.
* IR drop, DRC, LVS, gate-level simulation, flat timing on the routed levels
  and the kit-update ECO have not been run.

## RTL freeze

The RTL is frozen at commit d600e09 (`rtl/` has not changed since). After
freeze an RTL change needs a reason from a report, a review or a failing test.
The outline that the 54% lane utilization gives is stated in `doc/plan.rst`,
Section 6.6, and is a goal on `die_area_um2` in both sign-off configurations:
lane 146.88 x 127.17 um (18,679 um2), die 466.72 x 278.37 um (129,921 um2).

## Required tools

* `signoff`, the sign-off command installed on the machine, which judges every
  level. Only its SIGNOFF PASS is sign-off.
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
