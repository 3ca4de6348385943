Multi-get response coalescer specification
==========================================

Design
------

The coalescer takes batched GET requests from the packet parser, sends one
lookup per key to the hash-table banks, gathers the values that return out of
order into a banked reassembly memory, and sends one response per batch to the
transmit scheduler, in request order. The NIC carries two, one per port. The
block is one flat level, ``mgc``, in ASAP7 at 1.125 GHz with thirteen SRAM
macros. Its size is estimated under Sizes and margins.

A batch of 1 to 16 keys holds one of 32 slots from admission to release. Slots
are allocated and freed in arrival order, so responses leave in request order.
Each slot owns 1 KB of reassembly memory, 64 lines of 16 bytes. Values are
stored in the order in which their first beats are classified, and the
response carries them in that storage order, packed at byte alignment. The
response begins with two header beats: the request's own header beat,
unchanged, and a key table with each key's status, length and position in the
payload.

Port formats, bit tables, register addresses and the TAP's data registers are
given in the interface specification. This document gives the function, the
implementation plan and the derivation of the main sizes and margins.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - Request ingress
     - ``mgc_req_ingress``
     - stream slave, framing check, request buffer with the descriptors
       stored by lookup channel, header write, slot allocation
   * - Splitter
     - ``mgc_splitter``
     - key descriptors onto lookup channels 0 to 3
   * - Response ingress (4)
     - ``mgc_rsp_ingress``
     - input register, 6-entry beat buffer, credit return
   * - Completion tracker
     - ``mgc_tracker``
     - classification, line allocation, key entries in four
       ``mgc_regfile_128x64``, per-slot done vector, generation, fill pointer,
       count of held beats, time-out and quarantine
   * - Gather crossbar
     - ``mgc_gather_xbar``
     - 4-to-8 arbitration by target bank
   * - Write queue (8)
     - ``mgc_write_queue``
     - ``WQ_DEPTH`` entries of row and line, bank port control
   * - Reassembly bank (8)
     - ``mgc_sram_256x128``
     - ``fakeram_256x128`` with clock gate and BIST collar
   * - Slot header store
     - ``mgc_sram_64x256``
     - ``fakeram7_64x256`` with clock gate and BIST collar
   * - Release
     - ``mgc_release``
     - two head buffers, header register, entry prefetch and payload
       offsets, bank reads in storage order, egress staging
   * - Packer
     - ``mgc_packer``
     - one byte shifter per lane, output queue, egress stream master
   * - Register block
     - ``mgc_apb_regs``
     - APB slave, toggle handshake into ``clk``, configuration, status,
       counters, interrupt
   * - TAP
     - ``mgc_tap``
     - IEEE 1149.1 controller, instruction register, IDCODE, BYPASS, scan and
       BIST control
   * - Memory BIST
     - ``mgc_mbist``
     - March C- controller for all thirteen macros
   * - Wrappers
     - ``mgc_clock_gate``, ``mgc_sync``, ``mgc_reset_sync``,
       ``mgc_keep_buffer``
     - clock gate with test enable, two-flop synchronizer, reset
       synchronizer, kept buffer (release 1.2 patch, see Release 1.2)

Normal operation
----------------

Requests
~~~~~~~~

A request is one header beat followed by ceil(n/4) key beats of four 128-bit
key descriptors, where n is the key count in the header. The ingress buffers
the whole request and checks its framing before it allocates a slot or sends
any lookup. The header beat is written to the header store at entries 2s (low
half) and 2s+1 (high half) of the next slot s in order, and a well-formed
request is then allocated that slot. While no slot is free, or the previous
request is still being split, the ingress holds ``req_tready`` low at the next
header beat. Clearing ``CTRL.enable`` has the same effect, and a request
already under way is still taken to its end.

Lookups
~~~~~~~

Key k of slot s is sent on lookup channel (k + s) mod 4. Rotating by the slot
spreads small batches over all four channels (design review, R9). On each
channel the keys of one slot leave in ascending k, and slots leave in
allocation order. A lookup beat carries an 11-bit tag, made of the slot's
2-bit generation, the slot and the key, and the descriptor's low 85 bits. The
descriptor's upper 43 bits are reserved and never leave the block (design
review, R10). The hash-table side serves any key on any channel and returns
each value on the response channel with the number of the lookup channel that
carried it.

Responses and credits
~~~~~~~~~~~~~~~~~~~~~

A value returns as a burst of 128-bit beats on one response channel. The first
beat carries the channel status and the byte length. Bursts never interleave on
one channel. Each channel is credit based, with no ready signal. The sender
spends a credit on every beat, and the block returns the credit with a
one-cycle pulse on ``rspN_credit`` when the beat leaves its buffer, whether the
beat is stored or dropped. After a core reset the sender holds no credits, and
the block hands it the full count as pulses once its own reset has ended, so
that no beat can be sent into a block in reset.

Slots, lines and key entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker classifies each burst on its first beat. A hit of L bytes needs
ceil(L/16) lines, taken from the slot's fill pointer, which starts at 0 when the
slot is allocated. Beat b of the burst is written to line fill + b. Line l of
slot s lies in bank l mod 8 at row 8s + l/8, so the beats of one burst rotate
over the eight banks.

The key's entry is written when its first beat is classified, to entry
register file (k + s) mod 4 at address 4s + k/4. A time-out later writes a
TIMEOUT entry for every key of the slot that is not done, over the entry of a
key whose burst had started. The entry is internal and is read only by the
release.

