Release 1.0
===========

The release was built and signed off from a clean clone of commit 7047981
with an empty build folder (``make signoff THREADS=8``, 51 minutes). Later
commits change only documents, run records and ``signoff/pending``. The
top's ``final.def`` of this run is byte for byte the one of the working
build at commit 5f2c710 (run top-route-3), so the two runs read the same
layout. The ``--release`` runs of both levels ran in the same clone on the
same build, the slice's beside the make run's own slice sign-off and the
top's beside its top sign-off, each with its own output folder.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN brail_ifu (not signed off): 24 passed; open: routing, ir, drc, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
   idle             2.637 mW,   5.4% of full load (limit 15%)
   partial_load    14.087 mW,  28.8% of full load (limit 40%)
   SLVT check passed
   Checks passed
   RESULT mode func corner SS setup -37.8 ps (TNS -370.9) hold 16.0 ps (TNS 0.0)
   RESULT mode func corner FF setup 236.3 ps (TNS 0.0) hold 4.0 ps (TNS 0.0)
   RESULT registers 35679 insertion 637.6 ps (limit 600) skew 186.5 ps (limit 100)
   Sign-off failed: flat-timing clock-report
   make signoff exit 2

The project's checks (all 34 scan chains shift, four-state reset, power
ratios with both levels' sign-off parasitics, clock gating, idle SRAM
enables, SLVT share) passed. Flat timing missed setup in func and capture at
SS, and the flat clock report missed both limits, because the chains ahead of
the slices' clock pins, tuned on global routes, bring the slices' registers
later on the extracted layout (523 to 638 ps) than the top's (451 to 533 ps).
The lock check is not applicable in a clone without the shared lock; it
passes in the working checkout.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL brail_ifu (not signed off): 24 passed; failed: routing, ir, drc, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars admit nothing open, so the top's five open items fail
there. They are the same items as in the make run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ifu_slice
     - brail_ifu
   * - setup slack at SS, func
     - +38.2 ps
     - +23.7 ps (flat: -37.8 ps)
   * - hold slack at FF
     - +9.8 ps
     - +4.2 ps (flat: +4.0 ps)
   * - static drop
     - 0.22%
     - 2.52% VDD, 2.75% VSS (limit 2.0%)
   * - slew misses
     - none
     - 231 pins on 22 nets
   * - DRC markers outside the stock rules
     - 0
     - 1
   * - router markers
     - 0
     - 4
   * - clk_core insertion and skew
     - 258 ps, 27.3 ps
     - 451.6 ps and 79.3 ps among the top's registers; flat 637.6 ps and 186.5 ps
   * - idle and partial-load power
     - \-
     - 5.4% and 28.8% of full load
