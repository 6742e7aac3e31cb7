Insertion delay ECO and a clean-clone sign-off
==============================================

``make signoff`` from a clean checkout of commit b29d066 failed on two
targets. The spare check stopped on a missing file, and the flat clock
report read 614.0 ps of ``clk_core`` insertion delay at SS, against the
specification's limit of 600 ps. This record gives the cause of each,
the mends, and the runs that show them. Commit f43fa90 mends the spare
check and commit 563ecf6 the insertion delay.

The spare check
---------------

The top's final layout is an ECO on the routed layout of commit 09379cf
(``TOP_LAYOUT=eco``, the default). A clean build therefore never places
the current netlist, so ``build/brail_ifu/spare_plan.tsv``, which the
placement stage writes, did not exist. A working build had that file from
an earlier placement of the current netlist, but that plan is not the one
by which the routed layout's spares were placed.

The top's final layout now comes with ``final_spare_plan.tsv``. For the
ECO this is copied from the placement of commit 09379cf, and otherwise from
the current placement. The spare check reads that plan and depends on both
final layouts and the plan, so make builds them first. In the clean-clone
run below, the check copied the plan from ``build/eco_base`` and passed
with 20 groups of 240 cells in the top, each region at its planned count.

The insertion delay
-------------------

The tree is that of the layout before the RTL repairs. On the ECO's own
extraction of the routed top (commit b29d066, working build at 4 threads),
the top's registers arrived at 535.8 to 595.5 ps at SS. Most lay between
540 and 570 ps. The slices' registers were estimated at 571.2 to 602.9
ps, from each slice's pin arrival and the spread inside the slice at that
pin's slew. The latest were these:

- six of the launch unit's registers (``to_slice_pc[20..22]`` and
  ``to_slice_warp[0..2]``), at 595.5 ps. Their gate stands in the north
  strip, at (172.6, 209.0) um, and reaches them at (315, 120) um through
  three BUFx8 stages and two BUFx8 leaves. The stages run 70 um east and
  then 84 um down the column east of S7. The flat report read 614.0 ps
  there;
- every slice, behind two or three BUFx2 chain stages in RVT. The chains
  bring each slice's mean register arrival to the top's mean on the
  placement estimate, yet on the routed layout every slice's registers
  came later than the bulk of the top's. Slice 3's pin arrives 9 ps after
  the median pin, with 42.3 ps of slew against about 26 ps at the others.
  The flat report read 610.1 ps at slice 3's registers.

On this layout the flat report read the top's registers about 18.5 ps
later, and the slices' about 7 ps later, than the ECO's extraction.

Earlier attempts (runs spares-probe-37 to 39, record Spare cells) took
whole chain stages off the late slices, at 24 to 40 ps a stage. This moved
the mean register arrival, from which flat timing counts the port budgets,
far enough that ``fill_req_ready`` missed hold at FF by 7.4 ps.

