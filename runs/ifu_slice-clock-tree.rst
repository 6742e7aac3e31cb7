Slice clock tree and the SRAM clock pins
========================================

The slice's tree is built with the twelve SRAM clock pins taken off the gated
clock, so that the tree builder does not give them a macro tree of their own
that runs early. The pins then have to be hung back on the register tree. These
runs decided how. Every figure is from the clock tree stage (``make route``,
``build/ifu_slice/7_cts.log``) on the placement of the RTL at commit 503cdfa,
estimated on the placement at the slow corner, with propagated clocks, 5% OCV
and the flow's constraints.

First try: the nearest leaf net
-------------------------------

Each SRAM clock pin was connected to the leaf net whose driver stood nearest.
The registers on those leaves came late, and the leaves' slew broke the aim:

.. code-block:: text

   slow: setup -3.8 ps, hold -99.1 ps
   tree builder's estimate: skew 73.1 ps, slew 156.4 ps
   slow mean 278.6 ps: 3,698 registers at 270 to 280 ps, 142 at 310 to 320 ps

An SRAM clock pin has 25 fF in its Liberty, about as much as 40 flop clock
pins, and a clause buffer has two (``rclk`` and ``wclk``). Three such pins on
one leaf doubled its load. Evening out the tree afterwards changed 79 cells and
left the skew at 72 ps, because a leaf cannot be made faster than its load.

Fix: a leaf buffer for each SRAM
--------------------------------

Each SRAM now gets a buffer of its own, fed from the same parent net as the
nearest register leaf and placed in the channel that its pins face. It is a
copy of that leaf's buffer for a single pin, and a ``BUFx12f`` for the two pins
of a clause buffer. A first version used the leaf's cell for the clause
buffers too, and their pins came 30 ps after the registers.

The first three columns are runs on the placement of commit 503cdfa, the last
is the final build on the placement of commit 2cafd83, whose RTL had changed in
between.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - nearest leaf
     - own leaf, leaf's cell
     - own leaf, ``BUFx12f`` for two pins
     - the same, final build
   * - register latency
     - 274 to 326 ps
     - 274 to 290 ps
     - not read
     - 273 to 280 ps
   * - latest SRAM clock pin after the mean
     - 49 ps
     - 32 ps
     - not read
     - not read
   * - largest clock slew
     - 156 ps
     - 82 ps
     - not read
     - 58 ps
   * - setup before repair
     - +8.7 ps
     - +5.6 ps
     - -4.5 ps
     - +18.4 ps
   * - hold before repair
     - -99.3 ps
     - -43.8 ps
     - -43.2 ps
     - -48.1 ps
   * - hold buffers of the repair stage
     - not repaired
     - not repaired
     - 2,023
     - 2,139

The hold figure before repair is set by the inputs and the SRAM pins, not by the
tree. Every input has a minimum delay of 0 ps from the mean clock arrival, and
the fakeram views ask for about 50 ps of hold at their data and address pins.
Most of the 2,100 hold buffers sit on those paths.

Latency
-------

The tree of the final build has up to nine levels, with the root gate and the
pin gate under the clock pin and one ``BUFx12f`` between the pin and both gates.
At the slow corner the root buffer and the root gate take about 70 ps and the
tree below them about 200 ps. On the layout of commit 2cafd83, sign-off reads
a mean register latency of 259 ps at SS, 178 ps at TT and 134 ps at FF with the
port's ``BUFx2`` driver. The timing views, written without a driver, read 242,
167 and 126 ps. With the 150 ps trunk of the plan, the flat insertion delay
comes to about 410 ps against the 600 ps limit. A tree without the root buffer
was not tried.
