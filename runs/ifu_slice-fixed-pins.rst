Fixed slice outline and pins
============================

The slice's floorplan used to size its core from the netlist's cell area and
to let the pin placer choose each pin's place within an edge region. A
synthesis change at 02:07 of the previous build therefore moved the pins
under a top routed at 01:58: 3,766 opens, 2,560 shorts and an SPEF that the
timer rejected. The outline is now a constant (core 95.58 x 89.64 um, die
97.74 x 91.80 um, the size that 52% starting utilization gave the frozen
RTL), and ``flow/ifu_slice/pins.tcl`` puts every pin on a fixed M5 track,
ordered by interface and bit. The pins keep 0.384 um clear of the top's M7
strap centres, which now repeat 24 times a slice pitch (4.266 um) so that
every slice sees them at the same places. The script writes the pin table
beside the layout, and ``scripts/check_slice_pins.py`` compares the placed
DEF (in CI) and the abstract (before the top's floorplan reads it) with it.

The check was seen to fail on the abstract of the previous build (599 of 599
pins moved) and on a copy of the new abstract with one pin (``launch_pc[7]``)
moved by one track.

To show that the abstract no longer follows the netlist, the slice was built
a second time in a separate worktree with synthesis at low effort, which gives
a different netlist (118,961 lines against 116,751), through ``make final``.

.. code-block:: text

   PASS slice pins: all 599 pins of build/ifu_slice/ifu_slice.lef stand where the table puts them
     SIZE 97.74 BY 91.8 ;

A ``diff`` of the two abstracts' PIN sections, power pins left out, was
empty.

.. list-table::
   :header-rows: 1

   * - figure
     - previous build
     - fixed outline and pins
   * - die
     - 97.74 x 91.80 um, from the netlist
     - 97.74 x 91.80 um, constant
   * - pin places
     - chosen by the pin placer each build
     - fixed by table, 345 north and 254 south
   * - netlist-only rebuild
     - pins moved
     - 599 of 599 pins in place, outline unchanged

The first route with the fixed pins left three markers at a clause-buffer SRAM
pin beside the pin's supply bar, which the router's mender gave up on. The
detailed route stage now takes the wires off the nets at the last markers and
routes them again, for up to two rounds; one net and one round cleared them.
The slice's sign-off run on this layout is recorded in
``ifu_slice-signoff-4.rst``.
