Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it, working concrete cases through it. Findings R1 to R11 come from
that review, cases S1 to S5 from a second review of the plan, M1 and M2
from the protocol models, C1 to C8 from the review of the clock structure
(Clock structure below), L1 to L6 from the review of the leaf balance, T1 to
T3 from the review of the TAP update edge, P1 to P4 from the review of the
splitter and tracker changes, D1 to D9 from the review of the leaf-driver
sizing and the ECO patch stage, E1 to E3 from building the
threshold-voltage stage (no separate review), E4 and E5 from its leaf
and slew drivers, G1 to G7 from the review of the scan stitch change and
those drivers, and V1 to V8 from the review of the ``SLOT_PEAK`` register
and its ECO plan for release 1.2 (section Release 1.2 below). Each row gives the failing case, its severity, the
fix and the bench run or sign-off check that covers it. Bench runs are written
as their plusargs.

Results are from commit bf9d2b9 unless a row names a later run. Run 18's
sign-off (commit 3fa6424) passed the bench with 17 of 17 items, and the
coverage and mutant checks. A covering check that has not been run is marked
so.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 24 16 22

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
     - ``+test=bankq``, ``+test=drain``, sign-off mutants
     - passed (bench, commit bf9d2b9; ``+test=drain`` from the commit that
       added it). Mutants passed, and no survivor touches the held count.
   * - R2
     - Reading values in key order puts successive keys on clashing lanes, so
       16 keys of 12 bytes reach 0.94 response beats a cycle and a 3-line and
       5-line mix 2.56.
     - serious
     - The release reads in storage order, four lines a cycle, the key table
       gives each offset, and the packer has a byte shifter per lane.
     - ``+test=short``, ``+test=workload``, sign-off goals
     - passed (bench, commit bf9d2b9): workload 3.502 response and 0.909 egress
       beats a cycle, 3-line and 5-line mix 3.474 and 0.898, 12-byte values
       1.602 and 0.501. The goals check passed in run 18's sign-off, at 3.482
       response and 0.910 egress beats a cycle.
   * - R3
     - With one head buffer the next slot's 16 entries are fetched after the
       current slot's last read, which adds 6 cycles a batch (2.91 response and
       0.73 egress beats a cycle at 60-byte values).
     - serious
     - Two head buffers, the next slot fetched and ranked while the current
       one streams.
     - ``+test=workload``, ``+test=short``
     - passed (bench, commit bf9d2b9): no idle egress cycle between
       back-to-back 16-key responses
   * - R4
     - A 6-cycle credit loop with 4 credits gives 0.67 beats a cycle per
       channel, below the rate goal.
     - serious
     - Six credits and a 6-entry buffer per channel, the loop counted through
       the dequeue.
     - ``+test=workload`` with a 3-cycle credit turnaround
     - passed (bench, commit bf9d2b9): 3.502 response beats a cycle
   * - R5
     - At power-up ``trst_n`` is low with ``tck`` stopped, so synchronously
       reset TAP flops keep random values and the block can start in test or
       BIST mode.
     - serious
     - The TAP controller, instruction register and mode bits clear
       asynchronously from ``trst_n`` and are not scanned.
     - four-state reset simulation (Icarus), ``+test=resets``
     - ``+test=resets`` passed (bench, commit bf9d2b9). The four-state
       simulation (``scripts/four_state_sim.sh``) passed on the placed
       netlists of commits bf9d2b9 and 4b39fee and on the final netlists of runs
       9 and 18, with ``tck`` stopped and ``trst_n`` clearing the TAP (47 control
       outputs known).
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
     - passed (bench, commit bf9d2b9)
   * - R7
     - A 16-key header with ``tlast`` on the second key beat, an unanswered
       lookup or a key count above 16 leaves a slot that never completes, and
       after 31 more requests the port stops until ``rst_n``.
     - serious
     - Framing check with the whole request dropped, head-slot time-out,
       generation in the tag, and stray beats dropped with their credits
       returned.
     - ``+test=errors``
     - passed (bench, commit bf9d2b9)
   * - R8
     - The kit's macro Liberty already charges 1.345 pJ a clock edge, so adding
       the required macro power on top runs the drop analysis at about 110 mW
       in place of about 60.
     - serious
     - Macro clocks gated with the access enable, ``power.macro_mw`` set to
       each macro's figure less its Liberty power on the workload, and a
       script that checks every macro's total.
     - the project's macro power check on the sign-off power run, sign-off
       power and IR
     - run 9: the banks, entry files and header store drew 1.799 to 1.819,
       0.958 to 0.962 and 0.674 mW by Liberty on the workload, so
       ``power.macro_mw`` is 1.41, 0.25 and 0.53 mW, and the macro power
       check passed (3.209 to 3.229, 1.208 to 1.212 and 1.204 mW). The
       sign-off power fell from 94.7 to 75.9 mW. In run 18 the check passed
       at 3.209 to 3.228 mW a bank and 1.203 to 1.211 mW each other macro,
       sign-off power was 79.6 mW, and static drop was 1.79% on ``VDD`` and
       1.62% on ``VSS`` against 2.4% (estimates).
   * - R9
     - With key k on channel k mod 4, batches of 5 keys put 2 keys in 5 on
       channel 0 and hold the block to about 2 beats a cycle.
     - minor
     - Key k of slot s on channel (k + s) mod 4, its entry in the register file
       of that number.
     - ``+test=small``
     - passed (bench, commit bf9d2b9): every channel carried 51 lookups
   * - R10
     - The 11-bit tag leaves 85 bits of the 96-bit lookup beat, so a
       descriptor that used all 128 bits would lose 43.
     - minor
     - Descriptor bits 84:0 are sent and the rest are reserved.
     - ``+test=small``
     - passed (bench, commit bf9d2b9)
   * - R11
     - The 6-beat credit buffers alone need 4 x 6 x 157 flops, and the release
       and packer about 4,500, so the first size table was low.
     - minor
     - Size table and core size raised (specification, Sizes and margins), to
       be replaced by the first synthesis.
     - sign-off size at the first synthesis, outline at RTL freeze
     - measured at synthesis (runs/01_first_synthesis.rst): 142,500 cells at
       the first synthesis and 106,310 after clock gating (bf9d2b9), against
       the plan's 54,500; the outline was sized from the measured area. The
       sign-off size check passed in run 9 with 96,202 logic cells, and run
       18's sign-off counted 96,195.
   * - S1
     - A zero-length hit in a slot whose 64 lines are full takes 0 lines, but
       its single beat still goes to a bank and lands on line 0 of the next
       slot.
     - serious
     - A beat beyond its key's allocated lines is dropped with its credit
       returned and never written, and the key completes normally.
     - ``+test=errors``
     - passed (bench, commit bf9d2b9)
   * - S2
     - A response delayed past its key's time-out arrives after the slot has
       been reused with the same 2-bit generation and is stored as the new
       key's value.
     - serious
     - Timed-out slots are quarantined for ``QUARANTINE`` cycles, and the
       hash-table side answers within that time or never.
     - ``+test=errors``
     - passed (bench, commit bf9d2b9): slot reused 1,115 cycles after it was
       taken, against 1,100 required
   * - S3
     - A core reset in mid-request lets an unreset parser's next key beat be
       taken as a header, and a cut response is joined to the next one on
       egress.
     - serious
     - The packet parser and transmit scheduler reset with ``rst_n`` and
       restart at a packet boundary.
     - ``+test=resets``
     - passed (bench, commit bf9d2b9)
   * - S4
     - ``presetn`` asserted close to a ``clk`` edge clears the core-side
       request toggle and its copy in different cycles, which repeats the last
       APB write.
     - serious
     - Reset synchronizers sample assertion as well as release, and the
       minimum lengths let both sides clear before either releases.
     - ``+test=resets``, sign-off crossings
     - ``+test=resets`` passed (bench, commit bf9d2b9). Sign-off crossings
       passed 11 of 11 items in run 18.
   * - S5
     - The plan's offset could mean the tracker's line position or the byte
       position in the packed payload, which differ whenever a length is not a
       multiple of 16.
     - serious
     - The key table's offset is the packed byte position, and the tracker's
       field is named ``line_base``.
     - ``+test=short``, ``+test=errors``
     - passed (bench, commit bf9d2b9)
   * - M1
     - With the quarantine lifted on its timer alone, a beat waits unclassified
       in a response buffer across four frees of its slot, until the slot's
       generation comes round, and is stored as a later batch's value.
     - none in the design
     - Cannot occur with 6 credits and 32 slots, because a beat leaves its
       buffer within a few dozen cycles and the generation comes round only
       after at least 96 further allocations. The specification states that
       bound and the quarantine expiry rule (one timer, lifted
       ``QUARANTINE`` cycles after the last freeing of a timed-out slot).
     - ``+test=model`` (late beat after the quarantine)
     - passed (bench, after commit c75ed83): the beat 255 cycles after its
       lookup counted once as stray, credits back to six, and the slot reused
       at least four more times with every byte checked
   * - M2
     - A prefetch read issued before the tracker writes the same entry
       returns after the write and overwrites the snooped value in the head
       buffer.
     - serious
     - The snooped write wins over read data returning in the same or the
       next cycle, and a slot's prefetch starts only after it is allocated.
     - ``+test=model`` (prefetch read against an entry write)
     - passed (bench, after commit c75ed83): keys 0 and 15 answered 1 to 9
       cycles after their lookups in 18 steps, every key table and byte
       checked