.. list-table:: Key entry (64 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - status
     - key table status code
   * - 3
     - valid
     - entry written for this allocation
   * - 10:4
     - line_base
     - first line of the value in the slot, 0 to 64
   * - 17:11
     - line_count
     - lines held, 0 to 64
   * - 33:18
     - length
     - value length in bytes
   * - 63:34
     - reserved
     - 0

``line_base`` counts lines and is distinct from the key table's offset, which
counts bytes of the packed payload.

Storage order
~~~~~~~~~~~~~

Storage order is the order in which first beats are classified. First beats of
one slot classified in the same cycle take lines in channel order 0, 1, 2, 3.
Each channel keeps its own arrival order, while the order between channels
depends on buffer occupancy and crossbar waits and is free. The key table
states the order that resulted.

Completion
~~~~~~~~~~

A hit or a redirect is done when its last beat has been queued for its bank or
dropped, a miss or an error when its beat is classified, and any key when it
times out. Keys at or beyond n are done from allocation. The beats of one key
drain from different write queues at different times, so each slot
counts its beats that are held between classification and their bank write. A
slot is complete when the done bits of keys 0 to n-1 are all set and that count
is zero (design review, R1). Completion is sticky until the slot is freed.

Each slot has a completion flop, set while the slot is allocated with every
key done, and two pair flops, each holding the AND of the slot's done bits on
channels 0 and 1 or on channels 2 and 3 with their pending done updates
applied. The pair flops are loaded from the next done state and from the
classify registers that the updates are taken from, and the completion flop
from the pair flops and the next state of the allocation. Completion therefore
changes in the same cycle as those terms would and adds no cycle to the
pipeline below. A slot is complete when its completion flop is set and its held
count register reads zero, or one at the head slot as described under
Pipeline. The slot decode of the done updates and the AND over the sixteen done
bits of the four channels end at these flops rather than at the release's issue
decision, and the held count is compared after its register, so the compare is
not added to the count's adders.

Pipeline
~~~~~~~~

A response beat passes through the tracker and its bank in five cycles, and the
release sends the first beat of a completed slot three cycles after it sees the
completion. The table follows the last beat of a batch without contention.

.. list-table:: Gather and release pipeline
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Stage
     - Work
   * - 0
     - response port
     - beat presented with ``rspN_valid``
   * - 1
     - input register
     - beat enters the channel's buffer
   * - 2
     - buffer head
     - stray checks and fill pointer read (classification)
   * - 3
     - classify register
     - line allocation in channel order, entry data
   * - 4
     - beat register
     - crossbar and write-queue push, entry write, done bit and held count
       updated at the end of the cycle
   * - 5
     - write-queue head
     - bank write at the end of the cycle, which completes the head slot
   * - 6
     - release issue
     - completion seen, beat 0 issued
   * - 7
     - issue stage
     - beat 0 held, as a line group is at its bank read
   * - 8
     - beat stage
     - beat 0 formed and passed to the packer's output
   * - 9
     - egress register
     - ``egr_tvalid`` with beat 0

The held count takes each bank write off one cycle after the write. The head
slot does not wait for that, because it also counts as drained when its one held
beat was written in the cycle before. Slots behind the head, and a head slot
whose last two or more held beats are written in the same cycle, complete a
cycle later. A last beat that writes no line (a
miss, an error or a dropped beat) completes its slot one cycle earlier. The fill pointer is read in the classify stage and
forwarded from the allocations whose table writes are still pending, so first
beats of one slot in consecutive cycles see each other's lines. A beat that
meets a full write queue waits in the beat register, and a skid register
behind it keeps the buffer's pop independent of the crossbar.

Release
~~~~~~~

The release keeps two head buffers, one for the head slot and one for the next
slot, and one header register for the head slot. A buffer holds its slot's n
key entries and the key count from the slot's header. While the head slot
streams, the other buffer is filled with the next slot's entries, which are
then ranked by ``line_base`` to give each hit its offset in the packed payload,
eight keys a cycle. Once the head slot's key table and last line group have
been issued, its buffer is refilled for the slot two ahead, and the entry reads
of one fetch overlap the end of the one before. An entry that the tracker
writes after it was fetched is copied in from the tracker's write port, and the
copy wins over read data that returns in the same or the next cycle. Without
the second buffer the next slot's entries could only be fetched after the
current slot's last read, which costs about 6 cycles a batch (design review,
R3).

The header register reads both halves of the head slot's header from the
header store in cycles without an ingress write, and takes an ingress write to
that slot directly. It moves on to the next slot in the cycle after beat 0 is
issued.

When the head slot completes, the release issues its response in this order:

1. Beat 0, the request's header beat as received, from the header register in
   the cycle that the completion is seen.
2. Beat 1, the key table, once the offsets have settled.
3. The payload, one aligned group of four lines (4g to 4g+3) a cycle in
   storage order. The line-group counters take a registered copy of the
   completion, one cycle after beat 0 sees it, which costs no cycle because
   the key table comes between them. Lines that belong to no hit, such as the lines of a
   timed-out key, are not read. A group that closes no egress beat may be
   issued together with the key table.

All three kinds of beat pass the same two stages to the egress register and
share an output queue of three beats. The release issues a beat only when the
queue and the egress register have room for it, so ``egr_tready`` low stops
the issue and no beat is lost.

The slot is freed in the cycle after its last line group is issued, or its key
table when the payload is empty, and its generation is then incremented. Bank
b always feeds read lane b mod 4, so the four lines of a group use four
different lanes, and the bank select in front of each lane's staging register
is a 2-to-1 choice between banks j and j+4. Reading in storage order keeps the
release at four lines a cycle whatever the value lengths, where reading in key
order falls to about one key a cycle (design review, R2).

Responses of 16-key slots whose payload spans at least four line groups follow
each other with no idle egress cycle. Shorter slots, such as small batches or
batches of misses, can leave idle cycles between responses, because fetching
and ranking the entries of the slot two ahead then takes longer than the head
slot takes to leave. Inside a payload an idle cycle occurs whenever the groups
issued so far have not filled a 64-byte beat, because of the padding at the
end of each value and the lines that are skipped.

Packer
~~~~~~

Lane i of a group always carries line 4g+i, so the lanes arrive in line order
and need no rotation. The packer drops the padding at the end of each value's
last line and packs the values at byte alignment. Each lane has
its own byte shifter, so up to four values can end in one cycle. The offset of
a hit in the key table is the number of payload bytes sent before it, that is
the sum of the lengths of the hits stored before it. It is never the line
position, and a skipped key shifts no later offset (second review, case 5).

Rates
~~~~~

The sustained load is 16-key batches with every response channel busy. The
testbench measures it in the workload run, and the sign-off goals hold the
figures as follows. The rate goals are for ``WQ_DEPTH`` 3. The measured figures are given with the targets in the
README.

.. list-table:: Rate and latency goals
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Goal
   * - ``resp_beats_per_cycle``
     - ``+test=workload``
     - at least 3.0
   * - ``egress_beats_per_cycle``
     - ``+test=workload``
     - at least 0.75
   * - ``release_latency_cycles``
     - ``+test=latency``
     - at most 11

The eight single-port banks offer 32 accesses every four cycles, and the load
takes 24 of them, 12 writes and 12 reads. A release read has priority at its
bank and the write waits in its queue. Because the release reads four
consecutive lines a cycle, each bank is read at most every other cycle while a
slot streams, so a queued write always finds a free cycle.

Each response costs 2 + ceil(P/64) egress beats for a payload of P bytes, and
at most one egress beat leaves a cycle. A batch of R response beats can
therefore sustain at most R / (2 + ceil(P/64)) response beats a cycle, and the
response rate goal needs R >= 3 (2 + ceil(P/64)). A slot filled to its 64 lines
needs at most 0.84 egress beats a cycle at 3.0 response beats. Sixteen one-beat
values of 13 to 16 bytes (R = 16, four payload beats) are held to 2.67 by the
egress, so batches made mostly of such values cannot meet the goal, and the
workload's value mix must avoid them.

