Partition cost engine plan
==========================

The partition cost engine (``pce``) costs the deferred chroma of AV1 sub-8x8
partitions for one encode pipe. When luma splits below 8x8, and for 4x16 and
16x4 blocks, 4:2:0 chroma is coded once with the last sub-block of its
covering area. The engine holds each luma sub-block candidate until its area
is complete, costs every chroma candidate of the merged area with 4x4
Hadamard SATD plus lambda-weighted rate, picks the best partition at each
node of the tree and reports the decisions. It is one flat ASAP7 block of
about 80,000 cells and 15 SRAM macros, clocked at 1.45 GHz at the slow corner
under a ten-year ageing grade.

What you see at the ports is specified in the interface specification
(``interface.rst``). This document gives the structure, clocking, memories,
floorplan, power grid, test and sign-off set-up, with the main sizes and
margins derived. The review of this plan is kept in ``design_review.rst``.

Data flow
---------

A luma beat enters at the west edge and is registered. The intake subsamples
each 4x4 luma unit to four CfL values, assembles sub-blocks into areas and
keeps the open area's values and luma cost in registers. At an area's first
beat the evaluation scheduler starts costing the intra modes of the area's
chroma blocks, from node registers that already hold the source of the
area's 16x16 node. At the area's last beat the CfL builder forms the average
and AC values, and the scheduler issues the 64 or 128 CfL candidates to the
cost lanes. The lane reduction keeps the running minima, adds the weighted
rates, combines the joint signs and selects the chroma mode. The area result
goes to the verdict queue at once and to the node store for the partition
comparator, which follows the walk through its own event queue and sends a
node verdict at each end beat.

Inter areas leave as prediction requests after their last beat. Their
returns are costed on two lanes per chroma block. The pending store holds
areas that wait for lanes or predictions.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``luma_intake``
     - Luma port register, 2x2 subsampling, area assembly, tags, rate bank,
       events and evaluation jobs
     -
   * - ``cfl_builder``
     - Area average and AC values (16 or 32 positions)
     -
   * - ``pending_store``
     - 256 slots of 384 bits, one per sub-block, for areas that wait
     - six 256x64
   * - ``source_store``
     - Stream sink, 4x4 block assembly per plane, bank release, edge
       register, block reads
     - six 128x64
   * - ``predictor_port``
     - Prediction requests and in-order returns
     -
   * - ``evaluation_scheduler``
     - Node source registers, intra, CfL and inter issue to the lanes, rate
       reads, verdict credits
     -
   * - ``intra_predictor``
     - The 13 intra chroma predictions of one 4x4 half a cycle, and the DC
       value
     -
   * - ``cost_lane`` (``LANES`` copies)
     - CfL scaling, residual, 4x4 Hadamard, SATD
     -
   * - ``lane_reduction``
     - Weighted rates, CfL rate cache, running minima, joint-sign combine,
       best chroma mode, area result
     -
   * - ``partition_comparator``
     - Event queue, node records of the current path, split-versus-parent
       select, node verdicts
     - one 256x128 (area costs and intra SATD sums)
   * - ``verdict_queue``
     - Area and node verdict queues, verdict port register
     -
   * - ``control_ring``
     - Ring node on ``ring_clk``, crossing to the core, configuration
       registers, bank use
     -
   * - ``rate_tables``
     - Mode and CfL rate tables, bank swapped at a frame start
     - two 256x64

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_128x64``, ``sram_256x64``, ``sram_256x128``, ``clock_gate``
and ``synchronizer``. Every SRAM read is captured in a register beside the
macro, so read data is valid two cycles after the request.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Notes
   * - ``clk``
     - ``clk``
     - 0.689 ns
     - 10 ns
     - Setup uncertainty 21 ps, hold 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 8.0 ns
     - 10 ns
     - Asynchronous to ``clk``

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift``,
``test_mode`` is held at 1, both clocks run at 100 MHz, and ``scan_en`` is
free and timed against its 4.0 ns budget, so that clock gates pass edges in
the timer and chain hold is repaired.

Each domain has its own reset pin, synchronized by two flip-flops in its own
domain and used synchronously, since the ASAP7 scan flip-flops have no
asynchronous reset. ``test_mode`` bypasses the synchronizers. Each domain also
receives the other's reset through a synchronizer, so that the ring-to-core
crossing aborts when either side resets. The crossing is a four-phase
request and acknowledge with the command held stable. Both resets must stay
low for four ``ring_clk`` periods, so that the ring side sees a core reset.

Latency and throughput
----------------------

The latency of an intra area is counted from the handshake of its last luma
beat to its verdict. At ``LANES`` lanes the limit is ``16 + 128 / LANES``
cycles, 32 at eight lanes.

