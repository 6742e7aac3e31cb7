Brail-IFU specification
=======================

Brail-IFU fetches clauses for one shader core of a mobile GPU and feeds the
core's eight execution engines. It is built from eight identical slices
(``ifu_slice``) and a top level (``brail_ifu``). Each slice holds the state
of up to eight warps, a 2-way 8 KB L0 instruction cache, a successor
prefetcher and the clause buffers, and it issues one 128-bit instruction
quadword a cycle to its engine. The top level shares the core's fill port
among the slices, assigns launched warps to slices and holds the register
port. The design is built on ASAP7 at 900 MHz. The slice is hardened once and
placed eight times.

What you see at the ports and registers (the header format, the issue
contract, the fill protocol, the register map and the reset behaviour at the
pins) is fixed in the Brail-IFU interface and is not repeated here.

Units
-----

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 26 52

   * - unit
     - module
     - contents
   * - clause sequencer
     - ``slice_sequencer``
     - warp state, dependency scoreboard, ready flags, the pick and the
       clause buffer read address
   * - clause buffers
     - ``slice_clause_buffer``
     - four ``fakeregfile_128x64`` macros in two banks
   * - issue stage
     - ``slice_issue``
     - issue register and a 2-entry skid buffer
   * - successor prefetcher
     - ``slice_prefetch``
     - clause loader, fetch pipeline, 8-entry miss queue, miss request port
   * - header decoder
     - ``slice_header_decode``
     - fields and next address of each loaded clause
   * - L0 instruction cache
     - ``slice_l0``
     - data and tag RAMs, valid bits and LRU in flops, fill writes,
       invalidate
   * - clock control
     - ``slice_clock_ctrl``
     - the slice's root clock gate and its enable

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 22 26 52

   * - unit
     - module
     - contents
   * - fill hub
     - ``ifu_fill_hub``
     - fill port, root of the request tree, return register, slice decode,
       credits
   * - request node
     - ``ifu_request_node``
     - registered 2-input arbiter of the request tree
   * - warp dispatcher
     - ``ifu_launch``
     - slice choice, per-slice free-slot masks, the launch offer
   * - register block
     - ``ifu_csr``
     - register port on ``clk_reg``, registers, core-side counters,
       crossings

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers: ``ram_l0_data``, ``ram_l0_tag``, ``ram_clause``,
``ifu_clock_gate``, ``ifu_sync`` and ``ifu_reset_sync``. The kit's behavioral
models of these macros are wrong or missing, and the project keeps its own
models with the LEF's pin names.

Sizes
~~~~~

The parameter ``WARPS`` sets the warp contexts per slice. It is 8 by default
and may be set from 6 to 8 once the first synthesis has given the real cell
area. Warp ids stay 3 bits wide and the issue rate does not depend on it. The
plan counted 24,000 instances per slice and 14,000 at the top, about 206,000
in all with 64 SRAM macros. The first synthesis of the slice gave 16,334
cells, 3,722 of them flops, at the largest allowed ``WARPS`` of 8, so
``WARPS`` stays at 8 and the planned size is corrected instead. Neither
function nor logic is added to reach the old figure.

.. list-table:: Planned size, corrected from synthesis and layout
   :header-rows: 1

   * - level
     - synthesized cells
     - placed instances
     - run
   * - ``ifu_slice``
     - 16,600
     - 21,000, with the scan swap, clock tree and hold buffers
     - slice-signoff-2 (16,578 and 20,946)
   * - ``brail_ifu``, own logic
     - 13,600
     - 30,600, with its scan swap, clock tree and repeaters over the L
     - top-route-1 (30,587)
   * - whole block
     - 146,000
     - 198,000 and 64 SRAM macros
     - the two runs above

Operation
---------

A warp's life
~~~~~~~~~~~~~

The dispatcher offers a free slot, and the launch reaches the chosen slice as
``launch_valid``, ``launch_warp`` and ``launch_pc``. The sequencer marks the
warp resident, advances its generation, empties both of its clause slots and
sends a start event to the prefetcher. The prefetcher loads the clause at
``launch_pc`` into slot 0, decodes its header, and reports it back with a
clause-loaded event. The warp then competes for the issue port. While the
current clause issues, the prefetcher loads the successor into the other
slot. A warp with a resident successor moves from one clause to the next
without a gap.

When the last quadword of a clause is picked, the sequencer frees the slot
and makes the other slot current, and the prefetcher may load the next
successor into the freed slot. Loading stops once a clause of kind 2 or 3 has
been loaded. The warp stays resident until the engine sends
``release_end``, after which the slice reports the slot on ``warp_free``.

Dependency slots
~~~~~~~~~~~~~~~~

Each warp has 8 dependency slots, each with one busy bit. These rules hold:

- A clause is ready to start only when neither its ``wait`` mask nor its
  ``set`` mask meets a busy slot of its warp. A marker quadword checks only
  ``wait``, because its ``set`` is dropped.
- The ``set`` slots go busy in the cycle in which the clause's first quadword
  is picked, and that change feeds the ready flags of the next cycle.
- Once its first quadword has been picked, a clause stays ready until its
  last quadword is picked, whatever its own ``set`` slots show.
- A release clears the named slots. A set and a release of one slot in one
  cycle leave it busy.
- A redirect keeps the busy bits, because the quadwords already picked still
  reach the engine, which releases them. A launch starts with every slot
  clear.

Because a clause never starts while one of its ``set`` slots is busy, every
slot has at most one setter outstanding, and one busy bit per slot is enough.

Redirects
~~~~~~~~~

A redirect advances the warp's generation, empties both clause slots and
sends a start event with the redirect flag. Quadwords of the warp that were
already picked drain through the issue register and the skid buffer
unchanged. The redirect sets the warp's redirected flag, and the first
quadword picked for the warp after that carries ``issue_redirected`` and
clears the flag. While a redirect sits in its pin register or in the
registered start event, and while a ``release_end`` sits in its pin
register, the warp is masked from the pick, because the ready flags of those
cycles were formed before the command arrived.

The prefetcher takes one start event a cycle. A launch that meets a
redirect in the same cycle waits in a two-entry launch queue in the
sequencer and starts in a later cycle. A redirect of a warp that is not
resident is ignored. Redirects and releases
that arrive during a core reset are ignored as well.

Slice unit interfaces
---------------------

