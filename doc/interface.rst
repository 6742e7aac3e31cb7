Brail-IFU interface
===================

Brail-IFU fetches clauses for one shader core and feeds its eight execution
engines, one 128-bit instruction quadword a cycle each. This page gives what
you see at the ports and registers of the block (``brail_ifu``) and of its
hardened slice (``ifu_slice``). It is written so that a testbench or an
integrating design can be built from it alone. The internal organization is in
the specification.

All core-domain ports are sampled and driven on the rising edge of
``clk_core``. The register port is on ``clk_reg``. Every port is registered
next to its pin, apart from the clocks, resets, ``scan_en`` and ``test_mode``,
and apart from the ready inputs of the valid/ready ports (``issue_ready``,
``fill_req_ready`` and, at the slice, ``miss_ready``) and ``launch_valid``.
These go straight to register enables or qualify a registered offer through
one gate, so that each transfer is taken once.
Vectors for slice ``i`` sit at index ``i`` of each per-slice port, for example
``issue_data[128*i +: 128]`` and ``issue_warp[3*i +: 3]``.

Addresses and clauses
---------------------

Addresses are 48-bit byte addresses. Clauses are aligned to 16-byte
quadwords, so clause addresses travel as 44-bit quadword addresses (byte
address bits 47 to 4). A cache line is 128 bytes (eight quadwords), and a fill
request names a line by its 41-bit line address (byte address bits 47 to 7).

A clause is one header quadword followed by 0 to 15 instruction quadwords at
consecutive quadword addresses. A clause can cross line boundaries, and it can
touch up to three lines.

Header quadword
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 3:0
     - ``count``
     - number of instruction quadwords that follow, 0 to 15
   * - 11:4
     - ``wait``
     - dependency slots that must be clear before the clause issues
   * - 19:12
     - ``set``
     - dependency slots that the clause marks busy when its first quadword is picked
   * - 21:20
     - ``kind``
     - next clause: 0 sequential, 1 relative branch, 2 end, 3 reserved
   * - 31:22
     - reserved
     - ignored
   * - 63:32
     - ``offset``
     - signed branch offset in quadwords, used by kind 1
   * - 127:64
     - reserved
     - ignored

For a clause whose header is at quadword address ``A``, the next clause starts
at ``A + 1 + count`` for kind 0 and at ``A + offset`` for kind 1, modulo
2\ :sup:`44`. Kind 2 ends the warp's program. Kind 3 is treated exactly as
kind 2, and it also sets the slice's bit in the ``ERROR`` register.

Issue port
----------

Each slice drives its engine through a valid/ready port. A quadword transfers
in a cycle in which ``issue_valid`` and ``issue_ready`` are both high.
``issue_valid`` never falls and the other issue outputs never change while a
quadword waits for ``issue_ready``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port (per slice)
     - width
     - dir
     - meaning
   * - ``issue_valid``
     - 1
     - out
     - a quadword is offered
   * - ``issue_ready``
     - 1
     - in
     - the engine takes the offered quadword
   * - ``issue_data``
     - 128
     - out
     - instruction quadword, zero on an empty-clause marker
   * - ``issue_warp``
     - 3
     - out
     - warp slot in this slice
   * - ``issue_first``
     - 1
     - out
     - first quadword of a clause
   * - ``issue_last``
     - 1
     - out
     - last quadword of a clause
   * - ``issue_end``
     - 1
     - out
     - the clause ends the program (kind 2 or 3), high only with ``issue_last``
   * - ``issue_empty``
     - 1
     - out
     - the quadword is the marker of a clause with ``count`` 0
   * - ``issue_dep_set``
     - 8
     - out
     - the clause's ``set`` mask, on every quadword; zero on a marker
   * - ``issue_redirected``
     - 1
     - out
     - first quadword issued for this warp since its last redirect

Issue contract
~~~~~~~~~~~~~~

The quadwords of one clause leave in address order, the first with
``issue_first`` and the last with ``issue_last``. Quadwords of different
warps can interleave between clauses and within them. For one warp, clauses
leave in program order.

A clause with ``count`` 0 issues one marker quadword with ``issue_empty``,
``issue_first`` and ``issue_last`` set, and ``issue_end`` for kind 2 or 3. The
marker waits on the clause's ``wait`` mask like any clause. Its ``set`` mask is
dropped, because nothing executes to release it.

A clause is ready to issue when neither its ``wait`` mask nor its ``set``
mask meets a busy slot of its warp. The ``set`` slots become busy in the cycle
in which the clause's first quadword is picked, so a later clause that waits
on them never slips past. Each slot therefore has at most one setter
outstanding.

