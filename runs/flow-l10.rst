Layout of the mended RTL (flow-l10)
=====================================

The RTL of 9de0949 mends three faults of the RTL of run flow-l9 (a5f36a2,
40464a9 and 7dabb20): stale CfL rates after a served rewrite of their
bank, an intra call and a CfL start granted the lanes in the same cycle,
and a rate bank write served inside an area that had started. Later
commits up to 92f5c65 change the bench, the documents and the flow's routed
repair, not the RTL.

.. image:: img/flow-l10.png
   :alt: final layout of run flow-l10
   :width: 600

First pass
----------

``make BUILD=build/l10 THREADS=4 gds`` from a clean worktree of 9de0949
took the RTL through the flow of flow-l9 to GDS in about 25 minutes. Its
final design met setup and hold at SS by the flow's own timing (+2.4 ps and
+7.2 ps, 287,798 cells). In the sign-off runs started on it, the STA of the
electrical check at SS read a slew of 60.73 ps against the 60 ps limit at the
enable of lane 0's clock gate:

.. code-block:: text

   Pin                                              Limit        Slew       Slack
   g_lane[0].u_cost_lane.u_clock_gate.u_cell/ENA    0.060000    0.060731   -0.000731 (VIOLATED)

The pin sits at the end of a 143 um net driven by a CKINVDCx16, with
18.7 fF of wire in the sign-off extraction against 16.5 fF in the flow's,
which kept the flow's reading under the limit. The runs of the timing and
layout checks were stopped there. Lock, design, bench, coverage and mutants
had passed on the RTL and bench of bc6b02a, and size, structure,
placement, equiv, crossings, gatesim, rtl, grid and lvs on this first
layout. Of these, rtl judges the synthesized netlist against the RTL, and
the later passes reproduced that netlist byte for byte, so it stands for
the final layout as well.

Second pass
-----------

The flow's routed repair then kept 5% of the slew and load limits in hand
(7733b70), and ``make BUILD=build/l10b THREADS=4 gds`` from a clean
worktree of 92f5c65 rebuilt the layout from the RTL. Synthesis and
placement came out byte for byte as in the first pass, and the repair
buffered 101 nets (119 buffers), for +0.7 ps of setup and +7.2 ps of hold
by the flow's timing. A run of the changed stages alone on the first pass's
routed database gave the same final DEF, netlist and SPEF, and a GDS that
differs only in its timestamps.

On this layout the sign-off checks lvs, grid, drc, macros, parasitics,
slack (setup +0.96 ps at SS, hold +7.1 ps), corners, routing, size,
structure, placement, equiv, crossings and gatesim passed, but electrical
failed again at the same pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3946 s
           fail slew/func/SS: 1 pins over; worst g_lane[0].u_cost_lane.u_clock_gate.u_cell/ENA 0.0601 ns (at most 0.06)

The repair had put a BUFx3 before the net's CKINVDCx16 driver, but left the
143 um wire whole: the flow's extraction read 53.3 ps at its far end and
16.5 fF of wire, the sign-off extraction 60.1 ps and 18.7 fF, 13% more.

Final pass
----------

The routed repair now keeps 15% in hand (73c0e7d). The stages from the
routed database onwards ran on the first pass's routed database
(``make BUILD=build/l10y THREADS=4 -o build/l10y/route/pce.odb gds``, with
the flow of 73c0e7d), which the first two passes showed the flow to
reproduce exactly. The repair buffered 537 nets (558 buffers). An OpenROAD
extraction with the sign-off's rules and via resistances, timed at SS with
the functional constraints, then read 19.1 ps at the clock gate's enable,
no slew or load violation, and +1.0 ps of setup.

