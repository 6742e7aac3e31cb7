RTL repairs of the loader and the register block
================================================

Four defects of the RTL frozen at commit 79c17ef were shown at the ports:
a load that could not hand on its next line restarted at its header, a core
reset during an open control transfer let the core take the old
``CONTROL`` value, a successor load could wait without bound behind
frequent redirects, and a demand miss met after prefetch was disabled could
still queue a probe. A fifth finding was the testbench's own: its prefetch
check passed any prefetch request within 200 cycles of a disable. This
record gives the tests, the mends, and how both levels were laid out and
signed off again.

Tests and mends
---------------

Each test was added to the testbench before its mend was merged and seen to
fail on the RTL as it stood. The RTL commits name the failing case in their
messages.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - defect
     - test (run)
     - on the RTL before the mend
     - mend
   * - hand-on of the next line
     - a slice of eight warps looping over three clauses that each reach a
       third line (count 15 at line offsets 5 to 7, 11 and 9), and a warp
       launched behind three looping warps on a count-11 clause at offset 5
       or 7 (``successor``)
     - slices 0 to 6 issued 430 to 651 quadwords in 1000 cycles against 980,
       and 6 of 12 late warps took nothing in 300 cycles
     - commit ec69d2c: the continuation register takes a finishing load's
       next line in the cycle that the select stage takes the held one
   * - control transfer across a core reset
     - sweeps of the core reset across a ``CONTROL`` transfer (``reset_core``,
       109 trials) and after a register reset (``reset_reg``, 53 trials)
     - 49 of 109 and 10 of 53 trials failed, for example "rst_core_n 0.00 ns
       after csr_req of CONTROL 1fe: first offer after the core reset names
       slice 1, expected slice 0"
     - commit c1410d3: the register side drops an open control, snapshot or
       invalidate request once it sees the core reset, and sends it again
       after the reset
   * - snapshot and invalidate across a core reset
     - sweeps of the core reset across a ``SNAPSHOT`` (78 trials) and an
       ``INVALIDATE`` (94 trials) in ``reset_core``
     - 34 of 78 snapshot trials failed, for example "STATUS 00000200,
       register 10 reads 0, expected 3 from before the reset"; the
       invalidate sweep passed, because at the pins a command held across
       the reset cannot be told from one sent again
     - commit c1410d3, as above
   * - successor wait behind redirects
     - a chain of 120 short clauses on each of slices 0 to 3 while the
       other seven warps loop and are redirected as soon as they take their
       marked quadword (``redirect``, commit 30c8be9, after run
       repair-signoff-1)
     - every chain waited over the testbench's bound of 200 cycles, for
       example "slice 0 warp 1: no quadword of its chain for 201 cycles
       after 72 quadwords"; after the mend the longest wait was 38 cycles
     - commit 551de8d: a launch or successor class that a higher class
       passes becomes due and goes ahead of redirects, with a pointer per
       class; a waiting load is passed by at most 23 other loads at 8 warps
   * - probe after a prefetch disable
     - a demand miss met after the disable behind a waiting probe
       (``successor``)
     - line Y + 1 was prefetched in 5 of 15 rounds, and the new monitor
       check failed with "no warp of the slice could look up line
       07bf8d62cb6 while it was enabled"
     - commit 367e39f: the probe's line is loaded only with its valid
   * - the testbench's prefetch window
     - the fill request monitor now passes a prefetch request with bit 8
       clear only if it follows a line that the slice could look up while
       the bit was set (commit 0a22a1a)
     - all twelve runs passed the new check on the RTL before the mends;
       the case above made it fail
     - \-

After the mends the twelve runs pass. The full-load run reads
100.00% in every slice (the 98% figure is the limit), and the successor run's gap is 1 cycle (limit 4).

The slice
---------

The slice was synthesized and laid out again from its RTL with the flow as
it stands. The fixed outline and pins keep its abstract byte for byte that
of the earlier slice. The loader grew by 14 registers (3,964 against 3,950).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-signoff-6 (before the repairs)
     - repair-signoff-1
   * - setup at SS, hold at FF
     - +37.7 ps, +12.4 ps
     - +45.5 ps, +10.6 ps
   * - placed cells (synthesized)
     - 21,302 (not read)
     - 21,144 (16,468)
   * - standard-cell area
     - 3,081.7 um2
     - 3,049.6 um2
   * - registers
     - 3,950
     - 3,964
   * - static drop, power at full load
     - 0.22%, 51.8 mW
     - 0.23%, 51.8 mW
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks

The top
-------

The register block's change is 15 cells, but a new run of the top on the
repaired netlist did not close. The top's synthesis is redone whenever the
slice's views change, and the placement that followed gave the tree builder
a different draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - outcome
   * - repair-new-1, the flow as it stands
     - the top registers' mean clock arrival on the placement estimate rose
       to 564.0 ps (531.5 ps on the layout before the repairs), and slices
       1, 2, 6 and 7 came 27 to 45 ps late with no chain stage. The
       detailed route stopped at 3,700 to 4,400 shorts on M7 over the
       south slices (x 100 to 250 um) after seven minutes and was ended.
   * - repair-new-2, with a copy of each clock gate whose registers part by
       over 100 um
     - routed clean, but the flat clock report read 680.8 ps of insertion
       and 87.4 ps of skew at SS, and flat hold -3.6 ps at FF
   * - repair-new-3, as 2 with each slice aimed by the late mean of its
       registers at its pin's slew
     - 675.0 ps and 84.3 ps, flat hold -8.9 ps at FF
   * - repair-new-4, the tree builder's own gate copies, alone and with
       the late-mean aim of 3
     - alone, the same tree as 1 and the same stalled route; with the aim,
       routed, but the ECO's own estimate read 129.4 ps of skew at SS
   * - repair-new-5, the late-mean aim alone, on the RTL before the repairs
     - the slices' latest registers fell from 617.1 ps to 574.4 to 598.0 ps,
       but the launch unit's stayed at 615.8 ps, skew rose to 83.1 ps and
       flat hold fell to -7.4 ps at FF

