First routed slice
==================

This is the first run of the slice from its placement to a filled GDS, its
abstract and its timing views (``make final``), on the RTL of commit f3e9b12,
followed by a whole sign-off run of that layout. The flow after placement
builds the tree, repairs setup and hold at SS and FF with 10 ps of hold in
hand, routes globally and repairs again, routes in detail on M1 to M6, runs the
ECO stage, fills the rows and writes the final files.

Fill
----

The fill stage stopped at once:

.. code-block:: text

   fill stage: no filler cell of the LVT flavour was offered

The placement mixes RVT and LVT cells, and a gap beside an LVT cell takes an
LVT filler. The stage now offers ``FILLER`` and ``FILLERxp5`` in both
flavours, and filled every row on the next run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, SS
     - hold, FF
     - notes
   * - clock tree
     - -24.4 ps
     - -47.8 ps
     - -31.2 ps
     - TNS -911 ps before repair
   * - repair
     - +18.9 ps
     - +21.3 ps
     - +10.1 ps
     - hold repaired with 10 ps in hand
   * - global route
     - +29.5 ps
     - +29.7 ps
     - +11.6 ps
     - no overflow
   * - detailed route, extracted
     - +36.9 ps
     - +31.9 ps
     - +11.2 ps
     - no router marker
   * - sign-off
     - +51.1 ps
     - +31.1 ps
     - +10.6 ps
     - every mode, extracted by sign-off

The flow's extracted figures are in ``build/ifu_slice/reports``. Sign-off read
setup 14 ps better than the flow's own extraction and hold at FF 0.6 ps worse,
which the 10 ps in hand covers. On the later build of commit 2cafd83, global
routing started with 2,706 tracks of overflow and ended with none, and its
tightest area, west of the centre at 119% of what detailed routing can fill,
routed clean. The repairs there added 2,139 hold buffers after the tree and
559 after global routing.

Sign-off
--------

Every layout and timing check passed on this layout: placement, grid,
routing (no router violation), DRC (no marker outside the rules that stock
blocks break), LVS by tracing, macros, parasitics, corners, slack, clocks,
electrical, equivalence with the synthesized netlist and with the RTL,
structure and crossings. Sign-off read a clock latency of 281 ps at SS, a skew
of 14 ps, a clock slew of 38.7 ps at TT and a port skew of 8.6 ps.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 225 s
           fail run/test=full_load,seed=1: BENCH FAIL, after: ERROR cycle 5942: issue rate 93.29% is below 98%
   ERROR mutants      0 of 1 items passed, 285 s
   ERROR coverage     1 of 2 items passed, 286 s
   OPEN  gatesim      22 of 24 items passed, 310 s
   OPEN  power        0 of 1 items passed, 362 s
   OPEN  ir           0 of 1 items passed, 362 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ifu_slice: run once with --record, and commit it

The other failures were the pending rows written before the slice was routed,
under which nothing failed any more. Those rows were removed. The function
checks fail on the full-load run's issue rate, on the RTL as on both netlists,
so coverage, mutants, power and static drop could not run. Their rows stay in
``signoff/pending`` until the testbench and the fetch RTL are finished.

ECO round
---------

Timing met on the routed layout, so the ECO stage found nothing to mend and
copied the database. To prove the round, a scratch copy of the stage was run
on the same routed database with 14 ps of hold to keep in hand in place of 10.
It added 634 hold buffers, took the wires off the 1,660 nets whose pins had
changed, and routed them again in eight passes, from 92 router violations to
none. Hold at FF rose from 11.2 to 13.8 ps, and setup at SS from +36.9 to
+45.1 ps.