Clock structure
---------------

The clock structure of the specification (Clocking, Clock structure) replaced
the stock tree after runs 9 and 10. It was reviewed before it was built, from
the statement of work, the architecture plan and the change alone, with delays
read from the kit's Liberty tables. Run 13 is the run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Macro clock gates left as ``ICGx1`` drive a 25 fF SRAM clock pin with
       a 202 ps slew at the typical corner and clock the macros 102 ps after
       the registers at the slow corner, so each of the 1,688 SRAM inputs,
       with 50 ps of hold in the kit's views, needs about two hold cells.
     - serious
     - Macro gates are ``ICGx8DC`` and hang one leaf-tree level above the
       leaf drivers, so the macros are clocked ahead of the registers.
     - run 13, macro clock arrival and hold at the SRAM inputs
   * - C2
     - An enable from deep logic loses one leaf driver and the buffering of
       its enable net to up to 15 copies, and still misses setup by about
       135 to 175 ps against run 10's -373 ps.
     - serious
     - Open. The enables are reported after the tree, and a register on an
       enable that misses must come from the RTL.
     - run 13, setup at clock gate enables
   * - C3
     - Double width is not a legal wire width on M4 to M7 in the kit, and
       double spacing lies below the spacing that a wide neighbour needs.
     - serious
     - Trunk nets use minimum width with 0.072 um spacing.
     - run 13, routing of the trunk nets
   * - C4
     - Grouping by count alone gives leaf loads of 8 to 28 fF, 26 ps of
       spread in the leaf drivers at the slow corner, and the change's skew
       budget comes to about 59 ps.
     - minor
     - Each leaf driver is sized by its group (``ICGx2`` to ``ICGx5``,
       ``BUFx2`` to ``BUFx5``), and the taps are balanced after the tree and
       at global route.
     - run 13, clock report
   * - C5
     - A 24-register group over 20 um drives about 20 fF, where ``ICGx4``
       reaches 41.5 ps of slew at the typical corner and 60 ps at 30 fF.
     - minor
     - Groups of more than 15 registers get ``ICGx5`` or ``BUFx5``.
     - run 13, clock-pin slew
   * - C6
     - A 50 ps skew target lets a port register sit nearly 50 ps from its
       clock's mean, against the 44.4 ps of the specification.
     - minor
     - The port-register offsets are reported by the clock report at every
       run and must stay inside 44.4 ps.
     - run 13, clock report interfaces
   * - C7
     - The ``pclk`` trunk copy has one stage more than stated, and each of
       its stages drives one load where the ``clk`` trunk's drive two.
     - minor
     - The copy has the port buffer and five stages, as the ``clk`` trunk,
       and the tap balance adds buffers until ``pclk`` meets the ``clk``
       taps. The suggested stock tree for ``pclk`` was not taken, because the
       APB handshake paths into ``clk`` are timed for hold in shift mode.
     - run 13, ``pclk`` arrival against ``clk``
   * - C8
     - The copies' area was given as 0.9% of the cell area and is about 1.6%.
     - minor
     - Corrected in the run record, which gives the measured count and area.
     - run 13

