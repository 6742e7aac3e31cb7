Top clock skew and flat port hold in the ECO
============================================

Release 1.0 met the 100 ps skew limit, but not the 80 ps aim: the flat clock
report of top-route-17 read 83.9 ps at SS. Its flat hold margin at FF was
0.7 ps. Both were measured again on that layout, traced to their causes, and
fixed in the timing ECO, the only stage that changed. The runs below were
judged on the ECO's own extraction first, then by a partial sign-off (slack,
electrical, routing, lvs), flat timing and the flat clock report.

Where the skew came from
------------------------

The flat report of top-route-17, sorted by clock leaf, gave the latest
register in slice 4 at 537.7 ps and the 53 earliest in the top, on eleven
leaves of the builder's tree that clock the fill network's nodes
(``u_node_012``, ``u_node_01``, ``u_node_34``, ``u_node_south``) and the launch
unit's free masks, at 453.8 to 459.7 ps. Slice 3's registers followed at
463.6 ps, 40 ps ahead of the other slices.

.. code-block:: text

   453.8 u_node_012/g_link_out.credits[1]$_DFF_P_/CLK driver clkbuf_leaf_50_clk_core/Y
   454.2 u_node_34/g_link_out.credits[1]$_DFF_P_/CLK driver clkbuf_leaf_56_clk_core/Y
   458.7 u_launch/free_mask[7][5]$_DFF_P_/CLK driver clkbuf_leaf_5_u_launch__0229_/Y
   463.6 g_slice[3].u_slice/...  (slice 3's earliest)

The ECO sees the slices only through their clock pins and the slice's mean
insertion delay, which the view stage times from an ideal edge. A first ECO
that held the top's leaves against the pins plus the slice's register spread
from that edge found no leaf to move, and its estimate of the flat skew was
68.2 ps. In the flat design a leaf buffer drives each slice pin over a wire
(26 to 35 ps of slew at SS), and the slice's root buffer then takes 28 to
31 ps against 18 ps from an ideal edge. The view stage now writes the
slice's earliest and latest register arrival for pin slews of 0 to 200 ps,
and the ECO reads them at each pin's own slew. Its estimate then came to
79.2 ps on top-route-17, against the 83.9 ps of the flat report: the
extraction that sign-off runs still reads the slices' latest registers 9 ps
and the top's earliest 4.5 ps later than the ECO's own.

Fix
---

The ECO gives every top leaf whose earliest register arrives more than 70 ps
before the slices' latest one chain stage, a BUFx2 ahead of the leaf, which
is about 15 ps at SS. The 70 ps are the aim less the 10 ps by which this
extraction reads the skew short. Only leaves that clock top registers alone
are taken, and the setup and hold repair of the round follow.

A trial that also sized slice 3's chain stage up to BUFx8 was dropped on the
ECO's own extraction. That stage stands 47 um west of the slice pin, where
the legalizer put it in the crowded corner by the notch, and gives the pin
114 ps of slew, so the ECO takes it off and slice 3 runs early. As a BUFx8
it drove the routed wire at 67 ps of slew and put slice 3's registers at
541.9 ps, the latest of all, for an estimate of 81.8 ps. The flow keeps the
stage's removal.

top-route-18 delayed nine leaves and met the aim, but the partial sign-off
(top-signoff-19) failed on slew, and flat timing missed hold by 0.0 ps.

.. code-block:: text

   top-signoff-19 (top-route-18)
   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 2 pins over; worst u_launch/u_free_gate/_036_/D 0.4397 ns (at most 0.32)
   PASS  slack        54 of 54 items passed: setup +31.2 ps at SS, hold +10.2 ps at FF
   RESULT mode func corner FF setup 256.5 ps (TNS 0.0) hold -0.0 ps (TNS -0.0)
   RESULT SS registers 35679 insertion 538.5 ps (limit 600) skew 74.7 ps (limit 100, aim 80 met)

The slew was net30658 in the launch unit, which the router still led round
the detour east of S7 after its three passes (300 um of wire for a reach of
115 um). The ECO now counts the pins over a slew limit after the route, and
runs the slew repair and a second round when one is left.

The hold miss is the path from ``redirect_pc[180]`` into slice 4's pin
register, which the top's sign-off read at +11.2 ps on release 1.0. Both
analyses count the input budget from the register nearest the mean clock
arrival. In the top that mean is over the top's own registers (255.3 ps at
FF); in flat timing it is over all 35,679 registers, most of them the
slices', and falls 8.7 ps earlier (246.6 ps). The ECO now counts the hold of
every clk_core input 10 ps tighter than its budget, so that its repair
leaves the flat analysis the same margin as the top's. Sign-off's
constraints are unchanged.

Result
------

top-route-19 (commit f2fe201) carries all three changes. The ECO added 486
hold buffers in two rounds (359 and 127) against 242 on top-route-18, and
left no pin over a slew limit.

.. code-block:: text

   Flat clock at SS, after the ECO: slices' registers 462.0 to 528.6 ps, top's earliest 459.6 ps, skew 69.0 ps
   Pins over a slew limit after round 2: 0

   top-signoff-20 (top-route-19, partial)
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.020271 hold_slack_ns=0.012631

   RESULT mode func corner SS setup 5.0 ps (TNS 0.0) hold 27.4 ps (TNS 0.0)
   RESULT mode func corner FF setup 255.7 ps (TNS 0.0) hold 9.8 ps (TNS 0.0)
   RESULT SS registers 35679 insertion 537.0 ps (limit 600) skew 73.7 ps (limit 100, aim 80 met)
   RESULT FF registers 35679 insertion 329.9 ps (limit 600) skew 74.0 ps (limit 100, aim 80 met)

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-17 (release 1.0)
     - top-route-18
     - top-route-19
   * - flat skew at SS, at FF
     - 83.9 ps, not measured
     - 74.7 ps, 74.7 ps
     - 73.7 ps, 74.0 ps
   * - flat insertion at SS
     - 537.7 ps
     - 538.5 ps
     - 537.0 ps
   * - flat setup at SS, hold at FF
     - +15.4 ps, +0.7 ps
     - +16.4 ps, -0.0 ps
     - +5.0 ps, +9.8 ps
   * - top setup at SS, hold at FF
     - +31.6 ps, +11.2 ps
     - +31.2 ps, +10.2 ps
     - +20.3 ps, +12.6 ps
   * - pins over a slew limit
     - 0
     - 2
     - 0
   * - hold buffers added by the ECO
     - not counted
     - 242
     - 486

The flat setup margin fell from 15.4 ps to 5.0 ps. The worst path is
``redirect_valid[4]`` into slice 4's ``redirect_warp_q[5]``, which now passes
two of the ECO's hold buffers at the port (58 ps), placed on the net's trunk
for a short branch. DRC, drop and the rest of sign-off were not run on these
layouts here; the release run of the commit runs them.
