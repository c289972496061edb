Three node sets: flow and partial sign-off (flow-l6)
===================================================

RTL of 0184594 (three node sets in the evaluation scheduler) with the bench
of 485100b, the layout settings of 5557031, LANES 4, built from synthesis to
GDS by ``make gds THREADS=8`` in about 25 minutes, beside the full sign-off
run of the previous RTL (runs/signoff-l5.rst). The sign-off command judged
this build in parts only, as listed below. A full run on it has not been
made.

Why three node sets
-------------------

The latency run missed 48 cycles on most of its random draws with two node
sets. A node that follows a node without areas could be read only once the
last area of the node before them had left the CfL issue, so its first pair
area waited for its block's 16 predictor calls. With a third set the next
two nodes are read and costed ahead. ``make latency-seeds`` runs the latency
run for seeds 1 to 12 in the simulator's own two-state build:

=======  ==========================  ==========================
Seed     two sets (RTL of c212b1a)    three sets (RTL of 0184594)
=======  ==========================  ==========================
1        51                          47
2        60                          47
3        51                          47
4        61                          47
5        57                          47
6        61                          47
7        61                          47
8        60                          47
9        47                          47
10       60                          60
11       60                          50
12       53                          47
=======  ==========================  ==========================

Figures are the worst intra latency in cycles (the limit is 48); a miss is
the first late verdict, where the run stops. Seeds 10 and 11 still miss, so
the row ``intra_latency_seeds`` stays open. The sign-off command's own bench
build and its coverage build, whose draws differ from this one, gave 47
cycles on all twelve seeds and on the coverage run.

.. image:: img/flow-l6.png
   :alt: final layout of run flow-l6
   :width: 600

The flow
--------

==============================  ===========================================
Stage                           Result
==============================  ===========================================
Synthesis                       154,651 cells (+5.2%), 33,036 flip-flops (+1,850), SLVT 11.7%
Floorplan                       core 261.792 x 218.160 um, die 266.112 x 222.480 um, 59.3%
Placement                       setup -47.4 ps (TNS -6.87 ns), hold +18.4 ps, 74.6%, 273,738 cells
Clock tree                      clk 331 to 349 ps estimated, 1,621 buffers; ring_clk 216 to 218 ps, 38 buffers
Global route                    setup -2.9 ps, hold +0.3 ps; 71 gcell edges over the adjusted capacity, all with free tracks
Repair on global routes         setup +7.3 ps, hold +6.6 ps, 4,485 hold buffers
Detailed route                  0 violations, 82 s; setup +8.1 ps, hold +5.3 ps extracted
ECO on the routed design        setup +8.1 ps (TNS 0), hold +7.4 ps, 1,560 hold buffers
Final                           285,858 cells and 461,672 fill and tap cells, 77.0%
==============================  ===========================================

The die grew with the synthesized area by the floorplan's 60% rule. The
worst placed paths are the cost lanes' SATD and row sums (-47.4 ps), over
the placement target of -35 ps; the tree and the routing repairs close
them.

Project checks
--------------

.. code-block:: text

   check_trunk: clk: 238 trunk nets, 578 leaf nets
   check_trunk: 0 violations, 0 unparsed statements
   slvt_share: 278831 standard cells counted: 54312 SLVT, 172180 RVT, 52339 LVT
   slvt_share: SLVT share 19.48% (limit 25%)
   scan: PASS all 17 chains
   reset_x: PASS
   check_floorplan: 0 failures (utilization, chain length and placed setup listed)
   check-floorplan-bad: failed as it must
   equivalence: Verdict: EQUIVALENT (exit 0), 80 s

The floorplan check first failed on this layout: its chain tracer stopped at
a CKINVDC cell that placement repair had put into chain 1, and it read two
abutting source store macros as overlapping by the rounding of their widths.
Both are fixed in the check (f4c633e), and the planted case now also moves a
macro 1 um into its neighbour.

Clock report on wires estimated from placement, slow corner: clk free flops
357 to 379 ps (skew 21.7 ps), gated flops 356 to 381 ps (24.5 ps), SRAMs
294 to 386 ps; ring_clk 233 to 236 ps.

Sign-off, in parts
------------------

``signoff run signoff/pce.toml --only design,bench,coverage,mutants -j 4``
on the RTL and bench of this run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 626 s
   PASS  coverage     3 of 3 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 1287 s
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47

``make early`` (the sign-off command's early run on the placed DEF, with
ideal clocks and no parasitics):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 73 s
   PASS  exceptions   3 of 3 items passed, 1451 s
   PASS  constrained  19 of 19 items passed, 1455 s
   PASS  sdc          23 of 23 items passed, 1456 s
   figures: timed_endpoints=1.6779e+05 exceptions=13 excepted_endpoints=66780 max_delays_ns=10.689

``signoff run signoff/pce.toml -D build=build/l6 --only slack,electrical -j 1``
on the final layout, both modes at SS, TT and FF:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 5873 s
           fail pending/*: nothing fails under the pending row pce:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 5878 s
           fail pending/*: nothing fails under the pending row pce:slack: remove the row

Both failed only on their pending rows, which listed the misses of run
signoff-l4 and are now removed. Worst slack from the slack check's reports,
in ns:

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +0.0123      +0.0229
func   TT      +0.1215      +0.0138
func   FF      +0.1587      +0.0075
shift  SS      +0.5344      +0.0229
shift  TT      +2.4863      +0.0138
shift  FF      +3.4064      +0.0075
=====  ======  ===========  ==========

The shift mode's setup at SS is set by ``scan_en`` into the intra predictor
(5.2 ns of tree after the tester's 4 ns), which the flow bounds only by its
6 ns limit on ``scan_en``; run signoff-l5 had 3.0 ns to spare there.

``signoff run signoff/pce.toml -D build=build/l6 --only rtl,crossings,routing,ir -j 4``,
stopped at 02:26 to land the work:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 1329 s
   FAIL  rtl          5 of 6 items passed, 4231 s
           fail registers: 978 of 32114 registers' next states differ from the RTL:
           g_lane[0].u_cost_lane.round_up_q[0], ... and 973 more

The reset crossing is clean on this layout too. The rtl check still fails
the same way as in run signoff-l5, although the ``[[retimed]]`` entry now
names the residual bits (fae6aad), so that entry does not reach them and the
cause stays open. ``make equiv-final`` proves the final netlist equal to the
RTL. The routing check had split its first strip of the die six times and
listed markers in each part (min width on M3 and M5, end-of-line keep-out
and spacing on M1, M2, M4 and M6), where the router reports none; it had not
given a verdict, and ir had not started, when the run was stopped.

A CI trial (``.ci/run`` in a clean clone of 7d6f863, empty HOME) passed
every step in 29 minutes. Its flow at 4 threads gave the same placed and
final figures as this run at 8.

Of the mutants, 29 of 30 over all modules and 19 of 22 in control logic
were caught, 2 proved equivalent and 3 set aside by the command. Two
survive. ``ack_wait_low`` of the ring node stuck at 0 shortens by one ring
cycle the time in which the node refuses a packet after the acknowledge
falls; the core's acknowledge has then been low for two ring cycles, and the
interface specification states no such window, so no port test can tell the
two apart. ``seq_background`` stuck at 1 in the scheduler's pause term
changes only when an on-demand intra costing pauses, after an inter area
whose block was not yet costed; the figures of the workload, latency and
long prediction runs do not move. Both need a rule in the specification or
a proof before a test can be written, and they stay listed as survivors.
