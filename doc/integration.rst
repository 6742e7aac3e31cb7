Brail-IFU integration
=====================

Brail-IFU (``brail_ifu``) is delivered as one hard block for each shader core.
It is an L-shaped block that wraps two sides of the core's texture unit, which
owns the notch. The block contains eight copies of one hardened slice
(``ifu_slice``), each facing its execution engine on an outer edge, and the
top's own logic in the strips between and around them. The fill port and the
core clock enter at the inner corner, and warp launch, the register port, the
resets and the test pins sit at the end of the short leg.

The ports and their protocols are specified in the Brail-IFU interface. This
page gives what you need to place, supply, clock, reset and test the block in
the core. The layout figures come from the floorplan and pin scripts named
below, and the measured figures from the runs recorded under ``runs/``.

Outline and placement
---------------------

The top outline is derived from the slice outline by
``flow/brail_ifu/floorplan.tcl``. The slice outline is fixed at 97.74 x 91.80
um (a core of 95.58 x 89.64 um with four rows for the pins on every side) by
``flow/ifu_slice/floorplan.tcl``, so the top outline does not move when the
netlist changes. Slice origins stay on a 0.432 um grid, which is the common
multiple of the site width and the M5 pitch, so that slice pins meet the top's
tracks.

.. list-table:: Derivation of the top outline
   :header-rows: 1
   :widths: 44 56

   * - size
     - derivation
   * - slice pitch, 102.384 um
     - slice width rounded up to 0.432 um (98.064 um) plus a 4.32 um channel
   * - west margin, 8.208 um
     - 8 um rounded up to 0.432 um
   * - die width, 525.312 um
     - the long leg (8.208 + 5 x 102.384 - 4.32 = 515.808 um) plus 9.5 um,
       rounded up to the 0.054 um site
   * - notch west edge, x 321.084 um
     - the west margin and three slice pitches less a channel (311.04 um),
       plus a 10 um column east of S7, rounded up to the site
   * - outer strips, 12.15 um each
     - 45 rows of 0.27 um
   * - spine, 11.88 um
     - 44 rows, inside the specification's 12 um for channels between slices
   * - die height, 219.78 um
     - two strips, two slice rows and the spine
   * - notch lower edge, y 127.98 um
     - the north slice row's origin (115.83 um) plus a strip

The die is therefore 525.312 x 219.78 um, and the notch is 204.228 x 91.80 um,
from x 321.084 um to the east edge and from y 127.98 um to the north edge. The
bounding box is 115,452 um2 against the outline goal of 116,000 um2, and the L
itself covers 96,704 um2. The floorplan stage prints these figures (``Die
525.312 x 219.780 um less a notch of 204.228 x 91.800 um at (321.084
127.980)``), and they were read from a run of that stage on the scripts of
this revision.

.. list-table:: Slice placement
   :header-rows: 1
   :widths: 20 30 25 25

   * - slices
     - origin (um)
     - orientation
     - engine side
   * - S0 to S4
     - x 8.208 + 102.384 i, y 12.15
     - R0
     - south edge
   * - S5 to S7
     - x 8.208 + 102.384 (i - 5), y 115.83
     - MX
     - north edge

You place the block so that its notch is occupied by the texture unit, with
the engines of S0 to S4 south of the long leg and those of S5 to S7 north of
the short leg. The block's layout blocks every layer from M1 to M9 over the
notch so that its own router stays out. Over the L, the block uses M1 to M7 for
signals and M8 and M9 for its supply mesh, so no chip wire can cross it.

Spare cells
-----------

