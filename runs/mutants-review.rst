Mutants with other draws (mutants-review)
=========================================

The sign-off command's mutants check draws 30 mutants from all the logic
and 20 from the control logic. Its default draw left two survivors in run
signoff-l7. To see how much that rests on the draw, the check was run
alone with seeds 2, 3 and 4 on the RTL of 0184594 and the bench of
5f13dc3, with ``signoff run signoff/pce.toml -D build=build/l7 -j 4 --only
mutants --seed N --out build/signoff/mut-sN``.

=======  ========================  ============================
Draw     All logic (bar 85%)       Result
=======  ========================  ============================
default  29 of 30                  PASS (run signoff-l7)
seed 2   23 of 30, 76.7%           FAIL, 7 survivors, 2 in control
seed 3   27 of 30                  PASS, 3 survivors, 2 in control
seed 4   22 of 30, 73.3%           FAIL, 8 survivors, 3 in control
=======  ========================  ============================

Each survivor was emulated in a copy of the RTL, confirmed to pass all 12
runs, and then either given a test or argued equivalent. The arguments
come from reading the RTL and were checked with simulation probes; none
was proved with the equivalence checker.

Design faults found
-------------------

Two faults of the design came up on the way, both under inputs that the
interface specification allows. Each now has a run that fails without its
fix.

* A left-edge block of a node that was loaded before its superblock's first
  job was costed with left neighbours, and the first-column correction
  costed it again. When the correction came while the first costing's last
  results were still in the lanes, those results reached the node store
  after the new costing had started, and the area took them. The
  ``narrow_frame`` run failed on seeds 2, 6, 12 and 14 (area 22 of
  superblock 11, for example mode 1 against 11 on seed 2), and with H_PRED
  made to win every area it fails on every seed. Fixed in 6fcdba5.
* A node verdict was lost when two nodes ended in consecutive cycles
  against a node queue that held 15, because the comparator delivers its
  verdict a cycle after taking the end event. The ``backpressure`` run,
  with a verdict port that is ready in 2% of cycles, failed at node level 1
  at 6,6. Fixed in 4dc40d7.

Two rules were missing from the interface specification and are now
given there: a command that the core applied up to about 30 ``clk`` cycles
before a core reset can come back refused (a probe saw it for 32 of 108
table writes), and the first superblock after a core reset must lie in the
frame's first column (a probe that broke this gave 35 wrong verdicts).

Survivors
---------

================  ====================================================  ===================================
Survivor          Change                                                Verdict
================  ====================================================  ===================================
seed 2, #4        ring node: pending flag set outside addressed cycles  equivalent: read only as an addressed header leaves, when both hold 1
seed 2, #7        source store: edge row index bit 1 inverted           equivalent: writes and reads see the same row swap
seed 2, #12       predictor port: upper half cleared for two blocks     equivalent: the upper half of a one-block area is never summed
seed 2, #14       source macro 5: hold input of the capture inverted    equivalent: the capture is read only in the cycle after a read, and after a reset only with the first superblock in column 0
seed 2, #15       rate tables: bank 1 read with every read              equivalent at the port table's clocks: a write waits at most 4 cycles, and differs only under a core reset that then refuses the command
seed 2, #29       reduction: a kind register not cleared in reset       caught by ``core_reset`` (reset swept over an inter costing)
seed 2, #31       predictor: D157 blend of one shape taken by others    caught by ``config`` (each intra mode made to win)
seed 2, #107      predictor: edge valid held after reset                equivalent: feeds only its clock gate and an RTL assertion
seed 2, #109      pending store: pipe flags not reset                   equivalent: a reset lasts far longer than the 4-cycle pipe
seed 3, #2        scheduler: left-edge test of the first-column fix     equivalent: the extra blocks are never costed at the fix
seed 3, #12       rate tables: both copies of the bank compare          as seed 2, #15
seed 3, #23       intake: last-unit flag reset to 1                     equivalent: the one load it spoils is discarded
seed 3, #100      reduction: CfL minimum written every window           equivalent: each minimum is rewritten before it is read
seed 3, #105      pending store: result valid held at 1                 cycle timing only: the slot count wraps and holds ``luma_ready`` low
seed 4, #3        source store: gap counter bit 8 held at 0             equivalent: the counter never exceeds 2
seed 4, #7        predictor: SMOOTH_H term bit 2 held at 1              caught by ``config`` (SMOOTH_PRED over noisy chroma)
seed 4, #13       CfL builder: upper AC half always formed              equivalent: never selected for a one-block area
seed 4, #19       node store write bit 89 held at 0                     equivalent: an intra sum stays below 2^17
seed 4, #27       source store: release always started in reset         caught by ``narrow_frame`` (a row walked with its source held)
seed 4, #28       lane 1 clock gate always open                         equivalent: only extra edges on an idle pipeline
seed 4, #29       source store: edge row 2 clocked for row 3            caught by ``narrow_frame`` (left column from the edge register)
seed 4, #30       reduction: DC U sum bit 6 toggles while held          caught by ``backpressure`` (slow verdict port, zero-sign CfL)
seed 4, #91       source macro 2: capture in every cycle                as seed 2, #14
seed 4, #97       scheduler: first-column fix on every node             caught by ``latency`` (row starts with the first area in the second node)
seed 4, #106      intake: two-beat room test inverted                   cycle timing only: one beat every other cycle
================  ====================================================  ===================================

Catching #7 (seed 4) is statistical: its hardest variant first fails in
superblock 17 of the 20 that the ``config`` run steers. Catching #30 is
statistical too, first in superblock 2 of 8 with the default seed; seeds 1
to 8 all catch it.

After the bench and RTL changes
-------------------------------

The same draws on the RTL of 4dc40d7 and the bench of bc2bea2 (``--out
build/signoff/mut3-*``):

=======  ========================  =============================================
Draw     All logic                 Survivors
=======  ========================  =============================================
default  PASS, 29 of 30            all: 8; control: 98, 110
seed 2   FAIL, 25 of 30, 83.3%     all: 4, 7, 12, 14, 15; control: 108, 110
seed 3   PASS                      all: 2, 12, 23; control: 100, 105
seed 4   FAIL, 25 of 30, 83.3%     all: 3, 13, 19, 28, 29; control: 91, 106
=======  ========================  =============================================

Numbers are those of each draw, so the same change can carry another
number. Every survivor left is one of the table above, except three:

* default, control #110: the table write's bank register loaded in every
  cycle. It differs only while a write waits for a cycle without a rate
  read of its bank, at most four cycles, and the bank field changes only
  with the next command, at least 11 ring cycles later. Equivalent at the
  port table's clocks.
* seed 2, control #108 and #110 are seed 2's #107 and #109 above.
* seed 4, #29: the restart condition of the new stale-result logic held at
  1 in the written-row flag. The area then reads its rows from the node
  store rather than from the register that holds the last block's rows,
  which gives the same rows a few cycles later. Cycle timing only.

Seeds 2 and 4 stay under the 85% bar because the command counts only the
equivalences that it proves itself. The default draw, which the sign-off
run uses, passes.

Not run
-------

No equivalence checker run on any survivor, and no four-state simulation
of the emulations. The bench runs were made in the simulator's two-state
build.