====================================  ======================  ======================
Step                                  flow-l9 (4dc40d7)       flow-l10 (9de0949)
====================================  ======================  ======================
Synthesized cells                     156,961                 155,472
Flip-flops                            33,043                  33,077
Placed setup at SS                    -22.4 ps, TNS -0.79 ns  -16.4 ps, TNS -0.32 ns
Placed hold                           +18.2 ps                +17.0 ps
Utilization after placement           74.5%                   74.6%
Setup at global route                 -9.7 ps, TNS -33.2 ps   -0.7 ps, TNS -1.0 ps
Repaired on global routes             +7.6 ps, +6.0 ps        +6.9 ps, +6.0 ps
Setup and hold, routed, extracted     +7.6 ps, +5.3 ps        +5.2 ps, +6.4 ps
After the ECO                         +7.6 ps, +7.1 ps        +1.0 ps, +7.2 ps
Markers of OpenROAD's route checker   258 on 162 nets         312 on 166 nets
Final setup and hold at SS            +7.6 ps, +7.1 ps        +1.0 ps, +7.2 ps
Final cells without fill              283,836                 288,271
Final utilization                     76.7%                   77.4%
====================================  ======================  ======================

Global routing ended with 66 tracks of overflow on 66 gcell edges, and
detailed routing with no violation. The ECO's extra buffers cost setup
margin by the flow's timing (+2.3 ps on the first pass, +1.0 ps on the final
one).

Own checks on the final layout
------------------------------

``make BUILD=build/l10y`` with ``equiv-final checks checks-bad``; the
placed and clock tree stages there are those of the second pass, which
equal the first pass's. Every planted fault failed as it must.

.. code-block:: text

   equivalence: build/l10y/final/pce.v is equal to the RTL (132.6 s)
   check_trunk: clk: 203 trunk nets, 580 leaf nets
   check_trunk: 0 violations, 0 unparsed statements
   slvt_share: SLVT share 17.88% (limit 25%)
   scan: PASS all 17 chains
   reset_x: PASS

On the second pass's placed design, ``check-placed`` and
``check-floorplan`` gave:

.. code-block:: text

   OPEN setup WNS -16.4 ps, TNS -0.3 ns (listed as placed_setup)
   check_floorplan: 0 failures
   OPEN placed utilization 74.6% within 55..68% (listed as floorplan_utilization)

CI trial
--------

``.ci/run`` in a clean clone of 73c0e7d, with an empty environment and a
HOME that does not exist, beside the sign-off runs: every step passed, in
about 39 minutes at 4 threads. Its final DEF, netlist and SPEF are byte for
byte those of ``build/l10y``, so the final layout is what ``make`` builds
from the committed files.

.. code-block:: text

   ci: final passed
   ci: check-floorplan-bad passed
   ci: checks passed
   ci: checks-bad passed
   ci: early passed
   ci: equiv-final passed
   ci: function passed
   ci: every step passed

Clock report at the slow corner, on wires estimated from placement:
``clk`` reaches 20,887 free flops with 13.9 ps of skew and 11,834 gated
flops with 10.2 ps, at a mean insertion of 376 ps; ``ring_clk`` has 1.8 ps
of skew at 242 ps. The tree is slower than flow-l9's (330 ps mean).

The flow's own electrical report of the final design lists eight clock
pins above the 40 ps clock transition that the grade script sets (up to
47.8 ps at SS, on the net of ``clkbuf_11_1_0_clk``, which feeds three tree
buffers and two SRAM clock feeders). The sign-off STA of the first pass,
with its own extraction and the same constraints, read the same 47.8 ps
there, with the same ``set_max_transition -clock_path 0.040`` in its
effective constraints, but did not list those pins among its slew
violators. The miss of the plan's 40 ps is listed as
``clock_transition``.

Bench runs outside sign-off
---------------------------

On the RTL and bench of bc6b02a, in the simulator's own two-state builds:

.. code-block:: text

   make sparse-throughput                  29 cycles an evaluation on seeds 1 to 3, limit 24: FAIL
   make sparse-throughput SPARSE_LANES=8   17 cycles an evaluation on seeds 1 to 3, limit 12: FAIL
   make latency-seeds LATENCY_SEEDS="1 .. 40"
       FAIL on seeds 10 11 14 16 17 18 29 36 39 40 (60 50 61 59 60 61 49 61 61 49 cycles, limit 48)
   make latency-seeds LATENCY_SEEDS="1 .. 40" LATENCY_LANES=8
       FAIL on seeds 10 36 39 (36 33 37 cycles, limit 32)

The latency misses are those of runs latency-s40 and latency-l8, on the
same seeds with the same cycle counts, so the three mends left the latency
alone. The sparse figures are listed as ``sparse_evaluation_cycles``.
