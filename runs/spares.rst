Spare cells
===========

Both levels' flows now add spare groups of twelve cells for metal-only
changes (specification, section Spare cells). The slice places its 17 groups
right after global placement and signs off with them. The top's 20 groups
did not close in thirty-nine probes: the top's clock tree, its global route and
its detailed route moved with every change of the placement, and the
release 1.3 slice alone was enough to move them. Release 1.2 therefore stays
the signed-off design. The first series of probes ran on the working build
between commits a532e15 and 6ff879d, each from the top's placement to the
stage named, with the slice of that build unless a row says otherwise, at 8
threads (probes 1 to 10) or 12 threads (probes 11 to 13). A second series
(probes 14 to 26, section Top, second series) found and mended three causes
of the spread, and the top still did not close. A third series (probes 27
to 39) let the register block route, and the top with its spares then gave
SIGNOFF PASS, but its flat clock insertion delay read 617.1 ps against the
600 ps of the specification.

Slice
-----

The slice's spare stage (``flow/ifu_slice/spares.tcl``) placed 6 groups in
the south band, 8 in the middle and 3 in the north band, all fixed, and the
flow to GDS ran as before. Scan stitching left the 34 spare flops out (four
chains of 985 and 986 flops), and the equivalence proof of the placed slice
passed with them. The slice's whole sign-off on this build (run
slice-signoff-6) gave SIGNOFF PASS with 28 checks passed.

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - slice-signoff-6
   * - cells (without spares)
     - 20,925
     - 21,302 (21,098)
   * - cell area (spares)
     - 3,031.2 um2
     - 3,081.7 um2 (28.3 um2)
   * - utilization of the core less macros, routed
     - 67.4%
     - 68.5%
   * - setup at SS, hold at FF
     - +38.2 ps, +9.8 ps
     - +37.7 ps, +12.4 ps
   * - hold buffers
     - 2,408
     - 2,827
   * - static drop, power at full load
     - 0.22%, 51.8 mW
     - 0.22%, 51.8 mW

The slice of this build also holds its engine inputs 30 ps longer for hold
(design review CL-26), which accounts for most of the 419 hold buffers more.
One build of the slice with the spares but without that padding left 3
router markers after detailed routing; with the padding it routed clean.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - probe
     - change
     - outcome
   * - spares-probe-1
     - groups, flops included and tied low, placed after global placement
       and joined to their strips' fences
     - the tree builder put 554 of its cells in the spine (17 in release
       1.2) and none in the strips; slew at a register 251.2 ps, tree wire
       48.5 mm (15.6 mm); global route 550 gcell edges over
   * - spares-probe-2
     - as 1, no fences
     - the same tree
   * - spares-probe-3
     - as 2, no dont_touch on any spare
     - the same tree (249.6 ps)
   * - spares-probe-4
     - as 2, no flops in the groups
     - the tree of release 1.2 (28 cells in the spine, 40.1 ps)
   * - spares-probe-5
     - as 2, the flops' clock pins left open until the tree is built
     - the bad tree again (251.2 ps)
   * - spares-probe-6
     - as 2, the flops added after the tree in places kept by blockages
     - a normal tree (37.4 ps); global route 550 edges over, above S2 at
       (216.6, 115.1) um
   * - spares-probe-7
     - as 6 on the release 1.2 slice; then without the spine's group
     - 403 edges over at (213.2, 115.1) um; none without the spine's group
   * - spares-probe-8
     - as 6, the spine's group moved from x 153 um to x 42 um
     - 1 edge over on the release 1.2 slice, 150 on the new one, and slice
       4's clock pin driven over 150 um (181 ps)
   * - spares-probe-9
     - as 6, the spine's region cut to its 30 um west end
     - 2 edges over and a normal tree (42.9 ps), but the top's mean register
       arrival 587.9 ps (482.9 ps in release 1.2), a group standing 3 um from
       the tree's root
   * - spares-probe-10
     - as 9, no group within 20 um of the ``clk_core`` port
     - mean arrival 522.9 ps and the global route passed; the ECO put in
       5,720 hold buffers (486 in release 1.2) and its route ended with 915
       violations around (309, 110) um; sign-off failed routing (34 of 38
       rule items) and LVS (112 shorts)
   * - spares-probe-11
     - as 10, the keep-out widened to the junction east of S7
     - mean arrival 500.9 ps, but 712 edges over above S2 at (214.3, 115.1)
       um, with a group by the channel between S6 and S7
   * - spares-probe-12
     - no spares until the ECO had routed the top, then groups in the open
       rows and their tie nets routed
     - without spares the tree stage put the top's latest register at
       644.1 ps (mean 580.5 ps; 483.9 and 482.9 ps in release 1.2), over the
       600 ps insertion limit; stopped during detailed routing
   * - spares-probe-13
     - as 11, and no group within 10 um of a channel between slices or 15
       um beyond its ends
     - no edge over at global route, mean arrival 525.9 ps, but the slice 4
       clock pin at 178.9 ps of slew, and detailed routing stopped with 907
       violations, 80% of them in the junction east of S7 (x 300 to 320 um,
       y 100 to 120 um)

