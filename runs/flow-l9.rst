Layout of the fixed RTL (flow-l9)
=================================

The RTL of 4dc40d7, which fixes the two faults that run mutants-review
found (the left-edge costing race and the lost node verdict), taken
through the unchanged flow of repair-l7 to GDS with ``make BUILD=build/l9
THREADS=4 gds``, from 19:57 to about 20:40 on a machine that had rebuilt
repair-l7's layout with the same figures first (setup +7.9 ps, hold
+7.4 ps, 285,858 cells, 158 marked nets).

.. image:: img/flow-l9.png
   :alt: final layout of run flow-l9
   :width: 600

Results
-------

==================================  ======================  ======================
Step                                flow-l6 and repair-l7   flow-l9 (4dc40d7)
==================================  ======================  ======================
Synthesized cells                   154,651                 156,961
Flip-flops                          33,036                  33,043
Placed setup at SS                  -47.4 ps, TNS -6.87 ns  -22.4 ps, TNS -0.79 ns
Placed hold                         +18.4 ps                +18.2 ps
Utilization after placement         74.6%                   74.5%
Setup at global route               -2.9 ps                 -9.7 ps, TNS -33.2 ps
Repaired on global routes           +7.3 ps, +6.6 ps        +7.6 ps, +6.0 ps
Setup and hold, routed, extracted   +8.1 ps, +5.3 ps        +7.6 ps, +5.3 ps
After the ECO                       +8.1 ps, +7.4 ps        +7.6 ps, +7.1 ps
Markers of OpenROAD's route checker 341 on 158 nets         258 on 162 nets
Final setup and hold at SS          +7.9 ps, +7.4 ps        +7.6 ps, +7.1 ps
Final cells without fill            285,858                 283,836
Final utilization                   77.0%                   76.7%
==================================  ======================  ======================

The RTL changes add a stale flag to the lane tags and comparators on the
block number, and lower the node queue's ready a place earlier. A build of
the first change alone gave 155,214 cells, so most of the 2,310 more cells
follow from synthesis mapping the whole design differently rather than from
the two-line queue change itself. The
placed slack now meets the placement target of -35 ps, although the
changes do not touch the paths that set it before (the cost lanes' SATD
and row sums), so the gain rests on that mapping and may not hold for
another RTL.

Own checks on the final layout
------------------------------

.. code-block:: text

   check_trunk: clk: 160 trunk nets, 783 leaf nets
   check_trunk: 0 violations, 0 unparsed statements
   slvt_share: SLVT share 17.40% (limit 25%)
   scan: PASS all 17 chains
   reset_x: PASS
   check_floorplan: 0 failures
   OPEN placed utilization 74.5% within 55..68% (listed as floorplan_utilization)
   equivalence: build/l9/final/pce.v is equal to the RTL

Clock report at the slow corner, on wires estimated from placement: ``clk``
reaches 20,853 free flops with 13.7 ps of skew and 11,834 gated flops with
19.0 ps, at a mean insertion of 330 ps; ``ring_clk`` has 3.0 ps of skew at
207 ps.

Sign-off checks run so far
--------------------------

Runs with ``--only``, ``-D build=build/l9``: lock, size, design, bench
and coverage, then structure, equiv, placement, crossings, lvs, grid,
gatesim and drc.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  placement    4 of 4 items passed, 286 s
   PASS  crossings    9 of 9 items passed, 441 s
   PASS  lvs          7 of 7 items passed, 717 s
   PASS  grid         7 of 7 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1326 s
           note: 90887 markers lie in 14 rules that stock blocks break too, and are not judged
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47 synth_cells=1.5696e+05

A third run, ``--only parasitics,slack,corners`` (3,407 s, beside the CI
trial), gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 3397 s
   PASS  slack        36 of 36 items passed, 3405 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 3407 s
   figures: period_ns=0.689 setup_slack_ns=0.012469 hold_slack_ns=0.007056

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +0.0125      +0.0214
func   TT      +0.1263      +0.0129
func   FF      +0.1685      +0.0071
shift  SS      +3.3221      +0.0214
shift  TT      +4.2733      +0.0129
shift  FF      +4.7290      +0.0071
=====  ======  ===========  ==========

Slack in ns from the slack check's items. The worst setup path at SS runs
in the lane reduction (``tag_half[7]`` to ``step_value``), the worst hold
path is a scan shift into the comparator's event queue. Setup figures of
paths through the SRAMs are estimates, since their timing views are
typical only.

The mutants check on this RTL and bench is in run mutants-review (default
draw: PASS). The full sign-off run of this layout has not been made, so
the layout is not signed off. A fourth run, ``--only macros,electrical``, passed both (electrical 13 of 13 items, macros 15 of 15). The checks rtl, power, ir, clocks, sdc, constrained, exceptions, routing, goals and record have not run on it, and mutants only alone. The latency sweep (``make latency-seeds``)
still misses 48 cycles on seeds 10 and 11 (60 and 50 cycles).

A second draw of DRC windows on this layout, ``--only drc --seed 2``,
passed as well (3 of 3 items, 125 other windows of 621).

CI trial
--------

``.ci/run`` in a clean clone of e2d4a51 with an empty environment and HOME,
4 threads, beside the sign-off timing run: every step passed in about 35
minutes (21:10 to 21:45), and its placed design read the same -22.4 ps.

.. code-block:: text

   ci: final passed
   ci: check-floorplan-bad passed
   ci: checks passed
   ci: checks-bad passed
   ci: early passed
   ci: equiv-final passed
   ci: function passed
   ci: every step passed

Previous layout, rebuilt
------------------------

Before the RTL changes, repair-l7's layout was rebuilt on this machine with
``make BUILD=build/l7 THREADS=4 gds`` (setup +7.9 ps, hold +7.4 ps, 285,858
cells, 158 marked nets, as recorded), and the sign-off DRC check was run on
another draw of windows with ``--only drc --seed 2``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1766 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 89992 markers lie in 14 rules that stock blocks break too, and are not judged

Together with the full run's draw, at most 250 of the 621 windows have been
checked on that layout, and at most 250 on this one.