Each slice issues at most one quadword a cycle. With ``issue_ready`` held
high, no other warp ready and the successor's slots clear, the first quadword
of a successor clause that is already resident leaves at most 4 cycles after
its predecessor's last quadword (a gap of at most 3 idle cycles). In the full
load workload every slice issues an instruction quadword in at least 98% of
the cycles. That workload holds ``issue_ready`` high and keeps every slice
launching from a pool of four programs, which lie together so that no L0 set
holds more than two of their lines, of three to five sequential clauses with
``count`` 8 to 15, headers at every line offset and a quarter of the clauses
setting or waiting on a dependency slot, with every eighth launch a new
program of one to three clauses with ``count`` 4 to 10 that makes each
slice's miss stream (fills return in 8 to 24 cycles).

Redirect port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port (per slice)
     - width
     - dir
     - meaning
   * - ``redirect_valid``
     - 1
     - in
     - one-cycle redirect request, always accepted
   * - ``redirect_warp``
     - 3
     - in
     - warp slot
   * - ``redirect_pc``
     - 44
     - in
     - quadword address of the new clause header

A redirect restarts a resident warp at ``redirect_pc``. Its current and
successor clauses are discarded, and any load of the warp that is still in
flight or waiting for a fill writes nothing when it completes. Quadwords of
the warp that were already picked (at most three, in the read stage and the
skid buffer) still leave the slice, because their ``set`` slots are already
busy. The first quadword of the new path carries ``issue_redirected``. From a
redirect until that quadword, the engine must discard the warp's quadwords
but still release the ``set`` slots that they carry.

The engine must not redirect a warp again before it has taken the quadword
marked ``issue_redirected`` for the previous redirect, because a marked
quadword already picked could otherwise end the second discard early.

A redirect of a warp slot that is not resident is ignored. The engine must
redirect only a warp from which it has taken a quadword, because a redirect
of a warp whose launch has not yet reached its sequencer is dropped. A
redirect after ``issue_end`` but before ``release_end`` restarts the warp,
and a later ``release_end`` frees it. A redirect and a release of one warp in
one cycle are both taken, except that with ``release_end`` the warp is freed
and the redirect is dropped.

Release port
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port (per slice)
     - width
     - dir
     - meaning
   * - ``release_valid``
     - 1
     - in
     - one-cycle release, always accepted
   * - ``release_warp``
     - 3
     - in
     - warp slot
   * - ``release_dep``
     - 8
     - in
     - dependency slots to clear
   * - ``release_end``
     - 1
     - in
     - the warp has finished; free its slot

A release clears the named busy slots. A slot cleared in cycle ``t`` is seen
by the ready flags of cycle ``t + 2`` (one cycle for the pin register). A
release at the pins in the cycle before a pick that sets the same slot leaves
it busy.
``release_end`` frees the warp slot. The engine must send every
``release_dep`` of a warp no later than its ``release_end``, because a later
release would clear a slot of the next warp in that slot. The slice then reports the slot on its
``warp_free`` output and the dispatcher may give it to a new warp. The engine
must send ``release_end`` only after the last quadword of a program, marked
``issue_end``, has been taken.

Launch port
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - meaning
   * - ``launch_valid``
     - 1
     - in
     - a warp waits to launch
   * - ``launch_ready``
     - 1
     - out
     - a slot is offered
   * - ``launch_pc``
     - 44
     - in
     - quadword address of the warp's first clause header
   * - ``launch_slice``
     - 3
     - out
     - slice that the next launch goes to
   * - ``launch_slot``
     - 3
     - out
     - warp slot within that slice

A launch transfers in a cycle in which ``launch_valid`` and ``launch_ready``
are both high. ``launch_slice`` and ``launch_slot`` can change in any cycle
without a transfer; the launcher records them in the transfer cycle. The
dispatcher picks the enabled slice with the fewest
resident warps (the lowest index on a tie) and the lowest free slot in it.
``launch_ready`` is low while no enabled slice has a free slot, during a core
reset, and after a core reset until the control set has arrived from the
register block (see Resets). A slot is never offered twice before its
``warp_free`` returns. With ``WARPS`` set below 8, slots ``WARPS`` to 7 of
every slice are never offered, and their ``warp_free`` and ``resident`` bits
stay 0. After each launch ``launch_ready`` is low for two
cycles while the free masks are updated, so launches are at least three
cycles apart.

