Survivors of a second mutation draw
===================================

Once every slice mutant of the first draw was caught (run record Survivors
of the release 1.1 mutation draws), the mutants check was run again with
``--seed 2`` on commit 8673e0b, for both levels, as a probe of the
testbench. It passed its bars, but left nine mutants alive: 26 of 30 general
and 18 of 20 control mutants of the slice, and 29 of 30 and 18 of 20 of the
top. This record answers seven of them with testbench cases and gives the
reason for the two that stay.

The cases observe the ports only and run at the end of the ``successor``
run (``tb/cases_second_draw_queues.svh`` and
``tb/cases_second_draw_control.svh``), except the clock hold case, which ends
the ``gated`` run.

Survivors and their cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 20

   * - mutant
     - what it changes
     - case that catches it
     - failing line
   * - slice 5
     - the parity bit of miss queue entry 6 is written as 0, so a line with
       odd tag parity filled through that entry fails its check and misses
       again
     - eight lines with odd tag parity in eight sets are held back 300
       cycles, so that each fills through its own entry, and must each be
       requested once and hit when fetched again
     - ``9 demand requests, expected 8``
   * - slice 25
     - warp 0's launches and redirects are picked as successors, below the
       redirect and launch classes
     - a redirect of slot 0 and a launch of slot 7, queued in one cycle
       behind six woken loads, and the redirect's cold target must be
       requested first
     - failed at offsets 2 to 18
   * - slice 27
     - warp 7 never parks on a full miss queue and loses its place among the
       woken loads
     - slots 7 and 0 are redirected 20 cycles apart onto a full queue, one
       entry is freed, and slot 7 must take it
     - ``slot 0 took the freed entry ahead of slot 7``
   * - slice 93
     - a fill's first beat on the set and way of a hit waiting for the read
       stage no longer makes the hit replay
     - a hit on a line that a fill evicts, held behind a long clause, with
       the gap swept over 11 to 23 cycles; the reference model checks the
       data
     - ``next quadword differs``
   * - slice 99
     - the slice's root clock gate closes in the cycle after its last busy
       term instead of 4 cycles later
     - on every slice, a launch 2, 3 and 4 cycles after the ``release_end``
       that frees the only warp must issue at the running slice's latency
     - ``issued after 17 cycles, expected the running slice's 15``
   * - top 28
     - slice 7's next-line probe is dropped by any warp selection
     - on every slice, seven warps keep the select stage busy while an
       eighth misses, and the probe of its next line must still be sent
     - ``slice 7: 0 prefetch and 0 demand requests``
   * - top 108
     - slice 2's parked loads never record their generation
     - all 64 warps are redirected 0 to 3 extra times by slot and park on
       one held line, in two rounds, and the woken markers must leave in
       round-robin order
     - ``woken markers left in slots 0 1 2 3 4 6 7 5``

Two survivors stay:

- Slice 6 loses a launch that would wait in the second entry of the slice's
  launch input stage. That entry fills only when a second launch reaches
  the slice within two cycles of the first, and the dispatcher holds
  ``launch_ready`` low for two cycles after each launch, so no input at the
  top's ports reaches it. Coverage lists the same lines
  (``rtl/ifu_slice.sv`` 193 to 195) as never reached.
- Top 96 lets a second redirect overwrite the first in slice 1's redirect
  input stage while the slice's root gate is closed. The gate is closed
  only after four cycles with no busy term, so both redirects must name
  warps that are not resident, which the interface ignores. The mutant then
  drops an ignored redirect and stops the clock a cycle earlier, and the
  specification fixes neither.

Figures
-------

The figures come from the sign-off command's function checks on commit
aaf0daa (run ``bench-signoff-2``: ``--only
design,bench,gatesim,coverage,mutants`` for both levels, then ``--only
mutants --seed 2``). Every check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 8673e0b
     - commit aaf0daa
   * - slice, first draw, general and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top, first draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - slice, draw with seed 2
     - 26 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - top, draw with seed 2
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches (slice, top)
     - 99.2% and 99.1%, 99.4% and 99.1%
     - the same
   * - gate-level runs (slice, top)
     - 24 of 24, 24 of 24
     - 24 of 24, 24 of 24

.. code-block:: text

   ifu_slice  seed 2  29 of 30 caught; survivor 6 (all): rtl/ifu_slice.sv:177: launch_push_tail stuck at 0
   brail_ifu  seed 2  19 of 20 caught; survivor 96 (control): rtl/ifu_slice.sv:166: g_slice[1].u_slice.redirect_pop stuck at 1

Weaknesses
----------

- The hit replay case (slice 93) does not check that its window was met.
  Only the mutant's failure shows it, so a change of pipeline or fill timing
  could move the window out of the sweep without a failure.
- The parity error path of the L0 (``rtl/slice_l0.sv`` 145 and 148) is never
  reached, because the bench cannot corrupt a tag RAM. Mutant 5 is caught
  only because a wrong parity is written.
- The full-queue case catches mutant 27 in two of its three rounds.
- The redirect-behind-wake case reads the order of the fill requests as the
  order of selection. That holds because a new miss takes the lowest free
  entry and the lowest waiting entry is sent first, which the interface
  does not state.
- The wake-order checks cannot see a generation fault of the warp selected
  last before the wake, because that warp comes last in either case.
- The interface drops a redirect whose warp's launch has not reached its
  sequencer, while the sequencer turns a redirect that arrives in the
  launch's cycle into a redirected launch. The interface forbids that
  input, so it was not tested.

The cases were not run under the hazard window monitor, and the whole
sign-off was not run again on these commits. They change no RTL,
constraint or flow script.
