Mutants on the RTL as read for the mutation check
=================================================

The mutants check of the top (``signoff run signoff/brail_ifu.toml --only
mutants``) first runs every testbench run on the RTL as its own reader takes
it, with no mutant on. After the ``gated`` run gained its replacement and
invalidate cases, that run failed there at cycle 8168 with seed 5 (and with
seeds 21 and 22), while all twelve runs passed on the source RTL. Slices 0 and
4 issued zeros, or the quadword before, after a stall of ``issue_ready``:

.. code-block:: text

   ERROR cycle 8221: slice 4 warp 0: next quadword differs at clause 372c89ed300 quadword 2:
         data 00000000000000000000000000000000 ... expected 28ee1a9570bd7125ea196ab42b3ddc65
   BENCH FAIL

Cause
-----

The two-entry skid buffer of ``slice_issue`` was an unpacked array. The
reader took it as a memory with one write port and two read ports, and its
clean-up pass removed that write port in some slices and not in others (24
unused cells removed where 12 were expected). Three of 17 repeated reads of
the same sources lost it in one or two slices, always ``skid_q``. The skid
entries were then never written. Synthesis for the layout uses another tool
and kept the entries, and the slice's gate-level runs passed.

Fix
---

The skid entries are a packed array (commit a922575). The reader then sees
288 flops a slice and no memory port. Function, flop count and timing paths
are unchanged. The same fault could in principle hit other arrays that the
reader takes as memories. It was seen only on ``skid_q`` in 17 reads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - no-mutant runs
     - caught, general draw
     - caught, control draw
   * - before the fix (one read)
     - 23 of 30, earlier bench
     - 76.7%
     - passed
   * - before the fix (later read)
     - ``gated`` fails
     - not run
     - not run
   * - after the fix
     - pass
     - 25 of 30 (26 needed)
     - 18 of 20

The survivors of the last run were 0 (the issue stage's held count), 5 (the
prefetch label of miss queue entry 7), 7 (the slice's root gate enable stuck
on, which only power shows), 9 (the launch pin gate during reset), 14 (a
counter's carry after reset, which needs 65,536 events) and, in the control
draw, 101 and 107 (loader read sequencing).
