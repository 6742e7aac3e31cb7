Top rebuilt on the fixed slice
==============================

The top was rebuilt from its floorplan on the slice of slice-signoff-4, with
the fixed slice pins, the 44-row spine and the M7 straps at 24 a slice pitch
(``make top-gds``). The first rebuilds hit the failure of the last session
again: thousands of hold buffers and a router that did not close. This record
follows the hold misses by kind of path (the repair stage's report, at FF) and
the router's violations through the runs that decided something. The clock
tree attempts of the same rebuilds are in ``brail_ifu-clock-tree.rst``.

Derate and slice clocks
-----------------------

With the top's extra 10% derate on the slices gone, the builder's tree still
clocked the slices' registers 60 to 80 ps ahead of the top's. On global routes
that showed as 1,268 hold misses on slice outputs (worst -84.5 ps), besides
346 on input ports and 396 between top registers, and the hold repair added
5,690 buffers there and 5,914 more on the routes stage. A chain of ``BUFx2``
ahead of each slice's clock pin, tuned on global routes to the top registers'
mean, then left 171 slice-output misses (worst -14.9 ps).

.. code-block:: text

   Hold misses on global routes, slice_output: 1268, worst -84.5 ps     (builder's tree)
   Hold misses on global routes, slice_output: 171, worst -14.9 ps      (with the slice chains)

Where the hold repair runs
--------------------------

Global routes read the clock wires up to 120 ps longer than both the
placement estimate and the extraction, so a hold repair on them mended misses
that the extracted layout does not have. The repair stage now mends hold on
the placement estimate and only reports the global routes' misses, the
routes stage repairs setup alone, and the ECO on the extracted layout mends
the hold that remains.

The register block's crowd
--------------------------

With 3,272 hold buffers the router still left 5,268 violations, all on M2 and
M4 in the north strip between x 100 and 250 um, where the register block's
3,300 registers had gathered at the placer's density of 0.6. Moving the block
into the inner strip beside the port, whole or in its east part, overflowed
global routing where the spine, the column and the inner strip meet (207
tracks, then 4.2% of the die over capacity), because every horizontal wire to
the west slices already passes the 11.88 um spine there. At a density of 0.45
with a site of padding on each side of every top cell, the block spread along
the strip and the router closed with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - router violations
     - setup at SS
   * - builder's tree, repair on global routes
     - 5,690 and 5,914
     - stopped
     - -78.6 ps on the routes
   * - slice chains, repair on global routes
     - 5,673 and 1,141
     - 7,312
     - -91.6 ps on the routes
   * - slice chains, repair on the placement estimate
     - 3,272
     - 5,268, then 5,866 after the ECO
     - -102.3 ps after the ECO
   * - the same at a density of 0.45 with padding
     - 2,346
     - 0
     - +40.5 ps on the extraction before the ECO

The slew repair of the ECO
--------------------------

The ECO's repair of the 22 nets over a slew limit strung 20 buffers on slice
7's ``miss_addr[3]`` on its way to the north request node and took setup from
+40.5 ps to -579.9 ps at SS. The ECO now reports those nets and leaves their
slew to sign-off's electrical check, whose misses stand in
``signoff/pending``. The layout that the sign-off run reads is recorded in
the release record.
