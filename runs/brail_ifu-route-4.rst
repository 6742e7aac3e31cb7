Slice clocks tuned on the placement estimate, and the notch's edge
===================================================================

The flat clock report of release 1.0 read 637.6 ps of insertion and 186.5 ps of
skew, with every slice's registers 523 to 638 ps against the top's 451 to
533 ps. The chains ahead of the slices' clock pins had been tuned on global
routes. This run (``top-route-4``, commit 0614b3f, ``make top-gds`` with eight
threads from the placed top of release 1.0) tunes them on the placement
estimate, routes the top's signals from M2 up, and blocks the free M5 tracks
along the notch's edge. It was signed off whole as ``top-signoff-4``.

Which estimate the chains should follow
---------------------------------------

The routed top of release 1.0 was timed three ways at SS, one session each,
with the same constraints: on the placement estimate and on global routes from
its routes stage, and on the sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - estimate
     - top registers, mean
     - top registers, range
     - slices' clock pins
   * - placement
     - 481.1 ps
     - 467.3 to 505.5 ps
     - 256 to 308 ps
   * - global routes
     - 554.1 ps
     - 491.6 to 665.7 ps
     - 313 to 406 ps
   * - sign-off extraction
     - 485.1 ps
     - 451.1 to 532.7 ps
     - 258 to 329 ps

Global routes read the clock wires 30 to 80 ps long, and the chains tuned on
them aimed every slice at a top that the extraction puts 70 ps earlier. The
placement estimate (clock wires as M5) is within 4 ps of the extraction on
the mean and within 21 ps at every slice pin. The chains are now tuned on it:
they hold 0 to 2 stages (was 1 to 5), and slice 4 lost the stage that sat
200 um from its driver and took 136 ps.

.. code-block:: text

   Top registers: 4079, mean arrival 479.7 ps; slice insertion delay 244.1 ps
   Chain ahead of g_slice\[4\].u_slice: 0 stages, mean arrival 222.4 ps against 235.6 ps
   Chain ahead of g_slice\[7\].u_slice: 2 stages, mean arrival 227.6 ps against 235.6 ps

Notch edge and the M1 marker
----------------------------

Sign-off holds every M5 wire 0.072 um from the notch, the spacing of a wide
shape, and flagged four wire ends 0.064 um short of it where the route stage
had lifted the notch's blockage. A first fix opened the blockage only over
each port pin with 0.1 um to spare, but the pins stand 0.192 um apart, so the
windows merged and four markers stayed (fill_req_addr[13] and [34]). The
route stage now keeps the lift and lays a blockage one track wide and 0.1 um
tall on each of the 3,939 free M5 tracks along the edge. The one V0.M1.AUX.3
marker came from a router wire on M1 over a cell's pin; the router now starts
at M2, as the kit's own flow does. Both checks found nothing on the rebuilt
top.

Clock trim in the ECO, not kept
-------------------------------

With the slices inside the top's range, the flat skew is the top's own
spread, 450.8 ps (the request nodes' gated groups, one gate and no buffer) to
555.7 ps (the register block's counters, a gate and a buffer level). A trim
in the ECO added chain stages ahead of every gate or leaf buffer whose group
came more than 80 ps before the latest top register. Run on a build whose
repair and routes stages carried unfinished slew changes, the latest register
read 582.7 ps, the trim added 361 stages to 232 groups, and setup fell to
-198.1 ps at SS. It was dropped; the trim needs a bound on the stages that it
adds and the slew changes settled first.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - top-route-4
   * - flat insertion delay, SS
     - 637.6 ps
     - 554.3 ps
   * - flat skew, SS
     - 186.5 ps
     - 103.4 ps
   * - flat setup, SS (func, capture)
     - -37.8 ps
     - -3.0 ps
   * - flat hold, FF
     - +4.0 ps
     - +2.7 ps
   * - top sign-off setup, SS
     - +23.7 ps
     - +8.3 ps
   * - top sign-off hold, FF
     - +4.2 ps
     - +2.7 ps
   * - routing markers
     - 4
     - 0
   * - DRC markers outside the stock rules
     - 1
     - 0
   * - slew misses, SS
     - 231 pins
     - 261 pins
   * - hold buffers
     - 2,500
     - 3,181

``top-signoff-4`` passed 24 checks. Routing and DRC failed only because their
pending rows had nothing left under them, and those rows were taken out.
Static drop, slew and the record stay open. The slices now clock earlier
against the top's registers, so the ports' paths into the slices lost the
slack that the late slice clocks had given them, setup repair and the ECO
added more hold buffers on the inputs, and the top's own setup slack fell
from +23.7 to +8.3 ps. The flat setup miss of 3.0 ps is one such path,
redirect_valid[4] into slice 4 through three of the top's hold buffers.

.. code-block:: text

   SIGNOFF FAIL brail_ifu (not signed off): 24 passed; failed: routing, drc; open: ir, electrical, record
   RESULT registers 35679 insertion 554.3 ps (limit 600) skew 103.4 ps (limit 100)
   RESULT mode func corner SS setup -3.0 ps (TNS -3.0) hold 27.4 ps (TNS 0.0)
   RESULT mode func corner FF setup 255.0 ps (TNS 0.0) hold 2.7 ps (TNS 0.0)

Slew, read by cause
-------------------

The over-limit nets of release 1.0 were followed through the stages (the
timer's ``report_check_types -max_slew`` at SS with the test controls' case
analysis lifted, on the placement estimate, global routes and extraction).
None of the changes tried was kept, and the flow's repair scripts are
unchanged.

.. list-table::
   :header-rows: 1

   * - nets
     - cause
     - slew (placement, routes, extracted)
   * - repair buffers on long nets (net30510 and six more)
     - the detailed route leaves the guide: 312 um of wire for a 116 um box
     - 117, 161 and 816 ps on net30510
   * - scan-enable and test_mode trees below the port's own net
     - the flow's repair times them under the case analysis, where they carry no slew
     - 0 with the case held, 98 to 134, 259 to 529, 326 to 409 ps
   * - reset fan-out to the register block's counters
     - loaded by setup repair after the last slew repair
     - 352 to 383 ps already at placement
   * - slice 7's miss_addr[3], SDFHx1 scan flops
     - drivers that cannot be sized (a block pin, a don't-use scan flop)
     - 322 to 407 ps extracted

A slew repair with a 20% margin on the routes stage, on the nets within 20%
of the limit, brought the global routes from 237 pins to 59, but the routed
layout had 72 pins over on 50 nets (setup repair's new chains detoured), hold
-39.4 ps before the ECO, and five router violations, so it was dropped. A
whole ``repair_design`` on global routes added 13,000 buffers over the slices
and was dropped too. A targeted ECO repair (driver sizing first, one buffer
where sizing cannot reach) is written but was not run.