Leaf balance
------------

The leaf balance below the taps (Clock structure) was reviewed before its
first full run, from the statement of work, the architecture plan and the
change with the log of its one experiment on run 15's clock-tree database.
Run 16 is the run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The experiment was judged by the 1st to 99th percentile of the
       register arrivals, while the earliest and latest registers did not
       move, and setup and hold on that already repaired database got worse
       (-87.1 to -118.5 ps, +11.4 to -21.9 ps).
     - serious
     - The step reports the arrivals at 0, 1, 50, 99 and 100% before and
       after, the FF figures come from a run with the FF libraries alone, and
       setup and hold are judged only where repair follows the balance.
     - run 16, clock tree and global route
   * - L2
     - A chain in front of each early leaf driver lies off the path that two
       drivers of one branch share, so clock reconvergence pessimism cannot
       remove it. Two neighbouring drivers with four BUFx2 each lose about
       9.8 ps of setup at SS and 5.5 ps of hold at FF with no skew gained.
     - serious
     - Each round delays the highest clock cell whose every leaf driver below
       is early, so shared branches take the delay first (1,096 buffers where
       the first form placed 2,760).
     - run 16, clock tree
   * - L3
     - The target was taken again each round from arrivals that the step had
       just moved, and ended above the 99th percentile of the arrivals before
       it (461.9 ps), which raised every register's insertion by 26.4 ps.
     - serious
     - The target is the 90th percentile of the leaf drivers' means before the
       first round (444.4 ps in the second experiment).
     - run 16, clock tree
   * - L4
     - The port budgets, the ``pclk`` tap and the macro clocks did not move
       with the ``clk`` registers, so input paths looked about 26 ps better
       than sign-off would find them, ``clk`` fell 26 ps behind ``pclk`` in
       shift mode, and register-to-SRAM setup lost as much.
     - serious
     - The tap balance runs again after the leaf balance on register
       arrivals, which brings ``pclk`` and every tap to the moved arrival, and
       the flow constraints are read again. A macro gate moves with its
       branch where a shared cell above it is delayed. Register-to-SRAM
       setup is reported at the clock tree.
     - run 16, ``pclk`` arrival and SRAM setup
   * - L5
     - The sizing steps held clock slews to 105 ps at SS, which is 65 to
       70 ps at the typical corner in the kit's ``BUFx2`` to ``BUFx8`` and
       ``ICG`` tables, against 60 ps.
     - minor
     - The limit is 90 ps at SS.
     - run 16, clock-pin slew in the clock report. Open in run 18 at 86.6 ps
       at the typical corner on 63 pins.
   * - L6
     - The tap balance at global route measured each tap at its leaf
       drivers' inputs, which now sit behind delay cells on purpose, so such
       a tap looked up to 98 ps late and every other tap would be delayed to
       it.
     - minor
     - Taps are measured at their registers.
     - run 16, global route

TAP update edge
---------------

