Release 1.0
===========

Release 1.0 was built and signed off from a clean clone of commit 0df7288
with an empty build folder, at eight threads (``make signoff THREADS=8``,
48 minutes). The ``--release`` runs of both levels then ran side by side in
the same clone on the same build, each with its own output folder, followed
by ``make handoff``. The top's ``final.def`` of this run is byte for byte the
one of the working build of top-route-17, which top-signoff-18 signed off
whole.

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
     idle             2.476 mW,   5.1% of full load (limit 15%)
     partial_load    13.945 mW,  28.6% of full load (limit 40%)
   Power check passed
     flat (8 slices and top)  190909 cells (L 6275, R 184634), SLVT 0.0%
   SLVT check passed
   RESULT mode func corner SS setup 15.4 ps (TNS 0.0) hold 27.1 ps (TNS 0.0)
   RESULT mode func corner FF setup 255.3 ps (TNS 0.0) hold 0.7 ps (TNS 0.0)
   RESULT mode shift corner SS setup 7186.0 ps (TNS 0.0) hold 27.1 ps (TNS 0.0)
   RESULT mode shift corner FF setup 7505.4 ps (TNS 0.0) hold 0.7 ps (TNS 0.0)
   RESULT mode capture corner SS setup 15.4 ps (TNS 0.0) hold 27.1 ps (TNS 0.0)
   RESULT mode capture corner FF setup 255.3 ps (TNS 0.0) hold 0.7 ps (TNS 0.0)
   RESULT registers 35679 insertion 537.7 ps (limit 600) skew 83.9 ps (limit 100)
   Sign-off targets ran; only SIGNOFF PASS is signed off:
     ifu_slice: SIGNOFF PASS
     brail_ifu: SIGNOFF PASS

The lock check is not applicable in a clone without the locked limits beside
it. It passes in the working checkout (top-signoff-18 ran it). The power
check reads the standard cells of both levels with both levels' sign-off
parasitics, and leaves the SRAMs out (240.9 mW at full load on typical-only
models). At idle none of the 128 SRAM enable pins toggles.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brail_ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels pass the release bars, which admit nothing open. ``make
handoff`` then wrote the 26 hand-off files into ``build/handoff`` in under a
minute from the same build. The top's views give clk_core insertion of 426.4,
323.4 and 265.1 ps to its own registers at SS, TT and FF, and 438.6, 318.5
and 251.6 ps to the slices' registers.

An earlier cut of the release at commit bc78741 (top-route-15) gave SIGNOFF
PASS for the slice and SIGNOFF OPEN for the top in its ``make signoff`` run,
with 12 pins over the slew limit and the top's record open, and SIGNOFF FAIL
for the top in its ``--release`` run on those two items. Commits 9602889 to
0df7288 closed both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ifu_slice
     - brail_ifu
   * - setup slack at SS, func
     - +38.2 ps
     - +31.6 ps (flat: +15.4 ps)
   * - hold slack, worst corner
     - +9.8 ps
     - +9.9 ps at SS, +11.2 ps at FF (flat: +0.7 ps at FF)
   * - scan shift setup at SS
     - +7.48 ns
     - +7.21 ns
   * - static drop
     - 0.22%
     - 1.47% VDD, 1.58% VSS
   * - pins over a slew limit
     - none
     - none
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - clk_core insertion and skew
     - 257.7 ps, 27.3 ps
     - 450.8 ps and 70.3 ps among the top's registers; flat 537.7 ps and
       83.9 ps
   * - port register skew at SS (clk_core)
     - \-
     - 24.5 ps (at most 55.6 ps)
   * - cells and cell area
     - 16,491 synthesized, 20,925 placed, 3,031.2 um2
     - 13,616 synthesized, 23,509 placed, 3,866.3 um2
   * - outline
     - 8,972.5 um2
     - 115,453 um2
   * - power at full load (sign-off's own)
     - 51.8 mW
     - 418.5 mW, 414.2 mW of it in the slices
   * - testbench coverage, lines and branches
     - 98.7% and 98.8%
     - 99.0% and 98.8%
   * - mutants caught, general and control
     - 90.0% and 80.0%
     - 93.3% and 90.0%

Later commits
-------------

The commits after 0df7288 add hazard cases for the protocol models' findings
MF-2 to MF-5 to the testbench's ``redirect`` run and change documents only.
They change no RTL, constraint or flow script, so the layouts and their
sign-off figures stand. The testbench checks were run again on them, as the
next section records.

Testbench after the release
---------------------------

The cases first stood as a thirteenth run, ``hazards`` (commit 9adf8e6). The
sign-off command's testbench groups passed with it on both levels (``--only
bench,coverage,mutants,gatesim``, bench 16 of 16 items on the slice and 17
of 17 on the top, gatesim 26 of 26 on each), but CI's early sign-off then
failed the design check, which allows at most 12 runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/runs: 13 runs (at most 12)

The cases therefore run at the end of the ``redirect`` run, after its own
cases, and the run list is back to twelve. The checks below were run again
on that form. Coverage and the mutation figures are the release run's
(slice 98.7% of lines, 98.8% of branches, 27 of 30 general and 16 of 20
control mutants; top 99.0%, 98.8%, 28 of 30 and 18 of 20). The whole
sign-off was not run again on these commits.

.. code-block:: text

   ifu_slice  PASS design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
   brail_ifu  PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24

A scratch probe outside the repository, which prints the loader's stages
from inside the slice, showed on the combined run that each case still meets
its window: the second redirect meets a live hit of the warp in the read
stage, a miss merges with its entry in the last-beat cycle (offset 10) and
the cycle after (offset 11), the selection is skipped in a last-beat cycle
(offset 12), and the redirected warp parks on the full queue. Nothing at the
ports shows this, so a change of pipeline delays could move a case out of
its window without a failure.
