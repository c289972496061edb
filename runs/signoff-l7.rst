Full sign-off run on the repaired layout (signoff-l7)
=====================================================

The layout of run repair-l7 (RTL of 0184594, layout settings of 5557031,
marker repair of 3fb0c2b; runs/repair-l7.rst, picture
runs/img/repair-l7.png), judged by every check of ``signoff/pce.toml`` at
commit 707abe4 in both modes at SS, TT and FF:
``signoff run signoff/pce.toml -D build=build/l7 -j 12 --record``, started
at 09:37 in a clean worktree of 707abe4, with nothing else large on the
machine.

Results when this record was written
------------------------------------

The record was written at 14:50, 5 hours 13 minutes in, and brought up to
date at 15:56, while the run went on. Every check that had reported passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 217 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  crossings    9 of 9 items passed, 1024 s
   PASS  gatesim      24 of 24 items passed, 1087 s
   PASS  mutants      2 of 2 items passed, 1088 s
           note: survivor 8 (all): rtl/ring_node.sv:86: u_control_ring.u_ring_node.ack_wait_low stuck at 0
           note: survivor 98 (control): rtl/evaluation_scheduler.sv:617: u_evaluation_scheduler.seq_background
                 stuck at 1 in 'seq_background && operands_valid', in the logic of u_evaluation_scheduler.seq_pause
   PASS  grid         7 of 7 items passed, 1697 s
   PASS  drc          3 of 3 items passed, 1858 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 93214 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 2262 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 2288 s
   PASS  rtl          7 of 7 items passed, 4296 s
           note: not a full proof: 2741 of 101218 compare points rest on 20000 random cycles
   PASS  macros       15 of 15 items passed, 6234 s
   PASS  electrical   13 of 13 items passed, 7000 s
   PASS  parasitics   3 of 3 items passed, 7010 s
   PASS  slack        36 of 36 items passed, 7025 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 7029 s
   PASS  power        4 of 4 items passed, 14014 s
   PASS  exceptions   3 of 3 items passed, 20396 s
   PASS  clocks       16 of 16 items passed, 20402 s
   PASS  constrained  19 of 19 items passed, 20402 s
   PASS  sdc          23 of 23 items passed, 20404 s
   PASS  ir           2 of 2 items passed, 21452 s
           note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 46 pin shapes on M9

Worst slack from the slack check's reports, in ns:

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +0.0121      +0.0229
func   TT      +0.1216      +0.0138
func   FF      +0.1589      +0.0075
shift  SS      +0.5345      +0.0229
shift  TT      +2.4863      +0.0138
shift  FF      +3.4065      +0.0075
=====  ======  ===========  ==========

Against run signoff-l6 on the layout before the marker repair, setup at SS
in the functional mode moved from +12.3 ps to +12.1 ps; hold is unchanged.
The rtl check, open there on 18 registers, now passes with ``step_lane``
listed as retimed, and crossings and macros, which signoff-l6 did not reach,
pass.

Still running
-------------

At 15:56 the routing check had finished seven strips of its first tiling
(17 um), each about four minutes once it ran alone, after waiting for the
timing audits of both modes at SS (98 minutes each on one thread). Routing,
levels, goals, faults and record had not reported, and
``runs/signoff.csv`` had not been written. On this layout the routing check
passed in run repair-l7, judged alone. The run plans its memory from the
407 MB database (the main process at 26 GB and 9 GB for each OpenROAD job
within 38.6 GB), so the timing jobs run one at a time on one thread each,
and most of the 15 cores stood idle after the first half hour.

Not in this run
---------------

The bench changed after 707abe4 (5f13dc3: back-to-back ring packets must
all be served). Its own bench and coverage runs pass, and the mutants check
on it, run alone, leaves the same two survivors.
