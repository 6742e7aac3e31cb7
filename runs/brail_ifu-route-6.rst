Top closure: port budgets, clock gates, test trees, slews and detours
=====================================================================

This record covers the clean ``make signoff`` run of commit 62cbab1
(top-signoff-6) and the top layouts top-route-6 to top-route-17 built after it,
each checked by a partial sign-off run (slack, electrical, routing, lvs) and,
where named, the flat clock report and flat timing. Every top run here was
built at eight threads on the slice of slice-signoff-4, which the sign-off of
this session's slice rebuild repeated (SIGNOFF PASS, setup +38.2 ps at SS,
hold +9.8 ps at FF). ECO trials that were dropped were run on the route stage
of the layout named with them. top-route-16 and top-route-17 start from the
route stage of a rebuild of commit bc78741 on a slice rebuilt from an empty
build folder at that commit, whose sign-off gave SIGNOFF PASS again.

Baseline: clean sign-off of commit 62cbab1 (top-signoff-6)
----------------------------------------------------------

``make signoff`` from a clean clone, at eight threads, took 47.5 minutes. Its
build folder went with the machine it ran on, so only the figures copied at
the time are kept:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ifu_slice
     - SIGNOFF PASS, setup +38.2 ps at SS, hold +9.8 ps at FF
   * - brail_ifu
     - SIGNOFF OPEN, 26 checks passed; slack open (setup -16.3 ps at SS,
       hold -1.4 ps at FF), electrical open (169 pins over the slew limit),
       record open
   * - project checks (``make checks``)
     - passed
   * - flat timing
     - setup -39.4 ps at SS (TNS -270.6 ps), hold -2.0 ps at FF
   * - flat clock report
     - insertion 698.0 ps, skew 123.6 ps (slices 604.7 to 698.0 ps, top
       574.4 to 654.7 ps)

Insertion rose from 554.3 ps (top-route-4) because the tree builder's
topology changed with the grid commit: on the placement estimate the top's
mean arrival went from 479.7 ps to 592.8 ps, with internal nodes legalized
into far strips (the root moved from the corner towards the south strip and
back up the column).

Port budgets counted from the routed tree
-----------------------------------------

The constraints place each port's budget at the register whose clock
arrives nearest the mean. The ECO had read them before extraction, so that
reference stayed where the placement estimate put it. Reading the
constraints again after each extraction moved redirect_pc[329] into slice 7
from +10.6 ps to -5.4 ps on the layout of top-route-5, most of the gap to
sign-off's -16.3 ps. The ECO now reads them again after every extraction
(``time_routed`` in ``flow/brail_ifu/eco.tcl``). Via cut resistances were
also tried in the extraction and changed nothing.

Clock gates moved to their registers (top-route-6, top-signoff-7)
-----------------------------------------------------------------

52 of the top's 105 clock gates stood over 30 um, measured along the axes,
from the centre of the registers they clock, and up to 388 um. Each gated
net then ran its own long wire beside the tree. The clock tree stage now
moves every gate whose loads are all registers to the mean place of their
clock pins and legalizes it, before the tree is built.

top-route-6 had the move in the clock tree stage and the ECO that reads the
constraints again. Its ECO routed clean, and its partial sign-off read:

.. code-block:: text

   slack pass setup/func/SS 0.060971 ns (at least 0), redirect_valid[1] to g_slice[1].u_slice/redirect_valid
   slack pass hold/func/FF 0.005342 ns (at least 0), u_csr/g_copy[7].busy$_DFF_P_/QN to u_csr/g_copy[2].busy$_DFF_P_/SI
   electrical fail slew/func/SS 362 pins over; worst u_csr/u_core/g_count[4].u_stall/u_gate/u_cell/SE 1.292 ns (at most 0.32)
   routing pass rules 0 violations
   lvs pass (7 of 7 items)

321 of the 362 pins were SE pins: the scan stage had buffered the test
controls' trees to the gates' old places. The flat clock report of this
layout read insertion 632.4 ps and skew 135.3 ps, with slices 3 and 4 at
592.9 to 632.4 ps, 30 to 45 ps later than the other slices, and the top's
registers at 497.1 to 572.3 ps.