Special cases
-------------

Redirect
~~~~~~~~

A hit that needs more lines than remain in its slot completes as a redirect.
Its beats are dropped and their credits returned, and the key table gives
status REDIRECT with the value's length so that the receiver can fetch it
elsewhere. A value longer than 1 KB always redirects. The key is done when its
last beat is dropped, so no beat of the burst is left when the slot is freed.

Miss and error
~~~~~~~~~~~~~~

A miss or an error is a single beat. The key is done with no lines and length
0. Channel status 3 is reserved and is treated as an error. Any further beat of
a miss or error burst is dropped without a count, unless the slot has timed
out since the first beat, when it is stray.

Zero-length hits and over-long bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit of length 0 takes no lines but still arrives as one beat. A beat whose
index within its burst is at or beyond the key's line count is dropped, its
credit is returned, and it is never written. It is not stray and is not
counted. This covers zero-length hits and bursts longer than their length
field. Without this rule the single beat of a zero-length hit in a full slot
would land on line 0 of the next slot (second review, case 1). The key is done
when its last beat is dropped, and a zero-length hit appears in the key table
as a HIT of length 0.

Time-out
~~~~~~~~

The head slot is the oldest slot allocated and not yet freed. A counter counts
the ``clk`` cycles in which the head slot is allocated, incomplete and not yet
timed out, and it restarts at 0 in every other cycle. One cycle after the count
reaches ``TIMEOUT`` (0 turns the time-out off), the tracker runs the time-out sequence:

1. Classification stops on all four channels, and beats wait in their
   response buffers.
2. Beats already in the classify register finish their line allocation and
   entry writes.
3. A TIMEOUT entry, with no lines and length 0, is written for every key of
   the slot that is not done. The four entry register files are written in
   parallel, one address a cycle, over four cycles.
4. The done bits of those keys are set, and every open burst of the slot is
   marked stray.

Classification then resumes. The sequence stops classification for at least
six cycles, on every channel. ``TIMEOUT_COUNT`` increments once for the slot
and the time-out interrupt bit is set. When every key has become done during
step 2, nothing is written, no time-out is counted and the slot is not
quarantined.

A key whose burst had started keeps its lines, because the fill pointer never
moves back, and its HIT entry is replaced by the TIMEOUT entry. Its beats that
were already queued are still written, and the slot completes once they have
been. The release skips those lines, and the key table gives the key status
TIMEOUT with offset and length 0.

The time-out wins over a beat that reaches classification in the same cycle.
A first beat that has not been classified when classification stops waits in
its buffer, finds its key done after the sequence and is stray. At the ports a
first beat that arrives near the time-out can therefore fall on either side of
it.

The time-out keeps one lost response from stopping the port.

Quarantine
~~~~~~~~~~

The tag has only two generation bits, so slot s has the same generation again
after four frees, about 2.4 us at the sustained load, and a late response could
then be taken for a later batch's value (second review, case 2). A slot freed
after a time-out is therefore quarantined and is not allocated until the
quarantine lifts. One timer serves all quarantined slots. It restarts at 0 at
each freeing of a timed-out slot, and every quarantine lifts when it reaches
``QUARANTINE``, that is ``QUARANTINE`` cycles after the last such freeing (one
cycle when ``QUARANTINE`` is 0). Because allocation is in order, the ingress
holds ``req_tready`` low at a header while the next slot is quarantined.
``STATUS`` shows whether any slot is quarantined.

The protection rests on two bounds:

1. Every response arrives within ``QUARANTINE`` cycles of its lookup or never,
   and no lookup of a slot leaves after the slot has timed out. These are
   conditions on the hash-table side, given in the integration notes.
2. A beat leaves its response buffer within 74 cycles of arriving, plus 20
   cycles for each time-out sequence that starts in between. A write queue
   drains at least every other cycle, because the release reads a bank at most
   every other cycle, so a full queue takes a beat within 2 cycles and then at
   least every 3 cycles. The crossbar's round robin lets each of the other
   three channels in at most once ahead of a waiting beat, so a beat in the
   crossbar register is taken within 2 + 3 x 3 = 11 cycles, and the next beat
   of the channel reaches that register in the cycle after, 12 cycles a beat
   in all. The six credits allow at most five beats ahead of the beat in the
   port register, buffer and head register, and at most three more can be
   held in the classify, skid and crossbar registers beyond them. The beat
   therefore leaves after at most six beats have been taken by the crossbar,
   that is 6 x 12 = 72 cycles, plus the 2 cycles through the port and head
   registers. A time-out sequence stops every buffer for its drain step, which
   waits for one beat a channel to be taken (12 cycles) and for the classify
   and update registers to empty (3 cycles), and for its 5 write and finish
   cycles, 20 cycles at most.

A late beat that keeps the first bound arrives before the quarantine lifts.
After the lift its slot returns to the beat's generation only after three more
uses, at least 96 allocations, which take at least 192 cycles because every
request has at least two beats. The second bound keeps the beat well inside
that time. The protocol models showed that the first bound alone is not enough
(see Protocol models).

Stray beats
~~~~~~~~~~~

A first beat is stray when any of these holds:

* its tag names a slot that is not allocated, or a generation other than the
  slot's
* its key is done, which includes every key at or beyond n
* its key is open, that is, its first beat has been accepted and its done bit
  is not yet set
* it arrives on a channel other than (k + s) mod 4

Checking the channel keeps every key's entry writes on its own channel's
register file port, and rejecting a second first beat of an open key keeps a
key from taking lines twice.

A continuation beat belongs to its channel's open burst and its tag is not
compared again. It is stray when no burst is open, when the burst's first beat
was stray, or when the burst's slot has timed out since that first beat. For a
sender that repeats the lookup's tag on every beat of a burst, this drops
exactly the beats whose tag no longer names an open key.

A stray beat is dropped with its credit returned. Every stray beat is counted
in ``STRAY_COUNT`` and sets the stray interrupt bit. Beats dropped in a
redirect, in a miss or error burst or beyond a key's lines are not stray,
unless the slot has timed out since the burst's first beat.
Together with the time-out and the framing check this keeps one lost, late or
corrupt response from stopping the port (design review, R7).

Malformed requests
~~~~~~~~~~~~~~~~~~

A request is malformed when n is 0 or above 16, when ``tlast`` comes before
the last key beat (the header beat included), or when the last key beat lacks
``tlast``. A malformed request is dropped whole. No slot is allocated and no
lookup is sent, and every beat up to and including the next ``tlast`` is
consumed. The request is counted once and sets the malformed interrupt bit.

