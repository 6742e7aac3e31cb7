Design review
=============

The plan was reviewed against the statement of work before any design work,
and again after it was corrected. Every finding of the two reviews has been
fixed in the plan and in the specification. DR-1 to DR-13 come from the first
review and DR-14 to DR-17 from the second.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The top raises an idle slice's gate enable for one cycle, then its
       choice moves on before the slice reports busy. The clock stops with
       the launch in the pin register and the warp slot is lost. An
       invalidate pulse to a gated slice is missed the same way.
     - high
     - The root gate is inside the slice. The launch and invalidate pin
       registers run on the ungated clock and hold the enable up while a
       command waits. The invalidate is a level with an acknowledge.
     - ``gated`` (launches into each gated slice, back-to-back launches to
       two idle slices, hits and an invalidate with every slice gated)
   * - DR-2
     - A clause with no instruction quadwords issues nothing. An empty end
       clause never raises ``issue_end``, no ``release_end`` follows, and
       after 8 x ``WARPS`` such warps no slot is left. An empty clause in
       mid-chain never releases its ``set`` slots.
     - high
     - An empty clause issues one marker with ``issue_empty``, first, last
       and (for kind 2 or 3) end. It waits on ``wait`` and drops ``set``.
     - ``empty`` (empty end clauses as first clauses of 80 warps, empty
       clauses after full ones and in mid-chain)
   * - DR-3
     - After a reset of one domain alone, ``CONTROL`` and the core's copy
       disagree, and whether a write is taken again depends on the handshake
       phase. A counter read during a held core reset gets no acknowledge.
     - high
     - The core's reset state is synchronized into ``clk_reg``. After either
       reset the register side sends the whole control set, and
       ``launch_ready`` stays low until it arrives. During a core reset,
       writes complete in ``clk_reg`` and reads return the last snapshot
       with a status bit.
     - ``reset_core`` and ``reset_reg`` (each reset, and both together,
       stepped across every cycle of a transfer, then readback and launch),
       ``registers`` (the port while the core is held in reset)
   * - DR-4
     - The hub and the memory side leave reset through separate
       synchronizers and can be cycles apart. Credit pulses sent before the
       memory side counts are lost, halving fill bandwidth or hanging every
       miss.
     - medium
     - The hub holds four credits and starts granting 16 cycles after its
       internal reset ends. The memory side must count credits no later than
       12 cycles after the pin rises.
     - ``reset_core`` (memory side leaving reset 0 to 3 cycles after the
       IFU, full load after a core reset alone), the fill and miss model
   * - DR-5
     - A tag read hits a way in the same cycle that a fill's first beat for
       that set arrives, LRU gives the fill the same way, and the loader
       copies the new line as the old one. Two loads in flight in one set
       leave a first beat no legal way.
     - high
     - The fill's way avoids the way in the data-read stage. A registered
       hit on the chosen way and a same-cycle tag read of the set replay,
       and woken replays go ahead of new selections.
     - ``gated`` (three warps and fills in one L0 set), the fetch pipeline
       model
   * - DR-6
     - A clause of one instruction sets slot 0 and its successor waits on
       slot 0. The set took effect only when the quadword left, and the
       successor, picked a cycle later, issued before the release.
     - high
     - The ``set`` slots go busy in the cycle of the first quadword's pick,
       and that feeds the next cycle's ready flags.
     - ``dependency`` (predecessors of 1 to 5 instructions, releases held
       back 20 cycles, with and without ``issue_ready`` stalls),
       ``successor`` (``successor_gap_cycles`` at most 4)
   * - DR-7
     - A warp's successor misses and parks, a redirect hits and fills both
       slots, and the old load replays on its fill and writes the clause
       buffer. The new path then issues the old bytes.
     - high
     - A start event clears the warp's parked loads, and the generation is
       compared on wake and on every clause buffer and slot-field write.
     - ``redirect`` (a redirect while the old successor's miss is parked),
       the fetch pipeline model
   * - DR-8
     - With the bank mux in its own stage three quadwords are in flight but
       the skid holds two, and the credit count then allows two picks in
       three cycles (67% against 98%).
     - medium
     - The bank mux is in the read cycle, and the skid holds as many entries
       as quadwords in flight between the pick and the issue register.
     - ``full_load`` (``issue_rate_pct`` at least 98), ``dependency``
       (``issue_ready`` toggled every cycle)
   * - DR-9
     - The SRAMs alone draw 160 mW. With one source point per bump the top
       drops 2.6 to 3.2% at full load against its share.
     - high
     - Each bump feeds the M9 straps over its pad, the M8 and M9 straps are
       wide, drop is analysed at SS, and the 2.4% at full load is split as
       0.4% in the slice and 2.0% at the top.
     - signoff ``ir`` at both levels, an early drop run on the placed top
       with its grid and bump sources
   * - DR-10
     - At SS and 100 C leakage is several times the typical figure, and with
       ungated top registers idle reaches 16 to 19% of full load against
       15%. The slice's own netlist had no clock gate.
     - high
     - Ratios are measured at SS with leakage. Top registers sit behind
       gates, the root gate is inside the slice, and always-on logic uses no
       SLVT cells. The gated-flop share is reported for each level and flat.
     - the power-ratio script on ``full_load``, ``idle`` and
       ``partial_load``
   * - DR-11
     - The plan's 52% leaves macros out, the tools count them and read the
       same slice as about 71%, and 52% by their measure would move every
       outline figure.
     - medium
     - Utilization is standard-cell area over core area less macro
       footprints, and every report prints both figures.
     - ``scripts/check_floorplan.py`` in CI on the placed slice
   * - DR-12
     - Over a slice the top routes only on vertical M7. The fill bus,
       two-beat request links and clock took 78% of the spine's M4 and M6
       tracks before straps and vias.
     - medium
     - The request tree moved to the outer strips and the column east of
       S7. The spine carries only the fill bus and the clock trunk (64%),
       at most 70% per layer, with a band free of rows.
     - global routing of the top floorplan with slice abstracts, spine usage
       on M2, M4 and M6 from the congestion report
   * - DR-13
     - Every ``fakeregfile_128x64`` pin is on its west edge on M4, so the
       pins can face only west or east. Four macros side by side leave about
       38 um for 840 pins and their hold buffers.
     - medium
     - The clause buffers stand in two back-to-back pairs (R0 and MY), each
       pin edge facing a logic channel, with the write masks tied.
     - ``scripts/check_floorplan.py`` (orientation and 8.5 um in front of
       every pin edge), channel density after hold repair
   * - DR-14
     - A redirect empties the warp's slots while some of its quadwords are
       already picked. They leave after the redirect, and the engine cannot
       tell them from the new path.
     - high
     - Picked quadwords drain. The first quadword issued for the warp after
       the redirect carries ``issue_redirected``, and the engine discards
       until it but still releases their ``set`` slots.
     - ``redirect`` (a redirect while quadwords wait in the skid buffer)
   * - DR-15
     - Two clauses of one warp set the same slot. The first release clears
       the single busy bit while the second setter's work is still out, and
       a waiter slips past it.
     - high
     - A clause is ready only when its ``set`` mask as well as its ``wait``
       mask meets no busy slot. Every slot then has at most one setter.
     - ``dependency`` (two clauses in a row setting one slot)
   * - DR-16
     - After a core reset alone, an engine that kept running sends releases
       and redirects for warps from before the reset, which clear slots of
       new warps.
     - high
     - ``rst_core_n`` also resets the engines and the memory side, and
       releases and redirects are ignored during reset.
     - ``reset_core`` (a core reset alone in mid-traffic with redirects and
       releases, an access in the first cycle after it)
   * - DR-17
     - The gate closes as soon as the last warp leaves, while ``warp_free``
       is still high in its register. It stays high with the clock stopped,
       and the dispatcher keeps setting the slot free, also after launching
       a new warp into it, so the slot is offered twice.
     - high
     - The gate enable stays high for a fixed 4 cycles after the last busy
       term falls. Every event and acknowledge returns to 0 first.
     - ``traffic`` (one warp at a time on one slice, with the clock stopping
       between warps)

Changes after the reviews
-------------------------

One change was made while writing the specification. It has not had the same
review yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CH-1
     - A gated slice opens its clock two edges after capturing a launch. A
       second launch into the same slice within those two cycles would
       overwrite the first in a single pin register, and its warp slot would
       be lost.
     - high
     - The ungated launch pin stage holds two entries. The dispatcher also
       spaces launches by at least three cycles.
     - ``gated`` (back-to-back launches). No run sends two launches in
       consecutive cycles, because the dispatcher never offers them.

Protocol models
---------------

These rows come from the protocol models. Each broken variant named below is
the model with that rule removed, and it fails. The model of the fetch
pipeline as built (``fetch_rtl``) checks the RTL's own form of each rule.

The bench sees the hazard cases of ``redirect`` only at the ports, so
``make hazard-windows`` runs ``redirect`` at its bench seed with a monitor
beside the testbench. The monitor counts each window below in the loader of
every slice, in the cycles with the prefetch off as the hazard cases run it,
because the redirect traffic earlier in the run meets the same windows. MF-3
and MF-4 have two windows each, which are counted apart. The check fails
when any of the six windows is empty, and it runs on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MF-1
     - One warp waits for a line while another is redirected between two
       other lines of the same set. The next first beat must take the way
       that the waiting line has just filled, and the waiting load misses
       again without end.
     - high
     - A one-line fill buffer, locked while a live load of its line still
       waits, and compared at every tag read. The RTL was built without it. It
       holds miss requests while a woken load waits or the data-read stage
       was held by a beat, and prefers an invalid way. The model of the RTL
       passes when no line returns within six cycles of its request, which
       the request tree and the hub guarantee, and starves the load every 13
       cycles at a one-cycle round trip. Closed for two miss queue entries.
       The buffer passes at either round trip.
     - the fetch pipeline model (variant 7), ``fetch_rtl`` (passes),
       ``fetch_rtl_short`` (fails), ``fetch_rtl_buffer`` (passes), ``gated``
       (three warps and fills in one L0 set, and in two slices a warp that
       misses on line A ends within 2,000 cycles while another is redirected
       among lines B, C and A of its set as soon as its last marked quadword
       is taken, 16 to 48 cycles apart, with every line returned at once)
   * - MF-2
     - Two redirects of one warp in consecutive cycles bring the generation
       back to the value of a hit already in the data-read stage, which then
       writes the old path's data. A wider generation does not help, because
       fill beats can hold that stage.
     - high
     - A start event kills the warp's loads in the tag, hit, data-read and
       write stages, and the generation is still compared for parked loads
       and on every write. The RTL marks them dead instead, lets them drain,
       and lets a new load of the warp enter behind them. In
       ``fetch_rtl`` no overtaken load writes, with the generation
       compare left out.
     - the fetch pipeline model (variant 4), ``fetch_rtl``,
       ``redirect`` (its hazard cases send a second redirect 1 to 8 cycles after the
       marked quadword of the first), ``hazard-windows`` (redirect starts of a
       warp whose last start was a redirect, while a live load of the warp is
       in the data-read stage). At the bench seed four of the eight second
       redirects meet that window. The engine may not redirect a warp again
       before its marked quadword, so no bench case sends two redirects in
       consecutive cycles.
   * - MF-3
     - A load that merges with an entry in the cycle of its last beat parks
       after the wake has been formed, and is never woken.
     - high
     - Such a load replays instead of parking. The RTL replays a miss that
       matches an entry whose last beat is in the same cycle or the cycle
       before, and ``fetch_rtl`` finds no parked load without its
       entry.
     - the fetch pipeline model (variant 5), ``fetch_rtl``, ``redirect``
       (a second warp launched on a missing line at 17 offsets around its
       last beat, so that its miss meets the ending entry in the last-beat
       cycle and in the cycle after), ``hazard-windows`` (live misses that
       merge with an entry in that entry's last-beat cycle, and those in the
       cycle after, counted apart).
   * - MF-4
     - A tag read in the cycle in which a last beat writes the tag misses on
       a line that is just becoming valid, and the line ends up in both ways.
     - medium
     - A load in the tag stage in a last-beat cycle replays, and the select
       stage leaves that cycle out. The RTL leaves that cycle out and replays
       a tag compare held across a last beat, and ``fetch_rtl`` finds
       no line in both ways.
     - the fetch pipeline model (variant 6), ``fetch_rtl``, ``redirect``
       (the same sweep puts the second warp's tag compare and its selection
       in the last-beat cycle, with one request for the line, and the line
       is missed again once two other lines of its set have filled),
       ``redirect`` (three lines with a warp parked on each return back to
       back. Their beats hold the first warp in the data-read stage and the
       second in the hit stage, so a warp launched on the third line 0 to
       12 cycles after the first is due can wait in the tag stage over the
       third line's last beat and replay through ``tag_stale``. Each offset
       must send exactly three requests, and the third line and a line kept
       in the other way of its set must hit afterwards),
       ``hazard-windows`` (last-beat cycles that skip a selection of the
       filling line, and those that hold a tag compare of it, counted
       apart). At the bench seed each sweep skips one selection, and the
       second sweep holds a tag compare at 4 of its 13 offsets, so both
       windows are met.
   * - MF-5
     - A warp misses while every miss queue entry is held, one of them by a
       miss that its warp left for a redirect, and parks on the full queue.
       If no last beat wakes it, it stays parked once the redirects stop.
       The liveness pass of ``fetch_rtl`` could not show this: it did not
       end in five minutes, and its property let a redirect release any
       stuck load.
     - medium
     - Every last beat wakes every load parked on a full queue (``woken`` in
       the loader). Liveness is checked once the inputs stop, on
       ``fetch_rtl_live``, the RTL model cut to one pair a clause and two
       beats a line with two warps, two entries, three lines and the
       six-cycle round trip (1,246,070 states, 127 s on two threads).
       Eight entries, invalidates and two-line clauses are not checked for
       liveness.
     - ``fetch_rtl_live`` (passes), ``fetch_rtl_live_v10`` (fails),
       ``redirect`` (eight slow lines hold every entry, one of them a
       successor miss left by a redirect, and the redirected warp parks on
       the full queue; it must issue within 700 cycles, with the abandoned
       line returning first and last), ``hazard-windows`` (misses of a warp
       whose last start was a redirect that park on the full queue).

Closure findings
----------------

These rows come from reading the run records, constraints and scripts of the
first routed tops. Each names the run or check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CL-1
     - The slice's outline and pins followed every synthesis, so a netlist
       change moved pins under a top routed earlier (3,766 opens, 2,560
       shorts and an SPEF that the timer rejected).
     - high
     - The outline is a constant (97.74 x 91.80 um) and a pin script puts
       every pin on a fixed M5 track by interface and bit, clear of the
       top's strap columns. Every top stage depends on the content of the
       slice's abstract and views, and the abstract's pins are checked
       against the pin table before the top reads it.
     - ``scripts/check_slice_pins.py`` (fails on a moved pin); a rebuild
       after a netlist-only change kept all 599 pins in place
       (run record "Fixed slice outline and pins")
   * - CL-2
     - The spine was 12.15 um, over the 12 um cap on channels between
       slices.
     - medium
     - The spine is 44 rows (11.88 um) and the slice height a whole number
       of rows; channels in a row are 4.644 um.
     - ``scripts/check_top_floorplan.py`` at the top's floorplan stage and
       in CI (fails on the earlier top and on a moved or flipped slice)
   * - CL-3
     - Hold repair at the top added thousands of buffers. The top's SDC
       derated every slice by 10% on top of the 5% OCV, which made slice
       outputs 27 to 32 ps early, and the builder's tree clocked the top's
       registers 60 to 80 ps after the slices' registers.
     - high
     - The slices take the top's 5% alone, since the view stage shows that
       no boundary path passes an SRAM. Repair times on global routes and
       reports its hold misses by kind of path. A chain ahead of each
       slice's clock pin brings its registers to the top's mean.
     - the repair stage's hold report; the top's run records
   * - CL-4
     - The top's clock tree had no margin: 99.8 ps of flat skew against
       100 ps and 559 ps of insertion against 600 ps.
     - medium
     - Three hand trunks were built and judged on global routes; the best
       read 88.9 ps at SS and 63.6 ps at FF, but overflowed global routing
       at the junction of the spine and the inner strip. The flow keeps the
       builder's tree with a chain ahead of each slice. Sign-off reads 79.3
       ps among the top's registers, but the flat report read 637.6 ps and
       186.5 ps then. The aim was met later by the ECO of CL-16.
     - run record "Top clock tree: three attempts at a hand trunk", the flat clock report
   * - CL-5
     - Nothing checked that the top and slice builds belong together, and
       one command had never built and signed off both levels.
     - high
     - ``make signoff`` builds the slice, then the top on it, signs off
       both levels and runs the project's checks, flat timing and the clock
       report. The top's sign-off has three times the tools' time-outs.
     - the release record in ``runs/``
   * - CL-6
     - The locked limits gained outline goals (slice 9,000 um2, top 116,000
       um2).
     - low
     - The lock's files were copied again. The slice's die is 8,972.5 um2
       and the top's bounding box 115,453 um2.
     - the sign-off command's ``goals`` check
   * - CL-7
     - Four mutants of the general draw survived: the issue stage's held
       count, the root gate enable stuck on, the launch pin gate in reset
       and a counter's carry after reset.
     - low
     - ``gated`` requires a launch into a stopped slice to issue exactly
       one cycle later than into a running one, ``registers`` drives one
       counter past 65,535 and ``reset_core`` holds a launch at the pin
       through a core reset. The held-count and launch-gate mutants change
       no port: an induction proof shows the skid buffer empty whenever the
       output register is, and the launch gate's mutant only changes a
       register of the slice while it is in reset.
     - the mutants check: 28 of 30 general, 18 of 20 control
   * - CL-8
     - CI tested for ``verilator`` but installed only ``make``.
     - low
     - CI installs make, python3, g++ and verilator when their commands are
       missing, and stops if one still is.
     - the install section run alone with an empty HOME and each command
       hidden in turn
   * - CL-9
     - The chains ahead of the slices' clock pins were tuned on global routes,
       which read the top's clock wires 70 ps long, so the flat clock report
       read 637.6 ps of insertion and 186.5 ps of skew.
     - high
     - The chains are tuned on the placement estimate, which is within 4 ps
       of the extraction on the top's mean. Insertion is 554.3 ps; skew is
       103.4 ps, the top's own spread, and stays open.
     - top-route-4 with the flat clock report (run record "Slice clocks tuned on the placement estimate, and the notch's edge")
   * - CL-10
     - M8 carried most of the top's static drop, 2.52% and 2.75% against 2.0%.
     - high
     - M8 straps every 6 um, 4 um M9 straps centred under the bumps.
     - the drop script's level shares and the partial sign-off top-signoff-5
       (run record "Static drop of the top: M8 and the M9 feed")
   * - CL-11
     - Router wires ended 0.064 um from the notch, and an M1 router wire left
       one V0.M1.AUX.3 marker.
     - medium
     - The free M5 tracks along the notch's edge are blocked, and the router
       starts at M2.
     - the routing and DRC checks of top-signoff-4
   * - CL-12
     - The ECO read the port budgets' reference, the register nearest the
       mean clock arrival, on the placement estimate, so sign-off read the
       port paths 16 to 27 ps worse than the ECO (setup -16.3 ps on
       redirect_pc[329] in top-signoff-6).
     - high
     - The ECO reads the constraints again after every extraction.
     - top-signoff-8: setup +14.4 ps at SS, hold +2.6 ps at FF
       (run record "Top closure: port budgets, clock gates, test trees, slews and detours")
   * - CL-13
     - 52 of the top's 105 clock gates stood over 30 um, and up to 388 um,
       from the registers they clock; the clean sign-off of commit 62cbab1
       read 698.0 ps of flat insertion and 123.6 ps of skew.
     - medium
     - The clock tree stage moves every gate whose loads are all registers
       to their centre before the tree, and buffers the test controls' trees
       again to the gates' new places. The ECO takes chain stages off a
       slice whose clock pin arrives late on its extraction. The flat clock
       report reads 537.7 ps and 83.9 ps on top-route-17.
     - the flat clock reports of top-route-6 to top-route-17
       (run record "Top closure: port budgets, clock gates, test trees, slews and detours")
   * - CL-14
     - 31 nets over the slew limit once extracted (270 pins): test control
       branches with up to 65 loads, slice 7's miss_addr pins over 200 um,
       and warp_free bits that the router led round the junction of the
       spine and the column east of S7. Four repairs on routed or globally
       routed wires cost 260 to 900 ps of setup.
     - high
     - Repaired before the route: a 20% slew margin in the repair stage, a
       BUFx12f at each far-reaching slice output pin, at most 20 loads a
       test branch and no buffer under BUFx4 there, and the route and ECO
       stages route every detoured net again, first; the ECO sizes up slew
       drivers, and gives each net over 90% of its slew limit with more
       than 150 um of wire a BUFx16f halfway along, on a row inside the
       fence the point falls in. No pin is over the limit on top-route-17.
     - top-signoff-9 to top-signoff-17 (run record "Top closure: port
       budgets, clock gates, test trees, slews and detours")
   * - CL-15
     - A block's timing views written with several corners loaded, or from
       constraints with set_driving_cell, hide hold at the top.
     - medium
     - Each slice view is written in a session of its own (VIEW_CORNER
       slow, typical, fast) from ``constraints/ifu_slice_view.sdc``, which
       has no set_driving_cell; the views under top-route-6 and later give
       clk_core insertion of 244.1, 168.2 and 126.4 ps.
     - the Makefile's view rules and the latency file beside each view
   * - CL-16
     - The flat skew of release 1.0 was 83.9 ps against the 80 ps aim. The
       earliest registers were the top's, on nine leaves of the fill
       network's nodes and the launch unit, and the ECO placed the slices'
       registers 10 to 20 ps early because the slice's spread was timed from
       an ideal edge.
     - medium
     - The slice's view stage writes its register spread for pin slews of 0
       to 200 ps, the ECO reads it at each slice pin's slew and gives each top
       leaf more than 70 ps ahead of the slices' latest register a chain
       stage. The flat clock report runs at SS and FF.
     - the flat clock report of top-route-19: 73.7 ps at SS, 74.0 ps at FF
       (run record "Top clock skew and flat port hold in the ECO")
   * - CL-17
     - Flat timing counts the port budgets from the mean of all registers,
       which lies 8.7 ps before the top's own mean at FF, so a port path
       into slice 4 read +11.2 ps in the top's sign-off and +0.7 ps flat,
       and -0.0 ps once the skew ECO had moved slice 4's clock by 0.8 ps.
     - medium
     - The ECO counts every clk_core input's hold 10 ps tighter than its
       budget, and repairs slew again in a second round when the route
       leaves a net over the limit.
     - flat timing of top-route-19: hold +9.8 ps at FF, setup +5.0 ps at SS
       (same record)
   * - CL-18
     - Release 1.1 left nine mutants alive that had no answer: seven in the
       slice's draw (the prefetch arm, a start held pending, the round-robin
       pointer, a parked load's generation, an extra read-stage pair, the
       launch queue's program counter, a redirect taken with its warp's
       ``release_end``) and two read-stage cycles in the top's control draw.
     - low
     - The ``successor`` run ends with a next-line prefetch case on every
       slice, a wake-order case of eight warps parked on one line, clause
       chains that must issue at 90% from the L0, launches queued behind
       redirects in consecutive cycles, and a ``release_end`` with a redirect
       beside a launch. The full-load run holds each slice to 98%.
     - the mutants check of run bench-signoff-1: slice 30 of 30 and 20 of
       20, top 28 of 30 and 20 of 20 (run record "Survivors of the release
       1.1 mutation draws")
   * - CL-19
     - The bench never redirected a warp between its ``issue_end`` and its
       ``release_end``, which the interface allows, required no prefetch to
       be sent, and held the mean of eight slices to the 98% issue rate.
     - medium
     - The bench model restarts such a warp and turns its held
       ``release_end`` into a plain release. A directed case on slices 0 and
       5 and random restarts in ``traffic`` drive it. The prefetch case
       requires each slice's probe, and ``issue_rate_pct`` is the lowest
       slice's rate.
     - ``successor`` and ``traffic`` in run bench-signoff-1 (same record);
       the design restarts the warp as the interface says
   * - CL-20
     - A second mutation draw (seed 2) left nine mutants alive: a miss queue
       entry's parity bit, the slice's second launch entry, warp 0's start
       class after reset, warp 7's park on a full queue, a hit's replay on a
       fill's first beat, the root gate's hold count, a prefetch probe dropped
       by a selection, a parked load's generation, and slice 1's second
       redirect entry.
     - low
     - New cases in ``successor`` (odd-parity lines through all eight
       entries, redirects onto a full queue, a redirect queued with a launch
       behind woken loads, a fill behind a waiting hit, a probe beside a busy
       loader, warps of mixed generations woken together) and in ``gated``
       (launches 2 to 4 cycles after the last ``release_end``). The second
       launch and redirect entries cannot be reached from the top's ports.
     - the mutants check of run bench-signoff-2 with seed 2: slice 29 of 30
       and 20 of 20, top 30 of 30 and 19 of 20 (run record "Survivors of a
       second mutation draw")
   * - CL-21
     - The hand-off SDCs were copies of the project's constraints, which
       source a file of the sign-off installation and call its
       ``at_mean_arrival`` (the slice's also source two project files), so
       an integrator's timer could read none of them.
     - high
     - ``make handoff`` writes one SDC per level, mode and corner from the
       final layout, with the clock and reference pin of every budget named
       and the slice's files inlined, sourcing nothing. Each is read in a
       timer session without the sign-off file and must give every port
       the project's slacks, or make fails.
     - run handoff-sdc-1 on the release 1.2 layouts: 18 of 18 files read
       without a warning, with the same slack at every port; the check
       failed on a wrong reference pin and on a misspelled port (run record
       "Resolved hand-off constraints")
   * - CL-22
     - The integration notes gave the scan ports 222 ps (chains 0 to 32)
       and 1.0 ns (chain 33) outside shift, while the top's constraints
       and sign-off configuration budget a twentieth of the period (55.5 ps
       and 250 ps).
     - medium
     - The port budget table gives 55.5 ps and 250 ps, and a slice budget
       table was added. Every row of both was compared line by line with
       the func, shift and capture SDCs of both levels.
     - the port budget section of the integration notes; the comparison is
       listed in run record "Resolved hand-off constraints"
   * - CL-23
     - The specification's floorplan section still sized the slice from
       each synthesis (97.04 x 91.26 um) and gave the plan's 236 um bands,
       so a reader got neither the fixed slice nor the built die.
     - low
     - The section gives the fixed 97.74 x 91.80 um outline and its
       derivation from the frozen RTL's netlist, and the built bands, legs,
       notch and spine tracks of the 525.312 x 219.78 um die.
     - the figures agree with the floorplan stages' printouts (slice core
       95.58 x 89.64 um, and ``Die 525.312 x 219.780 um``) in the build of
       spares-probe-13
   * - CL-24
     - The runs table ended at top-route-2, because the "Records" heading
       stood inside it, so the later rows rendered outside the table with no
       docutils warning, and the contents page used a Sphinx directive that
       plain docutils rejects.
     - low
     - The heading follows the table, and the contents page lists the
       documents by title.
     - docutils 0.19 renders the README and every document in ``doc/`` and
       ``runs/`` without a message, and the runs table holds every row
   * - CL-25
     - The top-route-4 run record named the layout tool outside ``tools/``.
     - low
     - The record names the timer and an OpenROAD command instead.
     - a case-insensitive search of every tracked file outside ``tools/``
       finds none of the four tools' names
   * - CL-26
     - Flat setup had 5.0 ps of margin at SS, on ``redirect_valid[4]`` into
       slice 4, because the top's ECO put two hold buffers at the port, on
       the trunk of a net whose long branch inside the slice was the setup
       path; the top's own sign-off read +20.3 ps there.
     - medium
     - The slice holds its engine inputs (``issue_ready``, ``redirect_*``,
       ``release_*``) 30 ps longer for hold in its own repair, so the delay
       sits on each input's short paths at their capturing registers, and
       the top's ECO no longer pads these ports on the trunk (port hold
       buffers at the top 152 before, 34 after, none on an engine port).
       Flat timing lists the ten worst setup endpoints of each clock.
     - flat-probe-2: flat setup +21.4 ps at SS and hold +12.5 ps at FF
       (flat-probe-1 on release 1.2: +5.0 and +9.8 ps), with the ten worst
       endpoints before and after in run record "Spare cells". Not signed
       off, because the top layout of that probe failed its own sign-off on
       routing. On spares-probe-36, whose top gives SIGNOFF PASS, flat
       timing reads +35.8 ps at SS and +8.8 ps at FF, but that layout is no
       release, since its flat clock insertion delay is over 600 ps
   * - CL-27
     - CI ran only the lock and design checks for ``ifu_slice``, so a
       change that broke the slice's bench, coverage or mutant draw could
       land, since only the whole sign-off ran them.
     - medium
     - ``make ci`` runs lock, design, bench, coverage and mutants for both
       levels side by side, each with its own output folder and log, and
       either failing fails make.
     - CI passed on c731c53 in a clean clone in 9.6 minutes, and a broken
       slice design check made ``make ci`` exit 2; CI passed on 6ff879d in 8.6 minutes, with both levels' spare checks
   * - CL-28
     - Neither level had a spare cell, so any functional change after the
       base layers were fixed needed new masks for the whole block.
     - medium
     - Both levels' flows add spare groups of twelve cells, about 1% of
       their cells, spread by where their logic is, tied low, fixed and kept
       out of repair, scan and the clock tree. The flow writes an inventory,
       and the floorplan checks count the groups by region in CI.
     - slice-signoff-6 (the slice with spares, SIGNOFF PASS), and the same
       slice rebuilt byte for byte in a clean clone (clean-build-1); the
       floorplan checks of both levels, which failed on a moved and on a
       connected spare (run record "Spare cells"). Open for the top:
       thirty-nine probes of its spares did not close, so release 1.2
       stays signed off. The second series mended three causes that it found:
       repair and tree buffers pushed out of the fences (now joined to the
       fence they stand in), 813 buffers in the junction east of S7 and 718
       at the channel crossing above S2 (those rows now kept free during
       placement), and a top netlist that did not follow the slice's views
       (now synthesized again when they change). On the clean netlist the
       global route now passes, but the detailed route leaves 5,204
       violations in the register block, and the top without spares fails
       the detailed route in the same place (spares-probe-25), so the
       spares are not what keeps the top open. The third series put the
       tree's double-width rule on its root nets alone, after which the
       register block routes clean (spares-probe-27). With the hub's fence
       three rows above S3 and S4 the tree's leaves reach those slices'
       pins, the ECO converges in one round, and with the notch's corner
       blocked on M5 the top with spares gives SIGNOFF PASS
       (spares-probe-36). Its flat clock report read 617.1 ps of
       insertion at SS against 600 ps. On the repaired RTL the top's timing
       ECO brings the latest registers under the limit with LVT chain
       stages and larger buffers, and ``make signoff`` in a clean clone
       passes with spares at both levels: both levels give SIGNOFF PASS,
       and the flat clock report reads 591.4 ps (clean-build-2, run record
       "Insertion delay ECO and a clean-clone sign-off"). No release has
       been cut from these layouts
