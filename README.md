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

![final layout](runs/img/signoff-l4.png)

## Status

The design is **not signed off**. It is routed, filled and merged to GDS,
and the full sign-off run of `signoff/pce.toml` in both modes at SS, TT and
FF is recorded in [runs/signoff-l4.rst](runs/signoff-l4.rst). DRC, LVS,
placement, grid, macros, power, equivalence, bench, design, size, parasitics
and corners pass. The checks behind sign-off's timing audit (clocks, sdc,
constrained, exceptions) timed out, and routing, ir and the project checks
had not reported when the run was recorded. Setup
at SS misses by 26.7 ps, shift-mode hold by 21 ps on one reset input, and
the gate-level runs, one reset crossing, one slew and the unread beat bits
failed; each has its cause and fix or pending row in the run record. The
RTL is frozen (see [RTL freeze](#rtl-freeze)). The block is about twice its
planned size. See `signoff/pending` for what is open.

## Targets and results

Figures are from run `signoff-l4` (layout of commit 0b97232, RTL of
bcc2e44), from the sign-off command where the row says so and otherwise
from the flow and the own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS / TT / FF (sign-off) | >= 0 | -26.7 ps (226 endpoints, open) / +107.4 ps / +153.2 ps | signoff-l4 |
| Hold, functional mode, SS / TT / FF (sign-off) | >= 0 | +21.1 / +12.0 / +7.6 ps | signoff-l4 |
| Setup, shift mode, SS / TT / FF (sign-off) | >= 0 | +2.78 / +3.94 / +4.49 ns | signoff-l4 |
| Hold, shift mode, SS / TT / FF (sign-off) | >= 0 | -21.0 / -12.0 / -10.5 ps, 2 endpoints (open) | signoff-l4 |
| Setup at SS, flow's own timing, routed | WNS >= 0 | -29.7 ps, TNS -2.76 ns (open) | signoff-l4 |
| Setup after placement | -35 ps or better | -30.4 ps, TNS -4.94 ns | signoff-l4 |
| Lanes | 4 to 10, nearest 80,000 cells | 4 | ci-l4 |
| Synthesized cells (planned about 80,000) | 160,000 limit in the lock | 145,012 | signoff-l4 |
| Final cells, without fill | | 277,137 | signoff-l4 |
| Cycles per 4x4 evaluation x lanes | <= 96 | 23 x 4 = 92 | bench, 09a19c2 |
| Intra latency minus 128 / lanes | <= 16 | 47 - 32 = 15 on the bench's seed; up to 61 - 32 on others (open) | bench, 09a19c2 |
| Utilization at floorplan | 60% | 59.0% | signoff-l4 |
| Utilization after placement | 55 to 68% | 74.8% (open); 77.8% final | signoff-l4 |
| Outline | 1.2:1 | 256.61 x 213.84 um core, 260.93 x 218.16 um die | signoff-l4 |
| SLVT share | <= 25% | 18.94% of 270,459 cells | signoff-l4 |
| Clock skew, slow corner, flops | | clk 20.2 ps free, 15.1 ps gated; ring_clk 2.5 ps | signoff-l4 |
| Clock insertion, slow corner | | clk 434 ps mean, ring_clk 242 ps | signoff-l4 |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | signoff-l4 |
| Scan chains | 16 on clk of about 1,000, 1 on ring_clk | 16 of 1,926 or 1,927, 1 of 356 (open); all shift correctly | signoff-l4 |
| Clock trunk on M6 and M7, reserved M7 tracks free | no violation | 0 violations | signoff-l4 |
| Mutation bars | 26 of 30, 14 of 20 | met; 7 survivors still need tests | signoff-l4 |

## RTL freeze

The RTL is frozen at commit bcc2e44. The last changes each had a reason
from a run:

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
  makes it constant. The bench
changed after the freeze (fa0d4dd) to skip the ring's outputs before its
first reset, which the gate-level runs from random starts needed.

Coverage is not yet in CI. In run signoff-l4 the coverage check could not
measure, because its build of the latency run missed 48 cycles (51), the
same seed-dependent miss that `intra_latency_seeds` lists. It joins CI once
that run passes there.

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

The sign-off command's clock figures count one level's registers, so the
clock report gives skew and insertion for free flops, gated flops, clock
gates and SRAMs apart. It times the final database on wires estimated from
placement, not on extracted parasitics. The trunk check lets a trunk wire
below M6 of up to 0.5 um stand as pin access, because a buffer's pins are on
M1. The scan shift checks chain order and length, so a reorder inside one
chain that keeps both would pass it, and it runs without cell delays.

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

It takes the flow at full size to the final layout, and runs the bench and
its mutants, the early sign-off run on the placed DEF, the flow's own slack
of the placed and final designs, the equivalence of the final netlist with
the RTL, and the own checks with their planted faults. The routing stage
stops on any marker that the router leaves and on open or dangling wires,
and the final stage on an illegal placement and on a supply that is not in
one piece. A check that fails and is not listed in `signoff/pending` fails
CI. Sign-off's layout and timing checks of the final design take over two
hours at this size (runs/signoff-l4.rst), so they run with `make signoff`
and `make routed-checks`, not in CI.

| Command | What it does |
|---|---|
| `make synth` | synthesis with scan flops counted (`LANES=` to change the lane count) |
| `make place` | floorplan, scan flops, power grid, placement and chains |
| `make cts route eco final` | clock tree, routing, timing ECO, fill and the final DEF, netlist and SPEF |
| `make gds` | the GDS, merged from the final DEF and the cells' layouts |
| `make views` | hand-off views: abstract, netlist, parasitics, constraints and one timing model for each corner |
| `make picture final-picture` | the placed and final layout pictures |
| `make checks checks-bad` | the own checks, and each again on its planted fault |
| `make signoff` | from a clean checkout to GDS, then the own checks and the full sign-off run |
| `make early` | the early sign-off run on the placed DEF |
| `make equiv-final` | equivalence of the final netlist with the RTL |

`signoff run signoff/pce.toml -D build=FOLDER` judges a build in another
folder. The flow pins its thread count (`THREADS`, 8 by default), since a
run repeats exactly only at a fixed count.

Documents: the plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`). Run records are in `runs/`.