.. list-table::
   :header-rows: 1

   * - Step
     - 8x8 area
     - 8x16 or 16x8 area
   * - Port register, subsampling and area lookup
     - 2
     - 2
   * - Average and AC values
     - 2
     - 2
   * - CfL issue at 8 lanes
     - 8
     - 16
   * - Lane pipeline
     - 7
     - 7
   * - Reduction with rates, joint-sign combine, mode select
     - 3
     - 3
   * - Verdict register
     - 1
     - 1
   * - Total
     - 23
     - 31

The fixed part is 15 cycles. The plan counts on it for the first area of a
node too, by costing the intra modes of the area's chroma blocks during the
area's own beats (four beats for an 8x8 area, eight for a pair area) from
node registers loaded ahead of the node. As built, that holds only where the
block was costed ahead: the demand path takes 3 cycles from the area's open
job to its first intra call, and the CfL start waits 4 cycles for the
predictor pipeline to drain after the last call, so that at eight lanes a
pair area costed on demand gives about 36 cycles (run latency-l8, below).

The scheduler keeps three sets of node registers. A set takes the next node
in walk order as soon as it is free, that is, once its own node has ended and
the node's last area has left the CfL issue. A node that ends without areas
therefore hands its set on at once, and the node after it is read while the
lanes still cost the previous node's last area. While no area waits, the
lanes cost the blocks of the loaded nodes that have not ended, in the order in
which the nodes were loaded, and within a node the 8x4 and 4x8 blocks first.

Three sets are needed at four lanes. With two, a node that follows a node
without areas is read only after the last area of the node before them has
left the CfL issue. Its first area can come 40 to 70 cycles later, which does
not cover the loading (about 14 cycles) and the 16 predictor calls of each
8x4 or 4x8 block ranked ahead of the area's own. The area then waits for its
block, and the ``test=latency`` run gave 51 to 61 cycles on six of its seeds
1 to 12. With three sets the next two nodes are read and costed ahead, and
the same run gives 47 cycles on each of these seeds. The third set adds about
1,850 flip-flops.

At four lanes the limit of 48 cycles is still missed by a pair area whose
8x4 or 4x8 block the lanes have not costed before the area's first beat. The
block takes 16 intra calls and the area 32 CfL cycles, 48 lane cycles, and
since the verdict follows the last CfL cycle by 10 cycles, the lanes must
finish by 38 cycles after the last beat, 46 cycles after the first. At least
12 of the 16 calls must therefore be done ahead, in idle lane time. The
latency run waits 24 idle cycles before each measured area, about two pair
blocks' worth, while the next two nodes can hold eight uncosted pair blocks,
and costing spent on a node that then ends without areas is lost. Over seeds
1 to 40 the run misses on 10 seeds (49 to 61 cycles). On seed 10, for
example, the lanes costed the set loaded earlier, whose node ended without
areas, and the 16x8 area of the next node found its block uncosted: its CfL
started 18 cycles after its last beat instead of 5, and the verdict came
after 60 cycles. Ranking every loaded node's pair blocks ahead of all 4x4
blocks leaves 5 of the 40 seeds missing and raises the cycles per evaluation
from 23 to 24, the limit, so it is not a fix. No order of the shared lanes
meets the limit, since lane time, not node sets, is short. Meeting it needs
intra costing outside the four shared lanes, or eight lanes, whose trial
synthesis (run trial-l4) is far over the size limit of 160,000 cells. This
miss is open and listed in ``signoff/pending`` as ``intra_latency_seeds``.

The same run at eight lanes (``make latency-seeds LATENCY_LANES=8``, a copy
of the top with that lane count, run latency-l8) gives 31 cycles on 37 of
seeds 1 to 40 and misses the 32 of the requirement on seeds 10, 36 and 39
(36, 33 and 37 cycles), each a pair area that opens a node after the idle
lanes costed another node. Its 8 calls on demand end after its last beat,
and after the drain its CfL starts 5 cycles later than that of an area
costed ahead. So the miss does not come from the lane count alone. By this
count a faster demand path (the first call in the cycle after the open job,
and a CfL start that overlaps the drain) would meet the limit at eight lanes;
it was not tried. At four lanes the block's 16 calls do not fit between the
first beat and the CfL start however soon they begin.

A full 16x16 node carries 20 chroma evaluations of 4x4 blocks: twelve 8x8
areas and four pair areas of two blocks. Its lane work is 312 intra
candidates (26 for each of the four 4x4 blocks, 52 for each of the two 4x8
and two 8x4 blocks) and 1,280 CfL candidates, 1,592 in all, or 199 cycles at
eight lanes. That is 10 cycles an evaluation against the limit of
``96 / LANES`` = 12.