Fill port
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - meaning
   * - ``fill_req_valid``
     - 1
     - out
     - a line request is offered
   * - ``fill_req_ready``
     - 1
     - in
     - the memory side takes it
   * - ``fill_req_addr``
     - 41
     - out
     - line address (byte address bits 47 to 7)
   * - ``fill_req_tag``
     - 6
     - out
     - {slice, miss queue entry}
   * - ``fill_req_prefetch``
     - 1
     - out
     - the request is a next-line prefetch
   * - ``fill_rsp_valid``
     - 1
     - in
     - a return beat
   * - ``fill_rsp_tag``
     - 6
     - in
     - tag of the request being answered
   * - ``fill_rsp_data``
     - 256
     - in
     - 32 bytes of the line
   * - ``fill_rsp_credit``
     - 1
     - out
     - one-cycle pulse, one credit of one line

Requests are a valid/ready transfer. ``fill_req_valid`` never falls and the
request never changes while it waits for ``fill_req_ready``. No two requests
outstanding at once name the same line from one slice, and no two carry the
same tag.

A line returns as four beats on four consecutive cycles, in address order
(beat 0 holds bytes 0 to 31 of the line, with byte 0 in bits 7:0). Lines never
interleave. Lines can return in any order with respect to their requests. The
memory side may start a line only while it holds a credit, and starting a line
uses one credit. The IFU returns each credit as a pulse on
``fill_rsp_credit`` when it has passed the line's last beat on to its slice.
The pulse is high in the second cycle after the cycle of that beat.
The IFU never refuses a beat.

The IFU holds four credits. After ``rst_core_n`` rises at the pin, the IFU
sends its four credit pulses on four consecutive cycles, starting exactly 16
``clk_core`` cycles after its internal reset ends. Its internal reset ends 3
cycles after the pin rises (two synchronizer stages and the re-register
towards the slices). The memory side must be out of reset, and counting
credits, no later than 12 cycles after ``rst_core_n`` rises at the pin.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - meaning
   * - ``csr_req``
     - 1
     - in
     - request, held high until ``csr_ack`` rises
   * - ``csr_ack``
     - 1
     - out
     - acknowledge, held high until ``csr_req`` falls
   * - ``csr_write``
     - 1
     - in
     - 1 for a write
   * - ``csr_addr``
     - 8
     - in
     - register index (32-bit registers)
   * - ``csr_wdata``
     - 32
     - in
     - write data
   * - ``csr_rdata``
     - 32
     - out
     - read data, valid while ``csr_ack`` is high

The port is a four-phase handshake on ``clk_reg``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, the IFU
raises ``csr_ack``, the requester drops ``csr_req`` and the IFU then drops
``csr_ack``. Every access is acknowledged within 4 ``clk_reg`` cycles of
``csr_req`` rising, also while the core is in reset, and the IFU drops
``csr_ack`` within 4 ``clk_reg`` cycles of ``csr_req`` falling. A request raised while
the register side is still in reset (until 3 ``clk_reg`` cycles after
``rst_reg_n`` rises) is acknowledged within 4 cycles of that reset's end. A
write to a read-only or
unused address is ignored and a read of an unused address returns 0.

Register map
~~~~~~~~~~~~

Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - index
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x1FB0_0008
     - bits 7:0 hold the number of slices
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_01FF
     - bits 7:0 slice enables, bit 8 prefetch enable
   * - 0x02
     - ``INVALIDATE``
     - RW
     - 0
     - write bit 0 as 1 to invalidate every L0; reads bit 0 high until it has completed. A write while one is in progress starts another after it.
   * - 0x03
     - ``STATUS``
     - RO
     - \-
     - bits 7:0 slice busy (last snapshot), bit 8 core in reset (seen through a two-flop synchronizer, so it rises and falls within 3 ``clk_reg`` cycles of the core's internal reset), bit 9 the snapshot copy is stale (set by a register reset or a core reset, cleared when a snapshot started after the last core reset completes), bit 10 control set in transfer (high from a ``CONTROL`` or ``ERROR`` write, or from either reset, until the control set's handshake has closed), bit 11 snapshot in progress
   * - 0x04
     - ``ERROR``
     - RW1C
     - 0
     - bits 7:0 a slice met a reserved clause kind. Writing 1 clears the bit at once and clears the core's flag through the next control transfer. The write itself starts that transfer.
   * - 0x05
     - ``SNAPSHOT``
     - RW
     - 0
     - write bit 0 as 1 to copy every counter, the busy bits and ``ERROR`` from the core; reads bit 0 high until the copy has arrived. A write while one is in progress starts another after it. A ``SNAPSHOT`` written during a core reset starts after the core leaves reset.
   * - 0x10 + 4i
     - ``ISSUED[i]``
     - RO
     - 0
     - instruction quadwords and markers taken by engine ``i``
   * - 0x11 + 4i
     - ``MISSES[i]``
     - RO
     - 0
     - fill requests sent by slice ``i``, prefetches included
   * - 0x12 + 4i
     - ``FILLS[i]``
     - RO
     - 0
     - lines filled into slice ``i``
   * - 0x13 + 4i
     - ``STALLS[i]``
     - RO
     - 0
     - cycles with ``issue_valid`` high and ``issue_ready`` low at slice ``i``