Protocol models
---------------

The message protocol and the gather-to-release pipeline are checked with two
Murphi models at the smallest size at which requests collide: two slots, two
channels and two lines a slot. ``make model`` runs them outside CI. Their
sizes, properties, run times and what they leave out are given in the protocol
models document.

The models found one counterexample. When the quarantine lifts on its timer
alone, a beat that waits unclassified in a response buffer across four frees of
its slot is taken as the value of a later batch. In the design this needs a
beat to stay in a six-entry buffer through at least 96 allocations, which
cannot happen, and the buffer bound under Quarantine rules it out. The model
has no clock and one generation bit, so it holds the expiry while such a beat
is buffered.

At the model's size the data checks alone do not catch a slot that completes
with a write still queued. Only the invariant that restates the completion rule
does, because the model's queues are shallower than the design's. The held
count is kept (design review, R1).

Writing the models settled these rules, each stated in this specification:

* A continuation beat of a timed-out key, or of a slot freed since its first
  beat, is stray.
* A redirected key is done when its last beat is dropped.
* A zero-length hit writes nothing and is done as a HIT of length 0.
* Whether the ingress takes a header depends on the next slot being free and
  out of quarantine, never on the header's contents.
* The time-out wins over a beat classified in the same cycle.
* An entry written after its prefetch read was issued keeps the written value,
  and a slot's prefetch starts only after the slot is allocated.
* The hash-table side sends only tags that it was given, because a tag that
  names a live key cannot be rejected.

The models' time-out marks keys in a vector in one step and writes no entry.
The block instead stops classification and writes TIMEOUT entries, and both
drop every later beat of the timed-out keys and skip their lines. The
counterexample and the prefetch rule are directed cases of the ``+test=model``
bench run, described in the protocol models document.

Registers and interrupt
-----------------------

The registers sit on APB with a 12-bit byte address and 32-bit data. They live
in the ``clk`` domain and are reset by ``rst_n`` only. Every access crosses
into ``clk`` through a toggle handshake, is copied into ``clk`` flops before
it is decoded and performed, and returns the same way. The copy keeps the
decode and the counter clears off the ``pclk`` flops, whose paths into ``clk``
are bounded only by the crossing constraint. Addresses, reset values, fields
and the access time are in the interface specification.

.. list-table:: Registers
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Purpose
   * - ``ID``
     - fixed block identifier
   * - ``CTRL``
     - enable for new requests
   * - ``TIMEOUT``
     - head-slot time-out in ``clk`` cycles
   * - ``QUARANTINE``
     - hold time of a timed-out slot after it is freed
   * - ``STATUS``
     - slots in use and quarantine state
   * - ``SLOT_PEAK``
     - most slots in use at once since the core reset or the last write
       (release 1.2, see Release 1.2)
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - interrupt causes (write 1 to clear) and their enables
   * - ``REQUEST_COUNT``, ``RESPONSE_COUNT``, ``MALFORMED_COUNT``,
       ``STRAY_COUNT``, ``TIMEOUT_COUNT``, ``REDIRECT_COUNT``
     - event counters, cleared by any write

The interrupt causes are a malformed request, a stray beat, a time-out and a
redirect. ``irq`` is the OR of the causes that are enabled. It is formed in
``clk``, passed through a synchronizer into ``pclk`` and driven from a
``pclk`` flop. It is a level and stays high until the causes are cleared or
disabled.

Resets
------

The block has three resets, all active low and asserted asynchronously at
their ports.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Synchronized into
     - Clears
   * - ``rst_n``
     - ``clk`` and ``pclk``, two flops each
     - all core logic, slots, generations, credits, registers, counters, BIST
       results
   * - ``presetn``
     - ``pclk`` and ``clk``, two flops each
     - the APB interface
   * - ``trst_n``
     - none
     - the TAP controller, instruction register, test mode and BIST mode

Every flop of the core and of the APB interface takes its domain's
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronizers have no asynchronous clear and sample
assertion as well as release. An asynchronous assertion fed into the D logic of
two handshake flops could clear them in different cycles through skew, which
the other side reads as a new request and which repeats the last APB write
(second review, case 4). The synchronizers are not scanned, and in test mode
each synchronized reset is replaced by its port.

The APB handshake flops on the ``pclk`` side are cleared while either
``presetn`` or the ``pclk`` copy of ``rst_n`` is asserted, and those on the
``clk`` side while either ``rst_n`` or the ``clk`` copy of ``presetn`` is
asserted. A reset of one side alone therefore clears both sides and cannot
leave the toggles out of step (design review, R6).

Core reset alone
~~~~~~~~~~~~~~~~

A core reset frees every slot, sets every generation to 0, drops every response
in flight and clears the credit counts, registers, counters and BIST results,
and the next request takes slot 0.
A response on the egress stream is cut off without ``tlast``. The hash-table
banks, the packet parser and the transmit scheduler take the same ``rst_n``.
The banks restart their credit counts at 0, and the parser and the scheduler
abandon partial packets and restart at a packet boundary. Without that, a
parser that kept a key beat valid across the reset would have it taken as a
header, and the scheduler would join a cut response to the next one (second
review, case 3). An APB access made while the core is in reset ends with
``pslverr`` and has no effect.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the APB interface and both sides of the handshake. The
core registers, counters and traffic are unchanged. An access in flight is
abandoned, and a write in it is performed at most once.

TAP reset alone
~~~~~~~~~~~~~~~

A TAP reset clears the TAP controller, the instruction register (to IDCODE),
test mode and BIST mode asynchronously, without ``tck``, because at power-up
``trst_n`` may be held low with ``tck`` stopped (design review, R5). Clearing
BIST mode stops a running BIST. The TAP flops have an asynchronous clear and
are not scanned.

Resets together
~~~~~~~~~~~~~~~

Any overlap of ``rst_n`` and ``presetn`` clears the union of what each clears,
and they may be released in either order. ``trst_n`` is independent of both.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until every flop it clears has seen it, on both sides of
every crossing it touches, before either side is released. The slowest such
flops for ``rst_n`` and ``presetn`` are the ``pclk`` side of the APB handshake.
A reset that asserts too close to a ``pclk`` edge for the first synchronizer
flop is first sampled at the next edge, so the handshake flops clear by the
fourth ``pclk`` edge after the port falls, within 40 ns. The ``clk`` side of the same
handshake releases no earlier than two ``clk`` periods after the port rises. A
pulse of 40 ns with both clocks running therefore clears both sides before
either releases, and the minimum length in the interface specification adds one
``pclk`` period of margin. In ``clk`` the same pulse lasts more than 40 cycles,
far more than the single edge that the synchronous reset of the core pipelines
and credit counters needs. The response channels' credit handshake is cleared
at both ends because the banks take the same ``rst_n``. ``trst_n`` acts through
the asynchronous clear of the TAP flops alone. The kit's Liberty asks well
under 1 ns of pulse width on the clear pin of ``DFFASRHQNx1_ASAP7_75t_R`` at
the slow corner, so its minimum length leaves ample room for the slew of the
``trst_n`` net.

