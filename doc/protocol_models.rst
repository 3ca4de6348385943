Protocol models
===============

The gather protocol of the coalescer is checked with two Murphi models. The message model (``model/murphi/messages.m``) follows every message between the
packet parser, the block and the hash-table banks, one message at a time. The pipeline
model (``model/murphi/pipeline.m``) follows the path from response classification to slot
release cycle by cycle, with the tables that this path reads and writes. Both are checked
exhaustively by Rumur at the smallest size at which requests collide.

``make model`` runs ``make -C model/murphi``, which generates each verifier with
``rumur --threads 4 --deadlock-detection stuttering``, compiles it with
``cc -O2 -mcx16`` and runs it under a 300 s limit. The target fails when a verifier reports
a failed property, an unreached cover or a deadlock, or runs past the limit. Build output
goes to ``build/murphi``. The models are not part of CI.

Sizes
-----

Both models use the same reduced block.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Pipeline model
   * - Slots
     - 32
     - 2
     - 2
   * - Keys a batch
     - 1 to 16
     - 1 to 2
     - 1 to 2
   * - Channels
     - 4
     - 2
     - 2
   * - Banks
     - 8
     - none (writes land at classification)
     - 2
   * - Lines a slot
     - 64
     - 2
     - 2
   * - Value length
     - 0 to 64 lines
     - 0 to 2 lines
     - 0 to 2 lines
   * - Generation bits
     - 2
     - 1
     - none
   * - Credits a channel
     - 6
     - 1
     - 1 (input register)
   * - Write queue depth
     - 3
     - none
     - 2
   * - Lines read a cycle
     - 4
     - not timed
     - 1
   * - Time-outs a run
     - unbounded
     - 2
     - 1

Key k of slot s uses channel (k + s) mod 2, so key 1 of slot 0 and key 0 of slot 1 share
channel 1. Two keys of up to two lines fill a slot of two lines, so redirects, full slots and
zero-length hits in a full slot are all reached. With one generation bit, a slot comes back
with the same generation after two frees, four allocations after the first.

Message model
-------------

Contents
~~~~~~~~

The parser sends requests of one header beat and n key beats. The model uses one key a key
beat, so that a ``tlast`` before the last key beat can be framed with n = 2. The first request
of a run is sent beat by beat and is either legal or one of five malformed framings: n = 0,
n above the maximum, ``tlast`` on the header, ``tlast`` early, and no ``tlast`` on the last
key beat. Later requests are legal and are taken in one step. The ingress takes a header only
when the next slot in allocation order is free and out of quarantine. A legal request
allocates that slot and places one lookup per key.

The hash-table responder answers any pending lookup on its channel at any time with a miss or
a hit of 0 to 2 lines, as a burst of beats sent one per credit. It can also hold a lookup past
the time-out and answer it late. Once a run it sends a stray beat whose tag names no live key
(a free slot, another generation, a key at or beyond n, or a done key). Each channel has a
response buffer as deep as its credits, and the credit returns when the beat leaves the
buffer, whether it is stored or dropped.

The tracker classifies the buffer head of each channel. It holds a burst state per channel
(write, redirect or stray), a fill pointer, a done bit and an entry per key, and the tag of
every beat is checked against the slot table, not only that of the first beat. The head slot
can time out at any moment while it is incomplete. A complete head slot is released, freed
and given the next generation, and a slot that timed out is quarantined. The quarantine
expires for all quarantined slots at once, and the lookups still pending for them are then
discarded. This stands for the rule of the hash-table interface that a response arrives within
the quarantine time or never.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - A slot is allocated only when free and out of quarantine, and a lookup is never placed
       while an older one for the same slot and key is pending
     - assertion at allocation
   * - A malformed request allocates nothing, a legal one is never dropped, and the ingress is
       back at a header exactly at the request boundary
     - assertions in the ingress
   * - No beat is written outside its key's lines (the zero-length hit case), no line is
       written twice, and a written beat goes to line base + beat of its own key
     - assertions at the write
   * - A late beat (one owed to an earlier use of the slot) is never accepted
     - assertion at classification, on a ghost flag set when the slot is freed
   * - A stray beat is dropped and never written
     - assertion at classification
   * - Every line of every hit is written before its slot is released
     - assertion at release
   * - Batches are released in arrival order
     - assertion at release, on a ghost arrival queue
   * - Credits held by the responder plus beats in the buffer equal the credits of the channel
     - invariant
   * - A quarantined slot is never allocated
     - invariant
   * - Every key of an allocated slot is done or on its way (lookup pending, burst at the
       responder, or beat in a buffer)
     - invariant
   * - Some transition always changes the state
     - stuttering deadlock detection
   * - A message that the receiving state does not expect (a first beat inside a burst, a
       continuation beat outside one, two bursts interleaved on a channel)
     - error statement