Counters are 32 bits, count in ``clk_core`` and wrap. They read the values of
the last completed snapshot, which the requester starts with ``SNAPSHOT``.
Counters and ``ERROR`` clear with a core reset; the snapshot copy in
``clk_reg`` keeps its values until the next snapshot or a register reset.

A write to ``CONTROL`` can take effect in the core as early as the cycle of
its ``csr_ack``, and it takes effect within 12 ``clk_core`` cycles plus 4
``clk_reg`` cycles of it. A second write before the first
has reached the core is held and sent after it, so the last value written
always wins. The offer on ``launch_slice`` is formed again in every cycle
without a transfer, so it moves off a slice once the value that disables the
slice has reached the core. Clearing ``CONTROL`` bit 8 stops new prefetch
requests from the moment the value reaches the slices, and a prefetch request
that already waits in a miss queue may still be sent. A next-line probe queued
by a demand miss before the change may also still be sent.

After a register reset alone, ``launch_ready`` is not withdrawn. The control
set that follows carries the reset value of ``CONTROL``, and it takes effect
in the core as any write does.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the pins.
Each is synchronized in its own clock domain and then acts synchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - every slice, the fill hub, the request tree, the dispatcher, the core
       side of the register block and the counters. The engines and the
       memory side must be reset by the same pin.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - the register side of the register block, including ``CONTROL``,
       ``ERROR``'s copy and the snapshot copies

The lengths cover the two synchronizer stages in the reset's own domain, the
re-register towards the slices, and the two synchronizer stages through which
the other domain sees the reset (three ``clk_reg`` periods are 15 ns, and 32
``clk_core`` periods are 35.5 ns).

Every output is at its reset value from the fifth rising edge of
``clk_core`` after ``rst_core_n`` falls (two synchronizer stages, the
re-register towards the slices, the slice's pin register and the output
register). Outputs of the top's own units reach their reset values one edge
earlier. From an unknown state at power-up, the issue outputs take one more
edge (the sixth), because the slice's root clock gate opens only once its
enable register has seen the reset.

No port accepts a transfer while the logic behind it is in reset.
``issue_valid``, ``fill_req_valid``, ``launch_ready`` and ``fill_rsp_credit``
are low, and redirects, releases and fill beats are ignored. ``csr_ack`` still
answers during a core reset, because the register side runs on its own
reset.

After a core reset alone, the engines have been reset with it and hold no
earlier work, so no release can refer to a warp from before the reset. After
either reset ends the register side sends the whole control set (``CONTROL``)
once to the core as a real transfer. After a core reset ``launch_ready``
stays low until it has arrived, so the values read back are the values in
effect. During a core
reset, writes complete in ``clk_reg``, and a read of ``STATUS`` shows bit 8
set within 3 ``clk_reg`` cycles of the reset reaching the core.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two warps of one slice miss on one line
     - one request is sent, and both loads wait for its fill
   * - a fill and a lookup of the same set
     - the fill takes a way that no load is reading. A lookup that would
       read the way being filled is replayed after the fill.
   * - a redirect while the warp's load waits for a fill
     - the load writes nothing. The fill still completes into the L0.
   * - a redirect while the warp's quadwords wait to issue
     - the quadwords already picked leave; the new path is marked with
       ``issue_redirected``
   * - an invalidate with fills outstanding
     - every line is invalid at once. An outstanding fill writes its data,
       leaves its line invalid, and its waiting loads look up again.
   * - a lookup of a line whose outstanding fill an invalidate has made stale
     - the load waits for that fill, and the line is requested again after
       it. No two requests for one line are outstanding from one slice.
   * - a write to ``CONTROL`` during a core reset
     - it completes in ``clk_reg``, and its value is the one sent when the
       core leaves reset
   * - a core reset while a snapshot or an invalidate is in progress
     - if it has not completed when ``STATUS`` bit 8 rises, it is sent again
       once the core is out of reset and reads busy until then. The snapshot
       sent again copies the counters from after the reset and clears
       ``STATUS`` bit 9.
   * - a launch and ``warp_free`` of one slot in one cycle
     - the slot is not offered in that cycle; it is offered again from the
       next
   * - fill requests of several slices in one cycle
     - the order is free; the request tree is fair among slices
   * - a release at the pins in the cycle before a pick that sets the same slot
     - the slot ends busy

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - meaning
   * - ``scan_en``
     - 1
     - in
     - shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - bypasses the reset synchronizers so that the pins control reset
   * - ``scan_in``
     - 34
     - in
     - chain inputs: 4 per slice at ``4*i`` to ``4*i+3``, 32 for the top's
       ``clk_core`` flops, 33 for its ``clk_reg`` flops
   * - ``scan_out``
     - 34
     - out
     - chain outputs, in the same order

