Slice sign-off
==============

This is the whole sign-off run of the slice (``make signoff-ifu_slice``, every
check, every mode, coverage on) on the layout that ``make final`` built from
the RTL of commit 2cafd83. It was run with ``--record``, which wrote
``runs/signoff.csv``, and it still carried the pending rows written for the
first routed layout. Every item under those rows passed, because the testbench
had reached the full-load issue rate meanwhile, so the rows were removed.

A second whole run on the same layout, with no slice rows pending, read the
same figures and passed every check, the record against ``runs/signoff.csv``
included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ifu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first of the two runs printed these lines:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 103 s
   PASS  clocks       15 of 15 items passed, 671 s
   PASS  routing      6 of 6 items passed, 203 s
   PASS  drc          3 of 3 items passed, 793 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
           note: 28442 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 110 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46, fakeregfile_128x64
   FAIL  power        3 of 4 items passed, 804 s
           fail pending/run: nothing fails under the pending row ifu_slice:power:run: remove the row
   FAIL  ir           2 of 3 items passed, 825 s
           fail pending/run: nothing fails under the pending row ifu_slice:ir:run: remove the row
   SIGNOFF FAIL ifu_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func and capture
     - +44.2 ps
     - +172.0 ps
     - +236.2 ps
   * - hold slack, every mode
     - +32.6 ps
     - +20.0 ps
     - +10.7 ps
   * - mean clock latency of the registers
     - 259 ps
     - 178 ps
     - 134 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock skew
     - 14.3 ps
   * - port skew
     - 9.7 ps
   * - clock slew at TT
     - 40.6 ps
   * - router violations, DRC markers
     - 0, 0
   * - placed cells, cell area
     - 21,140, 3,037 um2
   * - utilization, cells and macros over the core
     - 83.5%
   * - utilization by the specification's definition
     - 67.5%
   * - power in the full-load run
     - 51.8 mW, 46.5 mW of it in the SRAMs
   * - static drop
     - 0.22% (1.36 mV) against the slice's 0.4%
   * - mutants caught
     - 90% of all, 80% in control logic

Not checked
-----------

The kit has no antenna rules, so antenna is not applicable. DRC ran the flow's
KLayout deck on 36 of the die's 100 windows. LVS traced the metal and vias to
the cells' pins and extracted no device, and the SRAMs are black boxes taken
as their LEF pins. Paths through the SRAMs, their power and the drop rest on
typical-only views and the stated access power, so those figures are
estimates. Shift mode was not searched for crossings. The growth of the
utilization from about 52% at synthesis to 67.5% comes mostly from about 2,700
hold buffers on the inputs and the SRAM pins.
