Spare cells
===========

Both levels' flows now add spare groups of twelve cells for metal-only
changes (specification, section Spare cells). The slice places its 17 groups
right after global placement and signs off with them. The top's 20 groups
did not close in thirteen probes: the top's clock tree, its global route and
its detailed route moved with every change of the placement, and the
release 1.3 slice alone was enough to move them. Release 1.2 therefore stays
the signed-off design. The probes ran on the working build between commits
a532e15 and 6ff879d, each from the top's placement to the stage named, with
the slice of that build unless a row says otherwise, at 8 threads (probes
1 to 10) or 12 threads (probes 11 to 13).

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
