Runs
====

Each row is one run of the flow. Slack is at the slow corner with the grade
derates and the 21 ps setup uncertainty, from estimated placement parasitics
unless the stage says otherwise; routed figures are the flow's own timing on
extracted parasitics, with hold at both corners. Cells and utilization leave
out fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `trial-l4 <trial-l4.rst>`_
     - c98cc31
     - 4
     - placement
     - -502.2
     - -1217.4
     - -10.2
     - not routed
     - not routed
     - 303,481
     - 72.3%
   * - `ci-l4 <ci-l4.rst>`_
     - 3de8aea
     - 4
     - placement
     - -143.2
     - -161.0
     - -9.3
     - not routed
     - not routed
     - 258,785
     - 72.8%
   * - `place-l4-ports <place-l4-ports.rst>`_
     - 4909edf
     - 4
     - placement
     - -27.9
     - -0.68
     - -9.2
     - not routed
     - not routed
     - 264,275
     - 75.1%
   * - `route-l4-bringup <route-l4-bringup.rst>`_
     - 4909edf
     - 4
     - GDS, second pass
     - +0.6
     - 0.0
     - +8.2
     - 0
     - 0
     - 274,904
     - 77.5%
   * - `signoff-l4 <signoff-l4.rst>`_
     - 0b97232
     - 4
     - GDS, full sign-off
     - -29.7
     - -2.76
     - +7.7
     - 0
     - 0
     - 277,137
     - 77.8%
   * - `signoff-l5 <signoff-l5.rst>`_
     - 5557031
     - 4
     - GDS, full sign-off (stopped)
     - +6.0
     - 0.0
     - +7.1
     - 0
     - 0
     - 271,614
     - 77.0%
   * - `flow-l6 <flow-l6.rst>`_
     - 0184594
     - 4
     - GDS, sign-off in parts
     - +8.1
     - 0.0
     - +7.4
     - 0
     - 0
     - 285,858
     - 77.0%
   * - `signoff-l6 <signoff-l6.rst>`_
     - f000da8
     - 4
     - full sign-off of flow-l6's layout
     - +12.3 (sign-off, SS)
     - 0.0
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 285,858
     - 77.0%
   * - `repair-l7 <repair-l7.rst>`_
     - 3fb0c2b
     - 4
     - GDS, marker repair
     - +7.9
     - 0.0
     - +7.4
     - 0
     - 0
     - 285,858
     - 77.0%
   * - `signoff-l7 <signoff-l7.rst>`_
     - 707abe4
     - 4
     - full sign-off of repair-l7's layout, SIGNOFF PASS
     - +12.1 (sign-off, SS)
     - 0.0
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 285,858
     - 77.0%
   * - `flow-l9 <flow-l9.rst>`_
     - 4dc40d7
     - 4
     - GDS, sign-off in parts
     - +7.6
     - 0.0
     - +7.1
     - 0
     - 0
     - 283,836
     - 76.7%
   * - `signoff-l9 <signoff-l9.rst>`_
     - 11981ed
     - 4
     - flow-l9 rebuilt; sign-off in parts, whole run stopped
     - +7.6
     - 0.0
     - +7.1
     - 0
     - 0
     - 283,836
     - 76.7%
   * - `flow-l10 <flow-l10.rst>`_ (first pass)
     - 9de0949
     - 4
     - GDS; stopped for a slew found by the sign-off STA
     - +2.4
     - 0.0
     - +7.2
     - 0
     - 0
     - 287,798
     - 77.3%
   * - `flow-l10 <flow-l10.rst>`_
     - 92f5c65
     - 4
     - GDS, sign-off in parts
     - +0.7
     - 0.0
     - +7.2
     - 0
     - 0
     - 287,830
     - 77.3%
   * - `signoff-l10 <signoff-l10.rst>`_
     - 73c0e7d
     - 4
     - flow-l10's final layout; sign-off in parts, four timing checks not run
     - +1.3 (sign-off, SS)
     - 0.0
     - +7.1 (sign-off, FF)
     - 0
     - 0
     - 288,271
     - 77.4%
   * - `flow-l11 <flow-l11.rst>`_
     - aa999c4
     - 4
     - GDS, from flow-l10's placement; clock slews bound at the tree stage
     - +6.1
     - 0.0
     - +7.9
     - 0
     - 0
     - 287,232
     - 77.1%
   * - `signoff-l11 <signoff-l11.rst>`_
     - aa999c4
     - 4
     - flow-l11's final layout; every check in runs with ``--only``, no whole run
     - +3.5 (sign-off, SS)
     - 0.0
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - 287,232
     - 77.1%
   * - `place-x10a <place-x10.rst>`_
     - 48ef2f8 (one setting changed)
     - 4
     - placement
     - -16.5
     - -0.34
     - +18.7
     - not routed
     - not routed
     - 273,917
     - 74.3%
   * - `place-x10b <place-x10.rst>`_
     - 48ef2f8 (one setting changed)
     - 4
     - placement
     - -85.1
     - -5.79
     - +15.5
     - not routed
     - not routed
     - 258,895
     - 73.0%

Records of runs other than the flow: `latency-s40 <latency-s40.rst>`_, the
latency run over seeds 1 to 40 and the cause of its misses,
`latency-l8 <latency-l8.rst>`_, the same run at four and at eight lanes on
the current RTL, and `mutants-review <mutants-review.rst>`_, draws of the
mutants check with other seeds, which led to the RTL changes of flow-l9.
