Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it, working concrete cases through it. Findings R1 to R11 come from
that review, and cases S1 to S5 from a second review of the plan. Each row
gives the failing case, its severity, the fix and the bench run or sign-off
check that covers it. Bench runs are written as their plusargs. No run has been
made yet, so every result is pending.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A two-beat key's first beat waits in a full bank queue behind release
       reads while its last beat is written at once in another bank, and the
       done bit lets the release read the stale line.
     - serious
     - Done is set when the last beat is queued, each slot counts its beats
       not yet written, and a slot completes only when both allow it.
     - ``+test=bankq``, sign-off mutants
     - pending
   * - R2
     - Reading values in key order puts successive keys on clashing lanes, so
       16 keys of 12 bytes reach 0.94 response beats a cycle and a 3-line and
       5-line mix 2.56.
     - serious
     - The release reads in storage order, four lines a cycle, the key table
       gives each offset, and the packer has a byte shifter per lane.
     - ``+test=short``, ``+test=workload``, sign-off goals
     - pending
   * - R3
     - With one head buffer the next slot's 16 entries are fetched after the
       current slot's last read, which adds 6 cycles a batch (2.91 response and
       0.73 egress beats a cycle at 60-byte values).
     - serious
     - Two head buffers, the next slot fetched and ranked while the current
       one streams.
     - ``+test=workload``, ``+test=short``
     - pending
   * - R4
     - A 6-cycle credit loop with 4 credits gives 0.67 beats a cycle per
       channel, below the rate goal.
     - serious
     - Six credits and a 6-entry buffer per channel, the loop counted through
       the dequeue.
     - ``+test=workload`` with a 3-cycle credit turnaround
     - pending
   * - R5
     - At power-up ``trst_n`` is low with ``tck`` stopped, so synchronously
       reset TAP flops keep random values and the block can start in test or
       BIST mode.
     - serious
     - The TAP controller, instruction register and mode bits clear
       asynchronously from ``trst_n`` and are not scanned.
     - four-state reset simulation (Icarus), ``+test=resets``
     - pending
   * - R6
     - A write during a core reset flips the APB toggle, ends with ``pslverr``
       and is then performed after the reset, leaving every later access one
       behind. An APB reset alone can make the core perform an access nobody
       issued.
     - serious
     - Either reset clears the handshake flops on both sides, each through its
       own synchronizer, and accesses during a core reset end with
       ``pslverr``.
     - ``+test=resets``
     - pending
   * - R7
     - A 16-key header with ``tlast`` on the second key beat, an unanswered
       lookup or a key count above 16 leaves a slot that never completes, and
       after 31 more requests the port stops until ``rst_n``.
     - serious
     - Framing check with the whole request dropped, head-slot time-out,
       generation in the tag, and stray beats dropped with their credits
       returned.
     - ``+test=errors``
     - pending
   * - R8
     - The kit's macro Liberty already charges 1.345 pJ a clock edge, so adding
       the required macro power on top runs the drop analysis at about 110 mW
       in place of about 60.
     - serious
     - Macro clocks gated with the access enable, ``power.macro_mw`` set to
       each macro's figure less its Liberty power on the workload, and a
       script that checks every macro's total.
     - ``scripts/check_macro_power.py`` on the sign-off power run, sign-off
       power and ir
     - pending
   * - R9
     - With key k on channel k mod 4, batches of 5 keys put 2 keys in 5 on
       channel 0 and hold the block to about 2 beats a cycle.
     - minor
     - Key k of slot s on channel (k + s) mod 4, its entry in the register file
       of that number.
     - ``+test=small``
     - pending
   * - R10
     - The 11-bit tag leaves 85 bits of the 96-bit lookup beat, so a
       descriptor that used all 128 bits would lose 43.
     - minor
     - Descriptor bits 84:0 are sent and the rest are reserved.
     - ``+test=small``
     - pending
   * - R11
     - The 6-beat credit buffers alone need 4 x 6 x 157 flops, and the release
       and packer about 4,500, so the first size table was low.
     - minor
     - Size table and core size raised (specification, Sizes and margins), to
       be replaced by the first synthesis.
     - sign-off size at the first synthesis, outline at RTL freeze
     - pending
   * - S1
     - A zero-length hit in a slot whose 64 lines are full takes 0 lines, but
       its single beat still goes to a bank and lands on line 0 of the next
       slot.
     - serious
     - A beat beyond its key's allocated lines is dropped with its credit
       returned and never written, and the key completes normally.
     - ``+test=errors``
     - pending
   * - S2
     - A response delayed past its key's time-out arrives after the slot has
       been reused with the same 2-bit generation and is stored as the new
       key's value.
     - serious
     - Timed-out slots are quarantined for ``QUARANTINE`` cycles, and the
       hash-table side answers within that time or never.
     - ``+test=errors``
     - pending
   * - S3
     - A core reset in mid-request lets an unreset parser's next key beat be
       taken as a header, and a cut response is joined to the next one on
       egress.
     - serious
     - The packet parser and transmit scheduler reset with ``rst_n`` and
       restart at a packet boundary.
     - ``+test=resets``
     - pending
   * - S4
     - ``presetn`` asserted close to a ``clk`` edge clears the core-side
       request toggle and its copy in different cycles, which repeats the last
       APB write.
     - serious
     - Reset synchronizers sample assertion as well as release, and the
       minimum lengths let both sides clear before either releases.
     - ``+test=resets``, sign-off crossings
     - pending
   * - S5
     - The plan's offset could mean the tracker's line position or the byte
       position in the packed payload, which differ whenever a length is not a
       multiple of 16.
     - serious
     - The key table's offset is the packed byte position, and the tracker's
       field is named ``line_base``.
     - ``+test=short``, ``+test=errors``
     - pending
