Resolved hand-off constraints
=============================

The hand-off SDCs of ``make handoff`` were copies of ``constraints/*.sdc``.
Those source ``/opt/signoff/sdc.tcl`` and call its ``at_mean_arrival`` to
count every port budget from the mean register arrival, and the slice's files
also source ``ifu_slice_common.sdc`` and ``ifu_slice_ports.sdc``. An
integrator's timer has neither that file nor its procedure, so it could not read
any of the six files. The integration notes also gave the scan ports 222 ps
(chains 0 to 32) and 1.0 ns (chain 33) outside shift, while the top's
constraints and sign-off configuration give them a twentieth of the period,
55.5 ps and 250 ps.

Fix
---

``make handoff`` now writes one file for each level, mode and corner
(``scripts/handoff_sdc.tcl``). It reads the level's ``final.def`` and the SPEF
of the corner, reads the project's constraints on the built tree, takes the
reference pin of each clock from the port delays that the timer then holds,
and writes the constraints with the slice's common and port files inlined,
the source line of ``sdc.tcl`` left out, the clock and the pin in place of
each result of ``at_mean_arrival``, and ``set_propagated_clock
[all_clocks]`` after the clocks. One file a corner is needed because the
register nearest the mean is a different one at each corner. Each file is
then timed in an OpenROAD session without ``sdc.tcl``, on the hand-off
netlist, the SPEF of its corner and, for the top, the slices' Liberty views,
and the project's constraints are timed in the same kind of session with
``sdc.tcl`` sourced (``scripts/handoff_slacks.tcl``). A warning while the file
is read, an object not found in any session, or any port whose worst setup
or hold slack differs fails the target (``scripts/compare_port_slacks.py``).
The integration notes now give the scan budgets as the constraints set them,
a table of the slice's budgets, and where the budgets count from.

Run handoff-sdc-1
-----------------

``make handoff THREADS=4`` on the release 1.2 layouts of both levels, with
commit ce933ec, in a build copied from the release 1.2 build. The 54 timer
sessions took 3 to 5 minutes at four at a time, as the machine's load varied.

.. code-block:: text

   PASS ifu_slice func SS: 596 of 598 data ports timed, worst setup 38.2 ps, worst hold 30.0 ps, every port's slack as with the project's constraints
   PASS brail_ifu func SS: 2144 of 2169 data ports timed, worst setup 20.3 ps, worst hold 25.8 ps, every port's slack as with the project's constraints
   Hand-off constraints passing the check: 18 of 18
   Hand-off views in build/handoff: 36 files

.. list-table:: Worst port slack in ps, equal with both constraints at every port
   :header-rows: 1

   * - level and mode
     - ports timed
     - setup SS, TT, FF
     - hold SS, TT, FF
   * - ``ifu_slice`` func
     - 596 of 598
     - 38.2, 169.5, 237.2
     - 30.0, 20.2, 13.5
   * - ``ifu_slice`` capture
     - 596 of 598
     - 38.2, 169.5, 237.2
     - 30.0, 20.2, 13.5
   * - ``ifu_slice`` shift
     - 5 of 598
     - 7506.3, 7648.9, 7730.6
     - 72.4, 43.5, 30.1
   * - ``brail_ifu`` func
     - 2144 of 2169
     - 20.3, 168.5, 247.4
     - 25.8, 26.0, 15.9
   * - ``brail_ifu`` capture
     - 2144 of 2169
     - 20.3, 168.5, 247.4
     - 25.8, 26.0, 15.9
   * - ``brail_ifu`` shift
     - 1738 of 2169
     - 7213.4, 7423.9, 7544.2
     - 29.0, 27.8, 22.2

The ports left untimed in func and capture are ``scan_en`` and
``test_mode`` at both levels and, at the top, ``csr_wdata[9]`` to
``csr_wdata[31]``, which connect to nothing. The worst setup slacks at SS in
func are those of both levels' sign-off. In func and capture the reference
pins of all 12 files are those of the sign-off command's own timing at the
same corner.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - before
     - after
   * - hand-off SDC files
     - 6 mode files and the slice's 2 sourced files, 26 views
     - 18 files, one a level, mode and corner, 36 views
   * - files sourced by a hand-off SDC
     - ``/opt/signoff/sdc.tcl``, and the slice's two files
     - none
   * - port budget reference
     - computed by ``at_mean_arrival`` when the file is read
     - ``-clock`` and ``-reference_pin`` named in the file
   * - check in ``make handoff``
     - files present
     - read without a warning, every port's slack equal
   * - scan budgets outside shift in the integration notes
     - 222 ps and 1.0 ns
     - 55.5 ps and 250 ps

Failures on the way
-------------------

The first run failed at the top. The check session read the netlist and then
the SPEF under the SPEF's own divider (``|``, since the flat instance names
hold a ``/``), as the writing session reads it with the DEF, and the timer
matched thousands of the SPEF's nets to nothing (2,002 lines printed, the
message count capped at 1,000 for each kind):

.. code-block:: text

   [WARNING STA-1650] build/handoff/brail_ifu_SS.spef line 581074, net u_launch/_0109_ not found.
   FAIL brail_ifu func SS: 2167 of 2169 data ports timed, worst setup -2323.6 ps, worst hold -17.2 ps, 2165 ports differ

With the netlist the SPEF reads without a message under the timer's default
divider, and the DEF session needs ``|``. The check now also fails on a
``not found`` in the project's and the writing sessions. The next run passed,
with a worst top setup slack of -2332.2 ps on ``csr_wdata[9]`` to
``csr_wdata[31]``: a port that connects to nothing reads its own arrival as
its slack. Such ports are now written as untimed.

Bad inputs
----------

The check was run on two bad copies of the slice's func SS file and failed on
both. With the reference pin moved to ``u_clock_ctrl.hold_q[2]$_SDFFE_PP1P_/CLK``:

.. code-block:: text

     busy: project setup 252.852 hold 146.648, hand-off setup 272.144 hold 120.714
     fill_data[0]: project setup 157.973 hold 75.139, hand-off setup 138.681 hold 101.073
   FAIL ifu_slice func SS: 596 of 598 data ports timed, worst setup 18.9 ps, worst hold 55.9 ps, slacks differ at 596 of 599 ports
   make: *** [tools/handoff.mk:162: handoff-views] Error 2

With ``issue_ready`` misspelled in the engine inputs:

.. code-block:: text

     reading the constraints printed: [WARNING STA-0366] port 'issue_redy' not found.
     issue_ready: project setup 88.673 hold 53.812, hand-off setup none hold none
   FAIL ifu_slice func SS: 595 of 598 data ports timed, worst setup 38.2 ps, worst hold 30.0 ps, slacks differ at 1 of 599 ports
   make: *** [tools/handoff.mk:162: handoff-views] Error 2

Deleting the bad file let ``make handoff`` write it again, and the check
passed.

Open
----

In shift the timer disables the clock arc of every clock gate cell
(``ICGx``) while its test enable, ``scan_en``, is held at 1, so with the
kit's Liberty only 5 of the slice's 3,950 register clock pins, and 169 of
4,087 ``clk_core`` and 28 of 1,144 ``clk_reg`` pins at the top, see a clock.
The shift files count from the mean of those registers, as the project's
constraints do in the same timer, and say so in a comment. Their reference
pins are not sign-off's, which are the func pins, and the scan paths behind
the gates stay untimed in such a session.

Only OpenROAD's timer runs the check. Once, by hand, OpenSTA on its own
(``sta``) read ``brail_ifu_func_SS.sdc`` on the same netlist and SPEF without
a warning and gave ``issue_valid[0]`` the same slacks (326.684 and 240.326
ps). No other timer was tried, so whether it takes the pin names with ``$``
and brackets inside braces is unchecked.

The top's reference arrivals (451.0, 338.6 and 275.5 ps) are not the mean
latencies of the top's views (426.8, 323.7 and 265.3 ps), which the views
stage measures in the layout tool. The difference was not looked into.