A sparse 16x16 node, with one intra 8x8 area among its four 8x8 children,
shares no chroma block between areas, so each evaluation carries its own 26
intra candidates beside its 64 CfL candidates: 8 intra and 16 CfL lane cycles
at four lanes, exactly ``96 / 4``. The scheduler loads the next area's
operands only in the last CfL cycle of the current one, and it gives the CfL
tail to background calls for a block that no area uses, so an evaluation
takes 29 cycles at four lanes and 17 at eight (``make sparse-throughput``,
``SPARSE_LANES=8`` for a copy of the top). Meeting the limit would take a
second operand register in the scheduler, filled from the next open job
while the current CfL runs, so that the CfL tail issues the next area's
demand calls. That reaches exactly 24 and 12 cycles, with no margin, and has
not been tried.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organisation
   * - Chroma source
     - ``fakeram7_128x64``
     - 6
     - U in macros 0 to 2, V in 3 to 5, one 4x4 block of 160 bits a row;
       rows 0 to 63 and 64 to 127 are the two superblock banks
   * - Pending luma and motion
     - ``fakeram_256x64``
     - 6
     - 256 slots of 384 bits: CfL values, luma cost, mode, motion, tags
   * - Partial node costs
     - ``fakeram_256x128``
     - 1
     - Rows 0 to 127 area costs by tag, rows 128 to 255 the intra SATD sums
       of the node registers' chroma blocks
   * - Rate tables
     - ``fakeram_256x64``
     - 2
     - Bank 0 and bank 1

The kit's ``fakeram7_128x64`` has no behavioural model, so the project
supplies models of all three macros in ``model/``, with the pin names of the
LEF.

Sizing
------

``LANES`` is a parameter of ``pce``, 8 planned and 4 to 10 accepted. It is set
at the first synthesis, with scan flip-flops counted, to the value whose cell
count is nearest 80,000. The implementation takes 4 or 8, the lane counts
that divide the 16 CfL magnitudes of a group, because every lane of a CfL
cycle then shares one source and AC operand set and the reduction needs only
the three rate contexts of one plane and sign.

The first synthesis (run ``trial-l4`` in ``runs/``) gave 234,700 cells at
eight lanes and 182,700 at four, so ``LANES`` is 4. The block is far above
its planned size: the flip-flop count (32,700 at four lanes against about
14,000 planned) and the evaluation scheduler and reduction account for most
of the excess, and their rewrite took about 24,000 cells out. The sizes of
later runs are in ``runs/``.

With four lanes the limits are ``16 + 128 / 4`` = 48 cycles of latency and
``96 / 4`` = 24 cycles an evaluation. A CfL group of one plane, sign and half
takes four cycles, so a 4x4 block's 64 candidates take 16 and a pair area's
128 take 32. The intra modes of an 8x4 or 4x8 block take 16 predictor calls,
twice the eight beats of its pair area, so at four lanes a pair area meets
the latency limit only if its block was costed in the background before the
area's first beat. A full 16x16 node then takes about 19 cycles of lane time an
evaluation.

Floorplan
---------

The data flows west to east, and the floorplan follows it.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Luma and predictor port registers, ``luma_intake``,
       ``predictor_port``
   * - West
     - Pending store in two columns of three macros, pins facing a channel
       that holds its control and ``cfl_builder``
   * - North edge
     - Source store in three back-to-back pairs, pins facing the channels
       between pairs, ``intra_predictor`` below
   * - Centre
     - Lanes as horizontal strips stacked north to south, operands entering
       at the west end from a broadcast spine, results leaving at the east
       end
   * - East
     - ``lane_reduction``, ``partition_comparator``, ``verdict_queue``; node
       store and the two rate tables against the east edge, pins west
   * - South
     - ``control_ring``, reset synchronizers, ``evaluation_scheduler`` at the
       south end of the spine

The outline is a rectangle 1.2 times as wide as high, sized for 60%
utilization by cells, taps and macros from the first synthesis with scan
flip-flops in. Macros take orientation N or FN only, so that their M4 pins
stay on M4 tracks. Each macro is flush with the core edge or at least 14 um
from it, and a channel that holds cells is at least 14 um wide, since shorter
rows beside a macro get no tap cells. Channels that carry only wires get soft
placement blockages.

Signals route on M1 to M7. Every third M7 track (pitch 0.192 um, the first
at x = 0.016 um) is reserved for the top level's frame-buffer bus and is
blocked across the whole die. The routed design is held to the technology
LEF's rules as OpenROAD's detailed-route checker reads them, which the
sign-off routing check uses and which is stricter than the router's own
check on line ends and short jogs. The timing ECO on the routed design keeps
15% of the slew and load limits in hand, because the sign-off extraction
reads more wire capacitance on some long nets than the flow's (13% more on a
143 um net in run flow-l10). After the timing ECO the flow runs that
checker and routes the nets it marks again (``make repair``), before fill.

