Latency at eight lanes (latency-l8)
===================================

The requirement on latency is stated at eight lanes: an intra area's
verdict within 32 cycles of its last luma beat. The design is built with
four, where the goal of the same form allows 16 + 128 / 4 = 48 cycles and
the latency run misses it on some random draws (run latency-s40). This run
asks whether that miss comes from the lane count alone.

Runs
----

The bench's latency run (``test=latency``) on the RTL of 4dc40d7 and the
bench of bc2bea2, in the simulator's own two-state build, over seeds 1 to 40:

.. code-block:: text

   make latency-seeds LATENCY_SEEDS="$(seq -s ' ' 1 40)"
   make latency-seeds LATENCY_SEEDS="$(seq -s ' ' 1 40)" LATENCY_LANES=8

``LATENCY_LANES=8`` builds the bench with a copy of ``rtl/pce.sv`` whose
``LANES`` default is 8, and changes nothing else. Each run stops at its
first late area.

=======  ===========================================  ===============================
Lanes    Misses                                       Every other seed
=======  ===========================================  ===============================
4        10 of 40, limit 48: seeds 10, 11, 14, 16,    47 cycles
         17, 18, 29, 36, 39, 40 (49 to 61 cycles)
8        3 of 40, limit 32: seeds 10 (36 cycles),     31 cycles
         36 (33) and 39 (37)
=======  ===========================================  ===============================

At four lanes the misses are those of run latency-s40, on the same seeds
and with the same cycle counts, so the two RTL changes since (6fcdba5 and
4dc40d7) left the latency alone. At eight lanes every miss is a HORZ_4 or
VERT_4 pair area, and each of the three seeds also misses at four lanes.

Cause at eight lanes
--------------------

Seed 10 was traced in a scratch copy of the eight-lane RTL with display
lines in the scheduler, the reduction and the top (not committed). Cycles
are counted by the scheduler's trace counter.

* Node 0 held one pair area, whose 8x4 block had been costed ahead; its CfL
  started in the cycle its ready job came in, and its verdict met 32.
* Nodes 0 and 1 ended at 7841 and 7842. Node 3 was loaded into the freed
  set from 7844 to 7861. Node 2, loaded earlier, ranks first for the idle
  lanes, which costed its blocks from 7852 until it ended at 7894 without
  an area.
* The pair area of node 3 (area 2) opened at once after node 2's end beat.
  Its 8x4 block was not costed, so its 8 intra calls ran on demand from
  7897 to 7904. The CfL start waits until the predictor pipeline behind the
  last intra call has drained (the start finds the lanes idle by
  construction), and came at 7908, 5 cycles after the area's ready job.
  Its result followed 26 cycles after the CfL start, as in every pair
  area, and its verdict came 36 cycles after its last beat.

The demand path thus costs a pair area at eight lanes about 5 cycles over
the 31 that an area costed ahead takes: 3 cycles from the open job to the
first intra call, 8 calls of which the last comes after the area's last
beat, and 4 cycles of drain before the CfL start. At four lanes the same
block needs 16 calls, which is the cause recorded in run latency-s40.

Conclusion
----------

The latency miss is not a matter of the lane count alone. At the
requirement's own eight lanes the design also misses 32 cycles, by up to 5,
when a pair area opens a node and the idle lanes had spent their time on
another node. By the count above, a faster demand path (an intra call in
the cycle after the open job, and a CfL start that overlaps the predictor's
drain) would meet it there; that was not tried. At four lanes it would not
do, since the block's 16 calls do not fit between the area's first beat and
the CfL start.
Nothing in the RTL was changed. The miss stays listed as
``intra_latency_seeds``.
