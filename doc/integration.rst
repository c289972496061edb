Integration notes
=================

This note lists what the chip top must provide around ``pce`` and what it
can rely on. Port formats and behaviour are in the interface specification.

Clocks
------

``clk`` runs at 1.45 GHz (0.689 ns) and enters at the south edge. The block's
port budgets count from the mean clock arrival at its port registers, so the
top balances its own launch and capture flip-flops against that arrival, not
against the pin. ``ring_clk`` runs at 125 MHz and is asynchronous to
``clk``. In scan shift both clocks run at 100 MHz.

While a ring command is in flight, ``clk`` must keep running at 760 MHz or
faster, or the command can come back refused and still be applied (interface
specification, Configuration ring). ``ring_clk`` may stop while no command is
in flight, because the luma, source, prediction and verdict traffic does not
need it.

Resets
------

``rst_n`` is the encode pipe's core reset. The luma stage, the chroma source
sender and the chroma predictor must be reset by the same signal, because
after a core reset the engine expects no outstanding prediction and both
streams to restart at a superblock boundary. ``ring_rst_n`` resets the ring
node alone. Both are asynchronous and active low at the pins, and each must
stay low for at least four ``ring_clk`` periods (32 ns).

After a core reset the engine is disabled and its rate tables are invalid.
``luma_ready`` and ``src_tready`` stay low until the ring has loaded a rate
bank, set its valid flag and set ``CONTROL.enable``.

Configuration ring
------------------

The node passes every byte through with a latency of 16 ``ring_clk``
cycles. Packets addressed with a hop count of 0 are executed here. Refused
commands come back with the refused flag set and must be retried, for
example after reading ``STATUS`` to see that the bank is no longer in use.
A refused command was not applied, provided that ``clk`` kept to its minimum
frequency (see Clocks).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - External budget (func)
   * - Luma candidates
     - west
     - 250 ps
   * - Prediction request and return
     - west
     - 300 ps
   * - Chroma source
     - north
     - 330 ps
   * - Verdicts
     - east
     - 370 ps
   * - Configuration ring
     - south
     - 3.2 ns
   * - Scan (shift)
     - south
     - 4.0 ns

Every port is registered inside the block, and every output comes straight
from a flip-flop. Ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with
4 fF in the block's constraints.

Physical
--------

Signals use M1 to M7. Every third M7 track (pitch 0.192 um, the first at
x = 0.016 um from the die origin) is left free for the top level's
frame-buffer bus, which crosses the block north to south. The block's
supplies are its M8 and M9 straps, with the M9 straps as pins. The top level
must feed them so that its own static drop and the block's add up to no more
than 3% of the supply on each rail. Fed at its M9 pins with ideal supplies, the
block's own worst static drop at 204 mW is 5.58 mV (0.80%) on VDD and
3.96 mV (0.57%) on VSS of the 0.7 V supply (run signoff-l11, an estimate,
since the SRAMs' power comes from their Liberty views alone).

Scan
----

The block has 17 scan chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to
15 on ``clk`` and chain 16 on ``ring_clk``. ``scan_en`` shifts, and
``test_mode`` bypasses the reset synchronizers so that the tester controls
both resets directly. The chains invert, because the kit's scan flip-flop has
only an inverted output; the layout's scan report gives each chain's length
and order.

Timing at the top
-----------------

The design is flat, so there is no timing across a hierarchy inside the
block. The block's timing view is written for each corner in a session of its
own, from constraints without the driving cells of the slow library.