The top was therefore made as an ECO on its layout before the repairs.
``make`` builds the top of commit 09379cf from that commit's own files in
``build/eco_base`` (the RTL then was that of commit 79c17ef), and the stage
that routed the top now runs ``flow/brail_ifu/rtl_eco.tcl`` on its routed
database instead. The script compares the routed design with the current
synthesized netlist in a trial that is taken back, keeps only the logic
edits, places and routes them on the layout's own guides, and stops where a
register would come, go or take another signal. The timing ECO, fill and
GDS stages then run as before, with the new slice's views and GDS. Fed a
netlist with one register input moved (``control_req_q`` onto another
net), the script stopped with "register pin
u_csr/control_req_q$_DFF_P_/D moves from u_csr/_3891_ to u_csr/_3884_".

.. code-block:: text

   Netlist change: 15 cells come, 6 go, 1 pins move
   [detailed route of the change]  Number of violations = 0
   Corner slow: setup 55.7 ps (TNS 0.0), hold 23.2 ps
   Corner fast: setup 272.0 ps (TNS 0.0), hold 14.8 ps
   Flat clock at SS, after the ECO: slices' registers 571.2 to 602.9 ps, top's earliest 535.8 ps, skew 67.2 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - spares-probe-36 (before the repairs)
     - repair-signoff-1
   * - setup at SS, hold at FF
     - +54.6 ps, +10.7 ps
     - +54.5 ps, +10.7 ps
   * - port register skew (limit 55.6 ps)
     - 52.0 ps
     - 52.1 ps
   * - placed cells, standard-cell area
     - 23,579, 3,860.3 um2
     - 23,600, 3,865.7 um2
   * - static drop
     - 1.58%
     - 1.58%
   * - flat setup at SS, hold at FF
     - +35.8 ps, +8.8 ps
     - +36.4 ps, +9.8 ps
   * - flat clock insertion and skew at SS
     - 617.1 ps, 73.7 ps
     - 614.0 ps, 70.6 ps
   * - latest registers at SS
     - slice 3 (617.1 ps), launch unit (613.9 ps)
     - launch unit (614.0 ps), slice 3 (610.1 ps)

The top's own registers stay within 0.1 ps of where they were, because the
tree and every chain stay as they were. The slices' latest registers come
about 7 ps earlier, because the new slice's registers spread over 13.2 ps
at SS against 25.0 ps.

Sign-off
--------

Both levels were signed off on the working build at commit 2ea549d with
``signoff run --record``, slice first, and the project's checks, flat timing
and the flat clock report followed (``make checks flat-timing
clock-report``).

.. code-block:: text

   SIGNOFF PASS ifu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS brail_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESULT mode func corner SS setup 36.4 ps (TNS 0.0) hold 34.6 ps (TNS 0.0)
   RESULT mode func corner FF setup 275.5 ps (TNS 0.0) hold 9.8 ps (TNS 0.0)
   RESULT SS registers 35791 insertion 614.0 ps (limit 600) skew 70.6 ps (limit 100, aim 80 met)
   FAIL: clk_core insertion delay or skew over the limit at SS
   RESULT FF registers 35791 insertion 377.4 ps (limit 600) skew 61.5 ps (limit 100, aim 80 met)
   Scan shift check passed: 4 of 4 chains shift
   Scan shift check passed: 34 of 34 chains shift
   Four-state reset check of ifu_slice passed
   Four-state reset check of brail_ifu passed
     idle             2.681 mW,   5.5% of full load (limit 15%)
     partial_load    14.182 mW,  29.0% of full load (limit 40%)
   Power check passed
   SLVT check passed
   Spare check passed (17 groups, 204 cells; 20 groups, 240 cells)

The mutation draws caught 29 of 30 general and 19 of 20 control mutants of
the slice and 28 of 30 and 19 of 20 of the top. The survivors are listed
in the README; two of the slice's and one of the top's lie in the select
stage's new class terms and the data-read stage, and no case catches them
yet. This was not a clean-clone build, and the ``--release`` runs and
``make handoff`` were not run on these layouts.

Open
----

The successor-wait case landed after run repair-signoff-1 and ran in CI on
commit d552391 (bench, coverage and mutants of both levels passed, with the
same survivors), not in that run. Its bound of 200 cycles is the testbench's
own choice: at the top, with eight warps a slice, no chain stopped for good
on the RTL before the mend (waits reached 273 to 470 cycles), so the case
catches the long wait and not the lasting stop that a slice with six warps
showed. A stimulus outside the testbench, at six warps, saw a chain stop in
8 of 36 trials before the mend and in none after.


The flat clock report still fails at SS: 614.0 ps of insertion against the
specification's 600 ps, at six of the launch unit's registers
(``to_slice_pc[20..22]`` and ``to_slice_warp[0..2]``) and, at 610.1 ps, at
slice 3's. The tree is that of the layout before the repairs, which read
617.1 ps. The earlier attempts to bring it under the limit are recorded in
"Spare cells" (probes 37 to 39), and the new runs above are three more.
