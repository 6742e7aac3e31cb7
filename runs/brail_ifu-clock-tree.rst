Top clock tree: three attempts at a hand trunk
==============================================

The aim was a flat skew of 80 ps or less at SS and FF and an insertion delay
of 560 ps or less at SS, measured across both levels. The builder's own tree
on the last routed top read 559.0 ps and 99.8 ps in the flat clock report, and
it clocked the top's registers 60 to 80 ps after the slices' registers, which
the hold repair then paid for in buffers. Each attempt below was judged on
the clock stage and on global routes, with ``flow/brail_ifu/clock_arrivals.tcl``
(one corner a session: the slices' registers as the pin arrival plus the mean
insertion delay from the slice's view, against every top register). None was
routed in detail. The script of the last attempt stays in the flow as
``flow/brail_ifu/clock_trunk.tcl`` (``make top-cts TOP_CLOCK_TREE=clock_trunk``);
the flow builds the builder's tree by default.

Builder's tree (reference)
--------------------------

On the fixed slice pins and the narrowed spine, the builder's tree placed the
top's registers at 518.7 to 575.5 ps at SS on the placement estimate, and the
slices' registers at 425 to 497 ps. Hold repair at FF found 1,819 endpoints
and added 4,945 buffers before global routing.

Attempt 1: trunk along the spine, feeds at the spine
----------------------------------------------------

A root under the port, a spine buffer at column 2 and pair buffers between
columns 0 and 1 and between columns 3 and 4 drive a tap at every column, each
tap serving the slice above and below the spine. The top's sinks hang on
feeds beside the taps, plain registers and clock gates apart, and chains of
``BUFx2`` ahead of each feed and each gate bring their registers to the
slices' registers, since the builder balances neither against a block's
insertion delay. Gates were moved amid their registers first, because some
stood 90 um from them and their trees took seven levels.

.. code-block:: text

   Clock arrival at slow: slices 442.8 to 466.9 ps (mean a slice, 244.1 ps inside), top 436.6 to 483.1 ps, spread 46.5 ps
   Clock arrival at fast: slices 248.3 to 276.5 ps (mean a slice, 126.4 ps inside), top 247.3 to 304.9 ps, spread 57.7 ps

That was on the placement estimate. On global routes the same tree read 155.0
ps of spread at SS (top 449.6 to 604.6 ps) and 141.4 ps at FF: the clock wires
into the crowded north strip took detours that the estimate did not see. The
global route stage then added 6,287 hold buffers on top of 2,567, and the
detailed route still had 8,499 violations at its sixth pass, so it was
stopped.

Attempt 2: risers to the strips, chains tuned on global routes
--------------------------------------------------------------

Each stretch of the strips got a feed buffer of its own, fed over the slices
from a riser in the spine, the chains were tuned in rounds on global routes,
and gates that came late with no chain were fed from their riser. With the
register block in the north strip its gated groups came 150 to 200 ps behind
the slices on global routes (up to 700 ps), so it was moved into the inner
strip beside the port.

.. code-block:: text

   Clock arrival at fast: slices 289.3 to 327.8 ps (mean a slice, 126.4 ps inside), top 280.1 to 343.7 ps, spread 63.6 ps
   Clock arrival at slow: slices 507.4 to 555.4 ps (mean a slice, 244.1 ps inside), top 466.6 to 548.7 ps, spread 88.9 ps

Hold repair on global routes added 3,157 buffers, and setup fell to -81.2 ps
on release ports whose hold buffers lie ahead of slice 3. Global routing then
ended with 207 tracks of overflow where the spine, the column east of S7 and
the inner strip meet (x 300 to 360 um), most of it repair buffers of the fill
bus and the register block's cells, and the stage stopped.

Attempt 3: register block in the inner strip's east part
--------------------------------------------------------

To clear that junction the register block got a fence of its own east of the
hub. The trunk then came 40 ps later, the slices' registers spread from 573.7
to 644.6 ps, the hub's beat gate came 78.7 ps late and two of the register
block's counter gates 74 to 88 ps late. Setup repair added 3,400 buffers and
hold repair 469, and still left 875 slice-output endpoints and 277
top-register endpoints missing hold, with setup at -220.6 ps; global routing
stopped on congestion again.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - tree
     - spread at SS
     - spread at FF
     - latest at SS
     - hold buffers
     - global route
   * - builder's (placement estimate)
     - 150 ps
     - not measured
     - 575.5 ps
     - 4,945 before global routing
     - passed
   * - attempt 1 (global routes)
     - 155.0 ps
     - 141.4 ps
     - 604.6 ps
     - 2,567 and 6,287
     - 461 tracks over, stopped in detailed route
   * - attempt 2 (global routes)
     - 88.9 ps
     - 63.6 ps
     - 555.4 ps
     - 3,157
     - 207 tracks over
   * - attempt 3 (global routes)
     - 218.5 ps
     - not measured
     - 644.6 ps
     - 469, with misses left

     - stopped

The flow went back to the builder's tree, with the project's other changes
kept: the slices derated like the top's cells, repair on global routes, and
clock wires estimated as M5. The aim of 80 ps and 560 ps stays open in
``signoff/pending`` with attempt 2 as the best figure. What limits it is the
register block: 3,300 registers whose gated groups spread along a strip 12 um
tall, or crowd the junction when moved beside the port, and a slice insertion
of 244 ps at SS that every top register has to wait for. A hand trunk needs
the register block reshaped first (a wider strip or its counters split per
slice row), which changes the floorplan that the channel limit fixes.
