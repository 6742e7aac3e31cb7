Release 1.1
===========

Release 1.1 carries the skew ECO of top-route-19 (run record "Top clock skew
and flat port hold in the ECO"). It was built and signed off from a clean
clone of commit c951dd0 with an empty build folder, at eight threads (``make
signoff THREADS=8``, 51 minutes), with sign-off 1.6d. The ``--release`` runs
of both levels then ran side by side in the same clone on the same build,
each with its own output folder, followed by ``make handoff``. The top's
``final.def`` of this run is byte for byte the one of the working build of
top-route-19. The slice is unchanged from release 1.0.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brail_ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Scan shift check passed: 4 of 4 chains shift
   Scan shift check passed: 34 of 34 chains shift
   Four-state reset check of ifu_slice passed
   Four-state reset check of brail_ifu passed
     slice        3942 flops,   3937 behind a clock gate (99.9%); 5 from port
     top's own    5223 flops,   5034 behind a clock gate (96.4%); 189 from port
     flat        36759 flops,  36530 behind a clock gate (99.4%); 229 from port
     idle             2.515 mW,   5.1% of full load (limit 15%)
     partial_load    13.987 mW,  28.6% of full load (limit 40%)
   Power check passed
     flat (8 slices and top)  191166 cells (L 6269, R 184897), SLVT 0.0%
   SLVT check passed
   RESULT mode func corner SS setup 5.0 ps (TNS 0.0) hold 27.4 ps (TNS 0.0)
   RESULT mode func corner FF setup 255.7 ps (TNS 0.0) hold 9.8 ps (TNS 0.0)
   RESULT mode shift corner SS setup 7181.2 ps (TNS 0.0) hold 27.4 ps (TNS 0.0)
   RESULT mode shift corner FF setup 7505.2 ps (TNS 0.0) hold 9.8 ps (TNS 0.0)
   RESULT mode capture corner SS setup 5.0 ps (TNS 0.0) hold 27.4 ps (TNS 0.0)
   RESULT mode capture corner FF setup 255.7 ps (TNS 0.0) hold 9.8 ps (TNS 0.0)
   RESULT SS registers 35679 insertion 537.0 ps (limit 600) skew 73.7 ps (limit 100, aim 80 met)
   RESULT FF registers 35679 insertion 329.9 ps (limit 600) skew 74.0 ps (limit 100, aim 80 met)
   Sign-off targets ran; only SIGNOFF PASS is signed off:
     ifu_slice: SIGNOFF PASS
     brail_ifu: SIGNOFF PASS

The lock check is not applicable in a clone without the locked limits beside
it; ``signoff lock`` passes in the working checkout. The power check reads
the standard cells of both levels with both levels' sign-off parasitics
(48.871 mW at full load) and leaves the SRAMs out (240.9 mW at full load on
typical-only models). At idle none of the 128 SRAM enable pins toggles.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brail_ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Hand-off views in build/handoff: 26 files

Both levels pass the release bars, which admit nothing open. ``make
handoff`` then wrote the 26 hand-off files into ``build/handoff`` in under a
minute from the same build. The top's views give clk_core insertion of 426.8,
323.7 and 265.3 ps to its own registers at SS, TT and FF, and 438.6, 318.5
and 251.6 ps to the slices' registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ifu_slice
     - brail_ifu
     - brail_ifu, release 1.0
   * - setup slack at SS, func
     - +38.2 ps
     - +20.3 ps (flat: +5.0 ps)
     - +31.6 ps (flat: +15.4 ps)
   * - hold slack
     - +9.8 ps at FF
     - +25.8 ps at SS, +12.6 ps at FF (flat: +9.8 ps at FF)
     - +9.9 ps at SS, +11.2 ps at FF (flat: +0.7 ps)
   * - scan shift setup at SS
     - +7.48 ns
     - +7.21 ns
     - +7.21 ns
   * - static drop
     - 0.22%
     - 1.47% VDD, 1.58% VSS
     - the same
   * - pins over a slew limit, DRC and router violations
     - none, 0, 0
     - none, 0, 0
     - the same
   * - clk_core among the level's own registers
     - 257.7 ps, skew 27.3 ps
     - 451.0 ps, skew 60.3 ps
     - 450.8 ps, skew 70.3 ps
   * - flat clk_core insertion and skew
     - \-
     - 537.0 ps and 73.7 ps at SS, 329.9 ps and 74.0 ps at FF
     - 537.7 ps and 83.9 ps at SS
   * - port register skew at SS (clk_core)
     - 22.7 ps
     - 23.6 ps (at most 55.6 ps)
     - 24.5 ps
   * - cells and cell area
     - 16,491 synthesized, 20,925 placed, 3,031.2 um2
     - 13,616 synthesized, 23,766 placed, 3,892.2 um2
     - 23,509 placed, 3,866.3 um2
   * - outline
     - 8,972.5 um2
     - 115,453 um2
     - the same
   * - power at full load (sign-off's own)
     - 51.8 mW
     - 418.6 mW, 414.2 mW of it in the slices
     - 418.5 mW
   * - testbench coverage, lines and branches
     - 98.7% and 98.8%
     - 99.0% and 98.8%
     - the same
   * - mutants caught, general and control
     - 90.0% and 80.0%
     - 93.3% and 90.0%
     - the same

The top's flat setup margin is now the thinnest timing figure, 5.0 ps, on
``redirect_valid[4]`` into slice 4, which passes two of the ECO's hold
buffers at the port.

Later commits
-------------

The commits after c951dd0 record these runs, and add one hazard case to the
testbench's ``redirect`` run (a tag compare held over a last beat, finding
MF-4) with the monitor's two MF-4 windows. They change no RTL, constraint or
flow script, so the layouts and their sign-off figures stand. The sign-off
command's testbench groups were run again on them in the working checkout,
on the same layouts:

.. code-block:: text

   ifu_slice  PASS design 14 of 14, coverage 3 of 3, bench 15 of 15, mutants 2 of 2, gatesim 24 of 24
   brail_ifu  PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24

The whole sign-off was not run again on these commits.