Every unit of the slice runs on the root-gated clock, apart from the launch
and invalidate pin registers, the reset pin register and the gate's enable
register, which run on the ungated clock. Reset is synchronous and is
registered once at the slice pin. Every input passes through a pin register
and every output leaves from a register. The one exception is ``issue_ready``
(and ``miss_ready`` on the miss port), which drives only the load enables of
the registers next to its pin, because a valid/ready transfer is decided by
the same cycle's ready.

The units talk through these events.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 26 22

   * - event
     - from
     - to
     - fields
     - when
   * - start
     - sequencer
     - prefetcher
     - warp, pc, redirect flag
     - registered, the cycle after a launch or redirect is taken
   * - slot freed
     - sequencer
     - prefetcher
     - warp
     - the last quadword or the marker of a clause that is not an end
       clause is picked
   * - clause loaded
     - prefetcher
     - sequencer
     - warp, generation, slot, count, wait, set, end
     - with the write of the clause's last pair, registered again at the
       sequencer
   * - read
     - sequencer
     - clause buffer
     - address, bank
     - the pick cycle
   * - write
     - prefetcher
     - clause buffer
     - address, quadword pair
     - the write stage, only if the generation matches
   * - credit
     - issue stage
     - sequencer
     - a level
     - while at most two quadwords are held or in the read stage
   * - lookup
     - prefetcher
     - L0
     - set, tag, way for data reads
     - select and hit stages
   * - wake
     - prefetcher's miss queue
     - fetch pipeline
     - entry
     - the cycle after a line's tag and valid bit are written
   * - busy terms
     - every unit
     - clock control
     - one level per term
     - every cycle

Sequencer
~~~~~~~~~

For each warp the sequencer keeps the resident bit, a 2-bit generation, 8
busy bits, the current clause slot, the issue index and the redirected flag.
Each of the two clause slots holds full, ``count``, ``wait``, ``set`` and
end.

A clause-loaded event marks its slot full only if its generation equals the
warp's. The ready flag of each warp is a register. The flags for cycle
``t + 1`` are formed in cycle ``t`` for both outcomes of that warp's pick,
and the pick result selects between them. A warp keeps issuing
back-to-back, and a resident successor can be picked in the cycle after its
predecessor's last quadword. The pick is a round-robin choice over the ready
warps, allowed only while the issue stage holds a credit. The winner's
address goes straight to the clause buffer's read pins in the same cycle.

Clause buffers
~~~~~~~~~~~~~~

Each warp has two clause slots of 16 quadwords. Only instruction quadwords
are stored: instruction ``i`` of a clause (1 to ``count``) is at index
``i - 1``, and the header is not written. Bank 0 holds the even indexes and
bank 1 the odd ones. Each bank is two macros wide (128 data
bits) and is addressed by {warp, slot, index bits 3:1}, 128 rows. The loader
writes a pair of quadwords into both banks in one cycle, and the write
masks are tied high. The issue side reads one quadword a cycle, and only the
addressed bank's read enable is raised. The bank select is registered into
the read cycle, and the read data goes through the bank mux into the issue
register without a register of its own.

Issue stage
~~~~~~~~~~~

The issue register drives the issue pins. A 2-entry skid buffer behind it
catches the quadwords that are already on their way when ``issue_ready``
falls. The issue register and the skid together hold three quadwords. The
issue stage grants the sequencer a credit while the quadwords that it holds,
plus the one in the read stage, number at most two. A picked quadword
therefore always finds a place. The loop from a pick to the credit that it
frees is three cycles long (pick, read, transfer), and three places sustain
one quadword a cycle. Any register added between the pick and the issue
register lengthens that loop and needs one more skid entry, or the rate
falls to two quadwords in three cycles.

A marker quadword raises no read enable, and the issue stage drives zero
data with it.

Prefetcher
~~~~~~~~~~

For each warp the prefetcher keeps the next clause address, the number of
free clause slots, the slot to write next, a done flag and any parked load.
A start event sets the next address to the event's pc, gives the warp two
free slots, points the write slot at slot 0, clears the done flag and drops
the warp's parked load. It also clears any load of that warp in the fetch
pipeline's stages. Together these mean that no load can meet more than one
start event of its warp. Two bits of generation are then enough, and the
generation compare on writes and on the loaded event catches the load that
is being written in the same cycle as the start.

The fetch pipeline holds loads of several warps at once, but never two of
one warp. A clause touches up to three lines, and each line is looked up
once. The data-read stage hands a clause's next line to a continuation
register as soon as the header's count shows that the clause reaches it. A
held line leaves the register at every finish of the data-read stage, and
the register takes the next one in the same cycle, so a load never leaves
that stage with its next line unsent. A load that continues into its next line takes
the select stage ahead of everything else. Otherwise the select stage
chooses in this order, round robin within each class:

#. a woken replay
#. a redirect
#. a launch
#. a successor (a resident warp with a free slot that is not done)
#. a next-line prefetch probe

A launch or successor class that a higher class passes while it waits
becomes due. A due class goes ahead of redirects, a due launch ahead of a due
successor, until its next pick. Woken replays always go first, as the fill
rules require.

Each class takes the first of its warps after a pointer in slot order,
wrapping round to slot 0. Woken replays, and successors that are not due, go
on from the last warp selected from any class. Redirects and launches go on
from the last pick of their own class, and due successors from the last
successor pick. A pointer moves only when a warp's load is selected, so it
holds through idle cycles, through cycles that the select stage skips and
through continuations and prefetch probes.

While no woken replay is selected, a warp that waits as a redirect, a launch
or a successor is passed by at most ``WARPS`` - 1 picks of its own class, and
by at most two picks of other classes before each pick of its class. It is
therefore selected after at most 3 x ``WARPS`` - 1 other warp loads (23 at
``WARPS`` 8).

The loader reads aligned pairs from the L0. A clause whose header sits on an
even address has its first instruction on an odd one, and every pair of it
is split across two L0 pairs. The loader realigns such a clause by holding the odd
quadword of each pair until the even one of the next pair arrives, which
costs one extra cycle at the end of the clause.

