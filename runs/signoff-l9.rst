Sign-off checks on the layout of flow-l9 (signoff-l9)
=====================================================

The layout of run flow-l9 (RTL of 4dc40d7, picture
``runs/img/flow-l9.png``) was rebuilt on a new machine from commit 11981ed
with ``make BUILD=build/l9 THREADS=4 gds`` (03:31, about 48 minutes). It
gave the recorded figures again: setup +7.6 ps and hold +7.1 ps at SS by the
flow's own timing, 283,836 cells, utilization 76.7%. The sign-off command
(1.6d) then judged it from a clean worktree of 11981ed, with
``-D build=build/l9``.

Whole run, stopped
------------------

``signoff run signoff/pce.toml -D build=build/l9 -j 12 --record`` started
at 03:32 and was stopped at 04:13. Its checks came in at about 1.7 times
the times of the whole run signoff-l7 (gatesim at 1,745 s against 1,087 s,
mutants at 1,852 s against 1,088 s), which put its end near eleven hours,
past the time left in the working session; the command's main process
(21 GB) does much of the work on one core, and it runs one OpenROAD job at
a time. It had passed these checks when it was stopped:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 138 s
   PASS  design       14 of 14 items passed, 141 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 342 s
           note: unread inputs that are listed: 58
   PASS  bench        16 of 16 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  placement    4 of 4 items passed, 740 s
   PASS  coverage     3 of 3 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 1745 s
   PASS  mutants      2 of 2 items passed, 1852 s

Being stopped, it gave no verdict and wrote nothing to ``runs/signoff.csv``,
which still holds the figures of signoff-l7.

The checks not yet run on this layout
-------------------------------------

``signoff run signoff/pce.toml -D build=build/l9 -j 12 --out
build/so-l9-rest --only
rtl,routing,bench,goals,parasitics,power,ir,exceptions,clocks,constrained,sdc``,
started at 04:13:

.. code-block:: text

   signoff 1.6d: pce (block, asap7); logs in /var/cache/pce-build/so-l9-rest
   PASS  bench        16 of 16 items passed, 340 s
   PASS  rtl          7 of 7 items passed, 4836 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: not a full proof: 2764 of 101240 compare points rest on 20000 random cycles (g_lane[0].u_cost_lane.satd_q[0], g_lane[0].u_cost_lane.satd_q[10], g_lane[0].u_cost_lane.satd_q[11] and 2761 more)
   PASS  power        4 of 4 items passed, 6087 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 15445 s
           note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 46 pin shapes on M9