Test
----

Scan
~~~~

Every ``clk`` and ``pclk`` flop is scanned except the reset synchronizers. The
TAP's flops run on ``tck`` with an asynchronous clear and are not scanned. Scan
flops are muxed-D ``SDFHx1`` cells, which have only a QN output, so chains
invert between stages. The chains are balanced within 2%, and their count and
length are derived under Sizes and margins. A lockup latch
(``DLLx1``) is placed wherever a chain passes between ``clk`` and ``pclk``
flops. The scan ports are timed against ``clk``, so a chain that holds both
domains begins on ``clk`` flops and passes into ``pclk`` through its latch.
Chains are stitched after global placement by the project's own script,
first zone by zone and then as a shortest tour over the flop positions
(L. Skaltsonis, Design and Implementation of Scan Chains in an Integrated
Circuit, MSc thesis, University of Ioannina, 2024, sections 3.4.2 and 4.3).
Clock gates are ``ICGx*`` cells inside ``mgc_clock_gate`` with their test
enable driven by ``scan_en``. The TAP instruction SCAN sets test mode, which
replaces every synchronized reset by its port.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- with solid data words on every macro:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The eight
banks run in parallel, then the four entry register files and the header
store in parallel. Each macro wrapper holds its collar, which muxes the
macro's inputs between the function and the controller and compares read data
at the macro, so that only one mismatch wire per macro returns to the
controller. The TAP's MBIST instruction sets BIST mode and toggles the start
bit. The start toggle reaches ``clk`` one synchronizer stage after the mode,
and the controller's copy of it is not reset by ``rst_n``, so a core reset
while the TAP still holds MBIST never restarts the test. The done and fail
bits are sticky until the next start and are cleared by ``rst_n``. Traffic must
be stopped while BIST runs, and a core reset is needed afterwards.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE, BYPASS, SCAN, MBIST and MBIST_STATUS. ``tdo`` changes on
the falling edge of ``tck`` and is driven at all times. The instruction
register's update stage and the test and BIST mode bits take the falling edge
too, so their paths from the controller have half a ``tck`` period (20 ns).
Opcodes and data registers are in the interface specification.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 888 ps (1.125 GHz), 10 ns in scan shift
     - everything but the APB interface and the TAP
   * - ``pclk``
     - 10 ns
     - APB slave and its side of the register handshake
   * - ``tck``
     - 40 ns
     - TAP controller and its registers

The three clocks are asynchronous to each other. Every crossing goes through
``mgc_sync``. An APB access is a toggle handshake into ``clk`` with address and
data held, and read data and the acknowledge return the same way. The interrupt
is a level synchronized into ``pclk``. The TAP's test mode and BIST mode bits
are static while in use, the BIST start toggle is synchronized into ``clk``,
and the BIST done and fail bits into ``tck``. Every crossing and asynchronous
input is bounded with ``set_max_delay 0.888 -ignore_clock_latency`` and a hold
false path, so that held data always settles before the synchronized toggle
that qualifies it.

In scan shift the tester drives ``clk`` and ``pclk`` in phase at 10 ns and they
are timed as synchronous clocks. ``tck`` stays idle, so the TAP keeps the SCAN
instruction. Because the two are one clock in shift, the APB handshake paths
from ``pclk`` into ``clk`` registers are timed for hold there, and the ``pclk``
tree is built to the insertion delay of ``clk`` (Clock structure). The tester
holds ``rst_n`` and ``presetn`` inactive through shift and capture, so in
those modes, where each replaces its synchronized reset, both are timed as
constants.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 12 12 18 10 48

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - Case analysis
   * - ``func``
     - 888 ps
     - 10 ns
     - 40 ns
     - test mode 0, ``scan_en`` 0, BIST mode 0
   * - ``shift``
     - 10 ns
     - 10 ns, in phase
     - 40 ns
     - test mode 1, ``scan_en`` 1
   * - ``capture``
     - 888 ps
     - 10 ns
     - 40 ns
     - test mode 1, ``scan_en`` 0
   * - ``bist``
     - 888 ps
     - 10 ns
     - 40 ns
     - BIST mode 1, ``scan_en`` 0

Every mode is signed off for setup and hold at two corners, SS (0.63 V, 100 C)
and FF (0.77 V, 0 C). The specification asks for setup at SS and for hold at
both. ASAP7 has one set of extraction rules, the platform's OpenRCX pattern
file with a single process corner. Sign-off and the hand-off views extract
both corners with that one set, so the parasitics are the same at SS and FF
and no maximum or minimum RC corner exists. The corners differ only in the
cell Liberty. Before routing, the flow estimates
wires from the platform's single table of layer resistance and capacitance.
Uncertainty is 25 ps for setup and 8 ps for hold. Cells and nets carry 5% OCV
derates, and the SRAMs 10%, because their only view is typical. Timing
figures through the SRAMs are estimates for that reason. SLVT
cells may be at most 35% of all cells, and LVT is unrestricted. Signals route
on M1 to M7, and M8 and M9 carry power only. Port budgets are listed in the
interface specification.

Clock structure
~~~~~~~~~~~~~~~

Every register clock pin is driven by a leaf driver beside it, and every leaf
driver sits at the same depth below the ``clk`` port:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Contents
   * - Port buffer
     - one ``BUFx16f`` beside the ``clk`` pin on the west edge
   * - Trunk
     - an H-tree of ``BUFx16f`` from a buffer at the centre of the core to
       16 taps at the centres of a 4 x 4 grid of regions (49 x 79 um). Every
       buffer from the centre on drives two equal branches, so each tap is
       six buffers and the same wire length from the port. Trunk nets are routed at minimum width with 0.072 um
       spacing, the layers' wide-wire rule, and the trunk buffers are fixed
       before the leaf tree is built.
   * - Leaf tree
     - built by the tree builder from each tap to the leaf drivers of its
       region only (``clock_tree_synthesis -clk_nets``), with every leaf
       driver a plain sink
   * - Leaf drivers
     - clock gates and leaf buffers, each driving at most 24 registers within
       30 um directly
   * - Registers
     - gated and ungated alike, one leaf driver below the leaf tree