On a miss the load compares the miss queue. A matching entry takes the load
as another waiter (a merge). No line is requested twice while it is
outstanding. Otherwise the load allocates a free entry. Either way the load
parks, and the loader goes on with other warps. One register keeps the
progress of a parked continuation, which then resumes at the line that
missed. The register is free again from the cycle in which that load is
selected, and a continuation that finds it held resumes at its header. A miss
that finds the queue full parks until any entry frees and then replays. A
miss that meets an entry whose last beat is being written replays instead of
parking, because that entry will not wake it. While ``prefetch_enable`` is
high, a demand miss that allocates an entry also queues a probe of the next
line. The loader holds one probe. A later such miss replaces a probe that
still waits, and a miss met while ``prefetch_enable`` is low leaves it as it
is. A probe that misses allocates an entry with ``miss_prefetch`` set, but
only while two entries are free, to keep the last entry for demand
misses. A probe parks no load.

The miss request port offers one entry at a time on ``miss_valid`` with its
line address, entry number and prefetch flag.

Header decoder
~~~~~~~~~~~~~~

The decoder takes the header quadword and its address in the cycle after the
pair that holds the header is read, and it gives ``count``, ``wait``, ``set``, kind,
end, error and the next clause address. Kinds 2 and 3 both end the program.
Kind 3 also raises ``error_kind`` for one cycle. The loader holds the fields
and sends the clause-loaded event with the write of the clause's last pair.

L0 instruction cache
~~~~~~~~~~~~~~~~~~~~

The L0 has 32 sets of two ways with 128-byte lines. The data RAMs are
interleaved by quadword and the tags are one RAM per way. Valid bits and LRU
are flops. An invalidate clears the whole cache in one cycle, and a hit
needs no RAM write. A tag with a parity error drops its way's valid bit and
counts as a miss. A tag read in the cycle of a fill's last beat returns the
old word of the fill's set, so it is replayed and takes no part in the parity
check. An invalidate clears every valid bit in the first gated cycle in
which its pin register is high, marks every outstanding miss queue entry so that its
fill leaves the line invalid, and holds ``invalidate_ack`` high until the
request falls.

The slice has no fill buffer. The protocol models show that the plan's
rules alone can starve a load, and that the slice's own request hold and its
round trip of more than six cycles prevent it at the modelled size (see Fill
buffer).

Fill beats are registered at the slice pins and written into the data RAMs
ahead of loader reads, and the slice never refuses a beat. The fill's way is
chosen at its first beat and is never the way that the data-read stage holds
for that set. Its valid bit drops at the same beat. The tag, its parity and
the valid bit are written with the last beat, and the miss queue entry then
wakes its parked loads.

Fill rules
~~~~~~~~~~

These rules hold between the loader, the miss queue and the fills, and the
protocol models check them.

#. A lookup that meets an outstanding miss for its line merges with it.
#. A fill never overwrites a line that a load is reading. In the cycle of a
   first beat, a registered hit on the chosen way and a tag read of that set
   both replay. Woken replays go ahead of every new selection, and new miss
   requests are held while a woken load waits, so that a line it needs is
   not evicted before its tag read (see Fill buffer).
#. An invalidate clears every valid bit. A fill that is outstanding at that
   moment still writes its data but leaves its line invalid, and its parked
   loads replay.
#. A start event clears the warp's parked load and its loads in the
   pipeline. The generation is compared when a load wakes and on every write
   enable of the clause buffers and of the sequencer's slot fields.

Pipelines
---------

Issue pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - cycle
     - stage
     - work
   * - ``t``
     - pick
     - The registered ready flags go through the round-robin choice, gated by
       credit. The winner's address {warp, slot, index bits 3:1} and the bank
       read enable reach the clause buffer pins. The sequencer advances the
       issue index, sets the busy bits on a first quadword and raises slot
       freed on a last one.
   * - ``t + 1``
     - read
     - The addressed bank returns its quadword (about 0.24 ns at SS with
       derate). The registered bank select picks it, and it enters the issue
       register or a skid entry with warp, first, last, end, empty,
       ``set`` and the redirected bit.
   * - ``t + 2``
     - issue
     - The quadword is on the issue pins and transfers when ``issue_ready``
       is high.

A successor clause that is resident and ready is picked in the cycle after
its predecessor's last quadword and leaves one cycle after it. The
statement of work allows 4.

Fetch pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - cycle
     - stage
     - work
   * - ``f``
     - select
     - The loader chooses a load and drives the line's set to both tag RAMs.
   * - ``f + 1``
     - tag read
     - Both tags are compared with parity and valid. The line address is
       compared with every miss queue entry.
   * - ``f + 2``
     - hit
     - Hit, way and miss are registered. On a hit the data RAM address
       {way, set, pair} is driven and LRU is updated. On a miss the queue
       entry is allocated or merged and the load parks.
   * - ``f + 3``
     - data read
     - Both data RAMs return an aligned pair, which is registered. The next
       pair's address is driven in the same cycle.
   * - ``f + 4``
     - write
     - The header decoder runs on the pair that holds the header. The
       pair, realigned if needed, is registered and written to both clause
       buffer banks in the next cycle if the generation matches.

After the first pair, the loader reads one pair a cycle to the end of the
line, and the next line's select overlaps the last reads of the line before.
A fill beat takes the data RAMs for its cycle, and the data-read stage waits
for it. The select stage skips the cycle in which a last beat writes a tag,
because the tag RAMs have one port.

Fill sequence
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - ``b``
     - Beat 0 is in the slice's pin register.
   * - ``b + 1``
     - Beat 0 is written at pair 0 of the chosen way. If the data-read stage
       is reading that set, the fill takes the other way. Otherwise it takes
       an invalid way, or the least recently used one when both are valid.
       The chosen way's valid bit drops, and a registered hit or a tag read
       that meets it replays.
   * - ``b + 2``, ``b + 3``
     - Beats 1 and 2 are written at pairs 1 and 2.
   * - ``b + 4``
     - Beat 3 is written at pair 3. The tag RAM of the way takes the tag and
       parity, and the valid bit is set unless an invalidate came while the
       line was outstanding. ``fill_done`` pulses.
   * - ``b + 5``
     - The entry wakes its parked loads and is freed.

Bits 127:0 of a beat (the lower quadword) go to data RAM 0 and bits 255:128
to data RAM 1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 22 34

   * - memory
     - macro
     - per slice
     - address
     - contents
   * - L0 data
     - ``fakeram_256x128``
     - 2
     - {way, set, pair}
     - RAM 0 the even quadwords of every line, RAM 1 the odd ones
   * - L0 tags
     - ``fakeram_32x46``
     - 2
     - {set}
     - one way each, 36-bit tag (byte address bits 47 to 12) and parity
   * - clause buffers
     - ``fakeregfile_128x64``
     - 4
     - {warp, slot, index bits 3:1}
     - bank 0 even indexes, bank 1 odd indexes, two macros per bank

