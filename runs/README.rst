Runs
====

Each row is one flow or sign-off run that decided something. The figures are
copied from that run's reports at the commit named. Setup and hold slack are
in picoseconds at the SS corner (hold at FF once the clock tree is built),
with 5% OCV and 30 ps setup uncertainty. Area is standard-cell area in square
micrometers. A dash means that the stage did not reach that figure. The
records beside this file give the cause and the fix for each decision.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 8 8 8 8 8 10 10

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - slice-place-1
     - ifu_slice
     - placement
     - +82
     - 0
     - +16
     - \-
     - \-
     - 15,709
     - 2,135
   * - slice-trial-route
     - ifu_slice
     - detailed route
     - +11
     - 0
     - +10
     - 0
     - 476, then 0
     - \-
     - \-
   * - slice-route-1
     - ifu_slice
     - sign-off
     - +44
     - 0
     - +10.7
     - 0
     - 0
     - 21,140
     - 3,037
   * - slice-signoff-2
     - ifu_slice
     - sign-off, PASS
     - +47
     - 0
     - +9.9
     - 0
     - 0
     - 20,946
     - 3,019
   * - slice-signoff-3
     - ifu_slice
     - sign-off, PASS
     - +49
     - 0
     - +10.8
     - 0
     - 0
     - 20,547
     - 3,011
   * - slice-signoff-4
     - ifu_slice
     - sign-off, PASS
     - +38
     - 0
     - +9.8
     - 0
     - 0
     - 20,925
     - 3,031
   * - top-place-1
     - brail_ifu
     - global route
     - +91
     - 0
     - \-
     - 0
     - \-
     - 13,621
     - \-
   * - top-route-1
     - brail_ifu
     - signoff
     - -16
     - -82
     - +8
     - 0
     - 2
     - 30,587
     - 4,306
   * - top-route-2
     - brail_ifu
     - signoff
     - -77
     - -85
     - +8
     - 0
     - 36
     - \-
     - 4,039
   * - top-route-3
     - brail_ifu
     - sign-off
     - +24
     - 0
     - +4.2
     - 0
     - 1
     - 23,153
     - 3,846
   * - top-route-4
     - brail_ifu
     - sign-off
     - +8
     - 0
     - +2.7
     - 0
     - 0
     - 23,820
     - 3,782
   * - top-route-5
     - brail_ifu
     - partial sign-off
     - -16
     - -35
     - -1.4
     - 0
     - not run
     - not read
     - not read
   * - top-signoff-6
     - brail_ifu
     - whole sign-off
     - -16
     - not read
     - -1.4
     - 0
     - not run
     - not read
     - not read
   * - top-route-6
     - brail_ifu
     - partial sign-off
     - +61
     - 0
     - +2.7
     - 0
     - not run
     - not read
     - not read
   * - top-route-7
     - brail_ifu
     - partial sign-off
     - +14
     - 0
     - +2.6
     - 0
     - not run
     - not read
     - not read
   * - top-route-8
     - brail_ifu
     - partial sign-off
     - +41
     - 0
     - -2.6
     - 0
     - not run
     - not read
     - not read
   * - top-route-10
     - brail_ifu
     - partial sign-off
     - -10
     - -10
     - +7.8
     - 0
     - not run
     - not read
     - not read
   * - top-route-11
     - brail_ifu
     - partial sign-off
     - +58
     - 0
     - +1.9
     - 0
     - not run
     - not read
     - not read
   * - top-route-12
     - brail_ifu
     - partial sign-off
     - +57
     - 0
     - +7.8
     - 0
     - not run
     - not read
     - not read
   * - top-route-14
     - brail_ifu
     - partial sign-off
     - +36
     - 0
     - +7.9
     - 0
     - not run
     - not read
     - not read
   * - top-route-15
     - brail_ifu
     - partial sign-off
     - +35
     - 0
     - +10.6
     - 0
     - not run
     - not read
     - not read
   * - top-route-16
     - brail_ifu
     - partial sign-off
     - +41
     - 0
     - +8.9
     - 0
     - 899
     - not read
     - not read
   * - top-route-17
     - brail_ifu
     - partial sign-off
     - +32
     - 0
     - +9.9
     - 0
     - 0
     - not read
     - not read
   * - top-signoff-18
     - brail_ifu
     - whole sign-off
     - +32
     - 0
     - +9.9
     - 0
     - 0
     - 23,509
     - 3,866
   * - release-1.0
     - both
     - release sign-off
     - +38, +32
     - 0
     - +9.8, +9.9
     - 0
     - 0, 0
     - 20,925, 23,509
     - 3,031, 3,866
   * - top-route-19
     - brail_ifu
     - partial sign-off
     - +20
     - 0
     - +12.6
     - 0
     - 0
     - not read
     - not read
   * - release-1.1
     - both
     - release sign-off
     - +38, +20
     - 0
     - +9.8, +12.6
     - 0
     - 0, 0
     - 20,925, 23,766
     - 3,031, 3,892
   * - top-signoff-21
     - brail_ifu
     - whole sign-off
     - +20
     - 0
     - +12.6
     - 0
     - 0
     - 23,766
     - 3,892
   * - bench-signoff-1
     - both
     - function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - release-1.2
     - both
     - release sign-off
     - +38, +20
     - 0
     - +9.8, +12.6
     - 0
     - 0, 0
     - 20,925, 23,766
     - 3,031, 3,892
   * - bench-probe-1
     - both
     - function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - bench-signoff-2
     - both
     - function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - handoff-sdc-1
     - both
     - hand-off constraints
     - +38, +20
     - 0
     - +13.5, +15.9
     - not run
     - not run
     - not read
     - not read
   * - slice-signoff-5
     - ifu_slice
     - sign-off
     - +38
     - 0
     - +9.8
     - 0
     - 0
     - 20,925
     - 3,031
   * - top-signoff-22
     - brail_ifu
     - sign-off
     - +20
     - 0
     - +12.6
     - 0
     - 0
     - 23,766
     - 3,892
   * - flat-probe-1
     - both
     - flat timing
     - +5.0
     - 0
     - +9.8
     - not run
     - not run
     - not read
     - not read
   * - slice-signoff-6
     - ifu_slice
     - sign-off
     - +38
     - 0
     - +12.4
     - 0
     - 0
     - 21,302
     - 3,082
   * - flat-probe-2
     - both
     - flat timing
     - +21.4
     - 0
     - +12.5
     - not run
     - not run
     - not read
     - not read
   * - spares-probe-1 to 13
     - brail_ifu
     - clock tree to sign-off
     - see record
     - see record
     - see record
     - 0 to 712
     - see record
     - not read
     - not read
   * - spares-probe-14 to 18
     - brail_ifu
     - global route to sign-off
     - -75.3 to +45.8
     - see record
     - +6.8 to +17.2
     - 0 to 1
     - 0 to 878
     - not read
     - 3,872 (probe 18)
   * - clean-build-1
     - both
     - slice sign-off, PASS; top global route
     - +38 (slice)
     - 0
     - +12.4 (slice)
     - 503 (top)
     - 0 (slice)
     - 21,302 (slice)
     - 3,082 (slice)
   * - spares-probe-19 to 26
     - brail_ifu
     - global route, detailed route (probes 23 and 25)
     - \-
     - \-
     - \-
     - 0 to 1,684
     - 5,204 and 5,449
     - not read
     - not read
   * - spares-probe-27
     - brail_ifu
     - sign-off, FAIL
     - -112.5
     - -203.9
     - +9.6
     - 0
     - 0 (1 router marker)
     - 23,361
     - 3,921
   * - spares-probe-28 to 33
     - brail_ifu
     - global route to ECO
     - -119.1 to +23.5 (global route or ECO start)
     - see record
     - see record
     - 0 to 3,475
     - 950 and 1,034 (ECO)
     - not read
     - not read
   * - spares-probe-34
     - brail_ifu
     - sign-off, FAIL (routing); flat clock report, FAIL
     - +54.6
     - 0
     - +10.7
     - 0
     - 0 (1 router marker)
     - 23,579
     - 3,860
   * - spares-probe-35
     - brail_ifu
     - sign-off, FAIL (routing)
     - not read
     - not read
     - not read
     - 0
     - 0 (1 router marker)
     - not read
     - not read
   * - spares-probe-36
     - brail_ifu
     - sign-off, PASS; flat timing, PASS; flat clock report, FAIL
     - +54.6 (flat +35.8)
     - 0
     - +10.7 (flat +8.8)
     - 0
     - 0
     - 23,579
     - 3,860
   * - spares-probe-37 to 39
     - brail_ifu
     - ECO, flat timing and clock report (37 and 38)
     - +5.1 and +31.1 (ECO)
     - 0
     - -2.7 and -7.4 (flat)
     - 0
     - not run
     - not read
     - not read
   * - repair-new-1 to 5
     - brail_ifu
     - detailed route (1 and 4 stopped), flat clock report (2, 3 and 5)
     - see record
     - see record
     - -3.6 to -8.9 (flat, 2, 3 and 5)
     - 3 (1), not read
     - 3,700 to 4,400 (1 and 4), 0 (2, 3 and 5)
     - not read
     - not read
   * - repair-signoff-1
     - ifu_slice
     - sign-off, PASS
     - +45.5
     - 0
     - +10.6
     - 0
     - 0
     - 21,144
     - 3,050
   * - repair-signoff-1
     - brail_ifu
     - sign-off, PASS; flat timing, PASS; flat clock report, FAIL
     - +54.5 (flat +36.4)
     - 0
     - +10.7 (flat +9.8)
     - 0
     - 0
     - 23,600
     - 3,866
   * - clock-eco-1, clean-build-2
     - ifu_slice
     - sign-off, PASS
     - +45.5
     - 0
     - +10.6
     - 0
     - 0
     - 21,144
     - 3,050
   * - clock-eco-1, clean-build-2
     - brail_ifu
     - sign-off, PASS; checks, flat timing and flat clock report, PASS
     - +41.3 (flat +36.3)
     - 0
     - +10.7 (flat +5.5)
     - 0
     - 0
     - 23,614
     - 3,871