The modes are ``func`` (``scan_en`` and ``test_mode`` low), ``shift``
(both high, both clocks at 10 ns) and ``capture`` (``scan_en`` low,
``test_mode`` high, clocks at their functional periods). In shift mode the
scan inputs and outputs have 2.0 ns of budget each way against a 10 ns
clock, every functional port also has 2.0 ns, and ``scan_en`` and
``test_mode`` are static. In func and capture the scan inputs and outputs
have 222 ps each way (20% of the ``clk_core`` period).

The ASAP7 scan flop has an inverting output only, so the data is inverted at
every flop of a chain. Whether a chain as a whole inverts depends on its
length and on the inverters between flops. Flush each chain with a known
pattern first to learn its polarity.

Slice ports
-----------

``ifu_slice`` is hardened once and placed eight times. Its ports, besides the
issue, redirect and release ports above (single copies, without the slice
index), are these.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - width
     - dir
     - meaning
   * - ``clk_core``
     - 1
     - in
     - core clock; the slice's root clock gate sits at this pin
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from the top's re-register
   * - ``launch_valid``
     - 1
     - in
     - one-cycle launch of a warp into ``launch_warp``. Launches can arrive in consecutive cycles. A launch that meets a taken redirect waits in a two-entry queue, which starts one launch in each cycle without a taken redirect, and no more than two launches may wait at once. The dispatcher keeps three cycles between launches.
   * - ``launch_warp``
     - 3
     - in
     - warp slot, always free
   * - ``launch_pc``
     - 44
     - in
     - first clause header address
   * - ``warp_free``
     - 8
     - out
     - one-cycle pulse for each slot freed by ``release_end``
   * - ``resident``
     - 8
     - out
     - slots that hold a warp
   * - ``miss_valid``
     - 1
     - out
     - a line request is offered
   * - ``miss_ready``
     - 1
     - in
     - the request tree takes it
   * - ``miss_addr``
     - 41
     - out
     - line address
   * - ``miss_entry``
     - 3
     - out
     - miss queue entry, the low bits of the fill tag
   * - ``miss_prefetch``
     - 1
     - out
     - the request is a prefetch
   * - ``fill_valid``
     - 1
     - in
     - a beat for this slice
   * - ``fill_entry``
     - 3
     - in
     - miss queue entry that the beat answers
   * - ``fill_data``
     - 256
     - in
     - beat data, four beats in order
   * - ``fill_done``
     - 1
     - out
     - one-cycle pulse when a line's last beat has been written, high in the second cycle after the line's last beat at the pins
   * - ``prefetch_enable``
     - 1
     - in
     - level; enables next-line prefetch
   * - ``invalidate_req``
     - 1
     - in
     - level; invalidate the L0 and hold ``invalidate_ack`` until it falls
   * - ``invalidate_ack``
     - 1
     - out
     - the invalidate is done
   * - ``busy``
     - 1
     - out
     - a warp is resident, a miss is outstanding or a load is pending
   * - ``error_kind``
     - 1
     - out
     - one-cycle pulse when a reserved clause kind is decoded
   * - ``count_issue``
     - 1
     - out
     - one-cycle pulse for each quadword taken
   * - ``count_miss``
     - 1
     - out
     - one-cycle pulse for each request sent
   * - ``count_stall``
     - 1
     - out
     - high in each cycle with a quadword waiting for ``issue_ready``
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - as at the top. The slice has no reset synchronizer, so no logic of
       the slice reads ``test_mode``. The port is kept so that every slice
       has the same test pins.
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - the slice's four chains

The fill line counter at the top counts ``fill_done``. The slice's ``rst_n``
is registered at the top on the ungated clock and is asserted for at least 29
cycles, so every pipeline in the slice is cleared.