A stray tag can become live while its beat waits in the buffer, when the slot that it names is
allocated meanwhile. The block cannot tell such a beat from a real answer, so those paths are
discarded with an ``assume``. The hash-table side must not send tags that it was not given.

Progress is shown as follows, because Rumur's ``liveness`` check did not finish within the
time limit at this size. The invariant above puts every missing key on its way, every beat on
its way can always move (credits are conserved and classification never stalls), and a
complete head slot can always be released. Together with deadlock detection this means that
every batch can be released, given that the responder answers or the time-out fires.

Left out
~~~~~~~~

The message model leaves out the bank write queues and the queued-write count (the pipeline
model has them), the error status (the block treats it as a miss with another code),
bursts longer than their allocated lines, more than one malformed request and more than one
stray beat in a run, and more than two time-outs in a run. It has no clock, so time-out and
quarantine lengths are not modelled. APB, egress packing and egress backpressure are left out.

Pipeline model
--------------

Contents
~~~~~~~~

One rule is one clock cycle. Its parameters are the inputs of that cycle: a new burst on each
channel (slot, then a miss or a hit of 0 to 2 lines), a new allocation with n keys, and the
time-out. A burst once started sends one beat a cycle into its channel's input register
whenever that register is free. Within a cycle the steps run in this order, each reading the
tables as the earlier steps left them:

#. The release reads one line of the head slot in storage order, skipping the lines of keys
   that timed out. Its bank does not write in that cycle.
#. The completion register of each slot is loaded with "done vector full and queued-write
   count zero", from the values at the start of the cycle.
#. Each bank that is not read writes the head of its queue and decrements the queued-write
   count of the slot that owns the beat.
#. The time-out, when it fires, marks every key of the head slot that is not done as done and
   timed out, in flops.
#. Prefetch read data returns into the head buffer unless the same entry was snooped since the
   read was issued.
#. The prefetch issues the next entry read, one a cycle. The entry file returns the old word
   when it is written in the same cycle.
#. Channels classify in channel order. A beat that needs a bank whose queue had no free entry
   at the start of the cycle waits in its input register. A first beat allocates lines from the
   fill pointer and writes its entry, and the write is snooped into the head buffer of the
   slot. A beat is queued with the count incremented, and the key's done bit is set when its
   last beat is queued or dropped.
#. A slot allocated in the previous cycle starts its prefetch.
#. After its last line read the head slot is freed, and the next slot becomes the head.

The release starts with the header cycle once the head slot's completion register is set and
its prefetch has finished. Lines are read in storage order, one a cycle.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - A slot is freed only with its done vector full and no write queued
     - assertion at free
   * - A complete slot has no write queued
     - invariant
   * - The queued-write count of every slot equals its entries in the bank queues
     - invariant
   * - Every line released was written, and every write goes to line base + beat of its key
       in its own allocated slot, once
     - assertions at release and bank write
   * - The head buffer holds the tracker's entry for every key when the header is sent
     - assertion at the header cycle
   * - Batches are released in arrival order
     - assertion at the header cycle
   * - Every key of an allocated slot is done or on its way
     - invariant
   * - No write queue overflows
     - assertion at push
   * - Some transition always changes the state
     - stuttering deadlock detection

Left out
~~~~~~~~

The pipeline model has no tags, generations, credits or stray beats (the message model has
them). A slot is allocated again only when no beat, burst or lookup of its earlier use is
left, which stands for the quarantine. It reads one line a cycle through one lane, so the lane
rotation, the 2-to-1 bank select and the packer are left out, and so is egress backpressure.
With two slots the prefetch of the next slot always finds its head buffer free, so the case of
a prefetch held back by two older slots is left out. Miss and error are one case, and bursts
run without gaps.

Results
-------

Both runs used four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Run time
   * - Message
     - 16,066,984
     - 62,015,832
     - 263 bits
     - 119 s
   * - Pipeline
     - 638,837
     - 2,383,416
     - 282 bits
     - 30 s

Every cover was reached. In the message model these are a malformed request dropped, a stray
first beat dropped, a late first beat and a late continuation beat dropped, a redirect, a
zero-length hit at a full slot, and one expiry lifting two quarantined slots. In the pipeline
model they are a write landing on an entry being prefetched in the same cycle, a redirect, a
zero-length hit beat dropped, a queued write waiting for a release read, and a key timing out
with its writes still queued. Rumur reports an unreached cover as an error.

