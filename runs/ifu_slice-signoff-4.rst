Slice sign-off with fixed pins
==============================

The slice was rebuilt from its floorplan with the constant outline and the
pin table (run record "Fixed slice outline and pins") and signed off whole with
``--record`` on the testbench of commit d96cd57, which catches two more mutants
than the one of slice-signoff-3. An earlier run of the same layout read the
testbench while it was being edited and failed its mutants check with the
registers run failing on the RTL, so that run was not used.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 468 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  drc          3 of 3 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 1401 s
   SIGNOFF PASS ifu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3
     - this run
   * - setup slack at SS, func
     - +49.4 ps
     - +38.2 ps
   * - hold slack at FF
     - +10.8 ps
     - +9.8 ps
   * - register clock latency at SS
     - 255 ps
     - 258 ps
   * - clock skew
     - 18.0 ps
     - 27.3 ps
   * - static drop
     - 0.22%
     - 0.22%
   * - wire length
     - 129,780 um
     - 134,958 um
   * - placed cells
     - 20,547
     - 20,925
   * - mutants, general and control
     - 90% and 80%
     - 90% and 80%

The worst setup path now starts at ``launch_valid``, whose fixed pin lies
farther from the launch registers than the pin placer had put it. The die is
unchanged at 8,972.5 um2, under the 9,000 um2 goal.