Records
-------

- ``slice-place-1``: first synthesis and placement of the slice on its own
  RTL. The slice synthesized to 15,709 cells against the 24,000 planned, at
  51.9% starting utilization by the specification's definition and 75.3% by
  the tools' figure, which counts the macros.
- ``slice-trial-route``: a routing trial outside the flow (clock tree, hold
  repair and routing in a scratch script). It left 476 router violations, all
  at one clause-buffer pin edge where an M5 track ran inside the pin column.
  Every macro is now placed so that its pins fall between M5 tracks, and the
  floorplan check tests for it. The trial then routed with no violations.
- ``slice-route-1``: the slice from placement to GDS, views and a whole
  sign-off on the RTL of commit 2cafd83. It passed once the testbench reached
  its issue rate. The records First routed slice, Slice clock tree and Slice
  sign-off give the figures.
- ``slice-signoff-2``: the slice rebuilt from synthesis on the RTL of commit
  a922575 (the skid buffer as a packed array) and signed off whole with
  ``--record``. The record Slice sign-off on the frozen RTL has the figures.
- ``slice-signoff-3``: the slice rebuilt on the RTL of commit 79c17ef (the
  tag parity fix) and signed off whole. The record Slice sign-off after the
  tag parity fix has the figures.
- ``slice-signoff-4``: the slice rebuilt with the constant outline and the
  pin table, signed off whole with ``--record``. The records Fixed slice
  outline and pins and Slice sign-off with fixed pins give the figures.