The set index is byte address bits 11 to 7. Every macro's enables are low
whenever its unit has nothing to do. No SRAM enable is active at idle.

Top level
---------

Miss requests reach the hub through a tree of registered 2-input nodes that
runs in the outer strips. The south subtree joins S0 to S4 along the south
strip and rises to the hub over S3 on M7. The north subtree joins S5 to S7
along the north strip and comes down the column east of S7. Each node adds
slice index bits to the tag and weighs its inputs by the number of slices
behind them, which makes the tree fair among slices. Links between nodes carry a
request in two beats.

The hub registers the fill return at the inner corner and broadcasts it on
one bus, west along the spine and east along the inner strip, with one
``fill_valid`` per slice decoded from the tag. It holds four credits (a
line's credit loop is about 8 cycles, and two credits are the least that
sustain one line every 4 cycles). It returns a credit when a line's last beat
has gone to its slice.

The dispatcher keeps a mask of free slots for each slice, cleared at launch
and set by ``warp_free``. Its offer is a register, formed again in every
cycle without a launch, and ``launch_valid`` only qualifies it, so the path
from the pin is one gate deep. The per-slice summary that forms the offer runs one cycle behind the
masks, and ``launch_ready`` therefore stays low for two cycles after each
launch. Launches are at least three cycles apart.

The register block runs the register port on ``clk_reg``. Control values
cross into ``clk_core`` by a four-phase handshake with held data, and the
counters cross back by a snapshot handshake. The core's held snapshot data
has no reset. A copy that the register side takes while the core enters
reset is then still whole.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - clock
     - func and capture
     - shift
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``clk_reg``
     - 5.0 ns (200 MHz), asynchronous to ``clk_core``
     - 10 ns

Both resets are active low and asynchronous at the pins. Each is
synchronized by two stages in its own domain and then acts synchronously,
because the ASAP7 scan flops have no asynchronous reset. The core reset is
registered once more on its way to each slice, on the ungated clock, and
once again at the slice pin. ``test_mode`` bypasses the synchronizers so
that the tester controls reset.

A core reset clears every slice, the hub, the request tree, the dispatcher,
the core side of the register block and the counters. The engines and the
memory side are reset by the same pin. While it lasts no port accepts a
transfer, ``launch_ready`` is low, and redirects, releases and fill beats are
ignored. The register side keeps running. It sees the core's reset state
through its own synchronizer, sets ``STATUS`` bit 8, completes writes in
``clk_reg``, and sends the whole control set once the core is out of reset.
A control, snapshot or invalidate transfer that is still open when the
register side sees the reset is dropped, because the core leaves reset with
no acknowledge and would take the held request as a new one. The snapshot
and the invalidate are sent again once the core is out of reset, the
snapshot after the control set.

A register reset alone returns ``CONTROL`` and the register side's
handshakes to their reset state. The core keeps working with its copy until
the register side sends the control set after the reset, and the core then
takes the reset values. ``launch_ready`` is low from the end of a core reset
until that control set has arrived. Both resets together behave as both of
these at once.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must reach every flop (gated ones included), must be seen by
the register side as a level, and must last until the core sees low every
request that was open across the crossing. Neither side may resume a
transfer from before the reset.

.. list-table:: ``rst_core_n``
   :header-rows: 1
   :widths: 70 30

   * - step
     - length
   * - two synchronizer stages and up to one cycle of phase
     - 3 cycles
   * - the register side sees the reset: two ``clk_reg`` stages and phase
     - 15 ns, 14 cycles
   * - the register side drops an open request at its next edge, and the
       core sees it low after two stages and phase (5 ns and 3.3 ns)
     - 8.3 ns, 8 cycles
   * - total, rounded up
     - 25 cycles

The core clears its acknowledge in the first cycle of the reset, and the
register side sees it low long before the core leaves reset, so it sets no
length. The minimum of 32 cycles (35.5 ns) leaves 7 cycles of margin over
the 25.

Inside the core, the reset reaches a slice's gated flops after the
re-register (1), the slice pin register (1), the gate's enable register and
the gate (2) and one edge of the gated clock, 8 cycles from the pin, well
inside the crossing's 25. The slice's ``rst_n`` follows the pin 3 cycles
late and is asserted for at least 29 cycles.

.. list-table:: ``rst_reg_n``
   :header-rows: 1
   :widths: 70 30

   * - step
     - length
   * - two synchronizer stages and up to one ``clk_reg`` cycle of phase
     - 3 cycles
   * - the core sees the register side's handshake outputs low (two
       ``clk_core`` stages and phase, 3.3 ns)
     - 1 cycle
   * - the core drops its acknowledge and the register side sees it low
     - 3 cycles
   * - total, rounded up
     - 7, so 8 cycles (40 ns)

After the core reset rises at the pin, the internal reset ends 3 cycles later
and the first credit pulse leaves 16 cycles after that, 19 cycles after the
pin. The memory side is out of reset by cycle 12 at the latest, which leaves
the first credit 7 cycles of margin.

Clock gating
------------

Each slice has its own root clock gate (``ifu_clock_gate``, an ASAP7 ICG) at
its clock pin. Its enable register runs on the ungated clock. The enable is
raised while any of these busy terms is high:

- a resident warp
- an outstanding miss queue entry
- a load in the loader or parked
- a quadword in the read stage or the issue stage
- a launch, redirect or release waiting in its pin register
- ``invalidate_req`` or ``invalidate_ack`` high
- the slice reset active

The enable stays high for a fixed 4 cycles after the last busy term falls.
The outputs that follow the last term (``warp_free``, ``fill_done``,
``invalidate_ack``, the count and error pulses) reach their pin registers
within those cycles and return to 0 before the clock stops.

The launch and invalidate pin registers run on the ungated clock behind a
small gate opened by their valid. A gated slice captures a command and
opens its own clock. The gated logic takes its first edge two cycles after
the capture. The launch pin stage holds two entries, so that a second launch
that arrives before the clock opens is kept. The dispatcher's spacing of
three cycles avoids that case, but the slice does not rely on it. The
invalidate is a level held until its acknowledge, and one register is
enough for it.