The spine above S2 and the junction east of S7 already stood at 125% of
their capacity in release 1.2, and a group by a channel's mouth or the
tree's root moves the repair's buffers enough to push one of them over. The
spare flops disturbed the tree builder even with their clock pins open, and
blockages in place of every spare cell moved the mean arrival by as much as
cells did (562.7 ps on the release 1.2 slice). Probe 12 shows that the slice
of release 1.3 alone moves the top's tree, so that the spares are not the
only cause of the spread between probes.

The last four probes are four different placements of the top's groups
(with the flops after the tree and a port keep-out, after the ECO, with a
junction keep-out, and with channel keep-outs as well), and none closed. The
flow at commit 6ff879d keeps the configuration of probe 13, and the top's
layout with spares stays open. Probe 12 shows that the top built on this
slice without any spares already ran its tree 160 ps deeper than release 1.2
at the tree stage, so the next step is to make the top's tree and its
junction east of S7 robust to a changed slice before the spares go back in.

Top, second series
------------------

A second series of probes ran on the working build at 8 threads between
commits 33a0e65 and 5b17aaa, each from the top's placement, and found three
causes that the first series had not seen. Probes 14 to 18 used the top
netlist of release 1.2: the working build had kept it after the slice
changed, because the top's synthesis, which times the slice's ports from its
slow view, depended on that view only by order (fixed in commit 5b4e9ca). A
clean clone of commit 9cf8060 (run clean-build-1) therefore synthesized a
slightly different netlist (13,627 cells against 13,624) and placed and
routed a different top, and probes 19 to 26 ran on that netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - probe
     - change
     - outcome
   * - spares-probe-14
     - the flow of commit 33a0e65 (probe 13's) at 8 threads
     - the tree of probe 13 again (mean arrival 525.9 ps, slice 4's clock
       pin at 178.9 ps of slew). The leaf buffers and chain stages of
       slices 3 and 4, whose clock pins lie under the inner strip's fence,
       stood at x 319.5 and 517.8 um, 50 and 150 um from the pins, and 811
       loose repair buffers stood in the spine between x 300 and 320 um:
       new buffers join no fence, so the legalizer moved every one put down
       inside a fence to the nearest rows outside it
   * - spares-probe-15
     - every loose cell joins the fence it stands in before each
       legalization (commit e811f0a)
     - every slice's mean register arrival within 8 ps of the top's, at
       36.2 ps of slew at most; global route passed. The detailed route
       left 8 nets on 330 um detours round the junction east of S7, and
       the ECO's second round left -75.3 ps of setup at SS and 30 pins over
       a slew limit, after 1,370 hold buffers
   * - spares-probe-16
     - up to four ECO rounds (commit 46cfb5f)
     - rounds 3 and 4 read -60.8 ps with 36 pins and +26.0 ps with 20 pins
       over a slew limit. Its sign-off failed only on slew (11 pins, 532 ps
       at SS against 320 ps, on a 279 um wire for a 92 um reach into the
       launch unit) and on the checks that follow from it
   * - spares-probe-17
     - the spine's last 20 um before the notch kept free of cells, its
       loose cells joined to the hub's fence (commit 901c795)
     - 20 loose cells left there, no edge over at global route, the
       detailed route clean in nine iterations and no detour after two
       passes, one ECO round at +37.4 ps and +17.2 ps with no slew
       violation; but 123 clock leaves delayed and 3,924 hold buffers, and
       the ECO's first detour pass ended with 878 violations that the stage
       let through. Sign-off failed routing, DRC, LVS (127 shorts) and port
       skew
   * - spares-probe-18
     - leaves within 5 ps of the skew floor left as they are, and the ECO
       routes again and stops where a detour pass leaves violations
       (commit 9cf8060)
     - 92 leaves delayed, 352 hold buffers in two rounds, +45.8 ps and
       +14.9 ps with no slew violation. Sign-off passed 28 checks, routing,
       LVS, DRC and drop among them (setup +33.1 ps at SS, hold +11.6 ps),
       and failed on port skew: the 44 registers behind the launch unit's
       gate came 71.7 ps after the port registers' mean (limit 55.6 ps),
       because the tree fed the gate's leaf through a buffer that
       legalization had put in the south strip, 200 um away and back
   * - clean-build-1
     - ``make signoff`` in a clean clone of commit 9cf8060 at 8 threads
     - the slice gave SIGNOFF PASS (28 passed); the top's global route
       stopped with 503 edges over, up to 157% at (215.5, 115.1) um, where
       718 loose buffers stood in the spine between x 200 and 220 um, at
       the crossing of the channels S1-S2 and S6-S7
   * - spares-probe-19
     - the spine kept free of cells at both channel crossings, 10 um either
       side and 15 um into each channel (commit 5b17aaa), on the netlist of
       clean-build-1
     - 9 edges over, up to 126% at (188.1, 206.3) um, in the register
       block of the north strip; 150 congestion iterations in place of the
       router's default left the same 9 edges. The tree's mean register
       arrival at the top rose to 557.9 ps (482.9 ps in release 1.2), which
       put the slices' latest registers at about 608 ps on the placement
       estimate (a clock pin at up to 313.4 ps and 294.5 ps inside the
       slice), over the 600 ps insertion limit
   * - spares-probe-20
     - routability-driven global placement, on probe 19
     - 38 edges over, up to 135% at the same place; taken back
   * - spares-probe-21
     - the north strip's first 2 um above the slices kept free of spare
       groups, on probe 19, since one group stood at (192.1, 208.2) um
       beside the tightest place
     - the group moved to (191.6, 219.2) um and the global route was the
       same to the track (9 edges over); taken back
   * - spares-probe-22
     - no spare group at the top at all, on probe 19
     - no edge over at global route (tightest 134% at (297.5, 115.1) um),
       and the tree's mean register arrival 570.3 ps: the spares do not
       deepen the tree; taken back
   * - spares-probe-23
     - the crossings' blockages taken off after the placement's repairs,
       before the tree (commit 5fcd89b), on the netlist of clean-build-1
     - no edge over at global route (tightest 129% at (189.2, 206.3) um),
       mean register arrival 537.7 ps with 19.8 mm of tree wire; the tree
       builder's leaf for slice 4 stood at x 321.1 um, 150 um from the
       slice's clock pin (178.1 ps of slew). The detailed route then
       stopped with 5,204 violations, all in the north strip between x 80
       and 240 um, the register block (2,470 on M2, 1,751 on M4)
   * - spares-probe-24
     - on probe 23, each slice's own clock leaf more than 30 um from the
       slice's pin moved beside the pin after the tree
     - the leaves of slices 3 and 4 moved 55 and 150 um, and every slice's
       mean register arrival came within 10 ps of the top's (mean 544.1
       ps); but the repair then put its buffers elsewhere and the global
       route stopped with 742 edges over, up to 161% at (301.0, 115.1) um,
       the west edge of the junction's free rows; taken back
   * - spares-probe-25
     - probe 23 with no spare group at the top at all
     - mean register arrival 499.4 ps and 1 edge over at global route, and
       the detailed route stopped with 5,449 violations in the same place,
       the register block between x 100 and 200 um: the top on this slice
       and netlist does not route without spares either; taken back
   * - spares-probe-26
     - probe 23 with loose cells left out of the north strip's fence, in
       case those joined to it had crowded the register block
     - 1,684 edges over at global route, up to 304% at (299.8, 101.5) um,
       the mouth of the channel between S2 and S3, and a mean register
       arrival of 587.7 ps; taken back