- ``top-place-1``: the L-shaped top on the slice's placed abstract. Global
  routing had no overflow. Spine usage from the route guides was 57.0% on M2,
  66.4% on M4 and 58.2% on M6 against the 70% budget. The early drop
  analysis with the bump sources read 1.09% on VDD and 1.60% on VSS against
  the top's 2.0% share, with an estimated 35 mW per slice.
- ``top-route-1``: the top routed to GDS with the eight routed slices merged,
  scan chains stitched and the clock tree built from the corner, then signed
  off whole. Figures are sign-off's at SS (hold at FF) and its DRC count
  outside the stock rules was 47,475, nearly all in the grid's V6 cuts. The
  records First routed top and First sign-off of the routed top give the
  causes and fixes.
- ``top-route-2``: the top rebuilt with the reset bypass cells, the V6 cut
  pitch, port pins clear of the strap columns and chains ordered by clock net,
  on the slice of 01:01. Setup and hold are the layout's own extraction,
  because sign-off ran against the slice of 02:07, whose pins had moved, and
  could not time the layout. The record Second sign-off of the routed top
  gives the causes.
- ``top-route-3``: the top rebuilt on the fixed slice (commit 5f2c710), with
  the slices' clock chains, hold repair on the placement estimate and in the
  ECO, and placement at a density of 0.45, then signed off whole. The records
  Top clock tree, Top rebuilt on the fixed slice and Sign-off of the top
  rebuilt on the fixed slice give the causes and figures.
