Latency over forty seeds (latency-s40)
======================================

The latency run of the bench (``test=latency``) on the RTL of 0184594, with
the bench of 5f13dc3, in the simulator's own two-state build, over seeds 1 to
40: ``make latency-seeds LATENCY_SEEDS="$(seq -s ' ' 1 40)"``. Each run stops
at its first late area.

.. code-block:: text

   latency: seed 10, FAIL verdict 60 cycles after its last beat, limit 48
   latency: seed 11, FAIL verdict 50 cycles after its last beat, limit 48
   latency: seed 14, FAIL verdict 61 cycles after its last beat, limit 48
   latency: seed 29, FAIL verdict 49 cycles after its last beat, limit 48
   latency: FAIL on seeds 10 11 14 16 17 18 29 36 39 40

Thirty seeds give 47 cycles. The ten misses range from 49 to 61 cycles.

Cause
-----

Every miss is a 16x8 or 8x16 area whose 8x4 or 4x8 chroma block was not
costed before the area's first beat. At four lanes the block needs 16 intra
calls and the area 32 CfL cycles. The verdict follows the last CfL cycle by
10 cycles, so to meet 48 the lanes must finish 38 cycles after the last beat,
46 after the first, and at least 12 of the 16 calls must be done ahead in
idle lane time. The bench waits 24 idle cycles before each measured area,
which covers about two pair blocks, while the next two loaded nodes can hold
eight.

A trace of seed 10 with display lines in a scratch copy: nodes 0, 1 and 2
were loaded into the three sets, and the idle lanes costed node 0 only.
Nodes 0 and 1 ended without areas, node 3 was loaded into the freed set,
and the lanes went on with node 2, which ranks first because it was loaded
earlier. Node 2 ended without areas too, so that costing was lost, and the
16x8 area of node 3 found its block uncosted. Its 16 calls ran on demand,
its CfL started 18 cycles after its last beat instead of 5, and its verdict
came after 60 cycles. On seed 11 the lanes had costed the four 4x4 blocks of
the node before ahead of the pair blocks of the area's node, and the lanes
stood idle for 7 cycles between the area's open and its CfL start.

The 24 idle cycles are the bench's own choice. The interface
specification asks only that no other evaluation be queued or in progress,
so a measured area may start right after the verdict before it. In a
scratch copy of the bench with that wait shortened, 16 idle cycles missed on
3 of seeds 1 to 12, and no idle cycle missed on all 12. The figure of 47 cycles therefore holds only with idle lane time ahead
of the area, which the specification does not grant.

Tried
-----

Ranking the pair blocks of every loaded node ahead of all 4x4 blocks, in a
scratch copy of the scheduler, left 5 of the 40 seeds missing (10, 14, 36,
39 and 40) and raised the workload's cycles per evaluation from 23 to 24,
the limit at four lanes, because more background costing is dropped when an
area needs another block. It passed the bench and coverage of the sign-off
command, but it is not a fix and was not kept. Ranking the pair blocks round
the nodes in turn missed on 22 of 40 seeds.

No order of the shared lanes meets the limit, because lane time is short,
not node sets. Meeting it needs intra costing outside the four shared lanes,
or eight lanes, whose synthesis in run trial-l4 gave 234,701 cells against
the size limit of 160,000. The miss stays listed as ``intra_latency_seeds``.
