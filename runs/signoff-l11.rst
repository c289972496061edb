Sign-off checks on the layout of flow-l11 (signoff-l11)
=======================================================

The final layout of run flow-l11 (``build/l11``, RTL of 9de0949, flow of
aa999c4) was judged by the sign-off command (1.6d) in runs with ``--only``,
side by side, each from a clean worktree of aa999c4 with ``-D
build=build/l11`` and an ``--out`` folder of its own, and without
``--record``, so that the record check in each run compared that run's
figures with ``runs/signoff.csv``. Together the runs cover every check of
the command. Later runs, at the end of this record, renewed the file's
figures from this layout with ``--record`` and compared them without it.
A whole run was not started: at about eleven hours on this machine it
does not fit a working session.

RTL and bench
-------------

``--only lock,design,bench,coverage,mutants,goals,record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 969 s
   PASS  coverage     3 of 3 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1460 s
           note: survivor 8 (all): rtl/ring_node.sv:86: u_control_ring.u_ring_node.ack_wait_low stuck at 0
           note: survivor 109 (control): rtl/control_registers.sv:243: 'apply_pending & write_table' stuck at 1 as the condition of 'if (apply_pending & write_table) begin', in the logic of u_control_ring.u_control_registers.tbl_wr_bank
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       6 of 6 items passed, 0 s
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47 evaluation_lane_cycles=92 intra_latency_fixed_cycles=15

Coverage reached 99.7% of lines and 99.3% of branches, and the mutants
29 of 30 (2 others proved equivalent) and 19 of 20, with the survivors of
run signoff-l10, which the plan's Test section argues.

Netlist and layout
------------------

``--only size,structure,placement,equiv,crossings,gatesim,record``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  crossings    9 of 9 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  record       5 of 5 items passed, 0 s
   figures: synth_cells=1.5547e+05 die_area_um2=59205 core_area_um2=57113 cell_area_um2=34652

``--only lvs,grid,drc,macros,record``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  macros       15 of 15 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1517 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 92920 markers lie in 14 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

A second draw of DRC windows, ``--only drc --seed 2``, passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1304 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 90196 markers lie in 13 rules that stock blocks break too, and are not judged

``--only power,ir,record``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1540 s
           note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 46 pin shapes on M9
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=204.05

.. code-block:: text

   drop/VDD  0.79771 % (at most 3), 5.58 mV at g_lane[1].u_cost_lane.operand_q[10][7]$_DFF_P_ (70.929, 125.55)
   drop/VSS  0.56586 % (at most 3), 3.96 mV at macro_clock_buf_10 (109.89, 220.32)
   record power_mw: 204.05, recorded as 204.19 (within 4.08)

Power on the workload run at TT is 204.1 mW; the SRAMs' share rests on
their Liberty views alone, so power and drop are estimates.

``--only rtl,routing,record``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2056 s
   PASS  rtl          7 of 7 items passed, 3057 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 2750 of 101342 compare points rest on 20000 random cycles (g_lane[0].u_cost_lane.satd_q[0], ...)
   PASS  record       2 of 2 items passed, 0 s
   figures: wire_length_um=1.2165e+06

Timing
------

``--only parasitics,slack,corners,electrical,exceptions,clocks,constrained,sdc,record``,
from 16:04 to 18:41:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2746 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2749 s
   PASS  slack        36 of 36 items passed, 2754 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2755 s
   PASS  exceptions   3 of 3 items passed, 9377 s
   PASS  clocks       16 of 16 items passed, 9377 s
   PASS  constrained  19 of 19 items passed, 9377 s
   PASS  sdc          23 of 23 items passed, 9378 s
   FAIL  record       7 of 8 items passed, 0 s
           fail excepted_endpoints: 66862, recorded as 66794 (within 0.02)
   figures: period_ns=0.689 setup_slack_ns=0.003534 hold_slack_ns=0.007769 timed_endpoints=1.6799e+05 exceptions=13 excepted_endpoints=66862 max_delays_ns=10.689

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +0.0035      +0.0180
func   TT      +0.1124      +0.0139
func   FF      +0.1520      +0.0078
shift  SS      +3.7399      +0.0180
shift  TT      +4.5350      +0.0139
shift  FF      +4.9070      +0.0078
=====  ======  ===========  ==========