The move of the TAP's instruction, mode bits and BIST start to the falling
edge of ``tck`` was reviewed with the leaf balance. The review worked the
half-period paths, the crossings into ``clk``, ``trst_n`` near an edge, entry to
and exit from SCAN, the scan and case analysis of the four modes and the
four-state check, and found no fault in the RTL. Its three findings were in
the bench and the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The bench's ``tdo`` monitor required ``tdo`` to change in the same time
       step as the falling ``tck`` edge, so a netlist simulated with cell
       delays would fail the first shifted bit.
     - minor
     - A change is accepted up to 5 ns after a falling edge with no rising
       edge since. Copies of the TAP with ``tdo`` 60 ps and 3 ns late pass,
       and copies with ``tdo`` on the rising edge or 8 ns late fail.
     - ``+test=bist``
   * - T2
     - From Capture-IR, five cycles with ``tms`` high pass through Update-IR
       with the captured 0001, which loads IDCODE before Test-Logic-Reset, so
       that walk cannot show a missing Test-Logic-Reset clear.
     - minor
     - The walk stays as a check of the clear after five cycles, and the
       claim is made for the other 14 states only, which fail on a TAP
       without the Test-Logic-Reset clear.
     - ``+test=bist``
   * - T3
     - Five cycles with ``tms`` high reach Test-Logic-Reset at the fifth
       rising edge, and the modes clear only at the falling edge after it, so
       a tester that stops ``tck`` high keeps test mode.
     - minor
     - The interface specification and the integration notes say that
       ``tck`` must fall once more.
     - documents

Splitter enable and tracker completion
--------------------------------------