Top registers sit behind gates driven by their own enables (the hub by a
beat, a request or a credit to grant, each request node by a held request,
the dispatcher by a launch or a ``warp_free``, the counters by their
increments). Always-on logic (the enable registers, the reset registers and
the synchronizers) uses no SLVT cells. The test enable of every gate is
``scan_en``.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is sized for 52% starting utilization, which this project
defines as standard-cell area over core area less macro footprints. The
tools' own figure counts the macros, and every report prints both.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - plan
     - first synthesis
   * - ``fakeram_256x128``, 2 at 16.72 x 84.0 um
     - 2,809.0 um2
     - 2,809.0 um2
   * - ``fakeregfile_128x64``, 4 at 8.36 x 33.6 um
     - 1,123.6 um2
     - 1,123.6 um2
   * - ``fakeram_32x46``, 2 at 6.08 x 11.2 um
     - 136.2 um2
     - 136.2 um2
   * - macro footprints
     - 4,068.7 um2
     - 4,068.7 um2
   * - instances
     - 24,000
     - 16,334
   * - standard-cell area
     - 3,344 um2
     - 2,268.5 um2
   * - core, wide by tall
     - 105 x 100 um
     - 94.88 x 89.10 um
   * - utilization by the project's definition
     - 52%
     - 51.7%
   * - the tools' figure (macros counted)
     - 70.6%
     - 75.0%

The plan's cell area is 52% of the 6,431 um2 that a 105 by 100 um core
leaves beside the macros. Its estimate of 24,000 instances at 0.11 to 0.15
um2 each gives 2,640 to 3,600 um2, and the outline was set for the middle of
that range.

The slice is placed eight times and the top is routed against its abstract,
so its outline is a constant that does not follow the netlist. The core is
95.58 by 89.64 um, and a margin of four rows (1.08 um) for the pins surrounds
it, which makes the slice 97.74 by 91.80 um (8,972.5 um2). Both core sides
are whole 0.054 um sites and 0.27 um rows, and the floorplan stage stops
with an error if they are not.

The core was sized once, from the netlist of the frozen RTL, by the rule that
the floorplan script applied to every synthesis until then. The rule makes
the core area the macro footprints plus the cell area divided by 0.52. The
core is at least as wide as both data RAMs, both clause buffer pairs and
three 9 um channels (93.9 um) and at least 4 um taller than a data RAM
(88 um), it keeps the proportions of that minimum, and its sides are rounded
up to whole sites and rows. The rule gave the first synthesis a core of 94.88
by 89.10 um (a slice of 97.04 by 91.26 um). The build just before the outline was
fixed, on the frozen RTL, gave the core above, and those figures were written
into the script. The outline was fixed because a new synthesis had moved the
slice's pins under a top that was already routed (run record "Fixed slice outline and pins"). On the frozen
RTL's netlist the floorplan stage reports 2,333.9 um2 of cells in this core,
51.9% by the project's definition and 74.7% with the macros (CI run of
commit c731c53).

The data RAMs stand against the west edge (MY, pins east) and the east edge
(R0, pins west), with their tops at the north edge. The tags and the L0
control sit at the north centre, and the loader and header decoder in the
middle. Every pin of ``fakeregfile_128x64`` is on its west edge, on M4, so
the clause buffers stand in the south half as two back-to-back pairs (R0 and
MY), each pin edge facing a logic channel. From west to east the south half
holds data RAM 0, a channel, pair A, a channel, pair B, a channel and data
RAM 1. Every channel is at least 9 um wide, and the floorplan check requires
8.5 um in front of every macro pin edge. The sequencer and the issue stage lie along the south edge.
Leave room at the SRAM pins for hold buffers.

.. list-table:: Slice pin sides
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - south
     - issue, redirect, release and the miss port
   * - north
     - fill, launch, ``warp_free``, ``resident``, ``busy``, status and
       count outputs, configuration, clock, reset and scan

Top outline
~~~~~~~~~~~

The top is an L around the core's texture unit, which owns the notch. The
long leg is the row S0 to S4, and its end is the east edge. The short leg is
the west part (S0 to S2 and S5 to S7), and its end is the north edge. The
notch lies east of S7 and above the inner strip.

.. list-table:: Bands of the short leg
   :header-rows: 1
   :widths: 70 30

   * - band, south to north
     - height
   * - south strip (S0 to S4 engine ports, south request subtree), 45 rows
     - 12.15 um
   * - row 0, S0 to S4, placed R0
     - 91.80 um
   * - spine (fill bus, clock trunk), 44 rows
     - 11.88 um
   * - row 1, S5 to S7, placed MX
     - 91.80 um
   * - north strip (launch, register, ``clk_reg``, resets, scan, S5 to S7
       engine ports, north request subtree), 45 rows
     - 12.15 um
   * - total
     - 219.78 um

East of the short leg, above S3 and S4, the inner strip (hub and request
root) takes the place of the spine and the north strip and is 24.03 um tall,
and the notch fills the remaining 91.80 um.

The plan drew these bands for a 100 um slice, 236 um in all. The floorplan
script derives the built outline from the slice's abstract, so the top
follows the fixed slice outline. Slice origins stay on a 0.432 um grid (the
common multiple of the 0.054 um site and the 0.048 um M5 pitch), so that
slice pins meet the top's tracks. The slice pitch is 102.384 um, which is the
slice width rounded up to that grid (98.064 um) and a 4.32 um channel.

The long leg is 525.312 um wide, with a west margin of 8.208 um and 9.83 um
east of S4. The short leg is 321.084 um wide and ends 10.37 um east of S7,
where a column carries the north wires to the hub. The notch is 204.228 by
91.80 um. The die's bounding box is 525.312 by 219.78 um (115,452 um2), and
the L covers 96,704 um2. The Brail-IFU integration, section Outline and
placement, derives each of these sizes. The floorplan stage prints the die
and the notch as ``Die 525.312 x 219.780 um less a notch of 204.228 x 91.800
um at (321.084 127.980)`` (CI run of commit c731c53).

Slices in row 1 are mirrored (MX) so that every slice's engine ports face
its outer edge and its fill side faces the spine. No slice is rotated by 90
degrees, because the ASAP7 metals are unidirectional.

Slices route on M1 to M6 and the top on M1 to M7. Over a slice the top has
only M7, which is vertical. Every east-west wire runs in the spine or the
strips. Launch and control wires of S0 to S2 and S5 to S7 run down on M7
from the north strip, and those of S3 and S4 come down the column east of
S7.

Spine tracks
~~~~~~~~~~~~