The flow at the commits after release 1.2 adds spare cells to both levels
for a metal-only functional change. The layouts of release 1.2, which are the
signed-off hand-off, carry none, and the top's layout with spares has not
closed yet (README, section Status). The slice's figures below come from run
slice-signoff-6 and the top's from the placement of spares-probe-19 (run
record "Spare cells"). The spares stand in groups of twelve cells abutted in
one row: a ``TIELOx1`` that holds every
input of the group low, two ``INVx1``, a ``BUFx2``, a ``NAND2x1``, a
``NOR2x1``, an ``AOI21x1``, an ``OAI22x1``, an ``AO22x1`` (which serves as a
two-input multiplexer with one of the inverters), an ``XOR2x2`` and two
``SDFHx1`` scan flops. Every output is open. The cells are named
``spare_REGION_NN_KIND`` and the group's tie net ``spare_REGION_NN_low``.

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - level
     - region
     - groups
     - cells
     - where
   * - slice
     - south
     - 6
     - 72
     - along the south edge below the clause buffers (x 11.7 to 84.9 um,
       y 4.6 to 10.3 um), by the loader, sequencer and issue stage
   * - slice
     - middle
     - 8
     - 96
     - between the clause buffers and the tag RAMs (x 26.4 to 66.5 um)
   * - slice
     - north
     - 3
     - 36
     - beside the tag RAMs (y 85.6 to 90.5 um)
   * - top
     - south
     - 3
     - 36
     - south strip, groups at x 143.5, 284.8 and 355.5 um
   * - top
     - spine
     - 1
     - 12
     - spine's west end, at (11.4, 107.7) um
   * - top
     - inner
     - 3
     - 36
     - inner strip, groups at x 351.1 to 373.8 um
   * - top
     - north
     - 10
     - 120
     - north strip, groups at x 13.1 to 292.7 um
   * - top
     - column
     - 3
     - 36
     - column east of S7, groups at y 148.0 to 206.3 um

Each slice therefore holds 204 spare cells in 17 groups, 34 of them flops,
and the top 240 in 20 groups, 40 of them flops. Because the slice
is placed eight times, a change to the slice uses the same spare in every
copy. Once a level's layout is final, the flow writes the full list from its
final database as
``build/ifu_slice/spare_inventory.tsv`` and
``build/brail_ifu/spare_inventory.tsv`` (instance, cell, x and y in um,
region), which you use to pick the spares nearest a change.

To use a spare, you disconnect the inputs that you need from the group's tie
net, connect them and its output, and route the changed nets in metal alone.
A spare flop also needs its clock pin taken off the tie net and joined to a
leaf of the tree, and its scan input and output put on a chain, so that the
scan check still shifts through every flop. The spares are fixed and marked
dont_touch (the flops excepted), so no repair or legalization of the flow
moves them. The floorplan checks of both levels count the groups by region
and fail on a region without one, a spare outside its region or in front of
an SRAM pin edge, and a spare that drives or reads anything but its tie net.

Pins
----

Every signal pin stands at a fixed place on the die edge. The top's pins are
placed by ``flow/brail_ifu/pins.tcl``. Each engine pin stands at the same x as
the slice pin that it feeds, because the slice keeps its pins clear of the
top's M7 straps. The west edge, the east edge and the notch's west edge carry no pins.
The table gives the stretches from a run of the floorplan stage on the scripts
of this revision, as pin centres in um.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 22 36 10 10 22

   * - edge
     - ports
     - pins
     - layer
     - x
   * - south, y 0
     - issue, redirect and release of S0 to S4
     - 1,035
     - M5
     - inside each slice's span, see below
   * - north, y 219.78
     - issue, redirect and release of S5 to S7
     - 621
     - M5
     - inside each slice's span, see below
   * - north, y 219.78
     - ``clk_reg``, ``rst_reg_n``, register port
     - 77
     - M3
     - 9.225 to 102.249
   * - north, y 219.78
     - launch port
     - 52
     - M3
     - 111.609 to 205.245
   * - north, y 219.78
     - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 71
     - M3
     - 213.993 to 307.233
   * - notch lower edge, y 127.98
     - ``clk_core``
     - 1
     - M5
     - 321.612
   * - notch lower edge, y 127.98
     - fill response (``fill_rsp_*``)
     - 264
     - M5
     - 321.804 to 396.972
   * - notch lower edge, y 127.98
     - fill request (``fill_req_*``)
     - 50
     - M5
     - 397.164 to 411.516

