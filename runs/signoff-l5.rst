Full sign-off run on the routed design (signoff-l5)
===================================================

Layout of commit 5557031, with the RTL of 382a724 and the constraints of
e1df3e9, LANES 4, 8 threads, built from synthesis to GDS by
``make gds BUILD=build/p5 THREADS=8`` in 17 minutes. The sign-off command
(1.6d) then ran every check of ``signoff/pce.toml`` in both modes at SS, TT
and FF, with 6 jobs and ``--record``, on that build
(``-D build=build/p5``).

Changes since signoff-l4
------------------------

Three changes answer the misses of run signoff-l4:

* The reset bypass terms are kept wires (382a724). Synthesis had merged
  ``rst_n``, ``test_mode`` and the synchronizer's output into one OA222
  whose redundant term still led from ``rst_n`` to ``core_rst``, so the
  crossing check read an unsynchronized reset. Synthesis now builds each
  bypass as one AND of ``test_mode`` and the pin, ahead of an AO21.
* The flow leaves ``test_mode`` free and checks the resets' hold as the
  shift mode does (e1df3e9), so that its repairs buffer ``test_mode`` (74 ps
  edge in signoff-l4) and pad ``rst_n`` into the ring-domain synchronizer
  (-21 ps of shift-mode hold in signoff-l4).
* The clock tree is built with nets of up to 50 um and a 28 ps slew aim
  (5557031), in place of 40 um and 25 ps. That takes a level out of the
  tree, and with it about 115 ps of insertion at SS, on which the grade's
  late clock derate had cost the lane-to-reduction paths their 27 ps.

.. image:: img/signoff-l5.png
   :alt: final layout of run signoff-l5
   :width: 600

The flow
--------

==============================  ===========================================
Stage                           Result
==============================  ===========================================
Synthesis                       146,988 cells, 31,186 flip-flops, SLVT 13.0%
Floorplan                       core 256.608 x 213.840 um, die 260.928 x 218.160 um, 59.5%
Placement                       setup -11.2 ps (TNS -0.18 ns), hold +18.2 ps, 74.7%, 261,906 cells
Clock tree                      clk 291 to 306 ps estimated, 1,764 buffers; ring_clk 196 to 197 ps, 35 buffers
Global route                    setup -4.9 ps, hold +4.5 ps; 35 gcell edges over the adjusted capacity, all with free tracks
Repair on global routes         setup +0.7 ps, hold +5.6 ps, 4,302 hold buffers
Detailed route                  0 violations, 39 s; setup +6.0 ps, hold +5.7 ps extracted
ECO on the routed design        setup +6.0 ps (TNS 0), hold +7.1 ps, 67 slew buffers, no slew or load miss left
Final                           271,614 cells and 440,384 fill and tap cells, 77.0%
==============================  ===========================================

Slack is the flow's own, at both corners in one session, with the grade
derates and the slow derates at the fast corner too. The worst placed paths
are in the intra predictor and the cost lanes' column sums. Placement's
repair padded the test-mode path from ``rst_n`` into ``core_rst`` with an
inverter chain, since the flow now checks that path's hold.

Project checks
--------------

``make checks`` on the final layout:

.. code-block:: text

   check_trunk: clk: 256 trunk nets, 720 leaf nets
   check_trunk: ring_clk: 20 trunk nets, 16 leaf nets
   check_trunk: 0 violations, 0 unparsed statements
   check_trunk: PASS
   slvt_share: 264936 standard cells counted: 48326 SLVT, 164204 RVT, 52406 LVT
   slvt_share: SLVT share 18.24% (limit 25%)
   scan: PASS all 17 chains
   reset_x: 526 clk and 42 ring_clk samples checked, 0 with X or Z
   reset_x: PASS
   check_placed: placed, 0 failures (setup listed as placed_setup)
   check_placed --stage final: setup +6.0 ps, hold +7.1 ps

The final-stage check first failed on the ``final_setup`` row of
``signoff/pending``, which listed a miss that this layout no longer has, and
passed once the row was removed (c212b1a).

The clock report at each corner, each in a session of its own, on wires
estimated from placement:

==========================  ==============================  ==============================
clk sinks, late arrival     slow: range, skew (ps)          fast: range, skew (ps)
==========================  ==============================  ==============================
free flops (18,996)         313 to 339, 25.3                191 to 210, 18.8
gated flops (11,834)        313 to 330, 17.0                191 to 206, 15.3
clock gates (22)            129 to 243                      86 to 152
SRAMs (15)                  258 to 307, 48.7                166 to 196, 30.1
ring_clk flops (356)        211 to 212, 1.6                 131 to 138, 7.1
==========================  ==============================  ==============================

``make equiv-final`` proved the final netlist equal to the RTL
(``Verdict: EQUIVALENT (exit 0)``, scan_en and test_mode held at 0).

Sign-off
--------

``signoff run signoff/pce.toml -D build=build/p5 -j 6 --record`` (signoff
1.6d), both modes at SS, TT and FF. Its lines, with the reasons that it gave
for each miss:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  size         2 of 2 items passed, 126 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 359 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  bench        15 of 15 items passed, 1073 s
   OPEN  coverage     1 of 2 items passed, 1082 s
   PASS  gatesim      22 of 22 items passed, 2507 s
   PASS  lvs          7 of 7 items passed, 2893 s
   FAIL  crossings    9 of 10 items passed, 4218 s
   PASS  drc          3 of 3 items passed, 4683 s
   PASS  grid         7 of 7 items passed, 4688 s
   PASS  mutants      2 of 2 items passed, 4787 s
   PASS  placement    4 of 4 items passed, 4828 s
   FAIL  rtl          5 of 6 items passed, 5136 s
   PASS  power        4 of 4 items passed, 5334 s
   PASS  macros       15 of 15 items passed, 5343 s
   FAIL  electrical   13 of 14 items passed, 5484 s
   PASS  parasitics   3 of 3 items passed, 5491 s
   FAIL  slack        36 of 37 items passed, 5505 s
   PASS  corners      11 of 11 items passed, 5515 s
           error run: run test=latency of pce_tb does not pass: ... verdict 51 cycles
           after its last beat, limit 48 [open: ... intra_latency_seeds]
           (coverage)
           fail pending/reset/rst_n: nothing fails under the pending row
           pce:crossings:reset/rst_n: remove the row (crossings)
           fail registers: 978 of 30264 registers' next states differ from the RTL:
           g_lane[0].u_cost_lane.round_up_q[0], ... (rtl)
           note: 1536 registers of the RTL have no partner:
           g_lane[3].u_cost_lane.residual_q[174], ... (rtl)
           fail pending/*: nothing fails under the pending row pce:electrical: remove the row
           fail pending/*: nothing fails under the pending row pce:slack: remove the row

Worst slack from the slack check's reports, in ns:

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +0.0115      +0.0208
func   TT      +0.1155      +0.0117
func   FF      +0.1594      +0.0070
shift  SS      +3.0156      +0.0208
shift  TT      +4.0724      +0.0117
shift  FF      +4.5753      +0.0070
=====  ======  ===========  ==========

Against run signoff-l4, setup at SS in the functional mode went from
-26.7 ps to +11.5 ps, hold in the shift mode from -21.0 ps to +20.8 ps at
SS, and the slew of ``test_mode``'s first buffer now meets the 60 ps limit.

The run did not end. At 01:07, 5 h 21 min in, the machine ran out of
memory and the kernel stopped the sign-off command's main process (21.5 GB),
because a CI trial had been started beside it. By then the timing audits of
the slow corner had finished in the functional mode and were three quarters
through in the shift mode, and the drop analysis had begun. clocks, sdc,
constrained, exceptions, routing, ir, levels, goals, faults and record did
not report, and ``runs/signoff.csv`` was not written. Their pending rows
stay. The early run on the placed DEF of run flow-l6 passes sdc, constrained
and exceptions.

What the misses were:

* ``coverage``: the coverage build's latency run measured 51 cycles, the
  seed-dependent latency miss. Three node sets (0184594) cure it in that
  build (run flow-l6).
* ``crossings``, ``electrical``, ``slack``: each failed only on its pending
  row, which listed a miss that this layout no longer has. The rows are
  removed.
* ``rtl``: the ``[[retimed]]`` entry named the cost lanes' residual array,
  while the check lists its bits (``residual_q[174]``), so the bits stayed
  unpaired and the registers they feed differed in the proof. The entry now
  names the bits (fae6aad). ``make equiv-final`` proves the final netlist
  equal to the RTL, these registers included.

Compared with run signoff-l4, structure, gatesim and mutants now pass, and
the unread beat bits are allowed with their reason.
