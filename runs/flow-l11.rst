Layout with the clock slew bound (flow-l11)
============================================

The RTL is that of run flow-l10 (9de0949). The clock tree stage of aa999c4
bounds every clock net's estimated slew at 34 ps, 15% under the
requirements' 40 ps clock transition, by giving a net above it the next
larger buffer as its driver.

.. image:: img/flow-l11.png
   :alt: final layout of run flow-l11
   :width: 600

The miss on flow-l10
--------------------

The final design of flow-l10 had eight clock pins above 40 ps at SS in the
flow's own electrical report, all on two trunk nets that had taken SRAM
clock feeders after the tree was balanced. Each feeder is a BUFx12f, whose
input loads its tap by 2.3 fF:

* ``clknet_11_1_0_clk``, driven by a BUFx4, feeds three tree buffers and
  the feeders of two SRAMs: 48.1 ps estimated at the tree stage, 47.7 ps
  routed.
* ``clknet_11_6_0_clk``, driven by a BUFx8, feeds four tree buffers and
  the feeders of three SRAMs: 40.6 ps estimated, 40.4 ps routed.

The tree stage had let both nets out; neither the routed repair nor the ECO
changes clock nets. Estimated and routed slews of the trunk nets agreed
within 1.5 ps on that layout, and 27 more clock nets lay between 34 and
38 ps when estimated, so a bound under the limit at the tree stage holds
after routing.

Run
---

``make BUILD=build/l11 THREADS=4 gds`` from a clean worktree of aa999c4,
on copies of flow-l10's synthesis, floorplan, scan, power grid and
placement (``-o`` on those stages' outputs, since their inputs have not
changed; the CI trial below rebuilt them from synthesis and came to the
same final design), in about 25 minutes.

The tree stage resized 35 drivers: 32 when the SRAMs were hung, in two
passes (``clknet_11_1_0_clk`` went from BUFx4 to BUFx5 to BUFx6f, and
``clknet_11_6_0_clk`` from BUFx8 to BUFx10 to BUFx12), and 3 after the
stage's timing repair:

.. code-block:: text

   cts: clock net clknet_11_1_0_clk                 48.1 ps, driver clkbuf_11_1_0_clk from BUFx4_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL
   cts: clock net clknet_11_6_0_clk                 40.6 ps, driver clkbuf_11_6_0_clk from BUFx8_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL
   ...
   cts: clock net clknet_11_1_0_clk                 40.7 ps, driver clkbuf_11_1_0_clk from BUFx5_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
   cts: clock net clknet_11_6_0_clk                 34.7 ps, driver clkbuf_11_6_0_clk from BUFx10_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL
   cts: every clock net at or below 34 ps, after 2 resizing passes
   ...
   cts: every clock net at or below 34 ps, after 1 resizing passes

====================================  ======================  ======================
Step                                  flow-l10 (73c0e7d)      flow-l11 (aa999c4)
====================================  ======================  ======================
Placed setup at SS                    -16.4 ps, TNS -0.32 ns  the same placement
Setup and hold after the tree stage   +4.7 ps, +5.1 ps        +0.7 ps, +2.4 ps
Setup at global route                 -0.7 ps, TNS -1.0 ps    -13.8 ps, TNS -34.1 ps
Repaired on global routes             +6.9 ps, +6.0 ps        +8.5 ps, +6.1 ps
Setup and hold, routed, extracted     +5.2 ps, +6.4 ps        +6.0 ps, +4.7 ps
After the ECO                         +1.0 ps, +7.2 ps        +6.1 ps, +7.9 ps
Markers of OpenROAD's route checker   312 on 166 nets         367 on 199 nets
Final setup and hold at SS            +1.0 ps, +7.2 ps        +6.1 ps, +7.9 ps
Final cells without fill              288,271                 287,232
Final utilization                     77.4%                   77.1%
====================================  ======================  ======================

Global routing ended with 70 tracks of overflow on 70 gcell edges, and
detailed routing with no violation. The ECO buffered 566 nets for the 15%
slew and load margin and added 2,168 hold buffers; the nets of the route
checker's markers were routed again.