The changes of probes 15 to 19 and 23 stay in the flow because each mended
what it aimed at, as measured: the fences took the slices' clock leaves back
to their pins, the junction's and the crossings' free rows removed the
overflow there (none at the junction, 503 edges to none at the crossings
once the tree may use their rows), and the ECO now stops where its route
leaves violations instead of handing them to sign-off. Probes 20 to 22 and
24 to 26 were taken back. What remains on the clean netlist is the register
block in the north strip, which the global route passes at 129% but the
detailed route does not (5,204 violations), and a tree whose mean register
arrival moved between 499.4 and 570.3 ps from probe to probe (482.9 ps in
release 1.2) with no change near it. Probes 22 and 25 show that the top
without spares has the same spread of trees and fails the detailed route
in the register block just as the top with spares does, and probe 24 that
moving two clock buffers turned a clean global route into 742 edges over.
The spares are therefore not what keeps the top open on this slice and
netlist. The top's layout has no margin for a small change: release 1.2 already stood at 125% in two
places, and any change to the slice, the netlist or the placement moves
the tree and the congested places. The top with spares therefore stays
open after twenty-six probes, and release 1.2 stays the signed-off design.

.. code-block:: text

   spares-probe-16  SIGNOFF FAIL brail_ifu (not signed off): 27 passed; failed: electrical, levels, record
   spares-probe-16  slew/func/SS: 11 pins over; worst u_launch/u_free_gate/_034_/C 0.5319 ns (at most 0.32)
   spares-probe-17  SIGNOFF FAIL brail_ifu (not signed off): 24 passed; failed: routing, drc, lvs, clocks, levels, record
   spares-probe-18  SIGNOFF FAIL brail_ifu (not signed off): 28 passed; failed: clocks, record
   spares-probe-18  port_skew/func/SS/clk_core: 0.071735 ns (at most 0.05555),
                    u_launch/to_slice_pc[37]$_DFF_P_/CLK at 0.5619, mean 0.4902; 44 of 452 port registers over
   clean-build-1    SIGNOFF PASS ifu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clean-build-1    brail_ifu global route stopped with congestion: 503 edges over, tightest (215.5, 115.1) um at 157%
   spares-probe-19  global route: 9 edges over, tightest (188.1, 206.3) um at 126%
   spares-probe-22  no spares: global route no edge over, tightest (297.5, 115.1) um at 134%; tree mean 570.3 ps
   spares-probe-23  global route no edge over, tightest (189.2, 206.3) um at 129%; tree mean 537.7 ps
   spares-probe-23  detailed route stopped: 5204 violations, x 80 to 240 um, y 200 to 220 um
   spares-probe-24  global route 742 edges over, tightest (301.0, 115.1) um at 161%
   spares-probe-25  no spares: detailed route stopped: 5449 violations, x 100 to 200 um, y 200 to 220 um
   spares-probe-26  global route 1684 edges over, tightest (299.8, 101.5) um at 304%