Each model was also run once with a broken rule. The broken copies are not kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Broken rule
     - Result
   * - Message
     - a zero-length hit writes its beat at the fill pointer
     - "beat written outside its key's lines" after 1,324 states
   * - Message
     - the quarantine expires while a late beat is still in a response buffer
     - "late response taken for a reused slot" after 2,893,271 states
   * - Pipeline
     - a slot completes on its done vector alone
     - invariant "a complete slot has nothing outstanding" after 15,949 states
   * - Pipeline
     - the returning prefetch read overwrites a snooped entry
     - "head buffer holds a stale entry" after 16,401 states

With completion on the done vector alone, the data checks of the pipeline model pass, with two
lines per slot and also with four. At these sizes a bank queue holds at most two writes, and
the release leaves the banks unread for two cycles between the last read of one slot and the
first read of the next (completion register and header cycle), so the writes always land in
time. In the design a queue holds three writes from several slots while the release reads each
bank every other cycle, so the race found in the design review (R1) can occur there, and the
count is kept.

Decisions
---------

Writing the models required these rules, which the specification states:

* A continuation beat of a key that has timed out, or of a slot freed since its first beat, is
  dropped as stray. The models check every beat's tag against the slot table. The block
  compares only the first beat's tag and marks the open bursts of a timed-out slot stray,
  which drops the same beats when the sender repeats the tag on every beat of a burst, as the
  interface requires.
* A redirected key is done when its last beat is dropped, as a hit is done when its last beat
  is queued, so no beat of a burst is left when its slot is freed.
* A zero-length hit writes nothing. Its single beat is dropped, its credit returns, and the key
  is done with status hit and length 0.
* The ingress takes a header beat when the next slot is free and out of quarantine, whatever
  the header contains. A malformed header is then consumed up to its ``tlast``.
* In the cycle that the time-out fires it wins over the beat classified for the same key, which
  is dropped. In the models the time-out marks keys in a timed-out vector next to the done
  vector in one step and writes no entry. The block instead stops classification, lets the
  classify stage drain and writes a TIMEOUT entry for every key that is not done, over about
  six cycles or more. Both drop every later beat of those keys and skip their lines at release, and
  the models leave out the stall.
* A prefetch read of an entry that is written in the same cycle or the next is discarded, and
  the snooped word stays. The prefetch of a slot starts only after the slot is allocated.
* A tag that names a live key cannot be rejected. The hash-table side must answer only the
  tags that it was given.

The message model without the buffer condition on the quarantine found this counterexample:

#. Request A (two keys) takes slot 0 at generation 0, and request B (one key) takes slot 1.
#. The hash table answers key 1 of A with a zero-length hit, which enters the channel 1 response
   buffer and is not yet classified.
#. Slot 0 times out and is freed with generation 1 into quarantine. Slot 1 does the same.
#. The quarantine expires, and requests C and D take slots 0 and 1 at generation 1. C is answered,
   completes and is freed, so slot 0 returns to generation 0.
#. Request E (two keys) takes slot 0 at generation 0.
#. The beat from step 2 is classified with tag {generation 0, slot 0, key 1} and taken as the
   value of key 1 of E.

The quarantine timer does not look at the response buffers, so its safety rests on a second
bound besides the rule of the hash-table interface. A response beat must leave its response buffer within a
bounded number of cycles of arriving (six beats, each waiting only for its bank queue, which
drains at least every other cycle), and that bound must be far below the time in which a
slot's generation comes round again. In the design that time is four frees of the slot, at
least 128 allocations, so the counterexample cannot occur there. It can in the model, which has
no clock and a one-bit generation, so the model holds the expiry while such a beat is buffered.

Bench cases
-----------

The counterexample and the broken prefetch rule define two directed cases of the
``+test=model`` run.

``late_beat_generation``
   Set TIMEOUT to 64 and QUARANTINE to 256. Send a request of two keys to slot s and withhold
   the answer to key 1. After the time-out has freed the slot, send the answer on channel
   (1 + s) mod 4 at the last cycle that the hash-table interface allows (255 cycles after its
   lookup), while later requests keep the other three channels busy with hits whose lines fall
   in the same bank. Check that the late beat is counted in STRAY_COUNT and that its credit
   returns. Then send 4 x 32 further requests, so that slot s comes back at its first
   generation, and check every byte and status of every response.

``prefetch_snoop``
   After reset, send a request of one key, then a request of sixteen keys. For the second, answer
   key 0 and key 15 with a delay swept from 0 to 8 cycles after the lookup handshake, so that
   the first beat of each is classified in the cycle of the release's prefetch read of its entry
   and in the cycles around it. Check the key table of every response (status, offset and
   length) and the payload.