Clock transition
----------------

The flow's electrical report of the final design lists no pin: no slew,
load or fanout violation, clock or data. ``scripts/clock_slews.tcl`` reads
the slew at SS, in the functional mode, on every pin of the 1,692 clock
nets (36,472 pins), either on the flow's extraction of a final design or,
in OpenROAD, on the extraction and effective constraints of a sign-off
run's timing of the functional mode at SS. On the pins of flow-l10's
report:

.. code-block:: text

   pin                        flow-l10, flow    flow-l11, flow    flow-l11, sign-off
   macro_clock_feed_13/A      47.73 ps          33.55 ps          33.77 ps
   macro_clock_feed_12/A      47.68 ps          33.49 ps          33.70 ps
   clkbuf_12_5__f_clk/A       47.65 ps          33.44 ps          33.65 ps
   clkbuf_12_6__f_clk/A       46.93 ps          32.32 ps          32.53 ps
   clkbuf_12_7__f_clk/A       46.64 ps          31.75 ps (BUFx10) 31.92 ps
   clkbuf_11_1_0_clk/Y        46.44 ps (BUFx4)  31.51 ps (BUFx6f) 31.66 ps
   macro_clock_feed_9/A       40.38 ps          32.21 ps          33.00 ps
   clkbuf_12_22__f_clk/A      40.25 ps          32.05 ps          32.84 ps

Over all clock pins:

.. code-block:: text

                              worst                                   > 34 ps  > 36 ps  > 38 ps  > 40 ps
   flow-l10, flow             47.73 ps  macro_clock_feed_13/A         133      36       17       8
   flow-l11, flow             35.63 ps  clkbuf_leaf_120_clk/A          14       0        0       0
   flow-l11, sign-off         36.14 ps  clkbuf_leaf_120_clk/A          21       1        0       0

The sign-off figures are those of run signoff-l11's timing (``--out
build/so-l11-timing``). The sign-off STA's own table of register clock
pins (``sta.tsv`` at func SS) gives 34.2 ps at worst, at
``u_cfl_builder.ac_data[98]$_DFF_P_/CLK``; its slew report lists the pin
of least slack only, a data pin. The worst pin, at the input of a leaf
buffer on ``clknet_12_17__f_clk``, was at most 34 ps by the tree stage's
last estimate.

The resized drivers make their subtrees earlier, which widens the spread
of the clock at the flops: at SS on wires estimated from placement, ``clk``
reaches 20,887 free flops with 27.0 ps of skew (flow-l10: 13.9 ps) and
11,834 gated flops with 13.5 ps (10.2 ps), at a mean insertion of 374 ps
(376 ps); ``ring_clk`` has 1.8 ps of skew at 242 ps. The SRAMs' clocks
land 13 to 52 ps ahead of their launching flops, as on flow-l10 (8 to
57 ps).

Own checks on the final layout
------------------------------

``make BUILD=build/l11`` with ``equiv-final checks checks-bad``, with the
same ``-o`` options. Every planted fault failed as it must.

.. code-block:: text

   equivalence: build/l11/final/pce.v is equal to the RTL (56.9 s)
   check_trunk: clk: 203 trunk nets, 580 leaf nets
   check_trunk: 0 violations, 0 unparsed statements
   slvt_share: SLVT share 18.35% (limit 25%)
   scan: PASS all 17 chains
   reset_x: PASS

CI trial
--------

``.ci/run`` in a clean clone of a0d5a57 (the flow of aa999c4 and this
record), with an empty environment and a HOME that does not exist, beside
the sign-off runs: every step passed, in about 23 minutes at 4 threads.
Its final DEF, netlist and SPEF are byte for byte those of ``build/l11``,
so the final layout is what ``make`` builds from the committed files, from
synthesis on.

.. code-block:: text

   ci: final passed
   ci: check-floorplan-bad passed
   ci: checks passed
   ci: checks-bad passed
   ci: early passed
   ci: equiv-final passed
   ci: function passed
   ci: every step passed