The record check fails on every new layout until the recorded figures are
written for a release, and the levels check fails where no sign-off run of
the slice has judged that build's slice GDS; neither names a fault of the
layout.

Top, third series
-----------------

The third series ran on the working build at 8 threads from commit c3f52c3,
on the netlist of clean-build-1, each probe from placement or the clock tree
onwards. It first asked why the register block had routed in release 1.2
and did not route on the clean netlist. Its placement is no denser than
release 1.2's (46 to 62% of the north strip's area in each 10 um west of the
column, against 46 to 61%), but the tree of probe 23 ran 19.8 mm of wire
against 15.6 mm, with 563 of its cells in the north strip against 481, and
298 of the clock nets there carried the tree's double-width, double-spacing
rule against 228. The builder puts that rule on the upper half of its
levels unless told otherwise. The detailed route of probe 25 started from
22,772 violations, 5,695 of them shorts on M6, where release 1.2's had
started from 10,134.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - probe
     - change
     - outcome
   * - spares-probe-27
     - the double rule on the tree's root nets alone (commit 08a4cef), on
       probe 23
     - the same tree (mean register arrival 537.7 ps) with 2 ruled clock
       nets in the north strip. No edge over at global route (tightest
       125%), and the detailed route started from 8,897 violations and
       ended clean. The ECO then worked through four rounds at 40, 81, 47
       and 49 pins over a slew limit, most of them on nets that the router
       led round detours in the register block, and its fourth round's
       route cost 85.9 ps on ``scan_in[23]``. Sign-off failed on slew,
       capacitance, setup and one routing marker only (lines below);
       clocks, port skew, LVS, DRC and drop passed
   * - spares-probe-28
     - as 27, every slice's chain keeping one stage at its pin
     - the tree of probe 27, with slice 4's pin driven by its own stage on
       the placement estimate (324.0 ps against 291.5 ps); the detailed
       route passed, and the probe went on as 30
   * - spares-probe-29
     - as 28, with every port buffer over 20 um from its port moved beside
       it after global placement, and the ECO's wire splitting extended to
       nets near a capacitance limit
     - 99 buffers moved, and the tree's mean register arrival rose to 597.8
       ps (latest 605.0 ps). The ECO started from -74.9 ps at SS and its
       first round's route left violations, so the stage stopped; taken
       back
   * - spares-probe-30
     - as 28, with the port buffers moved after the tree instead
     - no edge over at global route (tightest 124%) and the detailed route
       clean; the ECO started from +23.5 ps at SS and -17.0 ps at FF, but
       slice 4's stage put its pin 39.0 ps after the other slices' median
       and its registers at 612.0 to 636.6 ps, over the flat insertion
       limit of 600 ps (flat skew 120.8 ps), and the ECO only takes stages
       off; stopped in the ECO and taken back
   * - spares-probe-31
     - as 30 without the stage kept at each slice's pin
     - the global route stopped with 3,475 edges over, up to 321% at
       (302.1, 101.5) um in the junction east of S7; taken back
   * - spares-probe-32
     - probe 27 with two changes to the ECO: every port buffer over 20 um
       from its port moved beside it in the first round, and the wire
       splitting extended to nets near a capacitance limit
     - the layout of probe 27 up to the route, then 98 buffers moved, and
       the first round's route left 950 violations in the register block
       (x 120 to 200 um), so the stage stopped; taken back
   * - spares-probe-33
     - as 32, with the north strip's M2 and M4 offered to the global route
       at 70 and 80% of their tracks, so that long wires there go up to M6
     - no edge over at global route, but the tightest place was no better
       (130% at (188.1, 212.0) um), a clock gate's enable ran 235 ps of
       detour (-119.1 ps at SS), and the ECO's first round left 1,034
       violations; taken back

