First routed top
================

This is the first run of the top from its placement to a filled GDS with the
eight routed slices merged in (``make top-gds``), on the slice's routed
abstract and views. The stages after placement stitch the two top chains,
build the clock tree, repair setup and hold at SS and FF, route globally and
repair again, route in detail on M1 to M7, run the timing ECO on the
extracted layout, fill the rows and write the final files.

Long nets before the tree
-------------------------

The first repair behind the tree left setup at -228 ps at SS. The worst paths
were the re-registered core reset, which reaches every unit of the top across
the L, and the status outputs of S4 on their way to the north strip:

.. code-block:: text

   slack   start                              end                                 length  buffers  ps/mm  best ps/mm
   -228.4  g_slice[4].u_slice/error_kind      u_csr/u_core/u_error_gate/u_cell    614 um  24       1388   361
   -191.3  top_rst_n                          u_node_56/turn                      766 um  35       ...
   -181.3  top_rst_n                          u_csr/u_core/g_count[2].u_miss/low  650 um  33       ...

The slew repair of placement had strung these nets with chains of small
buffers, at about four times the delay per millimetre that repeaters reach.
The scan stage now takes those 5,043 repair buffers out and buffers the long
nets again for timing before the tree. Behind the tree and its repair, setup
was then +4.3 ps at SS and hold +10.0 ps at FF.

Crowded repairs on the routes
-----------------------------

A slew and load repair on the global routes buffered 24,000 nets into and over
the slices for sharper edges, which no limit asks for, and global routing then
overflowed in the spine. The same repair on the extracted layout added 5,187
buffers and took setup from -34 ps to -550 ps. Both steps are gone. The
layout tool's crosstalk model is off in every stage behind the tree, since
sign-off does not apply it, and the ECO repairs only timing.

Router violations at the ports
------------------------------

The first detailed route left 1,260 violations, all on M5 at the notch's lower
edge, where the fill port and ``clk_core`` sit. The notch's M5 blockage
started exactly at the edge and touched every pin there. It is now lifted by
0.25 um, which M5, running north and south, cannot use. The next route left
263 M5 spacing violations at the inner ends of port pins on the die edges.
Each M7 strap meets the outermost rails with a via stack whose M5 landing
lies 0.05 um from such a pin. The route stage now takes those stacks off, 1,664
grid shapes in all, and the grid still passes its connectivity check. The
third route closed with no violation.

Figures
-------

Setup is at SS and hold at FF, with 5% OCV and 30 ps setup uncertainty, as the
layout tool reads them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - notes
   * - placement
     - +98.1 ps
     - 0
     - \-
     - ideal clocks
   * - scan stitch and rebuffering
     - +83.6 ps
     - 0
     - \-
     - ideal clocks, 5,223 scan flops
   * - clock tree, before repair
     - +46.3 ps
     - 0
     - -85.9 ps
     -
   * - repair behind the tree
     - +4.3 ps
     - 0
     - +10.0 ps
     - 10 ps of hold kept in hand
   * - global route
     - -65.8 ps
     - -263 ps
     - -20.3 ps
     - no overflow
   * - detailed route, extracted
     - -34.0 ps
     - -87 ps
     - +5.3 ps
     - no router violation
   * - ECO
     - +5.2 ps
     - 0
     - +4.8 ps
     - 10 cells resized for setup, 92 for hold

The clock tree builder put its root at the corner port only with LVT buffers.
With RVT buffers it placed the root in the south strip and ran the trunk under
the long leg, 100 um from the port. The slices' clock pins are reached early,
by the insertion delay of their views (268 to 324 ps at SS), and the top's own
registers at about 480 to 545 ps by the layout tool's reading.

Not yet checked in this run: the sign-off checks, flat timing and the flat
clock tree, which are recorded with the sign-off run.