Each clock gate of the RTL is copied once for each compact group of its
registers, and every copy has the original's enable, test enable and clock. A
gate's enable is then timed against a clock one leaf driver ahead of its
registers, where the stock tree put a subtree of about 330 ps below each gate.
Ungated registers are grouped the same way behind leaf buffers, so no delay
chain balances gated against ungated registers. A leaf driver's size follows
its group: ``ICGx2`` to ``ICGx5`` and ``BUFx2`` to ``BUFx5`` for up to 4, 9, 15
and 24 registers, which keeps each near 45 ps at the slow corner.

The 17 macro clock gates are ``ICGx8DC`` and hang one leaf-tree level above
the leaf drivers. An SRAM input holds for about 50 ps in the kit's views, so
the macros are clocked ahead of the registers that write them, and their read
data leaves earlier too. The tree builder never sees an SRAM clock pin, so it
cannot put the SRAMs on a macro tree of their own.

``pclk`` passes a trunk of the same depth (a port buffer and five stages) into
a tap beside the APB registers, with the same leaf tree and leaf buffers below
it. ``tck`` is never timed against the other two clocks and gets the tree
builder's tree alone.

After the tree, and again on global-route parasitics, each tap is balanced to
the latest ``clk`` tap's median arrival at its registers: a tap that is more
than 25 ps early gets one ``BUFx12`` after it (``pclk`` may get several), and
then every tap takes the size from ``BUFx4f`` to ``BUFx24`` that brings it
closest.

The tree builder leaves the leaf drivers of one tap up to 80 ps apart, because
it puts some a buffer level deeper than others. After the tap balance, every
``clk`` leaf driver is measured at its registers against the 90th percentile
of those means, taken once. In up to six rounds, the highest clock cell whose
every leaf driver below is more than 12 ps early gets a ``BUFx2`` in front of
it, so a shared branch takes the delay once and clock reconvergence pessimism
removes it for the paths inside the branch. A driver more than 12 ps late
takes a larger size. The taps are then balanced again, which also brings
``pclk`` to the moved ``clk`` arrival, and the constraints are read again,
because the port budgets count from the registers' mean arrival. Clock slews
in these steps are held to 90 ps at the slow corner, about 60 ps at the
typical one. Run 18's final layout missed the typical figure on 63 clock pins,
at up to 86.6 ps.

Floorplan
---------

The outline is a rectangle of aspect ratio 1.6:1 with west and east the long
edges, at 53% utilization (instance area, macros included, over the core less
the keep-out). The core size derived from the size estimate is given under
Sizes and margins. The outline is fixed at RTL freeze from the measured area,
and the regions below scale with it. Coordinates are in um from the southwest
corner of the core.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place (um)
     - Contents
   * - Keep-out
     - x 141 to 171, y 243 to 273
     - nothing: no rows, cells or M1 to M4 shapes, supply rails included
   * - South band
     - y 0 to 30
     - APB interface, TAP, BIST controller, reset synchronizers, test pins
   * - West strip
     - x 0 to 50
     - request ingress, splitter input, header store, the four entry register
       files, release, packer, egress register
   * - Bank array
     - x 50 to 150, y 35 to 225
     - four lane pairs in two rows of two
   * - East strip
     - x 150 to 171, y 30 to 243
     - response ingress, credit return, crossbar inputs, lookup output
       registers
   * - North band
     - x 50 to 141, y 225 to 273
     - slot table and the splitter's path toward the east

The keep-out is the 30 x 30 um square at the northeast corner reserved for the
NIC's process monitor. It holds no cells and no routing below M5. Wiring on M5
and above may cross it.

A lane pair is bank j (mirrored, pins east), a channel of about 14 um, and bank
j+4 (pins west). The channel holds both banks' write queues, lane j's 2-to-1
select and staging register, and room for the hold buffers that the banks'
inputs need. A pair is about 47 um wide with the bank sizes given under Sizes
and margins, so two rows of two pairs fit the bank array. Banks keep
orientation R0 or MY and are never rotated, because their pins are on M4. The
header store and the entry
register files face the release logic in the west strip. The splitter's path
from the west edge to the east edge crosses the north band over the bank array
on M5 to M7, with a pipeline register in the north band if placement needs it.

Pins follow the data flow. The request stream (upper half), the egress stream
(lower half) and ``clk`` and ``rst_n`` (between them) are on the west edge. The
lookup and response channels are on the east edge below the keep-out. The APB
pins are on the west half of the south edge, and the TAP and scan pins on its
east half. Pin counts, spans and layers are listed in the integration notes.

Power
-----

The grid has M1 and M2 rails, M5 straps over the core and over every macro
(down to the macros' M4 supply pins), M6 and M7 straps at a pitch that leaves
most signal tracks free, and dense M8 and M9 straps for power only. The rails
stop at the keep-out. Bumps sit on a 50 um grid from (25, 25) um of the die's
southwest corner, VDD and VSS in a checkerboard, and each feeds the M9 straps
under its 20 um pad. These feed points are the drop analysis' sources.

The drop limit and each macro's required power at the workload are derived
under Sizes and margins. The kit's macro Liberty already charges 1.345 pJ for
every clock edge, 3.0 mW a bank and 6.1 mW an entry register file with free
clocks, and the sign-off analysis adds ``power.macro_mw`` on top of it. Each
macro wrapper therefore gates the macro clock with its access enable, and
``power.macro_mw`` for each macro is its required power less its Liberty power
on the workload, taken from the sign-off power check's
``power/instances.tsv``. A check of the project's own must show that every
macro's total in the drop analysis reaches its required power (design review,
R8).

The power at the workload is estimated at about 60 mW, half of it in the
macros, with the bank array the hot spot at about 2.3 W/mm2 (estimates). Power
and drop are fixed at RTL freeze from the measured layout. Run 18's sign-off
measured 79.6 mW at the workload.

Sizes and margins
-----------------

Every figure in this section is a derivation unless it names the run that
measured it, and a figure that rests on the size estimate or on the SRAMs'
typical-only views is an estimate. The cell count, area, outline, timing,
power and drop are fixed at RTL freeze from the measured layout.

.. list-table:: Size estimate
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Flops
     - Cells
   * - Request ingress and splitter
     - 1,900
     - 5,000
   * - Response ingress (6 credits)
     - 4,200
     - 7,500
   * - Crossbar and write queues (``WQ_DEPTH`` 3)
     - 3,500
     - 9,000
   * - Tracker and slot table
     - 1,500
     - 5,500
   * - Release and packer
     - 4,500
     - 20,000
   * - Register block
     - 700
     - 2,500
   * - BIST, collars and TAP
     - 500
     - 5,000
   * - Total
     - 16,800
     - 54,500

