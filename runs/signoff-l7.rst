Full sign-off run on the repaired layout (signoff-l7)
=====================================================

The layout of run repair-l7 (RTL of 0184594, layout settings of 5557031,
marker repair of 3fb0c2b; runs/repair-l7.rst, picture
runs/img/repair-l7.png), judged by every check of ``signoff/pce.toml`` at
commit 707abe4 in both modes at SS, TT and FF:
``signoff run signoff/pce.toml -D build=build/l7 -j 12 --record``, started
at 09:37 in a clean worktree of 707abe4, with nothing else large on the
machine.

Results
-------

The run ended at 16:23, after 6 hours 46 minutes, with ``SIGNOFF PASS pce:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. It wrote its figures to ``runs/signoff.csv``, which later runs'
record check compares with.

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
   PASS  routing      6 of 6 items passed, 24376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47 synth_cells=1.5465e+05
            die_area_um2=59205 core_area_um2=57113 cell_area_um2=34589 wire_length_um=1.2152e+06 power_mw=205.08
            period_ns=0.689 setup_slack_ns=0.012087 hold_slack_ns=0.007457 timed_endpoints=1.6779e+05 exceptions=13
            excepted_endpoints=66780 max_delays_ns=10.689 evaluation_lane_cycles=92 intra_latency_fixed_cycles=15
   SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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

How long it took
----------------

The run plans its memory from the 407 MB database (the main process at
26 GB and 9 GB for each OpenROAD job within 38.6 GB), so its OpenROAD jobs
ran one at a time, the timing ones on one thread each. The timing audits of
both modes at SS took 98 minutes each, and the routing check's two tilings
of seven strips each about four minutes a strip once they ran alone. Most of
the 15 cores stood idle after the first half hour.

What the pass leaves open
-------------------------

The pending list of the run (``signoff/pending`` at 707abe4) held only the
project's own rows, which the command does not judge:
``placed_setup``, ``floorplan_utilization``, ``floorplan_chain_length``
and ``intra_latency_seeds``. No row of the command's own checks was needed.

The command's goals check reads the bench's latency figure (47 cycles),
measured after 24 idle cycles before each area. The project's own rows in
``signoff/pending``, which the command does not judge, stay open: the
latency misses over other seeds (run latency-s40), setup after placement,
utilization after placement and the scan chain length.

Not in this run
---------------

The bench changed after 707abe4 (5f13dc3: back-to-back ring packets must
all be served). Its own bench and coverage runs pass, and the mutants check
on it, run alone, leaves the same two survivors.