Power grid
----------

The supplies run on M1 and M2 rails and on M8 and M9 straps, and the block's
supply pins are its M9 straps. The kit's rules keep any M8 or M9 shape 1 um
away from the edge of a long M8 or M9 strap, so an M8 strap that crossed the
rows would cut the other net's rails off from M9, and no via stack can pass
M8 beside a strap. Each rail therefore stacks straight up into M8 of its own
net under an M9 strap of that net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - the kit's
     - 0.27 um (one row)
   * - M8
     - one shape under each M9 strap, joined to it by V8 cuts, with short
       arms every 20 rows
     - 0.96 um
     - as M9
   * - M9
     - straps, VDD and VSS alternating, the block's pins
     - 0.96 um
     - 2.88 um between straps, 5.76 um between straps of one net

Four single-cut stacks from M2 to M8 land at each crossing of a rail with a
strap of its net, each on the M7 track two after a reserved one, which is
also an M5 track. The pitch follows from the rail current: the densest rows
draw about 37 uA/um, and with M1 and M2 together at 27.9 ohm/um, straps of
one net every 5.76 um keep the rail drop near 4 mV, plus about 3 mV in the
stacks. The SRAMs' M4 supply pins stack up into M8 of their net.

Clock tree
----------

The ``clk`` pin is at the south edge. The trunk, from the root to the last
trunk buffers, routes on M6 and M7 only, and the leaf trees on M2 to M5.
Each SRAM is clocked from a point of the register tree about 40 ps earlier
than the flip-flops that launch into it, which covers the macros' 50 ps hold
requirement and shortens the read paths. The tree stage holds every clock
net's estimated slew at SS to 34 ps, 15% under the requirements' 40 ps
clock transition, so that routing and the sign-off extraction leave it under
the limit: once the SRAMs are hung, and again after the stage's timing
repair, a net above 34 ps gets the next larger buffer as its driver, and the
stage stops the flow if a net cannot be brought under. Lanes, the CfL builder, the intra
predictor and the source writer sit behind clock gates whose test enable is
``scan_en``.

Test
----

Scan is full and muxed-D, as in System-on-Chip Test Architectures, section
2.2.1.1. Every flip-flop becomes an SDFH scan flip-flop after the floorplan,
and the chains are stitched by location after the first global placement:
16 chains on ``clk`` of at most about 1,000 flip-flops and one on
``ring_clk``. Chains never mix clocks and never end on a synchronizer's first
stage. SRAM chip enables are forced low while ``scan_en`` is 1. ``scan_en``
gets its own buffer tree.

The sign-off command's mutants check, in its default draw, leaves two
survivors, which are not killed by any test:

* ``ack_wait_low`` of the ring node held at 0 is equivalent at the clocks of
  the port table. It changes the node's refusal only in the one ring cycle
  after the synchronized acknowledge falls. With the last byte of a packet
  taken at ring edge R0, the request rises at R1, the core acknowledges
  within four ``clk`` edges, the request falls at R4, the acknowledge falls
  before R5 and reads low after R6. The next packet's last byte cannot come
  before R11, since a packet is 11 bytes. In a core reset the cycle lies
  inside the reset window, where the node refuses anyway, and a ring reset
  clears the register. The two differ only with ``clk`` slower than about
  2.7 ns. The ``config`` run checks the rule that follows, that packets sent
  back to back are all served, 11 ring cycles apart.
* The table write's bank register loaded in every cycle, not only with a
  table write, differs only while a write waits for a cycle without a rate
  read of its bank. That wait lasts at most four cycles, and the bank field
  changes only with the next command, which comes at least 11 ring cycles
  later at the clocks of the port table.

Draws with other seeds (``--seed``) pick other mutants. Their survivors,
and the tests that now catch most of them, are in run mutants-review. The
survivors that remain there are equivalent, or equivalent under a
condition of the specification, with the argument given in that record, or
change only cycle timing that the specification does not fix. Such draws
can miss the 85% bar, because the command counts only the equivalences
that it proves itself.

Sign-off set-up
---------------

The level is ``pce``, configured in ``signoff/pce.toml``, which includes the
locked limits. The corners are the kit's SS, TT and FF. The grade script
(``scripts/grade.tcl``) runs at build time and writes the derates, the
transition limits and the clock trunk layer rule from the installed kit. At
the slow corner, late data-path cells carry 11% (5% OCV and 6% ageing), late
clock-path cells 8%, early cells 5% and nets 5% both ways. At the fast corner
5% alone applies, since hold is judged on fresh silicon. The SRAMs have only a
typical view, so they carry 10% late and early, plus the 6% grade on their
read arc at the slow corner. Transition limits are 60 ps on data nets and
40 ps on clock nets, never looser than the kit's.
