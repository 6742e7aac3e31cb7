Slice sign-off on the frozen RTL
================================

This is the whole sign-off run of the slice (``signoff run
signoff/ifu_slice.toml --record``, every check, every mode, coverage on) on the
layout that ``make final`` built from the RTL of commit a922575, the first
with the skid buffer as a packed array. The flow stages ran from synthesis
again because the issue stage's source changed. It passed, and its figures
replaced the earlier ones in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 147 s
   PASS  clocks       15 of 15 items passed, 491 s
   PASS  drc          3 of 3 items passed, 697 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 801 s
   SIGNOFF PASS ifu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (2cafd83)
     - this run (a922575)
   * - setup slack at SS, func
     - +44.2 ps
     - +47.4 ps
   * - hold slack at FF
     - +10.7 ps
     - +9.9 ps
   * - register clock latency at SS
     - 259 ps
     - 277 ps
   * - clock skew
     - 14.3 ps
     - 18.9 ps
   * - clock slew at TT
     - 40.6 ps
     - 38.0 ps
   * - synthesized and placed cells
     - 16,578 and 21,140
     - 16,578 and 20,946
   * - cell area
     - 3,037 um2
     - 3,019 um2
   * - static drop
     - 0.22%
     - 0.22%
   * - power of the full-load run
     - 51.8 mW
     - 51.8 mW
   * - lines and branches covered
     - \-
     - 98.7% and 98.8%
   * - mutants caught, general and control
     - 90% and 80%
     - 90% and 80%

Not judged here: the kit has no antenna rules, LVS traces metal only with the
SRAMs as black boxes taken at their LEF pins, the DRC deck ran on 36 of 100
windows with 28,159 markers in the rules that stock blocks break too, and the
SRAM power and drop rest on typical-only views, so they are estimates.