Outline
~~~~~~~

The cells are estimated at 10,300 um2. The macros take 13,916 um2 by their LEF
sizes: eight banks of 16.72 x 84 um, four register files of 8.36 x 33.6 um and
the header store at 33.25 x 46.8 um. At 53% the 24,216 um2 of instances need
45,690 um2 of core outside the keep-out, or 46,590 um2 with its 900 um2. At
1.6:1 that is 170.6 x 273.0 um, rounded to 171 x 273 um (estimate), which gives
52.9% utilization.

Up to run 9 the flow sized the core from the synthesized netlist's area, so
run 9's core is 187.110 x 301.860 um. Its final layout holds 131,334
standard cells of 18,266.6 um2, 9,350 taps of 272.6 um2 and the macros'
13,915.5 um2, 32,454.8 um2 in all, which fills 58.39% of that core outside the
keep-out. The RTL is frozen on that layout. At 53% the same instances need
62,135 um2 of core with the keep-out, which at 1.6:1 and the flow's 2.16 um
margin gives a core of 196.236 x 316.440 um and a die of 200.556 x 320.760 um
(53.03%). That outline is fixed in ``flow/outline.mk``. Run 18's final layout
fills 52.65% of it, with fill and decap cells left out.

Credits
~~~~~~~

The credit loop is the credit register, up to three cycles in the hash-table
bank, the input register and the buffer's dequeue, 6 cycles in all. Six credits
sustain one beat a cycle on each channel, against the 0.75 that the rate goal
needs, and 4 credits would give only 0.67 (design review, R4). A beat that waits
at the crossbar stops its buffer's dequeue for that cycle, so a channel
sustains 1/(1 + w) beats a cycle for a mean wait of w cycles a beat. That is 0.9
when one beat in eight waits a cycle, and the goal holds up to one wait in
three beats.

Write queue depth
~~~~~~~~~~~~~~~~~

``WQ_DEPTH`` is planned at 3, and 2 to 4 are accepted. An entry holds a row
(8 bits) and a line (128 bits). The slot is not stored, because it is the
row's upper five bits. Each unit of depth therefore costs 136 flops a queue and
1,088 flops over the eight queues. The statement of work
expects the sustained response rate to fall to about two beats a cycle at a
depth of 2. The testbench's workload run gives 3.374 response beats and 0.904
egress beats a cycle at depth 2, against 3.482 and 0.910 at depth 3, so depth
2 also meets the rates with this workload (run 30). The count at the first
synthesis sets the final depth.

Scan chains
~~~~~~~~~~~

32 chains of at most 640 flops hold 20,480 flops. The estimate of 16,800
flops gives about 525 a chain, so the flop count can grow by about 20% before a
chain passes 640. One load takes at most 640 shift cycles, 6.4 us at 10 ns.
Run 18's final netlist holds 20,379 scan flops in chains of 636 to 637, so
three places remain below 640, and a load takes 637 shift cycles.

BIST length
~~~~~~~~~~~

March C- takes 10 operations a word. The banks (256 words) take 2,560 cycles
and the register files (128 words) with the header store (64 words) in
parallel take 1,280 more. With the start synchronizer and the wait for the
last comparison, done is set 3,850 ``clk`` cycles after the TAP's update,
against the 50,000 allowed. The memory BIST document (section Length) counts
these cycles and the longer figures of a bench that polls through the TAP.

Drop budget
~~~~~~~~~~~

The statement of work allows 3% static drop per rail at 1.25 times the power
of the sustained workload, with 4 mW for each 256x128 bank and 1.5 mW for each
other macro at that load. Static drop is linear in the load current, so the
limit at the workload's own power is 3% / 1.25 = 2.4%. The macros must be
charged at least 4 mW / 1.25 = 3.2 mW a bank and 1.5 mW / 1.25 = 1.2 mW for
each other macro there, 31.6 mW for all thirteen. The whole limit is the
block's share, from the bumps down (integration notes, Power and drop budget).

Release latency
~~~~~~~~~~~~~~~

The latency goal under Rates counts from a batch's last response beat to its
first egress beat without contention. A batch is without contention when its
beats meet no other beat at the crossbar, a write queue or a bank, no release
read of another slot takes their banks, and the response ahead has left the
egress stream by the last response beat, with ``egr_tready`` high. Waits on
those resources (interface specification, Requests that meet) are not part
of the goal. The goal is a bound, and the cycle counts that the design
takes, given below, are not requirements. With contention the latency is
free, and only the rates bound it.

.. list-table:: Release latency without contention
   :header-rows: 1
   :widths: 60 20

   * - Last event of the batch
     - Cycles
   * - a miss, an error, a zero-length hit or a redirect
     - 8
   * - a hit whose last beat is the slot's only write in its cycle
     - 9
   * - last beats of two or more keys written in the same cycle
     - 10

The last row is the worst case, because the head slot's bypass covers a
single held write only. One register added on the completion path would give
11 cycles, and a second would exceed the goal.

Release 1.2
-----------

Release 1.1 is signed off, and release 1.2 adds one register, ``SLOT_PEAK``,
and decides ``req_tready`` for a header beat at its handshake, as one
functional ECO on release 1.1's final layout. Firmware sizes the batches
that it keeps in flight from the number of slots that the block actually
holds at once under load, and ``STATUS`` gives only the count at the moment
of the read. The register's function is given in the interface
specification (section Registers).

Register
~~~~~~~~

``SLOT_PEAK`` is six ``clk`` flops in the core half of the register block,
reset by the core reset like every other register. Each cycle they take the
slot count that ``STATUS`` reads (the count as registered at the boundary of
the register block) when the core performs a write to 0x01C, and otherwise
the larger of that count and their own value. The read multiplexer gains the
register at 0x01C through the same comparison, so a read returns the larger
of the flops and the count of the read's cycle and includes the same events
as a read of ``STATUS`` (design review, V4). The address becomes mapped, so a
read or write there no longer ends with ``pslverr``. ``ID`` moves from
0x4D474301 to 0x4D474302 so that firmware can tell the releases apart (design
review, V8). Nothing else changes. The ports, the APB crossing and its access
time, and every other register are as in release 1.1.

Only three groups of flops change their next state: the six new flops, bits
5:0 of the core's read data register and its error flag. A write to 0x01C now
sets the write strobe, but no other register decodes that address, so every
other register keeps its function.

Request stream
~~~~~~~~~~~~~~

