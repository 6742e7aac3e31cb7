Release 1.2
===========

Release 1.2 carries the testbench cases that answer the survivors of the
release 1.1 mutation draws, and holds every slice to the 98% issue rate in
the full-load run (run record "Survivors of the release 1.1 mutation
draws"). The RTL, constraints and flow scripts are those of release 1.1. It
was built and signed off from a clean clone of commit 26b7411 with an empty
build folder, at eight threads (``make signoff THREADS=8``, 39 minutes), with
sign-off 1.6d. The ``--release`` runs of both levels then ran side by side in
the same clone on the same build, each with its own output folder, followed
by ``make handoff``. The ``final.def`` of both levels is byte for byte that of
release 1.1, so every layout figure is unchanged.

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
   * - setup slack at SS, func
     - +38.2 ps
     - +20.3 ps (flat: +5.0 ps)
   * - hold slack
     - +9.8 ps at FF
     - +25.8 ps at SS, +12.6 ps at FF (flat: +9.8 ps at FF)
   * - scan shift setup at SS
     - +7.48 ns
     - +7.21 ns
   * - static drop
     - 0.22%
     - 1.47% VDD, 1.58% VSS
   * - pins over a slew limit, DRC and router violations
     - none, 0, 0
     - none, 0, 0
   * - flat clk_core insertion and skew
     - \-
     - 537.0 ps and 73.7 ps at SS, 329.9 ps and 74.0 ps at FF
   * - cells and cell area
     - 16,491 synthesized, 20,925 placed, 3,031.2 um2
     - 13,616 synthesized, 23,766 placed, 3,892.2 um2
   * - power at full load (sign-off's own)
     - 51.8 mW
     - 418.6 mW
   * - issue rate in the full-load run
     - 99.70%, the lowest slice (release 1.1 gave the mean of eight, 99.96%)
     - the same
   * - testbench coverage, lines and branches
     - 99.2% and 99.1% (release 1.1: 98.7% and 98.8%)
     - 99.4% and 99.1% (release 1.1: 99.0% and 98.8%)
   * - mutants caught, general and control
     - 30 of 30 and 20 of 20 (release 1.1: 27 and 16)
     - 28 of 30 and 20 of 20 (release 1.1: 28 and 18)

Every other figure of the release 1.1 record stands, because the layouts
are the same. The top's two surviving mutants change no port (an induction
proof for the issue stage's held count, and the launch gate's mutant acts
only on a register of a slice in reset).

The release runs took 19 minutes side by side. Their bench, coverage and
mutants checks gave the figures of run bench-signoff-1 on the same commit.
