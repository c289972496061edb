Full sign-off run on the routed design (signoff-l6)
===================================================

The layout of run flow-l6 (RTL of 0184594, LANES 4, layout settings of
5557031; runs/flow-l6.rst), judged by every check of ``signoff/pce.toml``
at commit f000da8 in both modes at SS, TT and FF (the layout picture is
runs/img/flow-l6.png):
``signoff run signoff/pce.toml -D build=build/l6 -j 6 --record``, started
at 03:32 with nothing else large on the machine.

Changes since signoff-l5
------------------------

* The RTL has three node sets in the evaluation scheduler (0184594, run
  flow-l6).
* The ``[[retimed]]`` entry names the cost lanes' ``round_up_q``,
  ``residual_q`` and ``row_q`` (f000da8). The rtl check reads the RTL with
  read_slang, which flattens an unpacked array with element 0 at its top
  bits; synthesis names element i by its index. On a four-word test module,
  ``q <= n`` put element 0 of ``logic [2:0] n [4]`` at bits 11:9. One-bit
  arrays therefore paired crossed and wider ones not at all.
* The pending rows of clocks, sdc, constrained, exceptions and ir, which
  said only that no run had judged them, are gone (f000da8).

How long it takes
-----------------

The command plans its memory from the size of the routed database (407 MB
here, with 461,672 fill and tap cells): its own process is taken to need
60 times that (24 GB, and it reached 27 GB) and each OpenROAD run 22 times
(9 GB), within 80% of the machine's 47 GB. At this size only one OpenROAD
run fits beside the main process, so the timing reports, the audits, the
routing strips and the drop analysis run one after the other, each on one
thread, and the run takes longer than run signoff-l5, where two fitted.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 110 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  coverage     3 of 3 items passed, 1225 s
   PASS  bench        16 of 16 items passed, 1773 s
   PASS  gatesim      24 of 24 items passed, 2747 s
   PASS  drc          3 of 3 items passed, 4515 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 93222 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4690 s
           note: survivor 8 (all): rtl/ring_node.sv:86: u_control_ring.u_ring_node.ack_wait_low stuck at 0
           note: survivor 98 (control): rtl/evaluation_scheduler.sv:617: u_evaluation_scheduler.seq_background
                 stuck at 1 in 'seq_background && operands_valid', in the logic of u_evaluation_scheduler.seq_pause
   OPEN  rtl          5 of 6 items passed, 5192 s
           fail registers: 18 of 33602 registers' next states differ from the RTL:
                 u_lane_reduction.minimum_magnitude[0][0], u_lane_reduction.minimum_magnitude[0][4],
                 u_lane_reduction.minimum_magnitude[0][8], ... and 13 more [open: pce:rtl]
   PASS  power        4 of 4 items passed, 6947 s
   PASS  lvs          7 of 7 items passed, 9066 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 9680 s
   PASS  placement    4 of 4 items passed, 9698 s
   PASS  electrical   13 of 13 items passed, 10942 s
   PASS  parasitics   3 of 3 items passed, 10965 s
   PASS  slack        36 of 36 items passed, 10986 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 10988 s

Worst slack from the slack check's reports, in ns (the same as run
flow-l6, on the same layout):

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

The rtl check
-------------

With the three cost-lane arrays retimed, the 978 differing registers of run
signoff-l5 are down to 18 in the lane reduction: all six bits of
``step_lane`` and bit 0 of ``running_magnitude`` and of
``minimum_magnitude``, which ``step_lane`` sets (a candidate's magnitude is
an even base plus ``step_lane``). ``step_lane`` is a two-dimensional array
of one-bit words, ``logic step_lane [3][PAIRS]``; on a three-by-two test
module read_slang named element ``s[a][m]`` as bit ``1-m`` of ``s[a]``, so
this array pairs crossed too. It is now listed as retimed as well; that
entry has not been judged by an rtl check yet. ``make equiv-final`` proves
the final netlist equal to the RTL (run flow-l6).

Not judged
----------

The run was stopped at 07:20, after 3 hours 48 minutes, to free the machine
for a CI trial of the marker repair stage and an rtl check of the new
``[[retimed]]`` entry, since the run could not have ended in the time that
was left for it. Until then the one-run-at-a-time plan had finished the timing reports of both modes, and
the timing audit of the shift mode at SS had run for 45 minutes; the audit
of the functional mode at SS, the routing check's strips in both of its
tilings, the drop analysis of VSS and the rest were still to come, about
five hours more at the pace of this run. Crossings, macros, routing, ir, clocks, sdc, constrained,
exceptions, levels, goals and record were therefore not judged, and
``runs/signoff.csv`` was not written. Crossings passed 9 of 9 items on this
layout in run flow-l6, macros 15 of 15 in run signoff-l5, and the drop
analysis of signoff-l5's layout read 0.63% on VDD and 0.66% on VSS against
the 5% limit.