Release 1.1 loaded ``req_tready`` from the beat in the port register, one
cycle behind the beat being accepted, so the beat after a ``tlast`` was taken
whatever the header conditions. In release 1.2 ``req_tready`` is loaded with
0 in the cycle after a beat with ``tlast`` is accepted, and the conditions are
then judged for the next header beat as before. ``header_ok`` stays set in the
cycle in which a header is accepted, so the header is taken from the port
register in the next cycle and its key beats follow without a stall. Only
``req_tready`` and ``header_ok`` change their next state. ``req_tvalid`` and
``req_tlast`` now reach the ``req_tready`` flop through a few gates, within
the request stream's budget.

The patch keeps release 1.1's next states of the two registers as nets behind
``mgc_keep_buffer``, a wrapper of one buffer cell, which synthesis cannot look
through, so that the new next states are built on them, and the ECO builds
them on the release's own gates. The buffers are not in the layout, because
the ECO takes each of these nets from its register's data net in the release.
Kit cells are instantiated only in the wrappers, which ``make lint`` checks in
the release's RTL and in the patched copy.

ECO plan
~~~~~~~~

The release's RTL, testbench, model and scripts stay as they are, so that
``make`` still rebuilds release 1.1's database. The change is a script on that
database, and its RTL, model and testbench changes are patches in ``eco/``
that ``make`` applies to a copy of the sources. The ECO stage works in a folder
of its own and never writes into the release's build.

#. The copy is synthesized with the release's flow settings, scan flop swap
   included. This netlist is the ECO's synthesis result and the reference
   for its equivalence check.
#. The changed registers are found by a sequential equivalence check of the
   changed modules, release RTL against patched RTL, with registers matched by
   name. A register that exists only in the patch, or whose next state is not
   proved equal, is changed.
#. For each changed register the fan-in cone of its data input is copied from
   the new netlist into release 1.1's final database as new cells. The cone
   ends at register outputs and input ports, which are found in the database
   by name, and at the nets that the patch marks as a register's release next
   state, each proved equal to it and taken from that register's data net in
   the database. A gate whose function and inputs, through buffers, equal
   those of a gate in the database uses that gate's output. Gates of the old
   cones that are left without a load are removed.
#. New registers are ``SDFHx1`` scan flops like every other, with the scan
   enable on ``scan_en``. Each hangs on the nearest leaf clock buffer of
   ``clk`` that is not a clock gate and drives at most 23 registers, so that no
   leaf exceeds the 24 registers of the clock structure (design review, V3).
   The clock tree is otherwise unchanged.
#. Each new cell is placed at the mean of the cells that it connects to, and
   detailed placement then moves only new cells into free sites, with every
   cell of the release ``LOCKED``. Filler cells are taken out only within 4 um
   of a new cell and are put back around it. A new gate more than 50 um from
   the driver of a release net that it reads is moved behind a new buffer at
   that driver, because the release net cannot be buffered. The new gates are
   then sized and their nets buffered for slew, load and setup, with every
   cell and net of the release ``dont_touch``. A repair buffer that lands on
   a macro is moved beside the nearest macro edge, and filler cells are taken
   out within 15 um of each repair buffer, so that a gap wide enough for it
   is found between the locked cells.
#. Each new flop enters the nearest scan chain that holds fewer than 640
   flops, after the nearest ``clk`` flop whose successor is also a ``clk``
   flop, so that no lockup latch changes its launching clock (design review,
   V1 and V7). Every chain then stays at or below 640 flops and within 2% of
   the others, and the stitch step stops before any edit if it would not. The stitch step writes the
   expected chain description from release 1.1's, and the description written
   again from the ECO's database must match it (design review, V6).
#. Hold on the new and changed endpoints and on each chain successor is
   repaired with delay cells before routing, on placement estimates with a
   15 ps margin. After the route the whole design is extracted and timed at
   both corners, and any endpoint that then misses hold gets delay cells in a
   second round, routed the same way (design review, V3).
#. Global routing runs incrementally, and only nets whose pins changed lose
   their wires, with no halo of neighbouring nets (design review, V2).
   Detailed routing, filler cells and the GDS then follow as in the release's
   final stage.

The ECO has its own sign-off configuration, ``mgc-eco``, with the release's
limits, a ``[frozen]`` table that compares its layout with release 1.1's, and
its own goals: no start cell moved, at most 500 cells added, at most 2,000
nets routed again and the ECO stage within 60 minutes on 8 threads. The
frozen table keeps ports, pins, pin order, outline, placement and the clock
tree, and lists as exceptions, with their reason, the gates of the old cones
that are removed and the six new clock sinks (design review, V5). The
comparison leaves filler and decap cells out.

Departures from the plan
------------------------

The design departs from the architecture plan (Multi-get response coalescer:
architecture) where the plan could not work as written or left a hazard open.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Departure
     - Reason
   * - The response has two header beats, the stored request header unchanged
       and then the key table.
     - The key table alone fills a 512-bit beat (16 records of 32 bits), so one
       beat cannot also hold the request context. The cost is one egress beat
       a response (see Rates).
   * - After a core reset the sender holds no credits, and the block returns
       them as six pulses once its reset has ended.
     - No beat can then be sent into a block that is still in reset, and both
       ends agree on the count whatever their reset timing.
   * - The reset synchronizers sample assertion as well as release.
     - An asynchronous assertion into synchronously reset handshake flops can
       replay an APB write (second review, case 4).
   * - The ingress buffers a whole request and checks its framing before a
       slot is allocated or any lookup leaves.
     - A malformed request is then dropped whole, with no lookups and no slot
       to recover.
   * - A slot freed after a time-out is quarantined.
     - A late response could otherwise match a reused slot and generation
       (second review, case 2).
   * - The key table's offset is the byte position in the packed payload, and
       the tracker's field is named ``line_base``.
     - The plan used one name for both, which allowed two readings (second
       review, case 5).
   * - The packet parser and the transmit scheduler reset with ``rst_n`` and
       restart at a packet boundary.
     - A core reset in mid-packet would otherwise leave both streams out of
       step (second review, case 3).
   * - A beat beyond its key's allocated lines is dropped and never written.
     - A zero-length hit or an over-long burst would otherwise overwrite
       another key's or the next slot's line (second review, case 1).
   * - A first beat on the wrong channel, or a second first beat of an open
       key, is stray.
     - Each entry register file is then written from its own channel only,
       and a key never takes lines twice.
   * - The time-out stops classification and writes a TIMEOUT entry for every
       key not done.
     - The release learns every key's status from the entry files alone, and
       no entry of the slot can be written after its time-out entries.
   * - The release latency is 9 cycles against the 8 planned, and 10 when the
       last beats of several keys are written in one cycle.
     - The header and key table beats pass the same two stages as the payload
       groups, so that all three share one output queue in issue order. The
       held count is compared after its register, and only a single held
       write is bypassed at the head slot.
