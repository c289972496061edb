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

![placed layout](runs/img/place-l4-ports.png)

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement exist; clock tree, routing and the full sign-off run
come next. The block is about twice its planned size, setup misses by
27.9 ps after placement, and the RTL is read differently by Yosys (which the
sign-off's mutation check uses) than by Verilator, which is the first item
to close. See [Targets and results](#targets-and-results) and
`signoff/pending` for what is open.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.689 ns, grade derates, after placement | WNS >= 0 | -27.9 ps, TNS -0.68 ns (open) | place-l4-ports, 4909edf |
| Hold at FF | >= 0 | not measured (no clock tree yet) | |
| Lanes | 4 to 10, nearest 80,000 cells | 4 | ci-l4 |
| Synthesized cells (planned about 80,000) | 160,000 limit in the lock | 149,572 | place-l4-ports, 4909edf |
| Cycles per 4x4 evaluation x lanes | <= 96 | 23 x 4 = 92 | bench, 3de8aea |
| Intra latency minus 128 / lanes | <= 16 | 51 - 32 = 19 (open) | bench, 819e96c |
| Utilization at floorplan | 60% | 59.7% | ci-l4 |
| Outline | 1.2:1 | 256.61 x 213.84 um core, 260.93 x 218.16 um die | ci-l4 |
| SLVT share | <= 25% | 19.9% after placement | place-l4-ports, 4909edf |
| Static IR drop per rail | <= 3% | 2.91% VDD, 2.51% VSS (estimate, 411 mW) | power grid bring-up run |
| Scan chains | 16 on clk of about 1,000, 1 on ring_clk | 16 of 1,926, 1 of 356 (open) | ci-l4 |
| Equivalence of the placed netlist | proved | proved | ci-l4 |
| Early sign-off (constraints, taps) | pass | PARTIAL, every judged item passes | place-l4-ports, 4909edf |

RTL is not frozen. The open items, each with its figure, are in
`signoff/pending`.

## Own checks

Two checks stand in for targets that the sign-off command does not
measure. They are not yet called by make or CI.

| Script | What it checks | Seen |
|---|---|---|
| `scripts/slvt_share.py DEF` | SLVT share of the standard cells, taps and fill left out, against 25% | 20.41%, PASS on the place-l4-ports DEF |
| `scripts/check_trunk.py --clock clk DEF` | every clock trunk net on M6 and M7, and no block wire on a reserved M7 track | FAIL with 5 violations on `tests/cases/trunk_bad`, as it must; not yet run on a routed DEF |

The trunk check lets a trunk wire below M6 of up to 0.5 um stand as pin
access, because a buffer's pins are on M1 and the trunk must reach them
through the layers below.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off, run
as `signoff run signoff/pce.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/](tools/README.rst), OpenROAD for pictures,
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

| Command | What it does |
|---|---|
| `make synth` | synthesis with scan flops counted (`LANES=` to change the lane count) |
| `make place` | floorplan, scan flops, power grid, placement and chains |
| `make picture` | the layout picture |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | the early sign-off run on the placed DEF |
| `make equiv` | equivalence of the placed netlist with the RTL |

Documents: the plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`). Run records are in `runs/`.
