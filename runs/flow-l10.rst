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
which kept the flow's reading under the limit. Those runs were stopped.
Before that they had passed lock, design, bench, coverage and mutants (on
the RTL and bench of bc6b02a), and size, structure, placement, equiv,
crossings, gatesim, rtl, grid and lvs on this first layout. Of these, rtl
and size judge the synthesized netlist, which the second pass reproduced
byte for byte, so they stand for the final layout as well.

The flow's routed repair now keeps 5% of the slew and load limits in hand
(7733b70), which on this design buffered 101 nets near their limits with
119 buffers.

Final pass
----------

``make BUILD=build/l10b THREADS=4 gds`` from a clean worktree of 92f5c65
rebuilt the layout from the RTL. Synthesis and placement came out byte for
byte as in the first pass. A run of the changed stages alone on the first
pass's routed database (``build/l10x``) gave a final DEF, netlist and SPEF
identical to the final pass's, and a GDS that differs only in its
timestamps, so the sign-off runs on either judge the same layout.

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
After the ECO                         +7.6 ps, +7.1 ps        +0.8 ps, +7.2 ps
Markers of OpenROAD's route checker   258 on 162 nets         312 on 166 nets
Final setup and hold at SS            +7.6 ps, +7.1 ps        +0.7 ps, +7.2 ps
Final cells without fill              283,836                 287,830
Final utilization                     76.7%                   77.3%
====================================  ======================  ======================

Global routing ended with 66 tracks of overflow on 66 gcell edges, and
detailed routing with no violation. The ECO's extra buffers cost setup
margin by the flow's timing (+2.3 ps on the first pass, +0.8 ps now).

Own checks on the final layout
------------------------------

From the worktree of the final pass, ``make BUILD=build/l10b`` with
``report check-placed equiv-final checks checks-bad check-floorplan
check-floorplan-bad``; every planted fault failed as it must.

.. code-block:: text

   OPEN setup WNS -16.4 ps, TNS -0.3 ns (listed as placed_setup)
   equivalence: build/l10b/final/pce.v is equal to the RTL (91.5 s)
   check_trunk: clk: 203 trunk nets, 580 leaf nets
   check_trunk: 0 violations, 0 unparsed statements
   slvt_share: SLVT share 17.91% (limit 25%)
   scan: PASS all 17 chains
   reset_x: PASS
   check_floorplan: 0 failures
   OPEN placed utilization 74.6% within 55..68% (listed as floorplan_utilization)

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