- ``top-route-4``: the slices' clock chains tuned on the placement estimate,
  the router starting at M2 and the free M5 tracks blocked along the notch's
  edge (commit 0614b3f), signed off whole as top-signoff-4 with the flat
  clock report and flat timing. The record Slice clocks tuned on the
  placement estimate, and the notch's edge gives the causes and figures.

- ``top-route-5``: the top rebuilt with M8 straps every 6 um and 4 um M9
  straps under the bumps (commit 75d6872), checked by a partial sign-off run,
  top-signoff-5. The record Static drop of the top gives the shares and
  figures.

- ``top-signoff-6``: the clean ``make signoff`` of commit 62cbab1, at eight
  threads in 47.5 minutes: slice SIGNOFF PASS, top open on slack, slew and
  its record, flat timing -39.4 ps, flat clock 698.0 ps and 123.6 ps.
- ``top-route-6`` to ``top-route-15``: the constraints read again after the
  ECO's extraction, the clock gates moved to their registers, the test trees
  buffered again to them, and the slews mended before the route (repair
  margin, test branches of 20 loads without small buffers, strong buffers at
  far-reaching slice pins, detoured nets routed again first), and driver
  sizing, a late slice chain retuned and hold aimed at 15 ps in the ECO;
  each checked by a partial sign-off run (slack, electrical, routing, lvs),
  numbered top-signoff-7 to top-signoff-15, with flat timing and the flat
  clock report on several. Slew went from 362 pins to 12; top-route-15
  (commit bc78741) passes flat timing and the flat clock report. The record
  Top closure: port budgets, clock gates, test trees, slews and detours gives
  the causes, the dropped trials (top-route-9 and top-route-13 among them)
  and the flat checks.
- ``top-route-16`` and ``top-route-17``: a BUFx16f halfway along each long
  net near the slew limit in the ECO. On top-route-16 the legalizer moved the
  buffers back to their drivers (10 pins still over the limit, 899 router
  violations in the partial sign-off, top-signoff-16); top-route-17 (commit
  9602889) puts them on rows inside the fence they fall in and leaves no pin
  over the limit, with routing and LVS clean (top-signoff-17), flat timing
  +15.4 ps and +0.7 ps, and 537.7 ps and 83.9 ps in the flat clock report.
  Same record, section Halfway buffers in the ECO.
- ``top-signoff-18``: the whole sign-off of top-route-17, run with
  ``--record``. Every check passed but the record's pending row, under which
  nothing failed any more; the run wrote the top's figures to
  ``runs/signoff.csv`` and the row was removed (commit 0df7288).
- ``release-1.0``: the clean ``make signoff`` of commit 0df7288 and the
  ``--release`` runs of both levels in the same clone. The record Release 1.0
  gives the verdicts and figures.
- ``release-1.0`` again, on commit ac3339e with the hazard cases in the
  bench and sign-off 1.6d: the clean ``make signoff`` (48 minutes), both
  ``--release`` runs and ``make handoff`` in a fresh clone. Both levels gave
  SIGNOFF PASS in both, with the figures of release 1.0.
- ``top-route-18`` and ``top-route-19``: the skew ECO. Nine of the top's
  clock leaves get a chain stage against the slices' latest register, read
  at each slice pin's slew. top-route-18 met the skew aim (74.7 ps) but left
  two slew pins and flat hold at -0.0 ps (top-signoff-19); top-route-19
  (commit f2fe201) also counts input hold 10 ps tighter and repairs slew
  again after the route, and passes the partial sign-off (top-signoff-20),
  flat timing (+5.0 ps, +9.8 ps) and the flat clock report (73.7 ps at SS,
  74.0 ps at FF). Record Top clock skew and flat port hold in the ECO.
