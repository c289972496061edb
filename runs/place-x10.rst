Two placement settings against the utilization miss (place-x10)
================================================================

Utilization after placement is 74.5% in run flow-l9, over the plan's 55 to
68% on the frozen outline. The placement log puts the growth in the timed
global placement: its electrical repair adds 31% to the cell area
("Timing-driven: repair_design delta area +30.06%", then +1.08%), and the
placer's note names buffers and sizes for slew, load and fanout. This run
asks whether either of the two placement settings that bear on that growth
moves the figure.

Runs
----

Both start from flow-l9's synthesized netlist, floorplan, scan flops and
power grid (copied from its build folder), at commit 48ef2f8 with one
setting of ``flow/settings.tcl`` changed in a scratch worktree (not
committed), ``make BUILD=build/x10a THREADS=4 place`` and the same for
x10b, side by side with the sign-off timing run:

* x10a: ``place_area_per_period`` 0.6 in place of 1.2 (the price of speed
  in the timed repairs);
* x10b: ``place_keep_resize`` 0 in place of 1 (the timed placement's
  resizes and buffers are not kept).

.. image:: img/place-x10a.png
   :alt: placed layout of run x10a
   :width: 600

Results
-------

======================  ======================  ===================  ====================
Figure                  flow-l9 (1.2, kept)     x10a (0.6, kept)     x10b (1.2, not kept)
======================  ======================  ===================  ====================
Setup WNS at SS         -22.4 ps                -16.5 ps             -85.1 ps
Setup TNS at SS         -0.79 ns                -0.34 ns             -5.79 ns
Hold WNS                +18.2 ps                +18.7 ps             +15.5 ps
Utilization             74.5%                   74.3%                73.0%
Cells                                           273,917              258,895
======================  ======================  ===================  ====================

In x10a the timed placement still added 31.41% of area. Against the 156,961
synthesized cells, its placed netlist holds 92,351 inverters (38,554 in the
netlist) and 53,583 buffers (none); 104,814 of them carry the repair's
``rebuffer`` names, 820 the slew repair's and 693 are port buffers.

Conclusion
----------

Neither setting brings utilization near 68%: the price of speed leaves the
area where it is (the slack moves by 6 ps), and dropping the kept repairs saves 1.5 points for
63 ps of slack. The added area is the electrical repair of the synthesized
netlist's fan-outs under the 60 ps transition limit, so the miss follows
from the netlist's size (twice the plan's) on the frozen outline, not from
these settings. The flow is unchanged, and the miss stays listed as
``floorplan_utilization``.
