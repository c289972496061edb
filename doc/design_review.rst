Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
A second review of the plan added cases S1 to S6. Each row gives the failing
case, its severity, the fix that the specification now carries (or the reason
for none) and the test or run that covers it. Runs named ``test=...`` are runs
of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 7 lanes, an 8x16 area took 35 cycles against an allowance of
       33.7, and 9 or 10 lanes hit an 11-row rate-table floor. Only 8 lanes
       met both goals.
     - high
     - The fixed part of the latency is 15 cycles: the open area's luma stays
       in intake registers, and rates are added in the reduction. The limit
       is ``16 + 128 / LANES``. The CfL rates are cached, so an area reads
       two table rows.
     - ``test=workload`` and ``test=latency`` figures, checked by the goals
       at the lane count chosen
   * - R2
     - The CfL alpha rate has six contexts, so a U magnitude's rate depends
       on V's sign. A per-candidate rate needs 15 table rows an evaluation.
     - high
     - Lanes return bare SATD. The reduction keeps 12 running minima (plane,
       own sign, other plane's sign) and adds the weighted rate; the 104 CfL
       rates are weighted once per bank and cached.
     - ``test=workload``, whose rate tables move the best U magnitude with
       V's sign; every area is checked against the model
   * - R3
     - Costing a 16x8 area's 52 intra candidates at area open slips its CfL
       issue, and the verdict comes 1 to 7 cycles late.
     - high
     - Intra candidates are costed once per chroma block from registers that
       hold the 16x16 node's source, read before the node's first beat (see
       S3).
     - ``test=latency`` over every shape
   * - R4
     - A comparator select waits for the node's last area, so the next
       node's first beat would stall ``luma_ready`` for about 22 cycles.
     - high
     - A queue of comparator events decouples the intake, and area costs are
       held in the node store by tag.
     - ``test=workload`` (nodes back to back), ``test=long_pred``
   * - R5
     - Superblock k+1 refills the bank of k-1 while k is still costed, so a
       left-edge block of k would read k+1's samples; a late inter area of
       k-1 would read a refilled bank.
     - medium
     - A bank is released only when its superblock's walk has ended and all
       its areas have produced verdicts; the right column goes to the edge
       register at release (see S4). Samples above a superblock are
       unavailable.
     - ``test=source_ahead``
   * - R6
     - After a core reset with three requests outstanding, old returns pair
       with new areas forever, and a beat offered in the first reset cycle
       is lost.
     - high
     - ``rst_n`` also resets the luma stage, source sender and predictor (an
       integration rule). The intake drops beats until a superblock start.
       Readies are forced low by the synchronized reset.
     - ``test=core_reset``
   * - R7
     - A global bank swap costs an area that closes on the frame's last beat,
       or an inter area held by the predictor, with the next frame's rates.
     - high
     - Each area carries its frame's bank from its first beat; lambda is
       banked; a bank in use refuses ring writes, shown in ``STATUS``.
     - ``test=bank_swap``
   * - R8
     - A synchronous reset cannot clear registers behind a closed clock gate,
       so lane valid bits stay unknown after power-up.
     - high
     - Every functional clock-gate enable is ORed with the synchronized core
       reset, which lasts at least two cycles.
     - ``tests/reset_x`` (``make checks``): the RTL in four states from an
       unknown start, with idle ports, shows no control output unknown after
       reset; it sends no traffic, so a valid bit that stays unknown but
       shows only under traffic is not seen by it. The sign-off gatesim
       check runs every bench run on the netlists from three random starts
       and from all ones, where such a bit gives wrong results
   * - R9
     - A 10 um channel at a macro's pin edge has rows of about 6 um, which
       get no tap cells.
     - medium
     - Channels that hold cells are at least 14 um wide, or macros sit flush
       with the core edge.
     - floorplan check script; the tap rule of the early sign-off run
   * - R10
     - The outline assumed 0.11 um2 a cell, but 14,000 to 16,000 scan flops
       take 0.36 um2 each, so the lane band was 69% full before repeaters.
     - medium
     - The outline is sized from the first synthesis with scan flops
       counted, and the rate tables sit beside the node store on the east
       edge.
     - first synthesis count in runs/, placement density
   * - R11
     - With ``scan_en`` held at 1 in shift mode, clock gates pass no edge in
       the timer and most registers are untimed.
     - medium
     - In shift mode only ``test_mode`` is held; ``scan_en`` is free and
       timed against its 4.0 ns budget.
     - early sign-off run in both modes, and the scan shift through all 17
       chains of the final netlist (``make checks``)
   * - S1
     - A full 16x16 node at one beat a cycle lets the next node's first beat
       reload the only set of source registers and intra sums while half of
       the first node's areas still wait, so they are costed with the wrong
       pixels.
     - high
     - Three node sets (two were enough for this case, see S3), each taking
       the next node in walk order when it is free; a set is reused only
       after its node has ended and all its areas have been combined.
     - ``test=workload`` (full nodes back to back, every area checked)
   * - S2
     - With a 400-cycle prediction, the node end at the queue head waits for
       an area result that cannot enter the full queue, and the engine
       hangs.
     - high
     - Area results bypass the event queue: they set a done flag and write
       the node store. The queue has 16 entries and back-pressures
       ``luma_ready``.
     - ``test=long_pred``
   * - S3
     - The first area of a node, or an area of a sparse node, waits for the
       node's 39 cycles of intra costing and misses 32 cycles; the plan's
       measurement left these out.
     - high
     - The next 16x16 node's source is read ahead into a node set, and a
       block's intra modes are costed from the first beat of the first area
       that covers it. The latency figure includes first areas and sparse
       nodes. The scheduler holds three node sets, since with two a node
       that followed a node without areas was read too late, and most seeds
       of the latency run gave 51 to 61 cycles. Still open at four lanes:
       a pair area whose 8x4 or 4x8 block was not costed ahead needs 48
       lane cycles in 46, and 10 of seeds 1 to 40 of ``make latency-seeds``
       give 49 to 61 cycles. No order of the shared lanes cures it (see the
       plan, Latency and throughput). At eight lanes the same run misses 32
       on 3 of 40 seeds (33 to 37 cycles): the demand path starts late and
       the CfL start waits for the predictor to drain. Throughput on sparse
       nodes is measured apart from full ones and misses ``96 / LANES``: 29
       cycles an evaluation at four lanes and 17 at eight.
     - ``test=latency``, and ``make latency-seeds`` (listed in
       ``signoff/pending``), also with ``LATENCY_LANES=8`` (run latency-l8);
       ``make sparse-throughput`` (listed), also with ``SPARSE_LANES=8``
   * - S4
     - Copying each superblock's right column into one edge register as it
       is written lets superblock 1's column overwrite superblock 0's before
       superblock 1's left-edge areas use it.
     - medium
     - The right column is copied when the bank is released, just before the
       refill; until then left neighbours are read from the bank.
     - ``test=source_ahead``
   * - S5
     - A core reset of three cycles is missed by the ring side, which then
       sees its request acknowledged again and the word is applied twice.
     - medium
     - Both resets are specified with a minimum low time of four
       ``ring_clk`` periods, and each side sees the other's reset through a
       synchronizer and aborts.
     - ``test=crossing``
   * - S6
     - Port behaviour while disabled was open; an intake that drops luma
       while the source port fills its banks would pair the wrong
       superblocks.
     - medium
     - ``luma_ready`` and ``src_tready`` stay low until the engine is enabled
       with a valid table; a disable stops both streams at their next
       superblock boundary.
     - ``test=enable``