At 08:13, four hours in, the run was still in the timing audit of the
functional mode at SS (``timing/func/SS/audit.tcl``, 88 minutes so far, the
step that the configuration's ``patience = 3`` was set for), with the
routing check's tiles and the ir check still waiting behind it. The ir
check passed at 08:31 (15,445 s), and the routing check was running a tile
again at 08:35. The working session ended there, and the run was stopped
with it, before exceptions, clocks, constrained, sdc, routing, parasitics
and goals had printed a result. The routing check had written a report of markers for one of its
tiles and was running that tile again in parts (the command's help says
that it leaves out the false markers that the bare checker reports at its
tiles' edges); no routing result came from it. The power figure stands only in the unfinished
run's report, which was not written, so it is not given here.

Routing check
-------------

Later, from a clean worktree of 91a8052 (the RTL,
constraints and flow of 11981ed; only records changed between them), on
the same rebuilt layout in ``build/l9``:
``signoff run signoff/pce.toml -D build=build/l9 -j 2 --out
build/so-l9-route --only routing``, started at 10:33 beside the run of the
section below:

.. code-block:: text

   signoff 1.6d: pce (block, asap7); logs in /var/cache/pce-build/so-l9-route
   PASS  routing      6 of 6 items passed, 6119 s
   figures: wire_length_um=1.1939e+06
   SIGNOFF PARTIAL pce (not signed off): 1 passed; not run: lock, design, ...

The check ran OpenROAD's checker over the die in seven strips with tiles of
17 um and again with tiles of 21.3 um. Strip by strip the first tiling
marked 36, 11, 9, 0, 13, 35 and 20 places and the second 22, 10, 4, 13, 13,
16 and 11; its list of violations (``routing/violations.txt``) is empty, so
the check found no marker in both tilings, and the trace for opens, shorts
and wires outside the die passed. The flow's own marker check had found
the places of the first strip (x = 14.98 um, 9.4 um, 36.0 um) on the ECO's
design too, and the marker repair routed their nets again to the same
wires; as in run repair-l7, these are the checker's false markers at its
tiles' edges, which the sign-off check leaves out.

The timing checks
-----------------

``signoff run signoff/pce.toml -D build=build/l9 -j 12 --out
build/so-l9-last --only exceptions,clocks,constrained,sdc,routing,goals,record``,
from the same worktree, started at 09:34. It runs one OpenROAD job at a
time: the six timing analyses (14 to 20 minutes each) and the routing
check's strips alternated until 11:38, when the audit of the shift mode
at SS began. The audits of both modes at SS (about 100 minutes each) stand
before the verdicts of exceptions, clocks, constrained and sdc; the
functional mode's began at 13:15. All four passed:

.. code-block:: text

   signoff 1.6d: pce (block, asap7); logs in /var/cache/pce-build/so-l9-last
   PASS  exceptions   3 of 3 items passed, 18712 s
   PASS  clocks       16 of 16 items passed, 18716 s
   PASS  constrained  19 of 19 items passed, 18717 s
   PASS  sdc          23 of 23 items passed, 18720 s

It ended at 15:23 (20,927 s) with ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 20927 s
   ERROR goals        0 of 2 items passed, 0 s
           error evaluation_lane_cycles: this run measured no figure bench_evaluation_cycles; ...
           error intra_latency_fixed_cycles: this run measured no figure bench_intra_latency_cycles; ...
   FAIL  record       5 of 6 items passed, 0 s
           fail excepted_endpoints: 66794, recorded as 66780 (within 0.02)
   figures: wire_length_um=1.1939e+06 timed_endpoints=1.6782e+05 exceptions=13 excepted_endpoints=66794 max_delays_ns=10.689

Routing passed again. The goals check could not run, since the bench,
whose figures it reads, was not among the checks named with ``--only``:
that is a gap of this run, not a result, and goals stays without a
result on this layout. The record check compares with
``runs/signoff.csv``, which holds the figures of the whole run signoff-l7
on the previous RTL; it fails on the count of endpoints under exceptions,
66,794 against 66,780, and passes the other five figures. The rise of 14
endpoints was not traced to its registers in this run; the RTL changes
since signoff-l7 (6fcdba5, 4dc40d7) add registers. Only a whole run with
``--record`` writes new figures.

The rise was traced afterwards in the audit files of this run
(``timing/*/SS/audit.tsv``). The 66,794 endpoints are those of six
exception lines, each counted once: in the shift mode the ``ring_clk`` to
``clk`` max delay and hold false path (lines 92 and 93 of
``constraints/pce_shift.sdc``) cover 32,821 endpoints each and the ``clk``
to ``ring_clk`` pair 426; in the functional mode the reset inputs' pair
covers 6 and the two crossing pairs 78 and 66. The scan-enable pins of the
seven new flip-flops ``u_lane_reduction.tag_stale[1..7]`` stand among the
32,821 endpoints of the shift mode's ``ring_clk`` to ``clk`` lines, and those
flip-flops are the 7 that 6fcdba5 added (33,036 flip-flops in flow-l6 against
33,043 in flow-l9). Seven endpoints under each of two lines account for the 14.
No exception line changed.

The bench and the goals
-----------------------

``signoff run signoff/pce.toml -D build=build/l9 -j 4 --out
build/so-l9-goals --only bench,goals -v``, from a clean worktree of c823da6
(the RTL and bench of 4dc40d7 and bc2bea2), started at 16:26 and passed in
338 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 338 s
   PASS  goals        2 of 2 items passed, 0 s
           pass evaluation_lane_cycles: 92 (at most 96)
           pass intra_latency_fixed_cycles: 15 (at most 16)
   figures: bench_lanes=4 bench_evaluation_cycles=23 bench_intra_latency_cycles=47 ...

The goals check thus passes on this RTL, with the figures that signoff-l7
recorded. The latency figure of 47 cycles rests on the bench's 24 idle
cycles before each measured area (run latency-l8 and ``intra_latency_seeds``
in ``signoff/pending``).

Renewing the recorded figures
-----------------------------

After that trace, ``signoff run signoff/pce.toml -D build=build/l9 -j 4
--out build/so-l9-record --only exceptions,clocks,constrained,sdc --record``
was started at 16:30 from the same worktree, to renew the figures of those
checks in ``runs/signoff.csv`` as the command's help asks after a change
that moves them. Its six timing analyses ended at 18:13, the functional
mode's audit ran from 18:13 to 20:19 (longer than the 91 minutes of the run
above, beside the DRC draws below), and the shift mode's audit from 20:19
to 22:45. It ended at 22:45 (22,527 s):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 22522 s
   PASS  constrained  19 of 19 items passed, 22525 s
   PASS  clocks       16 of 16 items passed, 22525 s
   PASS  sdc          23 of 23 items passed, 22527 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: ... exceptions=13 excepted_endpoints=66794 max_delays_ns=10.689 timed_endpoints=1.6782e+05

``runs/signoff.csv`` now holds this layout's ``excepted_endpoints``
(66,794, from 66,780) and ``timed_endpoints`` (167,819, from 167,786); its
other figures are still those of signoff-l7, which the record check of run
so-l9-last found within 2% on this layout. The record check itself has not
run against the renewed file; a whole run compares it.

Three more draws of DRC windows
-------------------------------

``signoff run signoff/pce.toml -D build=build/l9 -j 4 --only drc --seed N
--out build/so-l9-drcN`` for seeds 3, 4 and 5, one after the other from
16:53, beside the other runs of this record. Each draw passed:

.. code-block:: text

   seed 3  PASS  drc  3 of 3 items passed, 3156 s   0 violations, 89,876 stock markers in 13 rules
   seed 4  PASS  drc  3 of 3 items passed, 3314 s   0 violations, 89,834 stock markers in 14 rules
   seed 5  PASS  drc  3 of 3 items passed, 3504 s   0 violations, 90,309 stock markers in 13 rules
           note: the deck ran on 125 of the die's 621 windows; --seed draws others

With the default draw and seed 2 (run flow-l9), five draws of 125 windows
have passed on this layout. The command's report does not give the windows'
places, so how far the draws overlap, and how many of the 621 windows
remain unchecked, is not known.

Where each check stands on this layout
--------------------------------------

================================  ==========================================
Checks                            Run that passed them on this layout
================================  ==========================================
lock, size, design, bench,        flow-l9 (``--only``) and the stopped whole
coverage, structure, equiv,       run above
placement, gatesim
crossings, lvs, grid, drc         flow-l9 (``--only``); drc on five draws
                                  of windows, two there and three here
parasitics, slack, corners        flow-l9 (``--only``)
macros, electrical                flow-l9 (``--only``)
mutants                           mutants-review (default draw, RTL and
                                  bench as here) and the stopped whole run
rtl, power, ir                    this run (``--only``, build/so-l9-rest)
routing                           this run (``--only routing``,
                                  build/so-l9-route)
exceptions, clocks, constrained,  this run (``--only``, build/so-l9-last)
sdc
goals                             this run (``--only bench,goals``,
                                  build/so-l9-goals)
record                            failed against signoff-l7's figures
                                  (build/so-l9-last); the two timing
                                  figures renewed (build/so-l9-record), not
                                  compared again
================================  ==========================================

Every check of the configuration but record (failed against the figures
of signoff-l7) has passed on this layout, in runs with
``--only`` and in the stopped whole run. That is no sign-off: only a whole
run's SIGNOFF PASS is, and this layout has none yet (listed as
``whole_signoff_run`` in ``signoff/pending``).
