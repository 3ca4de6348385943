Integration notes
=================

The NIC carries two instances of the hardened block ``mgc``, one per port.
They share no function. Each has its own request and egress streams, its own
four lookup and four response channels, its own APB select with a 4 KB window
(12-bit address), its own bumps and its own keep-out at the northeast corner,
which is reserved for the NIC's process monitor. Both carry the same ``ID``
and IDCODE, so software and the test program tell them apart by their APB
window and their place in the TAP chain.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.125 GHz
     - the NIC's core clock, shared with the hash-table banks, the packet
       parser and the transmit scheduler
   * - ``pclk``
     - 100 MHz
     - the NIC's APB clock
   * - ``tck``
     - 25 MHz
     - the chip's test clock

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. In scan shift the tester drives ``clk`` and ``pclk`` at
100 MHz in phase, and the chip must deliver them with their edges aligned at
the block's pins, because the shift mode times them as one synchronous pair.
No port uses a divided or forwarded clock.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous active-low inputs, each
held for at least its minimum length in the interface specification (section
Resets at the ports) with the clocks it names running. At power-up ``trst_n``
must be asserted, so that the TAP cannot start in test or BIST mode, and
``rst_n`` and ``presetn`` must be asserted with ``clk`` and ``pclk`` running.
They may be released in any order. ``presetn`` may be asserted alone to reset
the APB fabric without disturbing traffic.

The hash-table banks, the packet parser and the transmit scheduler of the same
port must take the same ``rst_n`` as the block.

Partner requirements
--------------------

Hash-table banks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Requirement
   * - Tag echo
     - Every response beat carries the tag of its lookup, unchanged.
   * - Channel
     - The value of a lookup taken on lookup channel N returns on response
       channel N. Any bank may serve any key.
   * - Bursts
     - Bursts follow the format in the interface specification and never
       interleave on one channel.
   * - Response time
     - Every burst arrives within ``QUARANTINE`` cycles of its lookup's
       transfer, or never. ``QUARANTINE`` can be raised to 2^20 - 1 cycles
       (about 0.93 ms) for slower banks.
   * - Lookup acceptance
     - With the time-out on, a presented lookup is accepted within
       ``TIMEOUT``/8 cycles, so that every lookup of a slot has left before
       the slot can time out and be freed. A lookup sent after its slot was
       freed would start its response time after the quarantine had started.
   * - Credits
     - The sender holds no credits after ``rst_n`` and sends a beat only with
       a credit. Its credit counter must leave reset no later than one ``clk``
       cycle after the block does, to count the first of the six initial
       pulses. A two-flop synchronizer on the same ``rst_n`` and ``clk`` meets
       this.
   * - Turnaround
     - A credit pulse is turned into a beat within three cycles for the
       sustained rate. A slower bank works at a lower rate.

Packet parser and transmit scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are reset with ``rst_n``. On a reset the parser abandons a partial request
and restarts at a header beat, and the scheduler discards a partial response,
which has no ``egr_tlast``, and restarts at the next response's first beat. The
block drops a malformed request whole and counts it, but the parser should
frame requests correctly because a dropped request gets no response.

Test access
-----------

TAP
~~~

The two instances' TAPs can be chained, ``tdo`` of one to ``tdi`` of the next,
with ``tck``, ``tms`` and ``trst_n`` shared. Each adds a 4-bit instruction
register and a 1-bit bypass register. ``tdo`` is always driven, never
tri-stated, so it must go to the next ``tdi`` or to the chip's ``tdo``
selection and never share a wire. It changes on the falling edge of ``tck``.

Scan
~~~~

Each instance has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` with
``scan_en``. The chip connects them to its scan pins or its own test logic.
The chain order is the one stitched into the final netlist, and
``scripts/write_chains.py`` writes it, with the lockup latches and each chain's
inversion, as the chain description of the hand-off.

1. Load the SCAN instruction, leave the TAP in Run-Test/Idle and stop
   ``tck``, with ``trst_n`` high.
2. Drive ``clk`` and ``pclk`` in phase from the tester. ``scan_en`` high
   shifts and low captures. ``rst_n`` and ``presetn`` now act directly from
   their ports.
3. Load any other instruction, or assert ``trst_n``, to leave test mode, then
   reset the core and the APB interface before functional use.

Memory BIST
~~~~~~~~~~~

1. Stop traffic. Clear ``CTRL.enable`` and wait until ``STATUS`` shows no slot
   allocated.
2. With ``clk`` running, load the MBIST instruction. Its Update-IR sets BIST
   mode and starts the test.
3. Wait longer than the BIST length given in the specification (section
   Sizes and margins).
4. Load MBIST_STATUS and shift out its 14 bits. The run passes when done is 1
   and every fail bit is 0.
5. Load any other instruction to clear BIST mode.
6. Assert ``rst_n`` before traffic resumes, because the test overwrote every
   macro.

Power and drop budget
---------------------

Each instance is fed from bumps at 50 um pitch directly above it, placed from
(25, 25) um of the block's southwest die corner, with VDD and VSS in a
checkerboard. The chip's bump grid must therefore put the block's southwest
corner 25 um west and south of a bump site.

Static drop adds along the supply path, so the budget is split by level. The
block's share is the statement of work's 3% per rail at 1.25 times the
workload's power, from the bump down to every cell. Its sign-off analysis
feeds each rail at its bump pads and checks the equivalent limit at the
workload's own power (specification, section Sizes and margins). Everything
above the bumps, in the bumps themselves, the package and the board, is the
chip's share and adds to the block's. A chip that fed the block through a
chip-level grid instead of bumps directly above it would add that grid's drop
too, and must take it from the chip's share.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views/``, each named
after the level ``mgc``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the routed layout
   * - LEF
     - outline, pins and obstructions, with the keep-out left open below M5
   * - Liberty
     - timing model of the ports at the slow and fast corners
   * - Netlist
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout, at maximum and minimum RC
   * - SDC
     - one constraint file per mode (``func``, ``shift``, ``capture``,
       ``bist``)

Figures that rest on the SRAMs' typical-only views, such as timing through the
macros and their power, are estimates.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 20 12

   * - Edge
     - Interfaces
     - Pins
     - Span
     - Layers
   * - West
     - request stream (upper half), ``clk`` and ``rst_n`` (middle), egress
       stream (lower half)
     - 1,160
     - full edge
     - M4, M6
   * - East
     - lookup and response channels
     - 1,036
     - below the keep-out
     - M4, M6
   * - South
     - APB (west half), TAP and scan (east half)
     - 158
     - full edge
     - M5
   * - North
     - none
     - 0
     -
     -

The spans follow the outline, which is fixed at RTL freeze from the measured
area. The chip reaches the process monitor in the keep-out from the north or
east edge below M5.