The pitches come from the ASAP7 technology LEF. The spine is 11.88 um tall,
and every layer may be filled to at most 70%.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - layer
     - pitch
     - tracks in 11.88 um
     - at 70%
     - planned
   * - M2
     - 0.036 um
     - 330
     - 231
     - reserve
   * - M4
     - 0.048 um
     - 247
     - 172
     - 160
   * - M6
     - 0.064 um
     - 185
     - 129
     - 120

The spine carries only the fill bus (256 data wires, the 3-bit entry and
``fill_valid`` for the six slices along it, 265 wires) and the clock trunk,
counted as 15 tracks with its shields. That is 280 tracks, 65% of M4 and M6
together. M2 holds a rail on every row, and a band of the spine is kept
free of rows, with its M2 left as reserve. Check this at global routing.

Free rows
~~~~~~~~~

The layout flow keeps the spine's rows free of cells in three places where
every wire between the strips, the hub and the western slices turns: the
junction, the spine's last 20 um before the notch, where it meets the column
east of S7, the inner strip and the channel between S2 and S3; and the two
crossings of the spine with the channels between slices (S0-S1 with S5-S6,
and S1-S2 with S6-S7), 10 um either side of the channel and 15 um into its
ends. The repair's buffers gathered in these places and took the tracks of
the wires that pass: 813 buffers in the junction led fill bus bits round
300 um detours, and 718 at the crossing above S2 stopped the global route
(run record "Spare cells"). Cells that land in the junction go into the
hub's fence beside it, and those at a crossing to the free spine rows next
to it.

The inner strip's first three rows above S3 and S4 lie outside the hub's
fence. The clock tree builder keeps its cells out of a fence, and with the
fence down to the slices' edge it fed the clock pins of slices 3 and 4 from
the spine's east end, 47 and 150 um away, at up to 180 ps of slew.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional change made after the base
layers are fixed needs new metal masks only. The spares stand in groups of
twelve cells, abutted in one row, and every group holds the same mix.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - reason
   * - ``TIELOx1``
     - 1
     - holds every input of the group low
   * - ``INVx1``
     - 2
     - the most used gate in both synthesized netlists; one serves as the
       select inverter of the multiplexer
   * - ``BUFx2``
     - 1
     - the most used buffer of both routed layouts
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - the two-input gates that both netlists use
   * - ``AOI21x1``, ``OAI22x1``
     - 1 each
     - the inverting complex gates that both netlists use most
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one inverter, since the kit has no
       multiplexer cell
   * - ``XOR2x2``
     - 1
     - the exclusive-or of both netlists
   * - ``SDFHx1``
     - 2
     - the scan flop that almost every register of both levels uses

The mix was taken from the synthesized netlists of the frozen RTL. In the
slice, ``INVx1`` is 4,040 of 16,491 cells and ``DFFHQNx1`` (later
``SDFHx1``) 3,939. In the top, ``DFFHQNx1`` is 5,210 of 13,463 cells,
``INVx1`` 2,721 and ``NOR2x1`` 1,197. The wide AND-OR cells that synthesis
prefers (``AO32x1``, ``OA332x1``) are left out, because a change made by hand
is built from small gates. Clock gates are left out too, because a new gate
would need the tree balanced again, which a metal-only change cannot do.

About 1% of each level's cells are spares. The routed layouts of release 1.2
held 20,925 cells in the slice and 23,766 in the top's own logic, fillers and
taps not counted, so the slice carries 17 groups (204 cells, 0.97%) and the
top 20 groups (240 cells, 1.01%). A group is reached from its surroundings by
a short wire, so the groups are spread by where each level's logic is.

The flow adds the groups right after global placement, in a stage of its
own in the slice and in the top's placement stage. The same script serves
both levels. It cuts the level into regions, counts the placed cells in
each, and gives every region at least one group and the rest by count.
Inside a region it weighs bins of about 10 um by their cells, puts a group
at every equal share of the weight, and then picks the open row place in
that bin with few cells around it near the bin's centre. The rows are found
by query, clear of fixed cells and of keep-outs, so a group never stands on
a tap or in a macro's halo.

.. list-table:: Spare regions
   :header-rows: 1
   :widths: 14 56 15 15

   * - level
     - region
     - weight
     - groups
   * - slice
     - south band, from the core's south edge to the clause buffers, with
       the loader, the sequencer and the issue stage
     - cells x 2
     - 6
   * - slice
     - middle, between the clause buffers and the tag RAMs
     - cells
     - 8
   * - slice
     - north band, beside the tag RAMs
     - cells
     - 3
   * - top
     - south strip
     - cells
     - 3
   * - top
     - spine's west end (30 um over S0 and S5), outside the band kept for
       the fill bus
     - cells
     - 1
   * - top
     - inner strip
     - cells
     - 3
   * - top
     - north strip, west of S7's east edge
     - cells
     - 10
   * - top
     - column east of S7
     - cells
     - 3