Probe 27 mends what it aimed at and stays in the flow: the register block
now routes in detail, and the top's sign-off fails on a few nets only.

.. code-block:: text

   spares-probe-27  SIGNOFF FAIL brail_ifu (not signed off): 26 passed; failed: routing, slack, electrical, record
   spares-probe-27  slew/func/SS: 31 pins over; worst load_slew30619/A 1.027 ns (at most 0.32)
   spares-probe-27  capacitance/func/SS: 1 pins over; worst u_csr/u_core/g_count[0].u_issue/_172_/Y 37.5 fF (at most 23.04)
   spares-probe-27  setup/func/SS: -0.1125 ns (at least 0), scan_in[23] to g_slice[5].u_slice/scan_in[3]
   spares-probe-27  rules/Metal_Spacing/M5 and Lef58EolKeepOut/M5: 1 each, at (321.09, 127.96) um

The two worst slews are the port wires of ``scan_in[21]`` and
``scan_in[23]``, whose first buffers stood 88 and 116 um from their ports
at the short leg's end and whose wires the router led 309 and 340 um.
The other 29 pins over the limit at SS are on nets of the register block
and the north request node that the router led round detours (one AOI21x1
drives 239 um of wire for a reach of 44 um, the capacitance miss). The
ECO's slew repair does not converge there: each round's route makes new
detours in the same place (40, 81, 47, 49 and 60 pins over a limit before
and after its four rounds). Moving the port buffers, during placement
(probe 29), behind the tree (probe 31) or in the ECO (probes 32 and 33),
each moved the congestion or the tree enough to lose more than it mended.

