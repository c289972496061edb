# pce: partition cost engine

`pce` costs the deferred chroma of AV1 sub-8x8 partitions for one encode pipe
of a data-center transcoder. When luma splits below 8x8, and for 4x16 and
16x4 blocks, 4:2:0 chroma is coded once with the last sub-block of its area.
The engine holds the luma sub-block candidates until the area is complete,
costs every CfL alpha and sign and the 13 intra chroma modes (or the returned
inter prediction) with 4x4 Hadamard SATD plus lambda-weighted rate, decides
the partition at every node of the tree and reports the decisions. It is one
flat ASAP7 block with 15 SRAM macros, targeted at 1.45 GHz at the slow corner
under a ten-year ageing grade.

![final layout](runs/img/flow-l11.png)

## Status

The current design is **not signed off**. Its RTL (7dabb20 and the two
changes before it) mends three faults of the RTL of run flow-l9: the
lambda-weighted CfL rates stayed stale after a served rewrite of their bank
while areas still waited, an intra call and a CfL start could be granted the
lanes in the same cycle, and a rate bank write that met an area's first
beat was served and acted inside the area. The bench has a test for each
that fails on the RTL before its mend. Its layout, run
[flow-l11](runs/flow-l11.rst), holds every clock pin under the
requirements' 40 ps clock transition at SS (36.1 ps at worst on the
sign-off extraction), since the clock tree stage bounds each clock net's
estimated slew at 34 ps, and meets setup and hold at SS by the flow's own
timing (+6.1 ps and +7.9 ps). In sign-off runs with `--only` (run
[signoff-l11](runs/signoff-l11.rst)), every check of the
command ran on this layout: lock, design, bench, coverage, mutants, goals,
size, structure, placement, equiv, crossings, gatesim, rtl, lvs, grid, drc,
macros, routing, power, ir, parasitics, slack, corners, electrical,
exceptions, clocks, constrained, sdc and record pass, with +3.5 ps of setup
at SS and +7.8 ps of hold at FF in the functional mode; frozen, antenna,
rebuilt, levels and faults have nothing to judge. `runs/signoff.csv` holds
this layout's figures, renewed by runs with `--record`, and the record check
compared each of them with the layout in later runs without it.
A whole sign-off run takes about eleven hours on this machine, longer than
a working session, so the layout has no whole run, and only a whole run's
SIGNOFF PASS signs it off.

Open items are listed in `signoff/pending`. The latency run misses 48
cycles on 10 of 40 seeds (49 to 61 cycles, runs
[latency-s40](runs/latency-s40.rst) and flow-l10): at four lanes a 16x8 or
8x16 area whose 8x4 or 4x8 block the lanes have not costed ahead needs 48
lane cycles in 46, and no order of the shared lanes cures it. The sign-off
bench's figure of 47 cycles is measured after 24 idle cycles before each
area, which the specification does not grant. Built with eight lanes, the
requirement's own count, the same run misses its 32 cycles on 3 of 40 seeds
(33 to 37 cycles, runs [latency-l8](runs/latency-l8.rst) and flow-l10),
because the demand path starts late and the CfL start waits for the
predictor to drain. On sparse 16x16 nodes, each with one intra 8x8 area, an
evaluation takes 29 cycles at four lanes and 17 at eight against 24 and 12,
because no other area shares its chroma block and the scheduler loads the
next area's operands only at the end of the current one's CfL; the bench's
throughput figure of 23 cycles is measured on full nodes. The block is about
twice its planned size, so utilization after placement and the scan chain
length are over plan. The mutants check's
default draw leaves two survivors, and a draw with seed 2 misses its bar at
25 of 30 (run signoff-l10, on the same RTL and bench), as did draws with
seeds 2 and 4 on the previous RTL; the plan's Test section and run mutants-review give the arguments for
those that no test catches.

## Targets and results

