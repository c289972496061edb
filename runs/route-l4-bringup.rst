First routed passes and sign-off calibration (route-l4-bringup)
===============================================================

Three passes took the placement of commit 4909edf through clock tree,
routing, ECO, fill and GDS at LANES 4, to bring up the stages after
placement and to see what sign-off makes of a routed design. The RTL was
that of 08897e0, so these layouts are not the frozen design. The run that
carries the sign-off record is ``signoff-l4``.

Routing and stacked SRAMs
-------------------------

The first pass routed in 40 s and left 5 router violations, all Metal
Spacing on M4 at the lowest read-data pin of an SRAM that sits on top of
another one:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_031506_ inst:u_pending_store.g_macro\[0\].u_sram.u_macro
       bbox = (34.8560, 44.1600) - (34.8800, 44.2080) on Layer M4
   [WARNING DRT-9910] 5 violations are left after 11 rounds; this layout does not close.

That pin lies 48 nm above the macro's edge, and the macro below abuts it.
Stacked macros now stand 0.576 um apart (twelve M4 tracks, inside both
halos, so no row is cut there). The second pass routed with no violation.

Clock slew
----------

After routing, 164 clock pins broke the 40 ps clock slew limit, up to
212 ps at an SRAM clock pin. Two causes showed in the routed nets:

* Each SRAM was clocked by a BUFx4 at its tap, driving up to 128 um of M5
  into a 25 fF pin.
* Tree nets behind clock gates, and nets into gates, ran up to 167 um on
  M2 to M5, the leaf layers.

The SRAM buffer now stands at the pin edge, fed by a second buffer at the
tap. Nets that clock no register or SRAM go on M6 and M7 with the trunk,
the tree builder keeps cells within 40 um and clusters within 30 um, and it
aims at 25 ps at the registers. The counts after routing:

=====================================  ====================
Pass                                   Clock slew misses
=====================================  ====================
first, SRAM buffers at the tap         164 (worst 212 ps)
second, buffers at the pin             20 (worst 68 ps)
trial, with the clock layer split      10 (worst 40.9 ps)
=====================================  ====================

Sign-off calibration
--------------------

``signoff run --only slack,electrical,clocks`` (2 jobs, 43 minutes) on the
first pass, and ``--only placement,macros,grid,routing,antenna,drc,lvs,power,ir``
on the second, gave:

.. code-block:: text

   fail setup/func/SS: -0.001572 ns, u_cfl_builder.from_snap$_SDFF_PP0_/QN to u_cfl_builder.ac_data[125]$_DFF_P_/D
   fail hold/shift/SS: -0.059419 ns, scan_en to u_verdict_queue.node_queue[11][16]$_DFFE_PP_/SE
   fail slew/func/SS: 17531 pins over; worst u_predictor_port.inter_pred[45]$_DFFE_PP_/SE 0.409 ns
   fail port_buffers: 24 ports meet logic with no buffer or pad between
   PASS  grid         7 of 7 items passed, 482 s
   PASS  placement    4 of 4 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 752 s
   ERROR power        the workload test=workload fails on the final netlist: scan_out is not 0

The flow's own two-corner timing had read setup +3.6 ps on this design, so
it tracks sign-off's setup within a few ps. The other misses had one cause
each:

* The functional constraints hold ``scan_en`` at 0, so no repair saw its
  tree or its hold in shift. The flow now leaves ``scan_en`` free, with its
  hold checked at the core clock and its setup bounded by the shift period,
  and repairs the nets that case analysis holds.
* Repairs had removed the buffers at 24 ports. Every port now gets a
  buffer after the chains are stitched, and repairs keep them.
* The bench checked that ``scan_out`` reads 0, which is true of the RTL
  only. That check is gone, and the interface specification now says that
  ``scan_out`` carries the last flip-flop of its chain in the layout.

Trials at placement
-------------------

Two settings were tried against the placement of 4909edf, to cut the
cells that timing-driven placement adds:

========================================  =========  ===========  =======
Setting                                   Setup WNS  Setup TNS    Cells
========================================  =========  ===========  =======
as committed                              -27.9 ps   -0.68 ns     264,275
no repair in global placement             -451.4 ps  -147.0 ns    226,784
the same, area worth 0.3 of period        -279.7 ps  -82.9 ns     246,010
========================================  =========  ===========  =======

Most of the added cells are buffers that repair for the 60 ps slew limit
on about 33,000 nets, so the setting stays as it was.

Not checked in these passes: drc and routing (still running when the
design was replaced), gatesim, mutants and the equivalence of the routed
netlists.
