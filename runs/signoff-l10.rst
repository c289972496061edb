Sign-off checks on the layout of flow-l10 (signoff-l10)
=======================================================

The final layout of run flow-l10 (``build/l10y``, RTL of 9de0949, flow of
73c0e7d) was judged by the sign-off command (1.6d) in runs with ``--only``,
side by side, each from a clean worktree and with an ``--out`` folder of its
own. A whole run was not started: at about eleven hours on this machine it
does not fit a working session.

RTL and bench
-------------

``--only lock,design,bench,coverage,mutants`` on the RTL and bench of
bc6b02a (the bench has not changed since, nor the RTL since 9de0949):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 1123 s
   PASS  coverage     3 of 3 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1627 s
           note: survivor 8 (all): rtl/ring_node.sv:86: u_control_ring.u_ring_node.ack_wait_low stuck at 0
           note: survivor 109 (control): rtl/control_registers.sv:243: 'apply_pending & write_table' stuck at 1 as the condition of 'if (apply_pending & write_table) begin', in the logic of u_control_ring.u_control_registers.tbl_wr_bank
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47

The twelve bench runs took 23.0 s of simulation together. Coverage reached
99.7% of lines and 99.3% of branches, and the mutants 29 of 30 and 19 of 20.
The plan's Test section gives the argument for each of the two survivors.

The rtl check ran on the first pass's synthesized netlist, which every
later pass reproduced byte for byte:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2692 s
           note: not a full proof: 2768 of 101342 compare points rest on 20000 random cycles (g_lane[0].u_cost_lane.satd_q[0], ...)

Final layout
------------

Runs on ``-D build=build/l10y``, each with ``--record``:

.. code-block:: text

   --only size,structure,placement,equiv,crossings,gatesim
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 180 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  crossings    9 of 9 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 1023 s
   PASS  gatesim      24 of 24 items passed, 1733 s
   figures: synth_cells=1.5547e+05 die_area_um2=59205 core_area_um2=57113 cell_area_um2=34806

   --only lvs,grid,drc,macros,electrical
   PASS  lvs          7 of 7 items passed, 1258 s
   PASS  grid         7 of 7 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 3012 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 93500 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  macros       15 of 15 items passed, 3170 s
   PASS  electrical   13 of 13 items passed, 3587 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

   --only bench,parasitics,slack,corners,goals
   PASS  bench        16 of 16 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 3459 s
   PASS  slack        36 of 36 items passed, 3464 s
   PASS  corners      11 of 11 items passed, 3464 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: period_ns=0.689 setup_slack_ns=0.001253 hold_slack_ns=0.007129 evaluation_lane_cycles=92 intra_latency_fixed_cycles=15

   --only power,ir
   PASS  power        4 of 4 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1582 s
           note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 46 pin shapes on M9
   figures: power_mw=204.19

The record check's error in the second run is the command's answer to
``--record`` on checks that give no figure; it judged nothing.

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +0.0013      +0.0169
func   TT      +0.1120      +0.0117
func   FF      +0.1526      +0.0071
shift  SS      +3.6559      +0.0169
shift  TT      +4.4780      +0.0117
shift  FF      +4.8701      +0.0071
=====  ======  ===========  ==========

Slack in ns from the slack check's items. The worst setup path at SS runs
from the prediction port's input ``pred_rsp_data[83]`` to
``u_predictor_port.inter_pred[403]``, with 1.3 ps to spare; the worst hold
path at FF lies in the intra predictor. Setup figures of paths through the
SRAMs are estimates, since their timing views are typical only.

The ir check's items give the block's own worst static drop:

.. code-block:: text

   drop/VDD  0.80671 % (at most 3), 5.65 mV at g_lane[1].u_cost_lane.operand_q[12][4]$_DFF_P_ (70.929, 125.55)
   drop/VSS  0.56671 % (at most 3), 3.97 mV at macro_clock_buf_10 (109.89, 220.32)

Power on the workload run at TT is 204.2 mW, of which the SRAMs' 101.5 mW
rests on their Liberty views alone, so power and drop are estimates.

``--only routing``, run again after the first attempt's OpenROAD was killed
(exit -9) when five runs side by side used up the machine's memory:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3272 s
   figures: wire_length_um=1.2222e+06

Other draws
-----------

A second draw of DRC windows, ``--only drc --seed 2``, passed (3 of 3
items, 125 other windows of 621, 90,194 markers in 13 rules that stock
blocks break too, not judged). A draw of mutants with ``--seed 2`` on the
RTL and bench of fe446f7 missed the bar of the whole design:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 876 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Its survivors (#4, #7, #12, #14 and #15 of all, #108 and #109 of control)
are the changes of the same draw that run mutants-review argues equivalent,
or equivalent at the port table's clocks, on the previous RTL (its #107 is
#108 here); the draw of control mutants met its bar. No new test was
written for them.

Not run on this layout
----------------------

The checks exceptions, clocks, constrained and sdc need the timing audits
of both modes at SS, about 100 minutes each, after six timing analyses.
A run of them on the second pass's layout was stopped after about two hours
to free memory for the checks above, before any verdict, and none has run
on the final layout. They passed on the layout of flow-l9 with the same
constraints (run signoff-l9). The record check has not compared the
figures of this layout: ``runs/signoff.csv`` now holds this layout's
figures from the runs above, and flow-l9's for the exceptions' figures
(excepted and timed endpoints, exceptions, max_delays_ns).

Second pass
-----------

On the second pass's layout (``build/l10b``), runs of the same groups
passed lvs, grid, drc, macros, parasitics, slack (setup +0.96 ps at SS),
corners, routing (wire length 1,221,800 um), size, structure, placement,
equiv, crossings and gatesim, and failed electrical at one pin
(``g_lane[0].u_cost_lane.u_clock_gate.u_cell/ENA``, 60.1 ps against 60),
which the final pass mends (run flow-l10). Runs of power and ir were
stopped three times when the machine's memory ran short, twice on the
second pass's layout and once on the final one, before the run above.