M5 pins are 0.024 um wide and M3 pins 0.018 um, and every pin is 0.192 um
deep. The M3 pins of the short leg's end lie between the M5 engine pins of S5
to S7.

The slice's pins are placed by ``flow/ifu_slice/pins.tcl`` from the interface
order alone, every pin on its own M5 track, and the script writes a table of
them that the floorplan check compares with the abstract. Because S5 to S7 are
mirrored about the x axis, an engine pin of slice ``i`` lies at the slice's
origin plus the same x on both rows.

.. list-table:: Slice pins, x from the slice origin in um
   :header-rows: 1
   :widths: 16 56 28

   * - slice edge
     - ports, west to east
     - x
   * - engine side
     - redirect
     - 5.100 to 21.612
   * - engine side
     - miss request
     - 21.852 to 37.356
   * - engine side
     - issue
     - 38.316 to 88.044
   * - engine side
     - release
     - 88.284 to 92.460
   * - spine side
     - ``fill_data`` bits 0 to 127
     - 19.836 to 41.244
   * - spine side
     - launch, ``warp_free``, ``resident``, ``busy``, clock, reset, test,
       scan, configuration, counters and fill control
     - 41.340 to 56.268
   * - spine side
     - ``fill_data`` bits 128 to 255
     - 56.364 to 77.772

Supplies and bumps
------------------

