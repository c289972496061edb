Placement with port registers held at their pins (place-l4-ports)
=================================================================

Commit 4909edf, LANES 4, 8 threads. The synthesized netlist has 149,572
cells and 31,185 flip-flops, the same as at c1f07ba.

Cause
-----

At c1f07ba the placed design missed setup by 178.8 ps (TNS -174.6 ns), from
a placement of the same netlist in the same session (260,251 cells, 72.9%).
The registers at the ports were pulled into the block by their logic, so
that each input and output path spent its whole port budget on the wire
from the pin, and no setup repair ran at placement at all.

Fix
---

The flops that take a port's data, or drive an output through one buffer
(273 of them), are placed beside their pins and held there during the
incremental global placement. Setup repair then takes on the worst fifth of
the failing endpoints (``place_repair_tns``) before detailed placement.

.. code-block:: text

   place: 273 port registers held beside their pins
   [INFO RSZ-0094] Found 2761 endpoints with setup violations.
   [INFO RSZ-0059] Removed 14297 buffers.
   [INFO RSZ-0040] Inserted 6951 buffers.
   [INFO LPN-0001] repair_timing: wall 15.45 s, cpu 96.26 s, peak 2513 MB
   placed: setup WNS -27.9 ps, TNS -678.2 ps
   placed: hold WNS -9.2 ps, TNS -1574.1 ps
   placed: utilization 75.1% of 54873 um2, 264275 cells, SLVT 19.9%

=============  ==================  ====================
Figure         c1f07ba             4909edf
=============  ==================  ====================
Setup WNS      -178.8 ps           -27.9 ps
Setup TNS      -174.6 ns           -0.68 ns
Hold WNS       -9.3 ps             -9.2 ps
Cells          260,251             264,275
Utilization    72.9%               75.1%
SLVT share     15.8%               19.9%
=============  ==================  ====================

The worst paths now run inside the intra predictor, from the shape register
to the prediction registers (-27.9 ps), and inside a cost lane, from the
residual to the row registers (-22.1 ps). Both are within the placement
target of -35 ps.

What was not done
-----------------

The early sign-off run on this DEF judged every item that it takes and
passed them all (signoff 1.6d, ``--early``, 4 jobs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  sdc          23 of 23 items passed, 356 s
   SIGNOFF PARTIAL pce (not signed off): 5 passed

The clock tree, routing, GDS and the full sign-off run were not run on this
placement. Utilization is
above the plan's range of 55 to 68%, since placement repair adds about
115,000 buffers and resized cells to the synthesized netlist.

.. image:: img/place-l4-ports.png