Two RTL changes after freeze (``lkpN_ready`` off the splitter's clock-gate
enables, and the tracker's completion split over pair flops a cycle ahead) were
reviewed from the statement of work, the architecture plan, the
specification and the change, with run 15's placed paths. Side-by-side
simulations of each changed module against its earlier form, with random
ready patterns, resets, time-outs and slot reuse, gave identical outputs in
every cycle, so the review found no functional fault. Its findings are on
timing and on the latency margin, and run 16 is the run that judges them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The splitter's worst ``lkpN_ready`` path now ends at 96 data
       multiplexer selects a channel where it ended at about four gate
       copies, with 72 ps less slack at synthesis. Only the leaf driver's
       lead of about 45 ps is won back, so the path may still miss, by a
       recomputed -125 ps, after placement.
     - serious
     - Confirmed by run 16's placement: 217 splitter endpoints failed, worst
       -171.8 ps from ``lkp1_ready`` through a buffer tree of 263 ps to the
       data multiplexers. The change was reverted, so the gate enable again
       takes ``lkpN_ready`` and its timing after the tree stays open (C2). A
       registered ready with a skid register needs about 388 flops, and only
       101 places are free in the 32 chains of 640.
     - run 16, placed timing
   * - P2
     - At least 8 of run 14's 72 failing tracker endpoints lie outside the
       completion flags, and the held count's update starts at the same slot
       decode (615 to 669 ps at synthesis), so with the 254 to 263 ps that
       placement added to the old path it would miss by about 35 to 90 ps.
     - serious
     - Closed at placement. With the pair flops no tracker endpoint fails in
       run 16, and the worst placed path lies in the packer (-24.8 ps). In
       run 18's sign-off the 360 endpoints that miss setup at SS are all in
       the packer (-71.8 ps).
     - run 16, placed timing
   * - P3
     - The plan's latency table leaves margin below the 11 cycles of the
       specification, yet ``+test=latency`` gave 11 on the RTL before the
       change, and 9 after it only because the bench's random draws moved
       with the splitter's ready sampling. A register added on the completion
       path would exceed the limit in that case.
     - minor
     - The run is directed. Each case has one batch alone in the block and
       places its last event on purpose: a hit last at 1, 4, 5 and 16 keys on
       every channel, a miss, an error, a zero-length hit and a redirect last,
       two or four keys' last beats written in one cycle, every key answered
       in the first cycle after its lookup, and a sweep behind a 64-line
       response. The random cases stay, each with its last key held back.
       The worst is 10 cycles, with several keys' last beats written in one
       cycle, because the head slot's bypass covers a single held write
       (specification, Release latency). The earlier 11 came from a random
       16-key batch whose values met at the crossbar, which is contention.
       Such samples are still printed but left out of the figure. Copies of
       the RTL with one and two registers in front of the release's
       completion input gave 11 and 12.
     - ``+test=latency``, figure 10 (sign-off bench, commit 2206200, and run
       18's sign-off)
   * - P4
     - A copy of the tracker whose pair flops leave out the pending done
       update completes a slot one cycle late and passes every bench run,
       because the latency stays within 11 cycles.
     - minor
     - No fix. The goal bounds the latency at 11 cycles, and neither
       specification requires an exact completion cycle, so a completion one
       cycle later within that bound is legal. With that copy the cases whose last event writes no
       line took 9 cycles in place of 8, the others were unchanged because
       they wait for the held count, and the figure stayed 10.
     - none; the per-case lines of ``+test=latency`` show the change

Leaf drivers and the patch stage
--------------------------------

Two clock changes were reviewed from the statement of work, the architecture
plan and the changes with their logs, before either reached sign-off: the
leaf-driver sizing by estimated load with 20 um groups and no dummy loads
(Clock structure, on branch ``clock-leaf-load`` until run 21 reaches
sign-off), and the ECO patch stage, which removes dummy loads from
register clock nets, upsizes or splits leaf drivers whose registers see too
much slew, times the shift-mode hold paths between ``pclk`` and ``clk``, and
repairs the reroute with an incremental route. Delays come from the kit's
Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first patch run stopped in ``repair_design`` with RSZ-0074 on a
       clock gate's enable net whose stored global route reached three of
       its four pins, after the clock step had moved one of the gates.
     - serious
     - The clock step ends with a full global route, and the patch session
       estimates the nets it changes from placement, with every other net
       on its extracted parasitics.
     - run 20, patch stage
   * - D2
     - Removing a 12.4 fF dummy load from a ``BUFx2`` with three registers
       brings them 30 ps earlier at SS and 13 ps at FF, and some ladder steps
       (``BUFx4f`` to ``BUFx5``, ``BUFx6f`` to ``BUFx8``) make a driver slower.
       Hold at SS fell from -16.2 to -18.8 ps with 51 endpoints failing.
     - serious
     - The patch's hold repair runs after the clock step, and the sign-off
       run reads skew and port offsets again.
     - run 20, patch stage and sign-off clocks
   * - D3
     - A caught router error holds only its message number, so the retry on
       DRT-1231 could never find the pin.
     - serious
     - The pin is read from the session's log.
     - run 20: the retry read both pins and routed again, but the router
       stopped the same way each time, so the patch now clears every signal
       wire before its detailed route
   * - D4
     - The patch times changed clock nets on parasitics extracted before the
       change, so a split net still carries the far half's wire.
     - minor
     - None in the stage. The sign-off run extracts the patched database.
     - run 20, sign-off
   * - D5
     - The ratio of slew at SS to TT is 1.5 to 1.6 where the driver dominates
       and near 1 where the wire does, so 70 ps at SS can pass a wire-bound
       pin at 60 to 70 ps at TT.
     - minor
     - The limit is 66 ps at SS, from run 18's worst wire-bound pin (108.3 ps
       at SS, 86.6 ps at TT).
     - run 20, sign-off clock-pin slew at TT
   * - D6
     - Only ``SDF`` cells counted as registers, ``BUFx4`` and ``BUFx10`` were
       missing from the ladder, and a driver below the top size could be
       split.
     - minor
     - Every cell other than a buffer, inverter, clock gate, delay cell or
       macro is a clock sink, the ladder holds every ``BUF`` size, and only a
       driver at the top size is split.
     - run 20, patch log
   * - D7
     - The patch's message numbers 980 to 982 repeated those of the clock
       structure, and the ECO stage's key does not hold its output's name,
       so a build stamped before the rename has no ``5_4_eco.odb``.
     - minor
     - New numbers 990 to 992. The patch stage stops when its input is
       missing, and run 20's input was copied from run 18's ECO output of
       the same key. From commit e045168 every ECO stage's key holds the
       name of the database it writes; run 23's build had its ECO and patch
       stamps renamed by hand to the new keys, with the patch output copied
       to its new name.
     - run 20 and run 23 records
   * - D8
     - With 20 um groups the clock gates have 1,310 copies in place of 1,017,
       each enable drives 10 gates on average (8 before), and setup after the
       tree fell from -139.3 to -144.5 ps with ENA endpoints among the worst.
     - minor
     - None. The branch was not routed or merged. Run 23 met setup without
       it, with the skid gate enables of the current tree as its worst
       paths (+8.1 ps).
     - run 21, global route; run 23, sign-off
   * - D9
     - The plan still gave 30 um groups and sizes by register count.
     - minor
     - The plan gives the load estimate and the size table, with the change
       on its branch (commit 15099cd).
     - documents
   * - E1
     - A path end from ``find_timing_paths`` is freed when a later query
       (``slack_max`` on a pin) updates the timing, and reading its points
       then crashed the first threshold-voltage session (signal 11). The
       patch stage's delay-cell loop has the same pattern and ran clean in
       run 20.
     - minor
     - The threshold-voltage stage reads the stages of every path before any
       slack query. The patch stage is unchanged, since its key would change.
     - run 23, ``eco_vt.log``
   * - E2
     - The flow constraints time ``rst_n`` through the test-mode reset
       bypass, which every sign-off mode holds constant, so 632 endpoints read
       -100.9 ps in the flow's view and would take every swap.
     - minor
     - The threshold-voltage stage selects setup paths from register clock
       pins and data inputs only. Its worst setup before the swaps equalled
       the sign-off figure (-41.0 ps).
     - run 23, ``eco_vt.log`` and sign-off
   * - E3
     - ``scan_in[1]`` to ``u_apb_regs.held_wdata[13]`` misses shift hold by
       10.8 ps at FF, while the same path has only 29.9 ps of setup room at
       SS under the 888 ps bound of the crossings in func mode. A delay cell
       adds about twice its FF delay at SS.
     - minor
     - The path is a domain crossing in the chain: the scan ports are timed
       against ``clk``, and chain 1 began on a ``pclk`` flop with no lockup
       latch ahead of it, while the flow's constraints false-path hold
       between the two clocks. Referring ``scan_in[1]`` to the ``pclk`` mean
       instead was tried on run 23 and read -20.4 ps, because the register
       nearest that mean is 35 ps before ``held_wdata[13]`` at FF. The stitch
       now begins a chain that holds both domains on ``clk`` flops, so that
       the chain passes into ``pclk`` through its lockup latch (commit
       299b8a6; on run 23's placement chain 1 begins on
       ``u_apb_regs.wdata_c[17]``, still with one latch).
     - run 25 (clean checkout), sign-off: no ``scan_in`` path misses hold
   * - E4
     - The patch stage's full reroute moves slews from what its session
       read: run 23's sign-off found 16 pins over 320 ps at SS and 6 at FF on
       three nets, one behind the QN of an ``SDFHx1`` (147 um of wire on pins
       37 um apart, 374 ps already in the patch session, where
       ``repair_design`` left it on its own estimate) and one clock gate
       enable that rose from 239 to 334 ps.
     - minor
     - The patch stage gives each net over 80% of the limit on the
       extracted wires a buffer one size up or a ``BUFx4f`` at its gate's
       output (tried on run 23's patch inputs up to the route: 95 nets, none
       over 320 ps after the repairs, against 10). The threshold-voltage stage, on the final wires, moves the
       driver of a net over 95% of the limit one flavor faster, twice at
       most (run 24: SS pins over the limit from 16 to 7, FF unchanged at 6,
       on one wire-bound net behind an SLVT ``BUFx6f``).
     - run 24, partial sign-off; run 25, sign-off: no pin over 320 ps at any
       corner (worst 307.1 ps at FF)
   * - E5
     - Run 23 left 10 clock pins at 62.9 ps at TT behind one gate copy and
       one lookup register 45.5 ps before the ``clk`` mean at SS, both at
       leaf drivers that the threshold-voltage stage kept, as it kept every
       clock network cell.
     - minor
     - The threshold-voltage stage now moves a leaf driver whose register
       pins see more than 70 ps at SS (1.25 times the TT limit, the ratio
       that run 18 read) one flavor faster, and a leaf driver whose port
       registers sit more than 40 ps to one side of the ``clk`` mean at SS
       one flavor toward it, before its hold and setup rounds (run 24: 3
       drivers for slew, 2 for offset, worst port offset -45.4 to -38.2 ps
       in the stage's own view). The partial sign-off of run 24 passed every
       clocks item (58.9 ps at TT, worst port offset 38.2 ps at SS).
     - run 24, partial sign-off; run 25, sign-off: every clocks item passed
       (57.2 ps at TT, worst port offset 38.6 ps at SS)

   * - G1
     - A chain that holds both domains now begins on ``clk`` flops. On run 23
       the new head of chain 1 (``u_apb_regs.wdata_c[17]``) sits 1.7 ps
       before the ``clk`` mean at SS, and run 23's one lockup latch held
       +28.3 ps of D hold at FF and 4,751 ps of setup to the next scan input
       at SS. Chain 1 now ends on a ``pclk`` flop, whose ``scan_out[1]``
       should keep about +70 ps of hold at FF (+84.5 ps from a ``clk`` tail).
     - none
     - None. The chain lengths (636 to 637) and the latch count (1) can't
       change, because zones are set before the order.
     - run 25, sign-off and scan shift simulation (32 chains of 636 to 637
       flops, 1 lockup latch, every flop in place)
   * - G2
     - The stitch is part of the global placement key, so the change makes
       every later stage run again, and no figure of run 23 stands for it.
     - major
     - Run 25 builds the whole flow from a clean checkout before any further
       tuning of the ECO stages.
     - run 25, whole flow and sign-off
   * - G3
     - The 70 ps SS threshold for clock-pin slew was argued from run 18's
       SS/TT ratio of 1.25. Run 23's 10 slow pins read 1.21, and one flavor
       step left the worst at 58.9 ps at TT, 1.1 ps inside the limit, with no
       check at TT in the stage.
     - minor
     - The comment gives the measured ratio. A TT check in the stage was not
       added, so the margin is seen only at sign-off.
     - run 24, partial sign-off; run 25, sign-off (57.2 ps at TT)
   * - G4
     - A faster gate copy moves its 68 registers 3.6 to 3.8 ps earlier at
       FF, which took hold out of ``batch_desc[999]`` from 9.5 to 5.7 ps, and
       the hold rounds can't undo a clock cell.
     - minor
     - A leaf driver swap that adds a hold endpoint under 0 ps is undone
       (commit c13f553; none was undone on run 23).
     - run 24 repeated at c13f553
   * - G5
     - The stage's port registers left out the scan inputs, which func times
       at 355 ps and sign-off holds to the mean (2,176 against 2,145 clk
       registers).
     - minor
     - Only ``scan_en`` is left out now (2,502 clock pins on run 23).
     - run 24 repeated at c13f553
   * - G6
     - A faster flavor can't mend a wire-bound net, and the worst one
       already has an SLVT ``BUFx6f`` (FF stayed at 6 pins).
     - minor
     - The patch stage gives such nets a stronger driver before its route
       (E4). The stage warns for each net it leaves (FLW 1020).
     - run 25 (no warning, no pin over the limit at sign-off)
   * - G7
     - The patch stage's slew buffer was placed at the driver's origin,
       which on a macro lies up to about 84 um from its output pin, and nets
       that it skipped were not reported. Its effect after the reroute is
       unknown, and the extra stage can cost setup where upsizing the gate
       would cost less.
     - major
     - The buffer goes at the driver's output pin, and skipped nets are
       reported (FLW 1023, 1024). Gates are not upsized first. The routed
       result is run 25's.
     - run 25: no pin over 320 ps after the reroute (worst 307.1 ps at FF)

Release 1.2
-----------

The ``SLOT_PEAK`` register and the plan to add it as an ECO on release 1.1's
layout (specification, section Release 1.2) were reviewed before the patch
was written, by a reviewer who had no part in either, against the
requirements, the architecture plan, the specification, the register block's
RTL, the constraints and the flow scripts. The cases worked through were
writes in mid-traffic and in the cycle of an allocation or a free, each reset
alone and together with an access in flight or in the first cycle after, the
read latency through the APB crossing, the new paths into ``clk``, the
test-mode reset bypass of the new flops, scan stitching, hold of the new flops
at FF, the set of changed registers, the cell count and both equivalence
checks. All of these came out as specified except the cases below. One
synthesis of the register block alone, before and after the change, counted
107 cells in the cones of the changed registers.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The six new flops sit among the register block's flops, so the
       nearest scan flop of each lies in the same chain. That chain, at 637
       flops, would end at 643, over the limit of 640.
     - serious
     - Each new flop enters the nearest chain that holds fewer than 640
       flops, and the stitch step stops before any edit if a chain would
       pass 640 or the chains would differ by more than 2%.
     - ``scripts/write_chains.py`` on the ECO's database (it fails above 640
       flops or beyond 2%), the ECO run's chain lengths
   * - V2
     - Incremental detailed routing of earlier ECO stages cleared the
       changed nets with a halo of neighbours (2,638 nets for 42 cells in run
       22) and then fell back to a full reroute after DRT-1231, which would
       break the goals of 2,000 nets and 60 minutes.
     - serious
     - Only nets whose pins changed lose their wires, with no halo. A
       DRT-1231 stop clears only the nets of the cells within 1 um of the
       pin and is logged (FLW 1108), and there is no fallback to a full
       reroute.
     - ``nets_rerouted`` of the ``mgc-eco`` sign-off, the ECO stage's time
   * - V3
     - The ECO changes endpoints that it does not create: new clock sinks on
       a leaf driver delay that leaf's registers, each chain successor gets
       a new launching flop, and the copied cones load existing flops'
       outputs. Release 1.1 has 0.56 ps of hold at FF.
     - serious
     - New flops go on ungated leaf buffers that drive at most 23
       registers. Chain successors are repaired with the new endpoints, and
       after the route the whole design is extracted and timed at both
       corners, with a second round for any endpoint that misses hold.
     - the ECO stage's timing after extraction, ``slack`` of the ``mgc-eco``
       sign-off in every mode
   * - V4
     - A read of ``SLOT_PEAK`` in the cycle after an allocation sets a new
       peak returned the old peak, while ``STATUS`` in the same cycle already
       returned the new count, against the table of requests that meet.
     - minor
     - A read returns the larger of the register and the count, through
       the comparator that the update needs anyway.
     - ``+test=slot_peak``, mutants of the ``mgc-eco`` sign-off
   * - V5
     - The ``[frozen]`` comparison counts removed cells under placement and
       added sinks under the clock tree, and the plan listed no exceptions.
     - minor
     - The removed gates and the new clock sinks are listed under
       ``except`` with their reason. The comparison leaves filler and decap
       cells out, as a probe that took 67 fillers out of a routed database
       showed (no change counted).
     - ``frozen`` of the ``mgc-eco`` sign-off
   * - V6
     - A chain description written again from the ECO's database would
       describe a wrong insertion exactly as built, and the scan shift
       simulation would pass it.
     - minor
     - The stitch step writes the expected description from release 1.1's,
       the simulation reads that one, and the description written from the
       ECO's database must match it.
     - the ECO stage's comparison of the two descriptions, the scan shift
       simulation of the ECO's final netlist
   * - V7
     - A new flop inserted after the last ``clk`` flop ahead of a lockup
       latch would leave the latch on the old flop's clock.
     - minor
     - A new flop is inserted only after a ``clk`` flop whose successor is
       a ``clk`` flop.
     - the ECO stage's stitch, shift-mode hold of the ``mgc-eco`` sign-off
   * - V8
     - Firmware cannot tell release 1.2 from 1.1 without an access to 0x01C,
       which ends with ``pslverr`` on 1.1.
     - minor
     - ``ID`` becomes 0x4D474302. Its bits 1:0 lie in the read data cones
       that the ECO replaces anyway.
     - ``+test=apb`` of the patched bench

Mutants
-------

The first mutant check (commit bf9d2b9) passed with five survivors. The
time-out sweep in ``+test=errors`` now catches the two time-out mutants, the
bank fault model behind ``+mem_fault_bank`` catches the status synchronizer
mutant, and the bank read mutant is no longer drawn after the release's read
request moved to flops. At commit 8da92ac the check caught 30 of 30 mutants
over all modules and 19 of 20 in control logic, with one survivor.

At commit 3ffdbb8 the draw held a second survivor in the BIST collar of bank
0, and ``+test=bist`` now counts the macro clock edges of the march to catch
it. With that count the check caught 30 of 30 mutants over all modules and 19
of 20 in control logic, and the one survivor is the skid register mutant below.
In the same run the bench passed 17 of 17 items, with 99.7% of lines and 99.5% of
branches covered. Run 18's sign-off gave the same mutant result, with the skid
register mutant (93) the one survivor.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Mutation, and the test that catches it or why none can
   * - ``mgc_tracker``, skid register of channel 2
     - The reset condition of ``skid_valid[2]`` stuck inactive, so the flag
       follows its next-state logic while the core is in reset. That logic
       sets the flag only while ``beat_valid[2]`` is high and refused by the
       crossbar, and clears it otherwise. ``beat_valid`` still resets at the
       first reset edge, so the flag can differ only after that edge and is
       cleared at the second. The channel's beat bank, row and data registers
       may then differ too, but the crossbar masks them while ``beat_valid``
       is low and they are loaded whenever it rises. A legal ``rst_n`` holds
       the core in reset for at least 56 ``clk`` edges, in test mode as well,
       so both versions leave every reset in the same state and agree at every
       port under every legal input. A change of test mode near an edge of
       ``rst_n`` can shorten the synchronized reset, but only next to a full
       one. Before it, the full reset clears both versions again, and after it
       no beat can have reached the crossbar. ``+test=resets`` asserts the reset
       while channel 2's beats wait at bank 0. A copy of the RTL with the
       mutation, simulated beside the design on the same inputs, had its flag
       set at 2 or 3 reset edges a run with no port difference. A one-cycle
       core reset, below the minimum length, made ``egr_tvalid`` differ 41 to
       42 cycles later.
   * - ``mgc_sram_256x128``, BIST collar of bank 0
     - The collar's BIST enable (``bist_ce``) stuck at 1, so the bank is
       enabled and its clock gate open in every cycle with BIST mode set, not
       only on its march operations. During group 2 the bank follows the
       address, write enable and data that the controller drives for the entry
       files, so its rows 0 to 127 pass through the same march and end at 0 as
       in the design. The banks are not compared then, and done, the fail bits
       and every port agree. Rows or read data that differ could reach the
       egress only through lines that no beat has written, whose bytes the
       interface specification leaves undefined. What changes is the macro
       clock activity that the power figures rely on (R8). ``+test=bist`` and
       its fault run count the rising edges at every macro clock pin, summed
       by the macro models, from the MBIST update to the IDCODE update, and
       require exactly 10N for every macro (Memory BIST, Comparison and fail
       bits). With the mutant the banks were clocked 23,956 times against
       20,480 and ``+test=bist`` failed. A copy of the RTL with the enable held
       at 1 in all eight collars gave 48,288 and failed both runs. The count
       comes from the models, so it needs no name inside the design, and on
       the synthesized netlist it gave 20,480 and passed.

Held count at the head slot
---------------------------

The held count of a slot takes each bank write off one cycle late, and the head
slot also counts as drained when its one held beat was written in the cycle
before (commit caae668). A deliberately wrong version that completes the head
slot at a held count of one without that write passed all eleven earlier bench
runs, because the pending write landed before the release read the line in
every case that they made.

The run ``+test=drain`` makes that case. The next slot has a single line, its
line 0 in bank 0, which is the first line that its release reads. Its other
three keys are a miss, an error and a zero-length hit, which are done without a
write. The slot ahead holds 60 lines, so its release reads bank 0 every other
cycle up to its last line group. From the first egress beat of the slot ahead,
twelve later slots of one line each, all in bank 0, keep that bank's write
queue and the crossbar in front of it full. The next slot's line is sent 0 to
15 cycles after that beat, on each channel in turn, in 64 rounds, and every
egress byte is compared with the reference model.

The order between channels at the crossbar is free, and a crossbar that served
the line first could let its write land in time. The run therefore also counts
the rounds in which the line was held back. A line sent at least 5 cycles before
the end of the response ahead, and not held in a queue, lets the next response
follow within 4 cycles. A round in which the next response starts 6 or more
cycles later is counted, and the run fails below 16 such rounds.

The wrong version was a copy of the RTL outside the repository with the write
condition removed from the head slot's completion term in ``mgc_tracker``. Both
were built with Verilator from the sources of commit 8851cee with the new run
added.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - RTL
     - ``+test=drain``
     - Other eleven runs
   * - design
     - passed, line held back in 45 of 64 rounds, 13,115 cycles, 0.45 s in
       the sign-off bench check
     - passed
   * - wrong version
     - failed, first at cycle 468 on slot 15 with
       ``key 2 byte 0 (payload byte 0): 00, expected b3``. Run on past its
       errors, 48 of the 64 next-slot responses were wrong.
     - passed

The sign-off bench check (``signoff run signoff/mgc.toml --only
lock,design,bench``) passed 17 of 17 items with the twelve runs, whose
simulations took 6.6 s together. Built with that check's own Verilator options
(seed 1, unknown bits set at random), the wrong version again failed
``+test=drain`` alone, first at cycle 1040, with 45 next-slot responses wrong.
With seeds 1 to 8 on the direct build the design counted 42 to 46 held-back
rounds, and the wrong version gave 45 to 49 wrong responses. The mutant check
of run 18's sign-off ran with the new run. Only this design's crossbar
arbitration has been exercised.