The south band of the slice counts twice, because the loader, the sequencer
and the issue stage change most often. At the top's placement the spine held
none of the top's cells, so it has the one group that every region gets. The
spine's region is its west end, where the fill bus, the clock trunk and the
slices' control wires are fewest. No top group stands in the junction of the
spine, the column and the inner strip (from 10 um west of S7's east edge to
30 um east of the notch's corner, up to 20 um above the ``clk_core`` port),
because the tree's root and trunks, the fill port's buffers and the wires
between the hub and the north strip crowd it. No top group stands within
10 um of a channel between two slices or 15 um beyond its ends, because
every wire between the spine and a strip turns there. A group in the middle
of the spine and one beside the tree's root pushed the top's global route or
its tree over their limits, and a run with a group by the channel between S6
and S7 left 712 tracks of overflow above S2 (run record "Spare cells").

Every input of a spare, the flops' clock and scan pins included, is tied to
its group's ``TIELOx1``, and every output is left open. The cells are named
``spare_REGION_NN_KIND`` (for example ``spare_south_03_nand2``) and their
tie nets ``spare_REGION_NN_low``. They are placed fixed, and the gates, the
tie cells and the tie nets are marked dont_touch, so that no repair, resizing
or buffer removal changes them. The flops are left free of dont_touch,
because a held flop stops the tree builder, and no later step touches them
because they have no clock and drive nothing. Scan stitching leaves every
``spare_`` flop out, and the clock tree never reaches them because their
clock pins are on a tie net. In the top, the tree builder misplaced its
buffers whenever spare flops stood in the strips, even with their clock
pins open, so the top's spare flops are added right after the clock tree is
built, in places that placement blockages keep for them from the spare
stage on. An ECO that uses a spare flop must connect its clock and put it on
a chain.

Clocking
~~~~~~~~

``clk_core`` enters at the inner corner beside the fill port. Its trunk runs
west along the spine and east along the inner strip, with a branch up to the
north strip through a vertical channel of row 1. ``clk_reg`` stays local to
the register block in the north strip.

.. list-table:: Insertion delay of ``clk_core`` at SS
   :header-rows: 1
   :widths: 64 36

   * - segment
     - budget
   * - trunk, clock pin to the farthest slice's clock pin
     - 150 ps
   * - slice root gate
     - 50 ps
   * - slice tree
     - 200 ps
   * - planned at a slice register
     - 400 ps
   * - limit
     - 600 ps

The 200 ps left covers the 5% OCV derate and the trunk's growth across the
L. Top registers are padded to the slices' 400 ps. The skew between any two
``clk_core`` registers of the flat design is at most 100 ps. Give 50 ps of it
to the slice, between its gated and ungated branches included, because the
ungated branch skips the root gate and must be padded by the gate's delay.
The other 50 ps is between slice clock pins and top registers.

Port budgets
------------

A port budget is the part of the clock cycle spent outside the block,
counted from the mean arrival of the clock at the block's registers. The
engines' clock has the IFU's insertion delay, which is why the 600 ps cap
exists. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

.. list-table:: Top budgets (func and capture)
   :header-rows: 1
   :widths: 52 16 32

   * - ports
     - budget
     - left inside, after uncertainty
   * - issue outputs
     - 450 ps
     - 631 ps
   * - ``issue_ready``, redirect and release inputs
     - 500 ps
     - 581 ps
   * - fill port, each way
     - 600 ps
     - 481 ps
   * - launch port, each way
     - 550 ps
     - 531 ps
   * - register port, each way, on ``clk_reg``
     - 2.0 ns
     - 2.97 ns
   * - scan in and out, shift at 10 ns
     - 2.0 ns
     - 7.97 ns

Every slice port is registered next to its pin. The slice's budgets follow
from the top's by the top's own wire delay between the two pins. Where a
slice port meets a top register rather than a top pin, the budget is the
top's share of that register-to-register path.

.. list-table:: Slice budgets (func and capture)
   :header-rows: 1
   :widths: 38 34 14 14

   * - slice ports
     - meet at the top
     - top share
     - slice budget
   * - ``issue_*`` outputs
     - issue pins, across a 12 um strip
     - 450 + 50 ps
     - 500 ps
   * - ``issue_ready``, ``redirect_*``, ``release_*``
     - engine pins, across a 12 um strip
     - 500 + 50 ps
     - 550 ps
   * - ``miss_*``, each way
     - request node in the adjacent strip
     - 550 ps
     - 550 ps
   * - ``fill_valid``, ``fill_entry``, ``fill_data``
     - hub register at the inner corner, up to 300 um of spine and a
       fanout of eight slices
     - 700 ps
     - 700 ps
   * - ``fill_done``
     - hub credit logic at the inner corner
     - 600 ps
     - 600 ps
   * - launch inputs, ``warp_free``, ``resident``, ``busy``
     - dispatcher in the north strip, up to 450 um away
     - 650 ps
     - 650 ps
   * - ``prefetch_enable``, ``invalidate_*``, count and error outputs,
       ``rst_n``
     - register block's core side and the reset register in the north strip
     - 650 ps
     - 650 ps
   * - ``scan_in``, ``scan_out`` in shift
     - top scan pins
     - 2.0 + 0.5 ns
     - 2.5 ns

Power and IR drop
-----------------

Power and drop are analysed at SS, 0.63 V and 100 C, where every target
holds. Standard-cell power comes from the netlist activity of the bench runs
``full_load``, ``idle`` and ``partial_load``, leakage included. Idle must be
at most 15% of full load and partial load at most 40%, at least 90% of flops
must sit behind clock gates (each level and flat), and at most 35% of cells
may be SLVT.

For IR analysis each macro draws its figure for access every cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - macro
     - per slice
     - each
     - per slice
   * - ``fakeram_256x128``
     - 2
     - 4.0 mW
     - 8.0 mW
   * - ``fakeregfile_128x64``
     - 4
     - 2.5 mW
     - 10.0 mW
   * - ``fakeram_32x46``
     - 2
     - 1.0 mW
     - 2.0 mW
   * - slice
     -
     -
     - 20.0 mW
   * - eight slices
     -
     -
     - 160 mW

At 0.63 V the SRAMs alone draw 254 mA at full load. The limit is 3% at 1.25
times full-load power. Static drop is linear in current, so this is 2.4% at
full-load power, split between the levels because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - at full load
     - at 0.63 V
     - at 1.25 times
   * - slice
     - 0.4%
     - 2.5 mV
     - 0.5%
   * - top
     - 2.0%
     - 12.6 mV
     - 2.5%
   * - together
     - 2.4%
     - 15.1 mV
     - 3.0%

The slice grid runs on M1 to M6 with its pins on M6. The top adds M7 straps
over the slices, joined to the slice pins, and an M8 and M9 mesh fed from
bumps on a 50 um pitch for each rail, with the VDD and VSS grids offset by
25 um. Each bump feeds the M9 straps over its whole pad footprint, and these
points are the top's sources. The M8 and M9 straps are wide.

Scan
----

Scan is muxed-D with the kit's inverting scan flops (``SDFH`` and ``SDFL``,
which have only a QN output). The data inverts at every flop, and a shift
test must expect the chain's parity. Each slice has 4 chains, balanced by
stitching. The top adds one chain for its ``clk_core`` flops and one for its
``clk_reg`` flops. Every chain has its own pair of pins, 34 pairs in all, in
the order that the Brail-IFU interface gives.

In shift, ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns. In capture, ``scan_en`` is low, ``test_mode`` is high, and the clocks
run at their functional periods. ``scan_en`` is also the test enable of every
clock gate, and gated flops shift. No chain ends on a synchronizer's first
stage, because that flop can capture a changing asynchronous input, and at a
chain end it would set the first bit shifted out. The scan ports are declared
in the RTL with the outputs tied low and are listed as inserted.

Protocol models
---------------