- ``release-1.1``: the clean ``make signoff`` of commit c951dd0 (51
  minutes, sign-off 1.6d) and the ``--release`` runs of both levels in the
  same clone, then ``make handoff``. Both levels gave SIGNOFF PASS in both;
  the top's layout is top-route-19. The record Release 1.1 gives the
  verdicts and figures.
- ``top-signoff-21``: the whole sign-off of top-route-19 in the working
  checkout with ``--record``, the lock check included. SIGNOFF PASS; the
  run wrote the top's release 1.1 figures to ``runs/signoff.csv`` (setup
  +20.3 ps, hold +12.6 ps, cell area 3,892.2 um2, power 418.6 mW).
- ``bench-signoff-1``: the sign-off command's design, bench, gatesim,
  coverage and mutants checks of both levels on commit 26b7411, after new
  testbench cases answered the survivors of the release 1.1 draws. All
  passed; the slice's draw caught 30 of 30 and 20 of 20, the top's 28 of 30
  and 20 of 20. Record Survivors of the release 1.1 mutation draws.
- ``release-1.2``: the clean ``make signoff`` of commit 26b7411 (39
  minutes, sign-off 1.6d) and the ``--release`` runs of both levels in the
  same clone, then ``make handoff``. Both levels gave SIGNOFF PASS in both,
  and both layouts are byte for byte those of release 1.1. The record
  Release 1.2 gives the verdicts and figures.
- ``slice-signoff-5`` and ``top-signoff-22``: whole sign-offs of both
  levels in the working checkout on the release 1.2 layouts, with
  ``--record`` and the lock check. SIGNOFF PASS at both levels; the runs
  wrote the lowest slice's issue rate (99.7%) to ``runs/signoff.csv``, and
  every other figure there is unchanged.
- ``bench-probe-1``: the mutants check of both levels with ``--seed 2`` on
  commit 8673e0b, as a probe of the testbench. It passed its bars but left
  nine survivors (slice 26 of 30 and 18 of 20, top 29 of 30 and 18 of 20).
  Record Survivors of a second mutation draw.
- ``bench-signoff-2``: the design, bench, gatesim, coverage and mutants
  checks of both levels on commit aaf0daa, then the mutants check with
  ``--seed 2``. All passed; the first draw is unchanged and the second
  catches slice 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20. Same
  record.
- ``handoff-sdc-1``: ``make handoff`` with commit ce933ec on the release 1.2
  layouts, which writes each level's constraints for every mode and corner
  with the budgets resolved, and checks them against the project's in the
  timer. All 18 files passed; the figures are the worst port slacks (setup
  at SS, hold at FF, func). The check failed as it should on a wrong
  reference pin and a misspelled port. Record Resolved hand-off constraints.
- ``flat-probe-1``: flat timing of the release 1.2 sign-off layouts with
  the script of commit 98f630a, which lists the ten worst setup endpoints of
  each clock. The figures equal release 1.2's; the list is the "before" of
  the flat setup table in the record Release 1.3.
- ``slice-signoff-6``: the slice with its 17 spare groups and the engine
  inputs' hold padding, built from placement to GDS on the working build
  between commits 98f630a and 6ff879d and signed off whole (SIGNOFF PASS).
  Record Spare cells.
- ``flat-probe-2``: flat timing and the flat clock report on the layouts of
  slice-signoff-6 and spares-probe-10, with the script of commit 98f630a.
  Flat setup and hold pass (+21.4 ps at SS, +12.5 ps at FF) and the clock
  report reads 595.6 ps of insertion and 74.2 ps of skew at SS; the top of
  that probe failed its own sign-off on routing and LVS. Design review row
  CL-26.
- ``spares-probe-1`` to ``spares-probe-13``: the top with spare groups, each
  from placement to the clock tree, global route, detailed route or
  sign-off, on the working build between commits a532e15 and 6ff879d. None
  closed; the record Spare cells lists each change and outcome.