Each figure names the run that made it. `flow-l11` is the layout of the
current RTL (9de0949) with the current flow (aa999c4), with the own checks,
and `signoff-l11` holds the sign-off checks run on it. `flow-l10` holds the
placement that flow-l11 keeps, and the bench runs outside sign-off on the
same RTL. Sign-off figures come from the sign-off command, the others from
the flow and the own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS / TT / FF (sign-off) | >= 0 | +3.5 ps / +112.4 ps / +152.0 ps | signoff-l11 |
| Hold, functional mode, SS / TT / FF (sign-off) | >= 0 | +18.0 / +13.9 / +7.8 ps | signoff-l11 |
| Setup, shift mode, SS / TT / FF (sign-off) | >= 0 | +3.74 / +4.54 / +4.91 ns | signoff-l11 |
| Hold, shift mode, SS / TT / FF (sign-off) | >= 0 | +18.0 / +13.9 / +7.8 ps | signoff-l11 |
| Setup and hold at SS, flow's own timing, final | >= 0 | +6.1 ps, +7.9 ps | flow-l11 |
| Setup after placement | -35 ps or better | -16.4 ps, TNS -0.32 ns | flow-l10 (the placement of flow-l11) |
| Lanes | 4 to 10, nearest 80,000 cells | 4 | ci-l4 |
| Synthesized cells (planned about 80,000) | 160,000 limit in the lock | 155,472 | flow-l10, signoff-l11 |
| Final cells, without fill | | 287,232 | flow-l11 |
| Cycles per 4x4 evaluation x lanes, full 16x16 nodes | <= 96 | 23 x 4 = 92 | signoff-l11 |
| Cycles per 4x4 evaluation x lanes, sparse 16x16 nodes | <= 96 | 29 x 4 = 116 (open); 17 x 8 = 136 in a copy of the top with eight lanes | flow-l10 |
| Intra latency minus 128 / lanes | <= 16 | 47 - 32 = 15 on the bench's seed and the coverage build; up to 61 - 32 on 10 of 40 seeds (open) | signoff-l11, flow-l10 |
| Intra latency at eight lanes (a copy of the top) | <= 32 | 31 on 37 of 40 seeds; 33, 36 and 37 on the others (open) | flow-l10 |
| Utilization at floorplan | 60% | 59.3% | flow-l6 |
| Utilization after placement | 55 to 68% | 74.6% (open); 77.1% final | flow-l10, flow-l11 |
| Outline | 1.2:1 | 261.79 x 218.16 um core, 266.11 x 222.48 um die | flow-l6 |
| SLVT share | <= 25% | 18.35% of 280,205 cells | flow-l11 |
| Clock skew, slow corner, flops | | clk 27.0 ps free, 13.5 ps gated; ring_clk 1.8 ps | flow-l11 |
| Clock insertion, slow corner | | clk 374 ps mean, ring_clk 242 ps | flow-l11 |
| Clock transition at SS, the requirements' limit | <= 40 ps | 36.1 ps at worst on the sign-off extraction (`clkbuf_leaf_120_clk/A`), 35.6 ps on the flow's; no clock pin above 40 ps | flow-l11, signoff-l11 |
| Static IR drop, each rail (sign-off) | <= 3% | VDD 5.58 mV (0.80%), VSS 3.96 mV (0.57%), an estimate | signoff-l11 |
| Power, workload run at TT (sign-off) | | 204.1 mW, an estimate | signoff-l11 |
| Router violations | 0 | 0 | flow-l11 |
| Markers of OpenROAD's route checker | 0 | 367 on the ECO's design, their 199 nets routed again (raw, the checker's tile edges included) | flow-l11 |
| Routing check (sign-off) | pass | pass, 6 of 6 items; wire length 1,216,500 um | signoff-l11 |
| rtl check (sign-off) | pass | pass, 7 of 7 items; 2,750 of 101,342 compare points rest on 20,000 random cycles | signoff-l11 |
| Electrical check (sign-off) | pass | pass, 13 of 13 items | signoff-l11 |
| LVS, grid, macros, placement, structure, crossings, equiv, gatesim, parasitics, corners, goals, power, ir (sign-off) | pass | pass | signoff-l11 |
| Exceptions, clocks, constrained endpoints, SDC (sign-off) | pass | pass, 3, 16, 19 and 23 items; clock-pin slew at TT 27.8 ps against 60 | signoff-l11 |
| DRC (sign-off) | pass | pass on two draws of 125 of the 621 windows (overlap not known) | signoff-l11 |
| Equivalence of the final netlist with the RTL | equal | equal (eqcheck, and the sign-off equiv check) | flow-l11, signoff-l11 |
| Scan chains | 16 on clk of about 1,000, 1 on ring_clk | 16 of 2,045 or 2,046, 1 of 356 (open); all shift correctly | flow-l11 |
| Clock trunk on M6 and M7, reserved M7 tracks free | no violation | 0 violations | flow-l11 |
| Mutation bars | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 in the default draw, 2 survivors; 25 of 30 with seed 2 (seeds 2 and 4 on the previous RTL as well) | signoff-l11, signoff-l10, mutants-review |
| Line and branch coverage | 90% | 99.7% of lines, 99.3% of branches | signoff-l11 |
| Record of figures (sign-off) | as in `runs/signoff.csv`, most within 2% | all 18 figures within, compared with the figures renewed from this layout | signoff-l11 |

## RTL freeze

The RTL is frozen at commit bcc2e44. The last changes before the freeze each
had a reason from a run:

* 09a19c2: the latency run missed 48 cycles by 3, because node sets were
  chosen by parity.
* bcc2e44: the mutation check's reading of the RTL dropped the node set
  writes, whose part-select bases came from a run-time slot.

A later RTL change needs such a reason too, from a report, a review finding
or a failing test, and it restarts the flow from synthesis. Since the
freeze:

* 382a724: the crossing check of run signoff-l4 found `rst_n` reaching
  `core_rst` through a gate that synthesis had merged from the test-mode
  bypass. Each bypass term is now a kept wire, so that `test_mode` low
  makes it constant. Run signoff-l5 passes the reset crossing.
* 0184594: the latency run missed 48 cycles on most of its random draws
  (51 to 61 cycles), and so did the coverage build's, because two node sets
  let a node that follows a node without areas be read too late. The
  scheduler now holds three (run flow-l6).
* 6fcdba5: with H_PRED made to win every area, the narrow_frame run failed
  at area 22 of superblock 11 on every seed (before that change to the
  bench, on seeds 2, 6, 12 and 14). A left-edge block costed again after a
  first-column correction took the results of its first costing, which
  were still in the lanes. Such results are now marked stale and not
  written (run mutants-review).
* 4dc40d7: with a slow verdict port the backpressure run lost a node
  verdict, because the comparator delivers a verdict a cycle after it takes
  the end event, and the node queue had filled in between. The queue's
  ready now leaves room for that verdict (run mutants-review).
* a5f36a2: after a disable served while areas of a bank waited, a later
  served write of that bank's lambda or CfL rate rows left the cached
  weighted CfL rates stale, and CfL areas were costed with the old rates
  (the config run's rewrite test). The cache is now dropped on every served
  rewrite of its bank.
* 40464a9: a lambda, row or TABLE_VALID write decided in the three cycles
  after the port took an area's first beat was served, and the area mixed
  two lambdas (the bank_swap and enable runs' sweeps). The bank now counts
  as in use from the cycle after that beat.
* 7dabb20: a CfL start on the fast path could meet an intra call of a
  demand costing left by an area that had turned inter, and the
  scheduler's own lane assertion fired (the long_pred run's grant test).
  Every costing now pauses while an area with a costed block waits to
  start.

The bench changed after the freeze to skip the ring's outputs before its
first reset, which the gate-level runs from random starts needed (fa0d4dd),
to catch four mutants that had survived (485100b), and to catch the
survivors of other draws of the mutants check (725412d and bc2bea2). It
gained a test for each of the three mends above (a5f36a2, 7dabb20, and
3ebcffc for 40464a9) and the sparse run (4431ccc). Two of those tests are
weaker than the faults they guard: the sweeps of rate bank writes judge row
and TABLE_VALID writes only by their verdicts and by the lambda sweep's
served-to-refused boundary, because the cycle in which the core decides a
command is not visible at the ports, so a refusal window for rows one cycle
late would pass; and the lane grant test meets the double grant at four
lanes only, in one node of its walk, so a timing change elsewhere can move
it out of reach.

Coverage runs in CI with the bench and its mutants since the coverage
build's latency run passes (run flow-l6).

## Own checks

These checks stand in for targets that the sign-off command does not
measure. Each runs on the final layout (`make checks`) and is seen to fail
on a planted fault (`make checks-bad`); CI runs both.

| Target | Check | Planted fault |
|---|---|---|
| SLVT share at most 25% | `scripts/slvt_share.py` | every RVT cell made SLVT; a DEF cut short |
| Clock trunk on M6 and M7, no block wire on a reserved M7 track | `scripts/check_trunk.py` | `tests/cases/trunk_bad`, 5 planted violations |
| Skew and insertion delay by corner | `scripts/clock_report.tcl`, one corner a session | clocks on no port |
| Scan shift through all 17 chains | `tests/scan`, the final netlist in the simulator | SI of two flops swapped |
| No control output unknown after reset | `tests/reset_x`, the RTL in four states | checking from the first edge |
| Utilization, keep-outs, pin sides, macros, chains, layers | `scripts/check_floorplan.py` | `tests/cases/floorplan_bad.json` |
| Throughput on sparse 16x16 nodes | `make sparse-throughput`, the bench's sparse run for seeds 1 to 3 (`SPARSE_LANES=8` for a copy of the top with eight lanes) | none: it fails on the design itself (29 cycles against 24) |
| Intra latency over random draws | `make latency-seeds`, the latency run for seeds 1 to 12 (`LATENCY_LANES=8` for a copy of the top with eight lanes) | none: it fails on the design itself (seeds 10 and 11) |

The sign-off command's clock figures count one level's registers, so the
clock report gives skew and insertion for free flops, gated flops, clock
gates and SRAMs apart. It times the final database on wires estimated from
placement, not on extracted parasitics. The trunk check lets a trunk wire
below M6 of up to 0.5 um stand as pin access, because a buffer's pins are on
M1. The scan shift checks chain order and length, so a reorder inside one
chain that keeps both would pass it, and it runs without cell delays.

The latency sweep runs the bench in the simulator's own two-state build,
whose random draws differ from those of the sign-off command's builds. It
is not in CI, because it fails on two seeds (listed as
`intra_latency_seeds`). Nor is the sparse throughput run, which fails on
every seed (listed as `sparse_evaluation_cycles`).

The design is flat, so timing across a hierarchy of hardened blocks does not
apply to it.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off, run
as `signoff run signoff/pce.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/](tools/README.rst), OpenROAD for pictures,
KLayout with its Python module for the GDS merge, Verilator, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It takes the flow at full size to the final layout, and runs the bench,
its coverage and its mutants, the early sign-off run on the placed DEF, the flow's own slack
of the placed and final designs, the equivalence of the final netlist with
the RTL, and the own checks with their planted faults; it took about 23 minutes
at 4 threads in the CI trial of run flow-l11. The routing and repair stages
stop on any marker that the router leaves and on open or dangling wires,
and the final stage on an illegal placement and on a supply that is not in
one piece. A check that fails and is not listed in `signoff/pending` fails
CI. Sign-off's layout and timing checks of the final design take over
five hours at this size (6 hours 46 minutes in run signoff-l7, and a pace
of about eleven hours in run signoff-l9, on the machine of that run), since the
command runs one OpenROAD job at a time, on one thread, beside a main
process of 21 to 27 GB,
so they run with `make signoff` and `make routed-checks`, not in CI. Run
nothing large beside them: run signoff-l5 was stopped when the machine ran
out of memory, and in run signoff-l10 five runs with `--only` side by side
lost a routing check to it.

| Command | What it does |
|---|---|
| `make synth` | synthesis with scan flops counted (`LANES=` to change the lane count) |
| `make place` | floorplan, scan flops, power grid, placement and chains |
| `make cts route eco repair final` | clock tree, routing, timing ECO, routing again the nets that OpenROAD's route checker marks, fill and the final DEF, netlist and SPEF |
| `make gds` | the GDS, merged from the final DEF and the cells' layouts |
| `make views` | hand-off views: abstract, netlist, parasitics, constraints and one timing model for each corner |
| `make picture final-picture` | the placed and final layout pictures |
| `make checks checks-bad` | the own checks, and each again on its planted fault |
| `make signoff` | from a clean checkout to GDS, then the own checks and the full sign-off run |
| `make early` | the early sign-off run on the placed DEF |
| `make equiv-final` | equivalence of the final netlist with the RTL |
| `make latency-seeds` | the bench's latency run over seeds 1 to 12 (`LATENCY_SEEDS=` for others, `LATENCY_LANES=` for another lane count) |
| `make sparse-throughput` | the bench's sparse run over seeds 1 to 3, one evaluation every 96 / LANES cycles on sparse nodes (`SPARSE_LANES=` for another lane count) |

`scripts/clock_slews.tcl` reports the slew at SS on every clock pin, on
the flow's extraction of a final design or on a sign-off run's (its header
gives the variables); run flow-l11 used it for the clock transition row.

`signoff run signoff/pce.toml -D build=FOLDER` judges a build in another
folder. The flow pins its thread count (`THREADS`, 8 by default), since a
run repeats exactly only at a fixed count.

Documents: the plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`). Run records are in `runs/`.
