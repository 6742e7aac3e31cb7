Survivors of the release 1.1 mutation draws
===========================================

The release 1.1 runs (commit c951dd0) passed the mutants check at both
levels, but left eleven mutants alive. The slice's draw caught 27 of 30
general and 16 of 20 control mutants, and the top's draw 28 of 30 and 18 of
20. Two of the top's survivors were already answered (run record Mutants on
the RTL as read for the mutation check, and the review's row CL-7). This
record answers the other nine with testbench cases, and lists what the new
cases found on the way.

Every new case observes the ports only, because the same testbench runs on
the gate-level netlists. The bench keeps its twelve runs, so the cases run at
the end of the ``successor`` run (files ``tb/cases_read_stage.svh``,
``tb/cases_warp_state.svh`` and ``tb/cases_sequencer.svh``), and the
full-load run's rate check was tightened.

Survivors and their cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 20

   * - mutant
     - what it changes
     - case that catches it
     - failing line
   * - slice 1
     - the next-line prefetch is never armed, so no slice sends a prefetch
       request and a clause that crosses into the next line demands it late
     - every slice runs a clause from a cold line, held back 150 cycles, into
       the next line, and must send one prefetch of the next line within 60
       cycles of its demand and never demand that line
     - every slice reports 0 prefetch requests
   * - slice 15
     - warp 3's start is held pending from reset, so its successor loads are
       taken in the launch class ahead of other warps' successors
     - eight warps of slice 0 park on one line held back 200 cycles, each on
       a marker that branches to its own resident clause; the markers and
       the successors' first quadwords must leave in slot order
     - successors in slots 3 4 5 6 7 0 1 2
   * - slice 90
     - the loader's round-robin pointer moves in cycles with no selection
     - the same wake-order case
     - markers in slots 1 2 3 5 7 4 0 6
   * - slice 99
     - a parked load records its generation only on hits that do not park,
       so a woken load of a new generation is not replayed
     - the same wake-order case
     - markers in slots 0 2 3 4 5 6 7 1
   * - slice 28
     - the read stage reads one more pair in a cycle where it needs none, and
       waits for the data RAM when a fill beat falls in that cycle
     - the full-load run now holds every slice, not the mean of eight, to
       the 98% issue rate
     - slice 7 issues in 97.33% of the cycles
   * - slice 100
     - a launch held in the sequencer's queue takes the second entry's
       program counter when a redirect is taken in the next cycle too
     - two launches into slice 0 are queued 2 cycles before to 2 cycles after
       six redirects in consecutive cycles, and each warp must run its own
       program against the reference model
     - warp 6 issues from the wrong address
   * - slice 101
     - a redirect that arrives with the same warp's ``release_end`` is taken
       instead of dropped, and takes the start slot of a launch in that cycle
     - the release and the redirect are sent 0 to 3 cycles after another
       launch is queued, and the launched warp's first quadword must leave as
       many cycles after its launch as with the release alone
     - ``a dropped redirect moved a launched warp's first quadword from 15
       to 16 cycles``
   * - top 101
     - a clause whose header is on an odd quadword stays one idle cycle more
       in the read stage
     - chains of 64 two-instruction clauses behind odd headers, warm in every
       slice's L0, must issue at 90% or more with eight warps a slice
     - slice 4 issues at 66.7%
   * - top 107
     - a load can no longer leave on its last read, so every such load stays
       one idle cycle more
     - the same chains
     - slice 3 issues at 66.7%

The 90% bar of the clause chains follows from the loader's rate of one pair a
cycle with eight warps of two clause slots covering its round trip. The
design reaches 100.0% in every slice, and the realigned chains of
three-instruction clauses behind even headers also reach 100.0%.

Mutant 28 is caught by the issue rate, with a margin of 0.67 points at this
seed. Its change is in timing only, and neither the specification nor the
interface bounds the latency of a single load, so no check of its own was
written.

Figures
-------

The loop that decided the cases rebuilt the mutation bench of the release
run with each branch's testbench. The figures below come from the sign-off
command's function checks of both levels on commit 26b7411 (run
``bench-signoff-1``, ``--only design,bench,gatesim,coverage,mutants``), and
all five checks passed at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - commit 26b7411
   * - slice mutants caught, general and control
     - 27 of 30, 16 of 20
     - 30 of 30, 20 of 20
   * - top mutants caught, general and control
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - slice coverage, lines and branches
     - 98.7%, 98.8%
     - 99.2%, 99.1%
   * - top coverage, lines and branches
     - 99.0%, 98.8%
     - 99.4%, 99.1%
   * - ``issue_rate_pct``
     - 99.96% (eight slices together)
     - 99.70% (lowest slice, slice 6)
   * - gate-level runs, slice and top
     - 24 of 24, 24 of 24
     - 24 of 24, 24 of 24

.. code-block:: text

   ifu_slice  PASS mutants  2 of 2 items passed   30 of 30 caught, 20 of 20 caught
   brail_ifu  PASS mutants  2 of 2 items passed   28 of 30 caught (1 others proved equivalent, 1 set aside)
              note: survivor 0 (all): rtl/slice_issue.sv:110 ... in the logic of g_slice[2].u_slice.u_issue.held
              note: survivor 9 (all): rtl/ifu_slice.sv:152: '~rst_q' stuck at 0 in '~rst_q | launch_valid'

Findings on the way
-------------------

- The full-load run held the mean of eight slices to 98%, while every slice
  must reach it, so a loss in one slice counted an eighth. Each slice is now
  checked, and ``issue_rate_pct`` is the lowest slice's rate. A 99.8% bar in
  a scratch copy failed on slice 6, so the check was seen to fail.
- No case required a prefetch to be sent, only that a sent one was legal.
- The bench never redirected a warp after its ``issue_end`` and before its
  ``release_end``, which the interface allows. The bench model now restarts
  such a warp and turns its held ``release_end`` into a plain release of its
  slots. A directed case on slices 0 and 5 (hit and miss targets, alone and
  beside other warps' releases) and random restarts in the ``traffic`` run
  (8 of 147 redirects) passed, so the design restarts the warp as the
  interface says. Two faults in a scratch copy of the sequencer (restart
  dropped, slot freed on restart) failed the case.
- The wake-order case reads the loader's round robin as one pointer, the
  last warp selected, held through idle cycles. The specification now says
  so.
- The wake-order case catches mutant 15 only while several successor loads
  queue behind the woken loads. A loader with shorter stages could take each
  successor alone, and the case would then miss it.
- The restart case sees ``warp_free`` only through the dispatcher's offer,
  since it is not a port of the top, and waits 40 cycles before each launch
  that checks a slot.

``make hazard-windows`` passed again on commit 26b7411. Its monitor watches
the ``redirect`` run only, so it was not run on the new ``successor`` cases.
No second mutant draw with another seed was run.
