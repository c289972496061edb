Marker repair after the timing ECO (repair-l7)
==============================================

The layout of run flow-l6 (RTL of 0184594, LANES 4) taken on from its ECO
stage through the new marker check and repair stage (3fb0c2b) and fill, by
``make BUILD=build/l7 repair final gds`` with the stages up to the ECO
reused from flow-l6 (``-o`` on their databases), 4 threads.

Why
---

The sign-off command's routing check runs OpenROAD's detailed-route
checker, which marks wires that the router's own check passes. On the
first strip of flow-l6 (x up to 41 um) the router's check printed
``DRT-9906 By the stricter reading: 1480 line ends staggered or near a
block, 705 cuts at tight line ends`` and ``check_drc: 0 violations``, while
OpenROAD's checker marked 94 places there. No setting of the router makes
it take the stricter reading, so the flow now runs OpenROAD's checker on
the ECO's design (``flow/markers.tcl``, strips of 40 um, one process of
about 12 GB) and routes the nets that it names again
(``flow/repair.tcl``).

.. image:: img/repair-l7.png
   :alt: final layout of run repair-l7
   :width: 600

Results
-------

===============================  =====================================================
Step                             Result
===============================  =====================================================
Markers on the ECO's design      341 (206 end-of-line keep-out, 60 metal spacing, 27 end-of-line spacing, 24 corner spacing, 24 minimum width) on 158 signal nets, 7 strips in about 21 minutes
Repair                           158 nets stripped and routed again in 18 s, 0 router violations, 0 wiring faults
Timing after repair              setup +7.9 ps, hold +7.4 ps (flow-l6: +8.1 ps, +7.4 ps)
Markers on the final design      156 (90 end-of-line keep-out, 29 metal spacing, 11 end-of-line spacing, 11 corner spacing, 15 minimum width)
Final netlist                    byte for byte the one of flow-l6 (``cmp``): the repair moves wires only
===============================  =====================================================

Most of the markers left on the final design lie at the same places as on
the ECO's design, on the same nets, although those nets were routed again:
on the first strip, x = 14.98 um and 36.0 um and y = 19.0 um and 53.0 um
hold most of them. Whether these are the checker's false markers at the
edges of its tiles, which the sign-off routing check leaves out, or wires
that the router builds the same way each time, is for that check to say;
it is below.

Sign-off routing check
----------------------

``signoff run signoff/pce.toml -D build=build/l7 -j 1 --only routing``
(10,611 s, one strip at a time beside the other runs):

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 10611 s
           fail pending/*: nothing fails under the pending row pce:routing: remove the row
   figures: wire_length_um=1.2152e+06

The check ran OpenROAD's checker over the die in seven strips with tiles of
17 um and again with tiles of 21.3 um. Strip by strip, the first pass marked
38, 26, 10, 7, 21, 47 and 2 places and the second 8, 9, 19, 21, 5, 42 and
0, and no marker stood in both: all are the checker's false
markers at its tiles' edges, which the check leaves out. Every rule item
passed, and so did the trace for opens, shorts and wires outside the die;
the one failure was the pending row ``pce:routing``, which is now removed.

CI trial
--------

``.ci/run`` in a clean clone of 52692fb with an empty HOME, 4 threads,
beside the routing check below: every step passed in 50 minutes (07:22 to
08:12), against 29 minutes before the marker check and repair joined the
flow. The marker check on the ECO's design gave the same 341 markers, and
the final DEF is byte for byte that of this run.

.. code-block:: text

   ci: eco passed
   ci: repair passed
   ci: final passed
   ci: checks passed
   ci: checks-bad passed
   ci: early passed
   ci: equiv-final passed
   ci: function passed
   ci: every step passed

Sign-off rtl check
------------------

``signoff run signoff/pce.toml -D build=build/l7 -j 2 --only rtl`` at
52692fb, with the cost lanes' ``round_up_q``, ``residual_q`` and ``row_q``
and the lane reduction's ``step_lane`` listed as retimed (the final netlist
is that of flow-l6):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 4076 s
           fail pending/*: nothing fails under the pending row pce:rtl: remove the row
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 2741 of 101218 compare points rest on 20000 random cycles
                 (g_lane[0].u_cost_lane.satd_q[0], ... and 2738 more)

Every register item passes now; the one failure was the pending row
``pce:rtl``, which is removed. The points that rest on random cycles are
those fed by the retimed arrays. ``make equiv-final`` proves the final
netlist equal to the RTL in full (run flow-l6, and the CI trial above).