The mend is a step at the start of the timing ECO's first round
(``flow/brail_ifu/eco.tcl``, section "Bring the latest registers under the
insertion delay aim"). Its aim is 572 ps on the ECO's own extraction, so
the flat report may read up to 590.5 ps at the top's registers.

- Each slice whose latest register lies past the aim has its chain stages
  swapped from the RVT BUFx2 to the LVT BUFx2. The two have the same
  outline and pins, so no wire changes. On this layout all eight slices
  qualified (18 stages), and their pins came 13 to 19 ps earlier.
- The top's clock buffers on the paths of registers past the aim are sized
  up to BUFx16f, one level a round from the leaves up, until those
  registers come under the aim. A buffer is sized only where every
  register it clocks arrives within 25 ps of the aim. A first version
  sized every such buffer on the paths at once: four BUFx4 levels of the
  launch unit's gated tree then took 15 of its registers from 564 to
  518 ps. That version ran through the ECO and the final stage on the
  working build and was replaced before any sign-off. The version committed sized 29
  buffers in four rounds (145, 62, 24, 11 and then 0 registers past the
  aim), in the launch unit's gated tree and in the register block's
  counter and hold trees.

What-if timing before the change, on the routed top with the same
extraction and with nothing routed again, gave these figures. Sizing the
launch unit's far branch and one counter branch took the launch unit's
latest register from 595.5 to 574.0 ps and the register block's from 584.2
to 575.5 ps. The LVT chain stages took the slices' pins from 295.5-309.3 to
282.2-293.1 ps, and the ECO's setup at SS from +55.7 to +43.1 ps.

.. code-block:: text

   Slice chain stages swapped to LVT: 18
   Top registers past the aim of 572.0 ps, level 1: 145
   ...
   Top registers past the aim of 572.0 ps, level 5: 0
   Clock buffers sized up: 29
   ECO round 1
   Corner slow: setup 43.6 ps (TNS 0.0), hold 23.2 ps
   Corner fast: setup 272.5 ps (TNS 0.0), hold 14.7 ps
   Flat clock at SS, after the ECO: slices' registers 556.3 to 584.2 ps, top's earliest 535.8 ps, skew 48.4 ps

Runs
----

- ``clock-eco-1``: the working build of commit 563ecf6 at 4 threads. Both
  levels ran ``signoff run --record``, slice first, followed by ``make
  checks flat-timing clock-report``.
- ``clean-build-2``: ``make signoff THREADS=8`` in a clean clone of commit
  563ecf6, with ``build`` linked to an empty folder. It took 80 minutes
  and exited 0. Its final DEFs of both levels have the same MD5 sums as
  those of clock-eco-1, so the two runs signed off the same layouts.

Figures from clean-build-2:

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brail_ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Scan shift check passed: 4 of 4 chains shift
   Scan shift check passed: 34 of 34 chains shift
   Four-state reset check of ifu_slice passed
   Four-state reset check of brail_ifu passed
     idle             2.685 mW,   5.5% of full load (limit 15%)
     partial_load    14.186 mW,  29.0% of full load (limit 40%)
   SLVT check passed
     20 spare groups, 240 spare cells
   Checks passed
   RESULT mode func corner SS setup 36.3 ps (TNS 0.0) hold 34.6 ps (TNS 0.0)
   RESULT mode func corner FF setup 280.4 ps (TNS 0.0) hold 5.5 ps (TNS 0.0)
   RESULT SS registers 35791 insertion 591.4 ps (limit 600) skew 47.8 ps (limit 100, aim 80 met)
   RESULT FF registers 35791 insertion 366.0 ps (limit 600) skew 56.7 ps (limit 100, aim 80 met)
   Sign-off targets ran; only SIGNOFF PASS is signed off:
     ifu_slice: SIGNOFF PASS
     brail_ifu: SIGNOFF PASS

In the clean clone the lock check is not applicable, because the
specification's locked limits lie outside the clone. It passes in the
working build of clock-eco-1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - repair-signoff-1 (commit 2ea549d)
     - clean-build-2 (commit 563ecf6)
   * - top: setup at SS, hold at FF
     - +54.5 ps, +10.7 ps
     - +41.3 ps, +10.7 ps
   * - top: port register skew (limit 55.6 ps)
     - 52.1 ps
     - 25.1 ps
   * - top: placed cells, standard-cell area
     - 23,600, 3,865.7 um2
     - 23,614, 3,871.0 um2
   * - top: static drop
     - 1.58%
     - 1.58%
   * - flat setup at SS, hold at FF
     - +36.4 ps, +9.8 ps
     - +36.3 ps, +5.5 ps
   * - flat insertion and skew at SS
     - 614.0 ps, 70.6 ps
     - 591.4 ps, 47.8 ps
   * - flat insertion and skew at FF
     - 377.4 ps, 61.5 ps
     - 366.0 ps, 56.7 ps
   * - latest registers at SS
     - launch unit (614.0 ps), slice 3 (610.1 ps)
     - slice 3 (591.4 ps), top (582.8 ps)
   * - slice: setup at SS, hold at FF
     - +45.5 ps, +10.6 ps
     - +45.5 ps, +10.6 ps (the same layout)

Flat hold at FF fell from +9.8 to +5.5 ps, because the slices' registers
now come earlier. At FF the latest register is now one of the launch
unit's (366.0 ps), and the slices come at 309.3 to 336.5 ps. The top's
setup at SS fell from +54.5 to +41.3 ps. These paths were not read
further. The flat insertion keeps 8.6 ps against the limit, at slice 3,
whose pin still has the highest slew. No release was cut from these
layouts, and the hand-off views were not built from them.