Probes 28 to 30 also show what sets the depth of the top's tree. The
builder keeps its cells out of the hub's fence, so the leaves that feed
slices 3 and 4, whose clock pins face the inner strip at x 367.6 and 470.0
um, stand at x 320 um at the spine's east end, 47 and 150 um away.
Slice 4's pin then reads 180 ps of slew, and the builder balances every
register against slice 4's registers behind that wire: the latest
register was 551.1 ps in probe 27 (slice 4's pin at 306.6 ps plus its
246.2 ps of insertion delay) and 605.0 ps in probe 29. With the hub's
fence taken off for the tree, the two leaves stood at x 369.5 and 430.9
um, but the tree ran 60.8 mm of wire and up to 832.4 ps, so that was taken
back at once. A stage kept at every slice's pin after the tree (probes 28
and 30) sharpens the pin but adds 55 ps to slice 4 that the ECO cannot
take off again.

Six more probes followed from that finding, on the flow of probe 27.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - probe
     - change
     - outcome
   * - spares-probe-34
     - the hub's fence starting three rows above S3 and S4, so that the
       inner strip's first rows are open to the tree
     - the leaves of slices 3 and 4 at their pins (largest clock slew at a
       register 37.7 ps against 180.1 ps), 15.9 mm of tree wire against
       19.8 mm and 504 tree cells in the north strip against 563, mean
       register arrival 531.5 ps. Global route tightest 121% (1.4% of the
       die over 100%), the detailed route clean in a minute, and the ECO
       done in one round at +55.2 ps at SS and +14.4 ps at FF with no pin
       over a slew limit. Sign-off passed 28 checks and failed routing on
       one marker, again at the notch's corner. The flat clock report read
       617.1 ps of insertion at SS (limit 600 ps) and 73.7 ps of skew
   * - spares-probe-35
     - as 34, with the M5 track on the notch's west edge blocked at the
       notch's lower edge like the others
     - the router moved the via stack one track west, and sign-off read a
       corner spacing marker there instead; taken back
   * - spares-probe-36
     - as 34, with the notch's M5 blockage kept down to its edge west of
       the first port pin (commit 34edb96)
     - SIGNOFF PASS for the top, 29 checks passed: setup +54.6 ps at SS,
       hold +10.7 ps at FF, port skew 52.0 ps (limit 55.6 ps), clock slew
       at a register 30.5 ps, static drop 1.58%, 23,579 cells and 3,860.3
       um2. The flat clock report is that of probe 34 (the same tree)
   * - spares-probe-37
     - as 36, with the ECO taking chain stages off every slice whose latest
       register lies over 585 ps on its extraction and sizing up to BUFx16f
       the tree's buffers above the top's registers over 585 ps
     - one stage took 24 to 40 ps off a slice, so slice 3 lost 79 ps with
       two; the flat clock report read 600.8 ps at the launch unit's
       registers and flat hold -2.7 ps at FF; taken back
   * - spares-probe-38
     - as 37, taking stages off one at a time and sizing the buffers that
       feed the launch unit's clock gate alone as well
     - the slices' latest registers at 573.3 to 593.0 ps and the launch
       unit's in range, but the latest top register, in the register block,
       at 601.1 ps (limit 600 ps), and flat hold -7.4 ps at FF on
       ``fill_req_ready`` into the hub, whose budget counts from a mean
       arrival that the earlier slices had moved; taken back
   * - spares-probe-39
     - as 38, sizing up the slices' chain stages (to BUFx4, BUFx6f, then
       BUFx12f) before taking any off
     - every slice under 585 ps after the first ECO round with no stage
       taken off, but the second round's route left slice 3's pin at 346.1
       ps with 63.0 ps of slew and its registers up to 650.5 ps; taken back