Slack in ns, the worst of each analysis (``timing/MODE/CORNER/sta.tsv``).
The worst setup path at SS runs from the source port's ``src_tdata[3]`` to
``u_source_store.beat_data[3]``, with 3.5 ps to spare; the worst hold path
at FF, from ``u_partition_comparator.cand_level[0]`` to ``cand_valid``, has
7.8 ps. The clocks check's items:

.. code-block:: text

   slew/func/TT                 27.759 ps (at most 60), u_cfl_builder.ac_data[98]$_DFF_P_/CLK; 0 of 33077 pins over
   port_skew/func/SS/clk        0.010878 ns (at most 0.03445), 0 of 1267 port registers over
   port_skew/func/SS/ring_clk   0.0023108 ns (at most 0.4), 0 of 19 port registers over
   port_skew/shift/SS/clk       0.014509 ns (at most 0.5), 0 of 32721 port registers over

The record items that passed: exceptions 13 (13 recorded), hold_slack_ns
0.007769 (0.007129), max_delays_ns 10.689 (10.689), period_ns 0.689,
setup_slack_ns 0.003534 (0.001253), timed_endpoints 167,990 (167,819).

Clock transition on this run's extraction
-----------------------------------------

``scripts/clock_slews.tcl`` with ``SIGNOFF_OUT`` set to this run's folder
read the extraction and effective constraints of its functional timing at
SS (run flow-l11 gives the table by pin). Over the 36,472 pins of the 1,692
clock nets the worst is 36.14 ps, at ``clkbuf_leaf_120_clk/A``; 21 pins lie
above 34 ps, 1 above 36 ps and none above 40 ps. On the eight pins that
flow-l10's report listed above 40 ps it reads 31.66 to 33.77 ps. The
run's own table of register clock pins (``sta.tsv``) gives 34.2 ps at
worst, at ``u_cfl_builder.ac_data[98]$_DFF_P_/CLK``.

Endpoints under exceptions
--------------------------