Two small Murphi models check the fill rules ahead of the L0 and prefetcher
RTL. They run outside CI with ``make model`` (Rumur, C compiled with
``-O2 -mcx16``, two threads, five minutes at most), and ``make -C model
broken`` checks that every deliberately broken variant fails. Both models
pass, and each of their properties was seen to fail on a broken variant
(four of the fill and miss model, seven of the fetch pipeline model).

A third model follows the fetch pipeline as the RTL builds it, with the
mechanisms that the RTL uses in place of the fill buffer (see Fill buffer).
It passes at the slice's round trip. At a round trip of one cycle it fails,
and that run is among the broken variants.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 11 9

   * - model
     - covers
     - size
     - states
     - time
   * - fill and miss
     - miss queue allocate and merge, the request tree, tagged returns of
       four beats, the four credits, an invalidate with fills outstanding,
       a core reset in mid-traffic
     - 2 slices (the second with one warp and one entry), 2 entries, 2
       warps, 2 lines
     - 1,346,445
     - 51 s
   * - fetch pipeline
     - one L0 set cycle by cycle: select, tag read, hit register, data read
       of pairs, clause buffer write, the way choice, the replays, the wake,
       the fill buffer and the generations
     - 1 set, 2 ways, 2 warps, 3 lines, 2 entries, clauses of 2 pairs, a
       1-bit generation
     - 849,646
     - 70 s
   * - fetch pipeline as built
     - the same set cycle by cycle with the RTL's stages and registers: the
       data RAM address at ``f + 3``, the clause buffer write at ``f + 5``,
       dead marks on a start, the request hold, the invalid-way preference,
       the invalidate's replays and marks, and sent and unsent entries
     - as above, one-line clauses, no generation compare, no invalidates
     - at a round trip of one cycle fails after 1,794,883; at six cycles
       passes at 3,258,961; with the fill buffer at one cycle passes at
       3,351,307
     - 98 s, 184 s and 186 s

Fill buffer
~~~~~~~~~~~

Without a fill buffer the fetch pipeline model starves a load. One warp waits
for a line while another warp is redirected between two other lines of the
same set. The next line's first beat must then take the way that the waiting
line has just filled, the waiting load misses again, and the sequence
repeats. The plan kept a one-line fill buffer in reserve for this case, and
the model passes with it:

- Every line is copied into the buffer as its beats are written, unless the
  buffer is locked.
- The buffer is locked while a live load of its line waits as a woken replay
  or is in the tag, hit or data-read stage.
- The tag read compares the buffer as well as both ways, and a buffer hit
  takes precedence.
- A buffer hit reads its pairs from the buffer, leaves LRU alone and does not
  constrain the way choice.

With the buffer no load parks more than three times.

The RTL was built without the buffer. It holds new miss requests while a
woken load waits for selection or while the data-read stage was held by a
beat in the cycle before, prefers an invalid way to the LRU way, and keeps
the progress of one parked continuation. A third model follows the pipeline
as built. If a line may start one cycle after its request, it starves a
load, which parks again every 13 cycles while another warp of the slice is
redirected among the lines of its set. The woken load is replayed first
because its tag compare falls in a first-beat cycle, and then because a line
requested after its wake starts at once and takes its hit way by LRU. If no
line starts within six cycles of its request, the same model passes every
invariant and the park bound, because the woken load then reaches the
data-read stage, whose way every fill avoids, before a line requested after
its wake arrives.

The slice's round trip is longer than that, because a request passes the
miss request register, at least one two-beat link of the request tree and the
hub, and its line passes the hub's return register and the slice's fill pin
register. The RTL therefore needs no fill buffer for these properties at the
modelled size, provided that no fill beat reaches the slice's beat register
within six cycles of the cycle in which its request was loaded into the miss
request register. With the buffer, the model passes even at a round trip of
one cycle. The model has two miss queue entries, so a slice with eight
outstanding is not covered.

At the slice's round trip the model also passes with the request hold
removed, with either of its two terms removed, and without the preference
for an invalid way. None of these is needed for the modelled properties at
this size. At a one-cycle round trip, the model with the fill buffer fails
the park bound when the hold or its read-stage term is removed.

Replays
~~~~~~~

A load goes back to selection, with the priority of a woken replay, in
exactly these cases:

- it is in the tag stage in the cycle of a first beat to its set
- it is in the tag stage in the cycle of any last beat, because the fill's
  tag write takes the tag RAM's one port
- it holds a registered hit on the way that a first beat to its set chooses
- it misses and matches the entry whose last beat is in the same cycle,
  because the wake is formed from the loads parked before that cycle
- it misses and the miss queue is full

The fill's way avoids a way that the data-read stage reads (a read from the
buffer does not count), then takes the lowest invalid way, then the LRU way.
LRU points away from a way when a hit on it enters the data-read stage and
when a last beat is written into it.

Generations and invalidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generation compare alone does not stop a stale load. With two redirects
of one warp in consecutive cycles, a hit already in the data-read stage
reaches the clause buffer with a generation equal to the warp's again, and no
counter width bounds this, because fill beats can hold the data-read stage.
A start event therefore kills the warp's loads in the tag, hit, data-read and
write stages in the cycle in which it is taken. The generation is still
compared at the wake, at the selection of a woken load, on a replay and on
every write enable, because a parked load is not in the pipeline.

An invalidate marks every outstanding entry stale. A lookup that misses on a
line with a stale entry merges with it and replays after its fill, so the
line is still requested only once at a time. The woken loads miss again and
send a new request.

Scope of the models
~~~~~~~~~~~~~~~~~~~

The fill and miss model was cut down to finish in about a minute. It has no
prefetch or eviction rules, only the first slice is invalidated, reset
timing is kept only as an order (internal reset end, memory side exit,
grants), the four grant pulses are one step, and beats are ordered but
untimed. The fetch pipeline model has one set and no clauses that span lines,
no header decoder or issue side, no invalidates, prefetches or resets, and no
miss port or credits. The model of the pipeline as built has the same size.
Its runs leave out two-line clauses (in one set the second line would share
the first line's set, which the slice never does), invalidates, launches and
successors, the generation compare (the dead marks alone are checked),
prefetch probes and parity errors, and its miss queue has two entries. No
liveness run of it has completed, so only the bounded park count stands for
freedom from starvation. Each counterexample is a directed case of the
testbench.

Second review
-------------

A second review of the plan fixed four rules, which are stated in place: the
ready rule under Dependency slots, the drain of picked quadwords under
Redirects, the reset of the engines and the memory side with the core under
Clocks and resets, and the 4-cycle hold of the gate enable under Clock
gating.