The block has one supply domain with the rails VDD and VSS at 0.63 V (SS). The
bumps are laid by ``flow/brail_ifu/bumps.tcl`` on a 50 um pitch for each rail,
with VSS offset from VDD by 25 um in both axes. A bump is kept only if its 16 um
pad lies on the die and clear of the notch. Each bump feeds the M9 strap under
it at eight points, 2 um apart, which are the sources of the sign-off drop
analysis (``power.sources`` of the top's sign-off configuration).

.. list-table:: Bumps
   :header-rows: 1
   :widths: 14 40 46

   * - rail
     - columns (x, um)
     - rows (y, um)
   * - VDD, 32 bumps
     - 25 to 475, every 50
     - 25 and 75 on every column, 125 and 175 up to x 275
   * - VSS, 32 bumps
     - 50 to 500, every 50
     - 50 and 100 on every column, 150 and 200 up to x 300

.. list-table:: Grid
   :header-rows: 1
   :widths: 16 44 40

   * - layer
     - top (``flow/brail_ifu/power_grid.tcl``)
     - slice (``flow/ifu_slice/power_grid.tcl``)
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - none
     - 0.12 um straps every 2.16 um, every 1.08 um over the SRAMs
   * - M6
     - none
     - 0.288 um straps every 2.16 um, which are the slice's supply pins
   * - M7
     - 0.544 um straps, 24 pairs a slice pitch (4.266 um), joined to the
       slice pins
     - not used
   * - M8, M9
     - M8: 2.0 um straps, one for each rail every 6 um. M9: 4.0 um straps
       every 10 um for each rail, VDD 5 um off VSS, so that a strap runs
       under the centre of every bump
     - not used

The specification allows a static drop of 3% at 1.25 times full-load power.
Static drop is linear in current, so this is 2.4% at full load, shared
between the levels because their drops add. The analysis takes each bump as an
ideal source, so the drop in your package and bump connections is outside
these figures.

.. list-table:: Static drop at full load, SS
   :header-rows: 1
   :widths: 14 16 16 54

   * - level
     - share
     - at 1.25 times
     - measured
   * - slice
     - 0.4%
     - 0.5%
     - 0.22% (slice-signoff-3)
   * - top
     - 2.0%
     - 2.5%
     - 1.47% on VDD and 1.58% on VSS (release-1.2)
   * - together
     - 2.4%
     - 3.0%
     - 1.80% on VSS

For the drop analysis every SRAM draws its figure for an access every cycle,
20 mW a slice and 160 mW for the block, about 254 mA at 0.63 V. These figures
rest on typical-only SRAM models and are estimates. The standard-cell power
at full load is 48.87 mW by ``make checks`` on the routed netlists of both
levels with their sign-off parasitics (release-1.2).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - clock
     - func and capture
     - shift
     - pin
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
     - notch lower edge, x 321.612 um, beside the fill port
   * - ``clk_reg``
     - 5.0 ns (200 MHz)
     - 10 ns
     - north edge, x 9.225 um, beside the register port

The two clocks are asynchronous to each other. ``clk_core`` is distributed
inside the block from the inner corner, west along the spine and east along
the inner strip, to every slice's clock pin and the top's registers.
``clk_reg`` stays in the register block in the north strip. Both are timed
with 30 ps of setup and 8 ps of hold uncertainty and a 5% derate.

The port budgets count from the mean arrival of each clock at the block's own
registers, not from the pin (see Port budgets for the register that stands
for it at each corner). You must therefore clock the engines and the
memory side so that their registers see ``clk_core`` at the block's insertion
delay. The specification caps that delay at 600 ps at SS, and the skew
between any two ``clk_core`` registers of the block at 100 ps.

.. list-table:: Insertion delay of ``clk_core`` at SS
   :header-rows: 1
   :widths: 40 22 38

   * - figure
     - value
     - source
   * - limit, and skew limit
     - 600 ps, 100 ps
     - specification
   * - planned at a slice register
     - 400 ps
     - specification, Clocking
   * - mean register latency inside the slice
     - 255 ps
     - slice-signoff-3
   * - latest flat arrival and skew on the final layout
     - 537.0 ps and 73.7 ps (FF: 329.9 ps and 74.0 ps)
     - ``make clock-report``, release-1.2
   * - mean register latency of the top's view, SS, TT and FF
     - 426.8, 323.7 and 265.3 ps
     - ``make handoff``, release-1.2, latency files beside the top's views

Each slice has its own root clock gate at its clock pin, and its delay is
part of the insertion delay above. The gate closes 4 cycles after the last of
the slice's busy terms falls, so with no resident warps (the idle workload)
every slice's clock stops and no SRAM enable is active. The top's units are
gated by their own enables. With this gating the idle standard-cell power is
5.1% of full load and the partial load 28.6% (``make checks``, with both
levels' sign-off parasitics, release-1.2), and none of the 128 SRAM enable
pins toggles at idle. Keep ``clk_core`` running at idle, because the gate
enables, the launch and invalidate pin registers and the reset logic run on
the ungated clock, and a launch opens a slice's clock by itself.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the pins.
Each meets a two-flop synchronizer in its own domain (``ifu_reset_sync``, in
the north strip), and the core reset is registered once more on its way to
each slice. Both clocks must run while either reset is asserted, because the
minimum lengths include the other domain's synchronizer and the handshakes
across the crossing.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 40

   * - reset
     - pin
     - minimum low time
     - internal reset ends
   * - ``rst_core_n``
     - north edge, x 213.993 um
     - 32 ``clk_core`` cycles (35.5 ns)
     - 3 ``clk_core`` cycles after the pin rises
   * - ``rst_reg_n``
     - north edge, x 102.249 um
     - 8 ``clk_reg`` cycles (40 ns)
     - 3 ``clk_reg`` cycles after the pin rises

The two resets can be released in either order, and each can be asserted
alone. The engines and the memory side must be reset by ``rst_core_n`` too.
The memory side must be out of reset and counting credits within 12
``clk_core`` cycles of ``rst_core_n`` rising, since the block sends its four
fill credits on consecutive cycles from the 19th. ``launch_ready`` stays low
after a core reset until the register side has sent the control set to the
core, which it can do only once both resets have ended. The register port
answers throughout a core reset.

Test
----

.. list-table:: Test controls by mode
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - 1.111 ns and 5.0 ns
   * - shift
     - 1
     - 1
     - both at 10 ns, in phase
   * - capture
     - 0
     - 1
     - 1.111 ns and 5.0 ns

``test_mode`` bypasses both reset synchronizers so that the tester drives the
resets, and ``scan_en`` is also the test enable of every clock gate. Both must
be tied low in the core's functional operation. The block has 34 chains, each
with its own pins, stitched by ``flow/brail_ifu/scan.tcl`` at the top and by
the slice flow inside each slice.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 30 20 30

   * - chain
     - contents
     - clock
     - scan flops
   * - 0 to 31
     - four chains of slice ``i`` at ``4*i`` to ``4*i+3``
     - ``clk_core``
     - 985 or 986 each
   * - 32
     - the top's ``clk_core`` flops
     - ``clk_core``
     - 4,079
   * - 33
     - the top's ``clk_reg`` flops
     - ``clk_reg``
     - 1,144

The lengths were read by ``make checks`` on the final layouts of release-1.2,
where every chain shifted 4,279 bits with none wrong or unknown. Chain 32 is
the longest, so
it sets the shift time (4,079 cycles, 40.8 us at 100 MHz). The scan flops have
an inverting output only, so whether a chain inverts depends on its length
and on the inverters between its flops. On the final layouts the even chains
(0 to 32) invert and the odd chains (1 to 33) do not.

Port budgets
------------

The budgets below are the delays outside the block, as
``constraints/brail_ifu_func.sdc``, ``brail_ifu_shift.sdc`` and
``brail_ifu_capture.sdc`` set them and the ``[[timing.port]]`` entries of the
top's sign-off configuration check them. Every minimum delay is 0. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - func and capture
     - shift
   * - issue outputs
     - ``clk_core``
     - 450 ps
     - 2.0 ns
   * - ``issue_ready``, redirect and release inputs
     - ``clk_core``
     - 500 ps
     - 2.0 ns
   * - fill port, each way
     - ``clk_core``
     - 600 ps
     - 2.0 ns
   * - launch port, each way
     - ``clk_core``
     - 550 ps
     - 2.0 ns
   * - register port, each way
     - ``clk_reg``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in`` and ``scan_out`` 0 to 32, each way
     - ``clk_core``
     - 55.5 ps
     - 2.0 ns
   * - ``scan_in[33]`` and ``scan_out[33]``
     - ``clk_reg``
     - 250 ps
     - 2.0 ns
   * - ``rst_core_n``, ``rst_reg_n`` to their synchronizers
     - none
     - at most 1.111 ns and 5.0 ns
     - at most 10 ns
   * - ``scan_en``, ``test_mode``
     - none
     - constant
     - constant

Outside shift the scan ports take a twentieth of their clock's period. They
carry the last flop of each chain, which the tester samples only in shift.

The slice has budgets of its own (``constraints/ifu_slice_func.sdc``,
``ifu_slice_shift.sdc`` and ``ifu_slice_capture.sdc``, checked by the
``[[timing.port]]`` entries of the slice's sign-off configuration). Where a
slice port connects to a pin of the block, its budget is at least the block's
own plus the top's wires to the slice edge. You need them only to time a
slice on its own. Every port is timed against ``clk_core``, every minimum delay is 0, and
drivers and loads are those of the block.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 56 22 22

   * - ports
     - func and capture
     - shift
   * - issue outputs
     - 500 ps
     - 2.0 ns
   * - ``issue_ready``, redirect and release inputs
     - 550 ps
     - 2.0 ns
   * - miss request outputs and ``miss_ready``
     - 550 ps
     - 2.0 ns
   * - ``fill_valid``, ``fill_entry`` and ``fill_data``
     - 700 ps
     - 2.0 ns
   * - ``fill_done``
     - 600 ps
     - 2.0 ns
   * - launch inputs, ``rst_n``, ``prefetch_enable``, ``invalidate_req``
     - 650 ps
     - 2.0 ns
   * - ``warp_free``, ``resident``, ``busy``, ``error_kind``, counters,
       ``invalidate_ack``
     - 650 ps
     - 2.0 ns
   * - ``scan_in`` and ``scan_out``, each way
     - 650 ps
     - 2.0 ns
   * - ``scan_en``
     - constant
     - constant
   * - ``test_mode``, which the slice does not read
     - none
     - none

Where the budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean arrival of the port's clock at the
registers of its own level (the block's own registers for ``brail_ifu``, and
the registers of one slice for ``ifu_slice``), not from the clock pin. SRAMs
and clock gates are left out of the mean. The project's constraints measure
this mean on the layout with procedures of the sign-off installation, which
your timer does not have. The hand-off constraints carry the result instead.
For each clock they name, as the ``-reference_pin`` of every port delay, the
clock pin of the register whose arrival is nearest the mean, and your timer
adds the propagated arrival at that pin to each budget. That register is not
the same at every corner, so there is one file for each mode and corner.

For the logic on your side of the ports this means:

- Your registers on these ports must see the clock at the reference arrival
  of the table below, or you take the difference out of the budget. A
  register of yours that is clocked 20 ps later than the reference pin leaves
  20 ps less for an input path that it launches.
- An input budget runs from the reference arrival, through your register's
  clock-to-output and your wires, to the block's pin. An output budget runs
  from the block's pin, through your wires, to your register's setup against
  the next edge at the reference arrival.
- The block's hold checks take your inputs to change no earlier than the
  reference arrival, and the block's outputs do not change before it.
- The files time the block only with its netlist and the parasitics of the
  same corner loaded, because the reference pin lies inside the block. They
  set the clocks propagated themselves.

The table gives the reference pins of the func and capture files and the
clock arrival at each, midway between early and late, in the timer with the
sign-off parasitics of the corner. They are the pins that sign-off itself
counts from at every corner.

.. list-table:: Reference pins in func and capture (handoff-sdc-1)
   :header-rows: 1
   :widths: 14 12 8 52 14

   * - level
     - clock
     - corner
     - reference pin
     - arrival
   * - ``brail_ifu``
     - ``clk_core``
     - SS
     - ``u_csr/u_core/g_count[4].u_fill/low[0]$_DFF_P_/CLK``
     - 451.0 ps
   * - ``brail_ifu``
     - ``clk_core``
     - TT
     - ``u_csr/u_core/g_count[0].u_fill/low[8]$_DFF_P_/CLK``
     - 338.6 ps
   * - ``brail_ifu``
     - ``clk_core``
     - FF
     - ``u_node_south/g_link_out.beat_q[13]$_DFF_P_/CLK``
     - 275.5 ps
   * - ``brail_ifu``
     - ``clk_reg``
     - SS
     - ``u_csr/g_copy[5].counts[20]$_DFF_P_/CLK``
     - 309.0 ps
   * - ``brail_ifu``
     - ``clk_reg``
     - TT
     - ``u_csr/g_copy[2].counts[9]$_DFF_P_/CLK``
     - 236.7 ps
   * - ``brail_ifu``
     - ``clk_reg``
     - FF
     - ``u_csr/g_copy[5].counts[93]$_DFF_P_/CLK``
     - 195.8 ps
   * - ``ifu_slice``
     - ``clk_core``
     - SS
     - ``u_sequencer.current_set_q[5]$_DFFE_PP_/CLK``
     - 257.7 ps
   * - ``ifu_slice``
     - ``clk_core``
     - TT
     - ``u_prefetch.u_loader.clause_address[1][36]$_DFFE_PP_/CLK``
     - 177.5 ps
   * - ``ifu_slice``
     - ``clk_core``
     - FF
     - ``u_issue.out_q[14]$_DFFE_PP_/CLK``
     - 132.9 ps

In shift the timer stops the clock at every clock gate. It disables the clock
arc of the kit's gate cell (``ICGx``) while the cell's test enable, which is
``scan_en``, is held at 1 as a constant, so it clocks only the registers
ahead of the gates: 5 of the slice's 3,950 register clock pins, and 169 of
the block's 4,087 ``clk_core`` pins (the eight slices among them) and 28 of
its 1,144 ``clk_reg`` pins. The
project's constraints then count from the mean of those registers, and so do
the shift files (the slice's from ``u_clock_ctrl.hold_q[2]$_SDFFE_PP1P_/CLK``,
280.3 ps at SS, against 257.7 ps in func), and each of them says so in a
comment. Sign-off counts from the func pins in shift too. The difference is
small against the 2.0 ns shift budgets, but a timer that reads the kit's
Liberty as it is leaves the scan paths behind the gates untimed in shift.

Hand-off views
--------------

``make handoff`` builds both levels to GDS with their views and copies the
views into ``build/handoff/``. Run it from a clean checkout with the machine's
tools, as the README describes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents, for ``ifu_slice`` and for ``brail_ifu``
   * - GDS
     - the routed layout. The top's GDS has the eight slices merged in. The
       kit has no layout of its SRAMs, so every SRAM stays a black box whose
       pins come from its LEF.
   * - LEF abstract
     - outline, pins and obstructions
   * - Liberty, SS, TT and FF
     - timing models of the routed layout, one a corner
   * - netlist
     - the routed Verilog netlist
   * - SPEF, SS, TT and FF
     - parasitics of the routed layout, one a corner
   * - SDC, func, shift and capture, each at SS, TT and FF
     - the constraints of each mode with every port budget resolved on the
       final layout at that corner (see Port budgets). A file sources
       nothing, and the slice's files hold their common margins and port
       budgets themselves.

``make handoff`` writes the constraints from each level's final layout and
the parasitics of each corner, then checks every file before it finishes.
Each is read in a timer session of its own on the hand-off netlist, the SPEF
of its corner and, for the block, the slices' Liberty views, with no file of
the sign-off installation loaded. It must read without a warning or an
unmatched name, and every port must get the same worst setup and hold slack
as with the project's constraints read in the same kind of session. A
difference or a warning fails ``make handoff``. On the release 1.2 layouts
all 18 files passed (handoff-sdc-1). The worst port setup slacks at SS in
func, +20.3 ps for ``brail_ifu`` and +38.2 ps for ``ifu_slice``, equal the
sign-off figures of release 1.2.

The block's SPEF declares ``|`` as its hierarchy divider, because the flat
instance names contain ``/``. With the netlist, read it under your timer's
default divider. The SPEF's own divider left thousands of nets unmatched in
OpenROAD.

The SRAMs of the kit have typical-only models. A figure in these views that
includes the SRAMs, such as power or drop, rests on them and is an estimate.
The slices' timing models have no arc through an SRAM, because the view stage
finds no path from a slice port through an SRAM to a register or from an SRAM
to a port.

Estimated and open
------------------

Both levels are signed off (release-1.2), and no item of either level is
pending. What remains estimated or short of an aim is listed here.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - state
   * - flat setup at the engine ports
     - +5.0 ps at SS in flat timing, on ``redirect_valid[4]`` into slice 4.
       The top's own sign-off, which times the slices by their views, reads
       +20.3 ps there. Hold the engines' port budgets as the table above
       gives them.
   * - SRAM power and drop
     - estimates on typical-only models
   * - spare cells
     - the release 1.2 layouts carry none. The slice signs off with its 17
       groups (slice-signoff-6), but the top with its groups has not closed
       (run record "Spare cells"), so no layout with spares is handed off yet
   * - shift timing in a timer that reads the kit's Liberty as it is
     - the clock stops at every clock gate while ``scan_en`` is held at 1,
       so the scan paths behind the gates are untimed and the shift files
       count from the registers ahead of the gates (see Port budgets)
   * - the views of ``make handoff``
     - 36 files, built by ``make handoff`` on the release 1.2 layouts
       (handoff-sdc-1). The Liberty views carry a header line that marks them as
       estimates where a path rests on the typical-only SRAM models. The
       top's LEF outline is the L's bounding box, and every layer is
       obstructed over the notch as well, so your placer must allow the
       texture unit to overlap the block's abstract there. The kit's
       technology LEF defines no overlap layer, so the abstract cannot give
       the L as its outline.