The audit files (``timing/*/SS/audit.tsv``) count the endpoints of each
exception line: in the shift mode the ``ring_clk`` to ``clk`` max delay and
hold false path (lines 92 and 93 of ``constraints/pce_shift.sdc``) cover
32,855 endpoints each, against 32,821 in run signoff-l9, and the ``clk`` to
``ring_clk`` pair 426; in the functional mode the reset inputs' pair covers
6 and the two crossing pairs 78 and 66, as before. The 68 more endpoints
are 34 under each of the two shift lines, as many as the flip-flops that
the mends added (33,077 against 33,043 in flow-l9); the synthesized netlist
has 34 flip-flops of names new in a5f36a2,
``u_lane_reduction.lambda_seen[0..1][0..15]`` and ``bank_rewritten[0..1]``.
An OpenROAD session on this run's extraction, with the effective
constraints of its shift timing at SS, finds a path from ``ring_clk`` in the
max delay group at the scan-enable pin (SE) of each of these 34 flip-flops
and at no other of their inputs, as the 14 of run signoff-l9 were. No
exception line changed. The recorded figure was flow-l9's, since no run with
``--record`` had timed the exceptions since.

Checks with nothing to judge
----------------------------

``--only frozen,antenna,rebuilt,levels,faults,record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The record check's error in two of these runs is the command's answer to a
run whose other checks give no figure; it judged nothing. In these first
runs every figure of the layout was compared, in the run that made it,
with the figures then recorded.

Renewing the exceptions' figures
--------------------------------

``--only exceptions,constrained --record`` (``--out
build/so-l11-except-record``), from a clean worktree of aa999c4 on the same
layout, from 18:41 to 21:12:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9009 s
   PASS  constrained  19 of 19 items passed, 9009 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=1.6799e+05 exceptions=13 excepted_endpoints=66862 max_delays_ns=10.689

``runs/signoff.csv`` then held excepted_endpoints 66,862 and
timed_endpoints 167,989 of this layout, and the figures of flow-l10's
layout besides.

Record with the renewed exceptions' figures
-------------------------------------------

``--only parasitics,slack,corners,electrical,exceptions,clocks,constrained,sdc,record``
without ``--record`` (``--out build/so-l11-record``), from a clean worktree
of 1d20c6e on the same layout, from 22:12 to 00:56:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2483 s
   PASS  parasitics   3 of 3 items passed, 2486 s
   PASS  slack        36 of 36 items passed, 2490 s
   PASS  corners      11 of 11 items passed, 2490 s
   PASS  exceptions   3 of 3 items passed, 9830 s
   PASS  clocks       16 of 16 items passed, 9831 s
   PASS  constrained  19 of 19 items passed, 9832 s
   PASS  sdc          23 of 23 items passed, 9832 s
   FAIL  record       8 of 9 items passed, 0 s
           fail pending/excepted_endpoints: nothing fails under the pending row pce:record:excepted_endpoints: remove the row
   figures: period_ns=0.689 setup_slack_ns=0.003534 hold_slack_ns=0.007769 timed_endpoints=1.6799e+05 exceptions=13 excepted_endpoints=66862 max_delays_ns=10.689

The record items, from the run's ``report.json``:

.. code-block:: text

   excepted_endpoints  66862, recorded as 66862 (within 0.02)
   exceptions          13, recorded as 13 (within 0.02)
   hold_slack_ns       0.007769, recorded as 0.007129 (within 0.0138)
   max_delays_ns       10.689, recorded as 10.689 (within 0.214)
   period_ns           0.689, recorded as 0.689 (within 0.0138)
   setup_slack_ns      0.003534, recorded as 0.001253 (within 0.0138)
   timed_endpoints     1.6799e+05, recorded as 1.6799e+05 (within 3.36e+03)

Every figure passed. The one failed item was the pending row on
excepted_endpoints, which nothing failed under; the row left
``signoff/pending`` (5eecfb1). The figures of this run equal those of the
timing run above.

Renewing the other figures
--------------------------

Three runs with ``--record`` on the same layout, one after the other in
one worktree of 1d20c6e (clean before the first), beside the run above,
renewed the figures that still came from
flow-l10's layout (``--out build/so-l11-renew``, ``so-l11-renew2`` and
``so-l11-renew3``):

.. code-block:: text

   --only design,bench,goals,size,structure,routing,power,record --record
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  bench        16 of 16 items passed, 396 s
   PASS  power        4 of 4 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 2557 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47 synth_cells=1.5547e+05 wire_length_um=1.2165e+06 power_mw=204.05 evaluation_lane_cycles=92 intra_latency_fixed_cycles=15

   --only placement,record --record
   PASS  placement    4 of 4 items passed, 68 s
   figures: die_area_um2=59205 core_area_um2=57113 cell_area_um2=34652

   --only slack,record --record
   PASS  slack        36 of 36 items passed, 2727 s
   figures: period_ns=0.689 setup_slack_ns=0.003534 hold_slack_ns=0.007769

Each run's record check wrote its figures and failed on the same pending
row only. Five figures changed (573d1e3): cell area 34,652.3 um2 (was
34,806.1), power 204.049 mW (204.191), wire length 1,216,540 um
(1,222,200), setup slack 3.534 ps (1.253) and hold slack 7.769 ps (7.129);
the others were equal. ``runs/signoff.csv`` now holds the figures of
flow-l11's layout alone.

Record of every figure
----------------------

``--only design,bench,goals,size,structure,placement,routing,power,slack,record``
without ``--record`` (``--out build/so-l11-compare``), from a clean worktree
of 5eecfb1 on the same layout, from 01:01 to 02:25:

.. code-block:: text

   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  bench        16 of 16 items passed, 381 s
   PASS  power        4 of 4 items passed, 3149 s
   PASS  slack        36 of 36 items passed, 3564 s
   PASS  routing      6 of 6 items passed, 5014 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47 synth_cells=1.5547e+05 die_area_um2=59205 core_area_um2=57113 cell_area_um2=34652 wire_length_um=1.2165e+06 power_mw=204.05 period_ns=0.689 setup_slack_ns=0.003534 hold_slack_ns=0.007769 evaluation_lane_cycles=92 intra_latency_fixed_cycles=15

Each of the fourteen figures equalled the renewed one, within the
record's rounding. With the timing run above, which compared the
exceptions' four figures and the three of slack, the record check has
compared every figure of ``runs/signoff.csv`` with this layout and passed;
no record item is open.

CI trial
--------

``.ci/run`` in a clean clone of ed070aa (the renewed figures and the
shortened ``signoff/pending``), with an empty environment and a HOME that
does not exist: every step passed, in about 18 minutes at 4 threads
(``ci: every step passed``), with the listed chain-length misses printed
by the floorplan check. Its final DEF, netlist and SPEF are byte for byte
those of ``build/l11``.
