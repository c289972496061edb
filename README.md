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

![final layout](runs/img/repair-l7.png)

## Status

The layout of run [repair-l7](runs/repair-l7.rst) (the frozen RTL of
0184594, the layout settings of 5557031 and the marker repair stage of
3fb0c2b) is **signed off**: the full sign-off run
[signoff-l7](runs/signoff-l7.rst) at commit 707abe4 ended with SIGNOFF PASS
in both modes at SS, TT and FF, 28 checks passed and six not applicable.
Setup and hold are met in both modes at every corner (+12.1 ps of setup at
SS, +7.5 ps of hold at FF). Later commits change the bench, documents and
open items only; the bench and coverage checks pass on the current bench,
and its mutants check leaves the same two survivors.

Open items are listed in `signoff/pending`. The latency run misses 48
cycles on 10 of 40 seeds (run [latency-s40](runs/latency-s40.rst)): at four
lanes a 16x8 or 8x16 area whose 8x4 or 4x8 block the lanes have not costed
ahead needs 48 lane cycles in 46, and no order of the shared lanes cures
it. The sign-off bench's figure of 47 cycles is measured after 24 idle
cycles before each area, which the specification does not grant. Placement reads -47.4 ps against its -35 ps target, and the block is
about twice its planned size, so utilization after placement and the scan
chain length are over plan. Two mutants survive; the plan's Test section
gives the proof that one is equivalent and why the other is not caught.
The RTL is frozen (see [RTL freeze](#rtl-freeze)).

## Targets and results

Each figure names the run that made it: `flow-l6` for the layout of the
current RTL (commit 0184594 with the layout settings of 5557031),
`repair-l7` for the same layout after the marker repair (3fb0c2b), which is
the current flow, and `signoff-l7` for the sign-off run on that layout.
Sign-off figures come from the sign-off command, the others from the flow
and the own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS / TT / FF (sign-off) | >= 0 | +12.1 ps / +121.6 ps / +158.9 ps | signoff-l7 |
| Hold, functional mode, SS / TT / FF (sign-off) | >= 0 | +22.9 / +13.8 / +7.5 ps | signoff-l7 |
| Setup, shift mode, SS / TT / FF (sign-off) | >= 0 | +0.53 / +2.49 / +3.41 ns | signoff-l7 |
| Hold, shift mode, SS / TT / FF (sign-off) | >= 0 | +22.9 / +13.8 / +7.5 ps | signoff-l7 |
| Setup and hold at SS, flow's own timing, routed | >= 0 | +7.9 ps, +7.4 ps after the marker repair (+8.1 ps, +7.4 ps before) | repair-l7 |
| Setup after placement | -35 ps or better | -47.4 ps, TNS -6.87 ns (open) | flow-l6 |
| Lanes | 4 to 10, nearest 80,000 cells | 4 | ci-l4 |
| Synthesized cells (planned about 80,000) | 160,000 limit in the lock | 154,651 | flow-l6 |
| Final cells, without fill | | 285,858 | flow-l6 |
| Cycles per 4x4 evaluation x lanes | <= 96 | 23 x 4 = 92 | flow-l6 |
| Intra latency minus 128 / lanes | <= 16 | 47 - 32 = 15 on the bench's seed and the coverage build (signoff-l7); up to 61 - 32 on 10 of 40 seeds (open) | latency-s40 |
| Utilization at floorplan | 60% | 59.3% | flow-l6 |
| Utilization after placement | 55 to 68% | 74.6% (open); 77.0% final | flow-l6 |
| Outline | 1.2:1 | 261.79 x 218.16 um core, 266.11 x 222.48 um die | flow-l6 |
| SLVT share | <= 25% | 19.48% of 278,831 cells | flow-l6 |
| Clock skew, slow corner, flops | | clk 21.7 ps free, 24.5 ps gated; ring_clk 2.7 ps | flow-l6 |
| Clock insertion, slow corner | | clk 362 ps mean, ring_clk 234 ps | flow-l6 |
| Router violations | 0 | 0 | repair-l7 |
| Markers of OpenROAD's route checker | 0 | 341 on the ECO's design, 156 after the repair (raw, the checker's tile edges included) | repair-l7 |
| Routing check (sign-off) | pass | pass: 6 of 6 items | signoff-l7 |
| rtl check (sign-off) | pass | pass: 7 of 7 items; 2,741 of 101,218 points on random cycles | signoff-l7 |
| DRC, LVS (sign-off) | pass | pass | signoff-l7 |
| Scan chains | 16 on clk of about 1,000, 1 on ring_clk | 16 of 2,042 or 2,043, 1 of 356 (open); all shift correctly | flow-l6 |
| Clock trunk on M6 and M7, reserved M7 tracks free | no violation | 0 violations | flow-l6 |
| Mutation bars | 26 of 30, 14 of 20 | met, 2 survivors (one proved equivalent) | signoff-l7 |
| Line and branch coverage | 90% | pass (3 of 3 items) | signoff-l7 |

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

The bench changed after the freeze to skip the ring's outputs before its
first reset, which the gate-level runs from random starts needed (fa0d4dd),
and to catch four mutants that had survived (485100b).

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
| Intra latency over random draws | `make latency-seeds`, the latency run for seeds 1 to 12 | none: it fails on the design itself (seeds 10 and 11) |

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
`intra_latency_seeds`).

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
the RTL, and the own checks with their planted faults; it took 50 minutes
at 4 threads in run repair-l7. The routing and repair stages
stop on any marker that the router leaves and on open or dangling wires,
and the final stage on an illegal placement and on a supply that is not in
one piece. A check that fails and is not listed in `signoff/pending` fails
CI. Sign-off's layout and timing checks of the final design take over
five hours at this size, since the command runs one OpenROAD job at a time,
on one thread, beside a main process of 24 to 27 GB (runs/signoff-l7.rst),
so they run with `make signoff` and `make routed-checks`, not in CI. Run
nothing large beside them: run signoff-l5 was stopped when the machine ran
out of memory.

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
| `make latency-seeds` | the bench's latency run over seeds 1 to 12 |

`signoff run signoff/pce.toml -D build=FOLDER` judges a build in another
folder. The flow pins its thread count (`THREADS`, 8 by default), since a
run repeats exactly only at a fixed count.

Documents: the plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`). Run records are in `runs/`.