- ``spares-probe-14`` to ``spares-probe-18``: the top with spare groups on
  the working build at 8 threads between commits 33a0e65 and 9cf8060, each
  from placement to the ECO and, for probes 16 to 18, the top's sign-off,
  with the release 1.2 top netlist, which that build had kept. The figures
  are the ECO's own for setup at SS and hold at FF, the global route's
  overflow and the router's violations left after the ECO; probe 18's top
  failed sign-off on port skew alone (setup +33.1 ps, hold +11.6 ps, 3,872
  um2). Record Spare cells, section Top, second series.
- ``clean-build-1``: ``make signoff THREADS=8`` in a clean clone of commit
  9cf8060. The slice gave SIGNOFF PASS with the figures and the final
  layout of slice-signoff-6; the top synthesized a new netlist against the
  slice's views and its global route stopped with 503 edges over. Same
  record.
- ``spares-probe-19`` to ``spares-probe-26``: the top on the netlist of
  clean-build-1, each from placement to global route: the spine kept free
  at the channel crossings (commit 5b17aaa, 9 edges over), three changes
  taken back (routability-driven placement, a spare group moved, no spares
  at all), the crossings opened again before the tree (commit 5fcd89b, no
  edge over, then 5,204 violations left by the detailed route in the
  register block), the slices' clock leaves moved to their pins (742
  edges over, taken back), probe 23 without spares (5,449 violations in
  the same place, taken back) and with the north strip's fence left out of
  the joining (1,684 edges over, taken back). Same record.
- ``spares-probe-27`` to ``spares-probe-33``: the top on the netlist of
  clean-build-1 on the working build at 8 threads, from commit c3f52c3. The
  tree's double-width rule on its root nets alone (commit 08a4cef, probe
  27) let the register block route in detail, and the top's sign-off then
  failed on slew (31 pins at SS), one capacitance miss, setup on
  ``scan_in[23]`` (-112.5 ps) and one routing marker, with clocks, LVS,
  DRC and drop passing. A stage kept at each slice's pin, port buffers
  moved to their ports in placement, after the tree or in the ECO, and a
  lower share of the north strip's M2 and M4 for the global route were each
  taken back. Record Spare cells, section Top, third series.
- ``spares-probe-34`` to ``spares-probe-39``: the flow of probe 27 with the
  hub's fence three rows above S3 and S4 (probe 34) and the notch's M5
  blockage down to its edge at the corner (probe 36), both in commit
  34edb96. Probe 36's top gives SIGNOFF PASS (29 checks, figures recorded
  in runs/signoff.csv) and passes flat timing (+35.8 ps at SS, +8.8 ps at
  FF), and the flat clock report reads 617.1 ps of insertion at SS against
  600 ps. A skew aim of 40 ps for the tree builder, blocking the corner's
  track alone (probe 35) and three ECO rules against the insertion delay
  (probes 37 to 39) were taken back. Record Spare cells, section Top,
  third series.
- ``repair-new-1`` to ``repair-new-5``: the top laid out anew from
  synthesis on the repaired netlist (1 to 4) and, for 5, on the netlist
  before the repairs: the flow as it stands (1), with a copy of each clock
  gate whose registers part by over 100 um (2), with the slices' chains
  aimed by their registers' late mean as well (3), with the tree builder's
  own gate copies (4), and the late-mean aim alone (5). None was kept. Run
  record "RTL repairs of the loader and the register block".
- ``repair-signoff-1``: the slice laid out anew on the repaired RTL and the
  top of commit 09379cf with the register block's change made as an ECO,
  signed off with ``signoff run --record`` at commit 2ea549d, followed by
  ``make checks flat-timing clock-report``. Same record.
- ``clock-eco-1``: the top's timing ECO with the insertion delay step
  (commit 563ecf6), both levels signed off with ``signoff run --record``
  on the working build at 4 threads, followed by ``make checks
  flat-timing clock-report``. The flat clock report reads 591.4 ps of
  insertion and 47.8 ps of skew at SS. Record Insertion delay ECO and a
  clean-clone sign-off.
- ``clean-build-2``: ``make signoff THREADS=8`` in a clean clone of commit
  563ecf6, which exited 0 in 80 minutes with both levels at SIGNOFF PASS,
  on layouts byte for byte those of clock-eco-1. Same record.

