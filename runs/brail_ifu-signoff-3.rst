Sign-off of the top rebuilt on the fixed slice
==============================================

The top of commit 5f2c710 (run record "Top rebuilt on the fixed slice"), on the slice of
slice-signoff-4, was signed off whole from the working build with six
threads. Every check whose pending row came from the broken layouts of the
last session passed, and failed only because its row was still listed
(``nothing fails under the pending row``); those rows were taken out. What
stays open is slew on 22 nets, the static drop, four M5 markers at the
notch's port pins, one DRC marker, the scan ports' budget outside shift and
the record.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 2618 s
   OPEN  electrical   10 of 19 items passed, 518 s
           fail slew/func/SS: 231 pins over; worst load_slew30534/A 0.7977 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 731 s
           fail drop/VDD: 2.5235 % (at most 2), 15.9 mV at g_slice[5].u_slice (57.078, 161.886)
           fail drop/VSS: 2.7484 % (at most 2), 17.3 mV at g_slice[4].u_slice (466.614, 58.59)
   OPEN  drc          3 of 4 items passed, 2672 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (318.90, 158.89)
   OPEN  sdc          26 of 30 items passed, 1215 s
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 31 more: [0, 0] ns ... (max above 0)

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1 (last session)
     - this run
   * - setup slack at SS, func
     - -16.0 ps
     - +23.7 ps
   * - hold slack at FF
     - +8.2 ps
     - +4.2 ps
   * - shift setup slack at SS
     - not read
     - +7.19 ns
   * - clk_core register latency and skew at SS
     - not read
     - 451.6 ps and 79.3 ps (top registers)
   * - slew misses
     - 258 pins
     - 231 pins on 22 nets
   * - static drop, VDD and VSS
     - 2.59% on VSS
     - 2.52% and 2.75%
   * - DRC markers outside the stock rules
     - 47,475
     - 1
   * - router markers
     - 0
     - 4
   * - placed cells of the top
     - about 20,000
     - 23,153 (2,346 hold buffers)
   * - power at full load, both levels
     - not read
     - 418.7 mW (eight slices at 51.78 mW)

The scan ports' budget of 0 ns outside shift was refused by the sdc check,
which asks every budget to leave some external delay. A twentieth of the
period was tried, but it went into the top's synthesis, and the clean build
of that commit overflowed global routing; the ports went back to the layout
of this run, and the item stays open.
