Second sign-off of the routed top
=================================

This run rebuilt the top from the RTL with the bypass cells (commit "Build the
reset bypass from kit cells") on the slice views of 01:01 and routed it to a
final layout at 01:58. The slice was then rebuilt at 02:07 for a fix in its
loader, and that build moved its pins. The top was signed off whole with
``signoff run signoff/brail_ifu.toml --out build/signoff/brail_ifu`` against
the new slice, because make would have rebuilt the slice once more while its
own sign-off ran. The GDS was merged by the make rule's command. The flat
timing and the flat clock tree were then read from that layout and the
slice's sign-off layout.

Grid vias and port pins
-----------------------

The rail stacks from M2 to M7 left their V6 cuts 34 nm apart, against the
45 nm of rule V6.S.1-2-3. The connection now has a cut pitch of 0.08 um. The
first run with it missed setup by 129 ps. That run's placement came from a
new random draw, so the placement seed is now pinned, and a grid change is
judged on the same draw.

The route stage used to take off 1,664 grid shapes, every stack within
0.4 um of an M5 port pin on the outermost rails. Those rails were then fed
only from distant stacks, and the outermost south rail dropped 2.59% on VSS.
The floorplan now works out the M7 strap columns. Every M5 port pin takes the
nearest free track that lies at least 0.1 um clear of a strap, so its pin
lands outside M5 spacing of the stack below the strap. Engine pins move by at
most 0.48 um from their slice pins. The route stage still removes any stack
whose M5 landing lies within 0.08 um of a pin, and in this run it removed
none.

Scan enable slew
----------------

Case analysis holds ``scan_en`` and ``test_mode`` constant in every mode of
the layout, so the ECO's slew check saw no slew on their trees, and sign-off
found 258 pins over the 320 ps limit on ``scan_en`` subnets in the strips.
The scan stage now repairs the two trees alone, with a 30% slew margin and
80 um wires, after the chains are stitched and before the clock tree (186
buffers on 105 nets). The ECO lifts the case analysis while it lists and
repairs slew violators, and sets it again afterwards. It found 33 nets over
the limit. In this run the ECO's slew repair also asked for a 10% margin,
which strung five small buffers on one net of the north request node, so the
margin has been taken out of the ECO.

Hold buffers and the north strip
--------------------------------

Hold repair behind the tree put in 5,714 buffers, nearly all on scan links
between flops behind different clock gates of the register block, and global
routing then overflowed in the north strip over S6. The chains are now
ordered one clock net after another, which cut that repair to 3,823 buffers
and removed the overflow. Repair on the global routes added 4,986 more, and
after detailed routing setup fell from -10.5 ps (route estimate) to -58 ps
(extraction).

.. code-block:: text

   -76.8  u_node_56/g_input[1].g_slice.full -> u_node_56/g_link_out.beat_q[16]  (north request node, 5 slew buffers on one net)
    -5.0  g_slice[4].u_slice/warp_free[4]   -> u_launch/u_free_gate/u_cell/ENA  (16 buffers along the north strip)
   -10.5  issue_ready[1] -> g_slice[1].u_slice   (route estimate, slice setup arc 172.8 ps)

Hold repair now keeps 20 ps of setup behind the tree and 10 ps on the routes,
so hold buffers on ``issue_ready`` no longer take setup from that path.

A rebuild of the top on the slice of 02:07 was started at 02:11 and stopped in
its ECO. Hold repair put in about 11,000 buffers, and detailed routing ended
with 7,433 violations.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL brail_ifu (not signed off): 12 passed; failed: gatesim, crossings, macros, power, corners,
          parasitics, clocks, sdc, constrained, exceptions, levels, record; open: routing, ir, drc, lvs,
          slack, electrical
   error run: [ERROR STA-1670] parasitics/SS.spef line 681675, syntax error
   fail rule/M5.S.2: 34 of 'Min. vertical spacing between M5 : 40nm' at (130.52, 207.86)
   fail opens: 3766 of 29618 nets open: _1201_ (g_slice[7].u_slice/miss_ready on M5 at 270.636 207.858 um ...)
   fail rules/Metal_Spacing/M5: 1: fill_req_addr[21] and obstruction
   RESULT registers 35679 insertion 559.0 ps (limit 600) skew 99.8 ps (limit 100)

The extraction left 886 nets into the slices with an empty connection list,
and every timing, power and IR check stopped at that line of the SPEF. The
gatesim, crossings, macros and levels checks fail only on pending rows under
which nothing fails, and those rows are removed. The V6 rule no longer
appears.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1, run 2
     - this run
   * - setup, SS (func)
     - -16.0 ps
     - not timed (layout's extraction -76.8 ps)
   * - hold, FF
     - +8.2 ps
     - not timed (layout's extraction +8.1 ps)
   * - slew misses, SS
     - 258 pins
     - not measured
   * - static drop, VSS
     - 2.59%
     - not measured
   * - grid shapes removed beside the ports
     - 1,664
     - 0
   * - V6.S.1-2-3 markers
     - 47,473
     - 0
   * - other DRC markers outside stock rules
     - 2
     - 36
   * - router markers at the corner pins
     - 2
     - 1
   * - hold buffers behind the tree
     - \-
     - 3,823 (5,714 before the chain order)
   * - flat setup and hold
     - -45.4 ps and -12.0 ps
     - -31.6 ps and -23.1 ps (not valid)
   * - flat insertion delay and skew
     - 537.9 ps and 89.1 ps
     - 559.0 ps and 99.8 ps

Failed and not checked
----------------------

The top is not signed off. Its wires end at the slice pins of the 01:01
build, so sign-off of the layout against the current slice gives opens,
shorts and M5 spacing markers at those pins, and it could not time, measure
slew or analyse the drop. The flat timing figures rest on the same broken
nets and stand for no real design. The flat clock check passes, with 0.2 ps
of skew to spare. One M5 marker remains between a corner pin and the notch
obstruction, whose cause was not found.

The top must be rebuilt on the slice of 02:07. Before that, the hold repair
must be brought down from about 9,000 to 11,000 buffers, since they crowd the
strips, and the routes then detour enough to cost 50 to 70 ps of setup.