Moving the gates in the scan stage instead, ahead of its own buffering of
the test trees, gave another placement whose global route kept 5 tracks of
overflow in the spine above S2 (up to 137% of capacity near (222.3, 108.3)
um), so that variant stopped at global route and was dropped.

Test trees buffered again to the moved gates (top-route-7, top-signoff-8)
-------------------------------------------------------------------------

The clock tree stage now buffers the test controls' trees again after moving
the gates (``flow/brail_ifu/test_trees.tcl``, shared with the scan stage).
Commit 82b0c1c.

.. code-block:: text

   slack pass setup/func/SS 0.014352 ns (at least 0), redirect_valid[4] to g_slice[4].u_slice/redirect_valid
   slack pass hold/func/FF 0.002559 ns (at least 0), u_csr/u_core/g_count[4].u_issue/low[2]$_DFF_P_/QN to u_csr/u_core/g_hold[4].counts_held[2]$_DFF_P_/D
   slack fail pending/* nothing fails under the pending row brail_ifu:slack: remove the row
   electrical fail slew/func/SS 270 pins over; worst u_launch/_1436_/A 0.6229 ns (at most 0.32)
   routing pass, lvs pass

The ECO's own extraction listed 31 nets over the limit. A probe on the
routed database sorted them into three kinds:

- test control branches with 50 to 65 scan enable pins on 170 to 200 um of
  wire (net39625, net39705, 467 to 469 ps), and small buffers with 24 to 37
  loads in the north strip (363 to 376 ps);
- slice 7's miss_addr[3] and miss_addr[12], driven by the slice's own pin
  over 202 to 212 um to the launch unit (462 and 599 ps);
- the slices' warp_free bits into the launch unit's free logic, just north
  of the spine in the column east of S7: the last repeater, at x 197 to 212
  um in the spine, reaches its two loads in 110 to 125 um along a straight
  guide, but the router led the wire up over the east edge of S7 to the north
  strip and back down the column, 307 to 333 um in all (328 to 488 ps). The
  junction of the spine and the column holds some 600 cells in 220 um2, 293
  of them repair buffers.

Slew repairs that were dropped
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial (on the route stage of)
     - outcome
   * - ECO: repair_design on the missing nets alone, others held; a slice
       pin's net buffered at the pin; only new cells legalized (top-route-6)
     - 39 nets repaired, 2 left, but setup -458.4 ps after the first round and
       -320.2 ps on one endpoint after the second (the ECO's extraction)
   * - ECO: slews first, then setup and hold; a slice pin's net buffered 1 um
       outside the slice's edge (top-route-7)
     - 201 buffers on 78 nets; setup -257.8 ps at SS and 2,167 router
       violations left after the route's six rounds; stopped
   * - repair_design with a 25% slew margin on the global routes
       (``groute.tcl``, top-route-7)
     - 3,093 slew violations read on the routes' estimate, 11,884 buffers
       inserted, setup -896.4 ps; stopped

Together with the whole repair of an earlier session (20 buffers strung on
slice 7's miss_addr[3], setup -579.9 ps), four repairs on routed or
globally routed wires cost 260 to 900 ps of setup. The ECO keeps only its
report of those nets.

Slews repaired before the route (top-route-8, top-signoff-9)
------------------------------------------------------------

Each kind was then mended where it arises:

- the repair stage's repair_design keeps a 20% slew margin;
- the test trees keep to 20 loads a branch (``set_max_fanout`` in the
  buffering session only);
- the route stage takes up every net whose wire runs over 1.5 times its
  pins' reach and 30 um beyond, and routes it again with the router told to
  lay it first (two passes).

.. code-block:: text

   slack pass setup/func/SS 0.041307 ns (at least 0), g_slice[5].u_slice/warp_free[5] to u_launch/u_free_gate/u_cell/ENA
   slack fail hold/func/FF: -0.002588 ns, u_hub/u_root/g_input[1].g_link.g_slot[1].high[19]$_DFF_P_/QN to u_hub/u_root/g_input[1].g_link.g_slot[0].high[19]$_DFF_P_/SI; 15 of 13566 endpoints miss
   electrical fail slew/func/SS: 73 pins over; worst u_launch/u_free_gate/_028_/B 0.6448 ns (at most 0.32)
   routing pass, lvs pass

The detour passes brought 8 detoured nets to 6 and then 3, but each pass
led other warp_free bits round the detour in place of those it mended. Of
the 73 pins, 45 were scan enable pins at 0.32 to 0.38 ns, and hold missed on
15 scan links by up to 2.6 ps, where the ECO's extraction had read +5.0 ps.

Bundles, small buffers and slice pins (top-route-9 to top-route-11)
-------------------------------------------------------------------

- top-route-9: the test trees with a 50% slew margin and wires of 60 um at
  most doubled the trees' buffers (648 in the clock tree stage against 307)
  and left 155 tracks of overflow at global route; dropped.
- top-route-10 (top-signoff-10): the test trees keep the 30% margin and 80
  um, but no buffer under BUFx4 is used there, since the three branches that
  still missed had a BUFx2 driving 13 to 18 loads over 160 to 184 um. Every
  net found detoured stays in the detour list for the later passes (up to
  three), and the ECO's hold repair aims at 10 ps. Slew fell to 33 pins and
  hold passed, but setup missed by 10.4 ps on slice 7's miss_addr[3], which
  reached its first repair buffer, a BUFx2 strung behind it, in 282.7 ps.
  The detour passes went from 31 nets to 10, 6 and 9: the slices' warp_free
  bits, 64 of them, all end on the launch unit's free logic at the mouth of
  the column, where some 900 of the launch unit's cells fill the 10 um
  column, and each pass trades one bit's detour for another's. The flat
  timing and flat clock report of this layout passed (below).
- top-route-11 (top-signoff-11): every slice output net that reaches over
  60 um (174) gets a BUFx12f 1 um outside the slice's edge at its pin, ahead
  of the repair.

.. code-block:: text

   top-signoff-10 (top-route-10)
   fail setup/func/SS: -0.01042 ns, g_slice[7].u_slice/miss_addr[3] to u_node_north/g_input[1].g_slice.request[3]$_DFF_P_/D; 1 of 13577 endpoints miss
   pass hold/func/FF 0.00784 ns
   fail slew/func/SS: 33 pins over; worst u_launch/_1434_/A 0.7179 ns (at most 0.32)
   routing pass, lvs pass

   top-signoff-11 (top-route-11)
   pass setup/func/SS 0.057631 ns
   pass hold/func/FF 0.001931 ns
   fail slew/func/SS: 24 pins over; worst u_launch/u_free_gate/_029_/C 0.4483 ns (at most 0.32)
   routing pass, lvs pass

Of top-signoff-11's 24 pins, one net is a detoured warp_free bit (0.448 ns)
and the others read 0.32 to 0.37 ns, most of them on nets driven by small
buffers.

.. list-table:: Flat checks on the sign-off parasitics of both levels
   :header-rows: 1

   * - layout
     - flat setup at SS
     - flat hold at FF
     - flat insertion
     - flat skew
   * - top-signoff-6 (62cbab1)
     - -39.4 ps
     - -2.0 ps
     - 698.0 ps
     - 123.6 ps
   * - top-route-6
     - not run
     - not run
     - 632.4 ps
     - 135.3 ps
   * - top-route-8
     - not run
     - not run
     - 652.1 ps
     - 127.3 ps
   * - top-route-10
     - +5.4 ps
     - +1.5 ps
     - 549.0 ps
     - 98.3 ps

The flat clock figures follow the tree builder's placement of slice 4's
branch: its clock pin read 58 ps early on the placement estimate of
top-route-8 (its chain went to no stage) and 45 ps late once routed.

Driver sizing in the ECO (top-route-12, top-signoff-12)
-------------------------------------------------------

The ECO sizes up the driver of every net whose slew on its own extraction is
over 85% of the limit, to BUFx16f for a buffer and SDFHx4 for a scan flop,
before its timing repair, and adds no buffer. On the route of top-route-11 it
sized 22 of 40 such drivers.

.. code-block:: text

   pass setup/func/SS 0.057401 ns
   pass hold/func/FF 0.007764 ns
   fail slew/func/SS: 16 pins over; worst u_launch/u_free_gate/_033_/D 0.5847 ns (at most 0.32)
   routing pass, lvs pass

Of the 16 pins, two warp_free bits (four pins, 0.44 and 0.58 ns) are detours
that the ECO's own route made, and the other twelve (0.32 to 0.36 ns) hang on
BUFx16f repeaters that drive one load over 231 to 244 um. A 150 um limit on
the repair stage's wires (top-route-13) left the route 38 detoured nets,
where top-route-11 had 19, and 24 after two passes; it was stopped and
dropped.

Late slice chain, detours in the ECO and hold (top-route-14, top-route-15)
--------------------------------------------------------------------------

The repair stage of top-route-11 was kept. The ECO now also takes chain
stages off a slice whose clock pin arrives over 12 ps after the median of
the eight on its own extraction, and runs the route stage's detour passes
after its own route (``flow/brail_ifu/detours.tcl``, shared by both).

On top-route-14 the ECO read the slices' clock pins at 230.0 to 236.1 ps but
slice 3 at 252.2 ps, took one stage off it, and read 191.6 ps after: the
last stage, a BUFx2 driving the slice's clock pin, was worth 60 ps, not the
15 ps that the rule counts on. The ECO's detour passes left one net of two.

.. code-block:: text

   top-signoff-14 (top-route-14, partial)
   pass setup, hold in every mode and corner
   fail slew/func/SS: 12 pins over; worst wire33057/A 0.365 ns (at most 0.32)
   flat timing: setup +17.5 ps at SS, hold -2.5 ps at FF (TNS -17.7 ps), g_slice[7] launch_pc_q[0] to g_slice[4] redirect_pc_q[72]
   flat clock: insertion 538.3 ps, skew 84.5 ps, slice 3 at 466.0 to 490.5 ps

Flat timing read that path across two slices 12.5 ps worse than the ECO's
view-based hold margin of 10 ps left, so the ECO's hold repair aims at 15 ps
in top-route-15 (239 hold buffers). A trial that put a second buffer halfway
along the long BUFx16f nets stopped on a script error in the ECO and was
not completed.

.. code-block:: text

   top-signoff-15 (top-route-15, commit bc78741, partial)
   slack pass setup/func/SS 0.034568 ns (at least 0), redirect_valid[3] to g_slice[3].u_slice/redirect_valid
   slack pass hold/func/FF 0.010597 ns (at least 0), redirect_pc[180] to g_slice[4].u_slice/redirect_pc[4]
   electrical fail slew/func/SS 12 pins over; worst wire33057/A 0.3651 ns (at most 0.32)
   electrical fail slew/func/FF 9 pins over; worst u_csr/u_core/g_count[1].u_fill/u_gate/_02_/A 0.355 ns (at most 0.32)
   routing pass opens 0 of 26163 signal nets open; rules 0 violations
   lvs pass (7 of 7 items)
   flat timing: setup +17.5 ps at SS, hold +0.5 ps at FF, every mode
   flat clock: insertion 538.4 ps (limit 600), skew 84.6 ps (limit 100)

.. list-table:: From the baseline to top-route-15
   :header-rows: 1

   * - figure
     - top-signoff-6 (62cbab1)
     - top-signoff-15 (bc78741)
   * - setup at SS, top sign-off
     - -16.3 ps
     - +34.6 ps
   * - hold at FF, top sign-off
     - -1.4 ps
     - +10.6 ps
   * - pins over the slew limit at SS
     - 169
     - 12
   * - flat setup at SS, hold at FF
     - -39.4 ps, -2.0 ps
     - +17.5 ps, +0.5 ps
   * - flat insertion and skew
     - 698.0 ps, 123.6 ps
     - 538.4 ps, 84.6 ps

Halfway buffers in the ECO (top-route-16, top-route-17)
-------------------------------------------------------

Read from the ECO's own extraction of top-route-15 (a probe script on
``9_eco.odb``, not committed), the pins over the slew limit hang on two kinds
of net, both with a BUFx16f driver already:

- repeater chains that the repair stage laid along the spine east of the
  notch, each BUFx16f driving one load 224 to 244 um away (0.31 to 0.36 ns at
  SS), mostly on M6 and M4; the chains carry slice 4's miss outputs and the
  top's reset fan-out;
- one net of the top's reset tree, a BUFx16f driving six loads 209 um north
  in the column east of S7 (0.37 ns at SS).

Routed, the wire alone gives these slews, so only a shorter wire mends them.
The ECO now gives every net over 90% of its slew limit with more than 150 um
of wire a BUFx16f halfway between its driver and its loads' centre, which
drives all the loads; both halves are routed again. On this layout that is
20 nets.

top-route-16 put the buffers at the halfway point as it fell. The legalizer
then moved 12 of them about 100 um back to the drivers' end of the spine
(the legalizer found no place free nearer), because the spine east of the notch is
the hub's fence, which keeps other cells out, and some points fell in the
channels between slices, whose row pieces are too short for a BUFx16f. The
first half of each net then kept its full length, and the buffers crowded
the spine at its west end: the ECO's route left 36 detoured nets, round 1
read setup -34.6 ps, and round 2 ended at +43.1 ps and hold +15.0 ps, after
33 minutes in the stage.

.. code-block:: text

   top-signoff-16 (top-route-16, partial)
   PASS  slack        54 of 54 items passed: setup +41.2 ps at SS, hold +8.9 ps at FF
   OPEN  electrical   slew/func/SS 10 pins over; worst slew_split_1148760/A 0.4481 ns (at most 0.32)
   FAIL  routing      4 of 36 items passed: 899 router violations, Corner_Spacing on M4 and M5 among them
   ERROR lvs          no final.gds (the stage that writes it was not run)

top-route-17 moves the point onto the nearest row at least 5 um long and
adds the buffer to the fence of the unit whose box holds it. In a probe on
the route stage, the legalizer then moved no halfway buffer more than 1.3 um,
and no cell more than 4.6 um. The ECO's route left 6 detoured nets and its
passes 1; one round was enough.

.. code-block:: text

   top-route-17, ECO on its own extraction
   before: setup +63.4 ps at SS, hold -0.6 ps at SS, +2.4 ps at FF
   after round 1: setup +32.4 ps at SS, hold +15.9 ps at SS, +11.5 ps at FF

   top-signoff-17 (top-route-17, commit 9602889, partial)
   PASS  slack        54 of 54 items passed: setup +31.6 ps at SS, hold +9.9 ps at SS, +11.2 ps at FF
   FAIL  electrical   19 of 20 items passed: nothing fails under the pending row for slew: remove the row
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

   flat timing, func and capture: setup +15.4 ps at SS, hold +0.7 ps at FF
   flat timing, shift: setup +7186.0 ps at SS, hold +0.7 ps at FF
   flat clock: 35679 registers, insertion 537.7 ps (limit 600), skew 83.9 ps (limit 100)

No pin is over a slew limit in any mode or corner, so the pending row for
slew was removed in the same commit.

.. list-table:: Slew, top-route-15 against top-route-17
   :header-rows: 1

   * - figure
     - top-signoff-15
     - top-signoff-17
   * - pins over the slew limit at SS
     - 12 (worst 0.365 ns)
     - 0
   * - setup at SS, hold at FF, top sign-off
     - +34.6 ps, +10.6 ps
     - +31.6 ps, +11.2 ps
   * - flat setup at SS, flat hold at FF
     - +17.5 ps, +0.5 ps
     - +15.4 ps, +0.7 ps
   * - flat insertion and skew
     - 538.4 ps, 84.6 ps
     - 537.7 ps, 83.9 ps

What is left
------------

The whole sign-off of top-route-17 and the release run that follows it are
recorded in Release 1.0. The flat hold margin is 0.7 ps, on paths between
slices through the top's port buffers, which the top's own sign-off times by
the slices' views. The 80 ps aim for flat skew is not met (83.9 ps).