.. code-block:: text

   spares-probe-34  SIGNOFF FAIL brail_ifu (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record
   spares-probe-34  rules/Metal_Spacing/M5 and Lef58EolKeepOut/M5: 1 each, _0065_ at (321.09, 127.96) um
   spares-probe-34  RESULT SS registers 35679 insertion 617.1 ps (limit 600) skew 73.7 ps (limit 100, aim 80 met)
   spares-probe-34  RESULT FF registers 35679 insertion 377.3 ps (limit 600) skew 62.8 ps (limit 100, aim 80 met)
   spares-probe-36  SIGNOFF PASS brail_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   spares-probe-38  RESULT SS registers 35679 insertion 601.1 ps (limit 600) skew 64.3 ps (limit 100, aim 80 met)
   spares-probe-38  RESULT mode func corner FF setup 287.0 ps (TNS 0.0) hold -7.4 ps (TNS -21.3)

The changes of probes 34 and 36 stay in the flow: the hub's fence gave the
builder room at the slices' pins, after which the register block routed
with room to spare and the ECO converged at once, and the corner blockage
removed the last routing marker. The top with its spares then gives SIGNOFF
PASS on the working build. What keeps it from a release is the clock
tree's depth, which the project's flat clock report holds to the 600 ps of
the specification. On probe 34 the latest registers were slice 3's (617.1
ps) and six of the launch unit's (613.9 ps), which stand at the foot of the
column east of S7 behind the unit's gate in the north strip, 300 um of
branch away, while every other top register arrived by 592.6 ps. The tree
is deep because of its shape: its route to the south request node, for
example, runs from a node in the north strip at (125.1, 208.2) um across
the north slices, the spine and the south slices to (151.1, 10.0) um and
back east to x 311 um, for registers that stand 105 um below the root. A
skew aim of 40 ps in place of 20 ps for the builder left its latest sink
later (549.9 ps against 538.1 ps on its own estimate) and was taken back at
the tree stage. Probes 37 to 39 brought the slices and the launch unit
under the limit in the ECO, but each stage taken off or sized up moved
another register, a port budget or a later round's route over its limit, so the tree needs a shape
that reaches the strips from the spine directly rather than more repair
behind it. Release 1.2 stays the signed-off design.

Flat setup at the engine ports
------------------------------

Release 1.2 left flat setup 5.0 ps at SS on ``redirect_valid[4]`` into slice
4, because the top's ECO padded the port's hold with two buffers ahead of
the port buffer, on the trunk that also feeds the input's long branch inside
the slice (``redirect_warp_q[5]``), while the short branches that needed the
delay were the slice's ``redirect_valid_q`` and ``redirect_pc_q`` enables.
The slice now holds its engine inputs 30 ps longer for hold in its own
repair, which puts the delay on those short branches at their registers
(260 hold buffers in the slice, on 159 endpoints), and the top's ECO then
left no hold buffer on an engine port (34 port hold buffers in all, against
152). Flat timing now lists the ten worst setup endpoints of each clock. The
"after" column is flat-probe-2, on the slice of slice-signoff-6 and the top
of spares-probe-10, whose own sign-off failed on routing and LVS, so the
figures are not signed off.

.. list-table:: Ten worst flat setup endpoints of clk_core at SS, func
   :header-rows: 1

   * - release 1.2 (flat-probe-1)
     - slack
     - working build (flat-probe-2)
     - slack
   * - slice 4 ``redirect_warp_q[5]``
     - +5.0 ps
     - slice 4 ``redirect_pc_q[73]``
     - +21.4 ps
   * - hub ``g_port_out.valid_q``
     - +7.1 ps
     - slice 4 ``redirect_pc_q[83]``
     - +21.4 ps
   * - slice 4 ``u_issue.skid_count_q[1]``
     - +11.5 ps
     - slice 4 ``redirect_pc_q[63]``
     - +22.2 ps
   * - hub ``g_port_out.u_request_gate`` enable
     - +14.1 ps
     - slice 4 ``redirect_pc_q[65]``
     - +23.3 ps
   * - slice 3 ``redirect_warp_q[5]``
     - +16.1 ps
     - slice 4 ``redirect_pc_q[80]``
     - +23.6 ps
   * - hub ``turn[2]``
     - +20.3 ps
     - slice 4 ``redirect_pc_q[60]``
     - +23.8 ps
   * - slice 7 ``redirect_warp_q[5]``
     - +23.5 ps
     - hub ``g_port_out.u_request_gate`` enable
     - +25.8 ps
   * - hub ``g_input[1].g_link.slot_valid[0]``
     - +24.8 ps
     - slice 4 ``redirect_pc_q[71]``
     - +28.2 ps
   * - slice 6 ``redirect_warp_q[5]``
     - +25.3 ps
     - slice 7 ``redirect_pc_q[73]``
     - +32.8 ps
   * - slice 1 ``redirect_warp_q[5]``
     - +26.9 ps
     - slice 7 ``redirect_pc_q[83]``
     - +32.8 ps

.. code-block:: text

   flat-probe-1  RESULT mode func corner SS setup 5.0 ps (TNS 0.0) hold 27.4 ps (TNS 0.0)
   flat-probe-1  RESULT mode func corner FF setup 255.7 ps (TNS 0.0) hold 9.8 ps (TNS 0.0)
   flat-probe-2  RESULT mode func corner SS setup 21.4 ps (TNS 0.0) hold 34.6 ps (TNS 0.0)
   flat-probe-2  RESULT mode func corner FF setup 246.3 ps (TNS 0.0) hold 12.5 ps (TNS 0.0)
   flat-probe-2  RESULT SS registers 35679 insertion 595.6 ps (limit 600) skew 74.2 ps (limit 100, aim 80 met)

Checks
------

The floorplan checks count the groups by region against the plan that the
spare stage writes. They were seen to fail on a moved and on a connected
spare, on the placed layouts of the slice and of probe 10 (one spare moved
by 40 um and 20 um, one spare buffer's output joined to a net):

.. code-block:: text

   slice moved:     FAIL spare_south_00_nand2 at (52.474 25.670) lies outside region south
                    FAIL spare_south_00_nand2 at (52.474 25.670) lies in front of an SRAM pin edge
   slice connected: FAIL spare_middle_01_buf/Y drives _00001_, so the spare is connected
   top moved:       FAIL spare groups: spare_north_03_xor2 at (146.056 239.240) lies outside region north
   top connected:   FAIL spare groups: spare_inner_01_buf/Y drives _0001_, so the spare is connected

In CI both floorplan checks count the groups on the placed layouts, the
top's spare flops by the blockages that keep their places, and ``make
checks`` counts both levels' groups again on the final layouts.
