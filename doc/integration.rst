Integration notes
=================

The NIC carries two instances of the hardened block ``mgc``, one per port.
They share no function. Each has its own request and egress streams, its own
four lookup and four response channels, its own APB select with a 4 KB window
(12-bit address), its own bumps and its own keep-out at the northeast corner,
which is reserved for the NIC's process monitor. Both carry the same ``ID``
and IDCODE, so software and the test program tell them apart by their APB
window and their place in the TAP chain.

The outline is fixed at RTL freeze. The die is 200.556 x 320.760 um with west
and east the long edges, and the core lies 2.16 um inside every die edge.
Coordinates below are in um from the southwest corner of the die.

Pins
----

Every pin sits on the die edge. Within a span the pins of a group are spread
evenly in dictionary order of their names, from south to north on the west
and east edges and from west to east on the south edge, and each pin is
snapped to a track of its layer. On the west and east edges successive pins
alternate between M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 24 12

   * - Edge
     - Interface
     - Pins
     - Span (um)
     - Layers
   * - West
     - egress stream
     - 579
     - y 2.00 to 158.38
     - M4, M6
   * - West
     - ``clk``, ``rst_n``
     - 2
     - y 159.38 to 161.38
     - M4, M6
   * - West
     - request stream
     - 579
     - y 162.38 to 318.76
     - M4, M6
   * - East
     - lookup and response channel 0
     - 259
     - y 2.00 to 73.15
     - M4, M6
   * - East
     - lookup and response channel 1
     - 259
     - y 73.15 to 144.30
     - M4, M6
   * - East
     - lookup and response channel 2
     - 259
     - y 144.30 to 215.45
     - M4, M6
   * - East
     - lookup and response channel 3
     - 259
     - y 215.45 to 286.60
     - M4, M6
   * - South
     - APB, ``pclk``, ``presetn``, ``irq``
     - 88
     - x 2.00 to 98.28
     - M5
   * - South
     - TAP and scan
     - 70
     - x 102.28 to 198.56
     - M5
   * - North
     - none
     - 0
     -
     -

The spans follow from the floorplan script on the fixed outline. The east
pins stop 2 um below the keep-out. The floorplan check of run 26 found all
2,354 pins on their edges and layers on the fixed outline. Every port
but the clocks and resets is launched or sampled on the rising edge of its
clock, except ``tdo``, which is launched on the falling edge of ``tck``.

Keep-out and routing over the block
-----------------------------------

The keep-out is the 30 x 30 um square at the northeast corner of the core,
x 168.40 to 198.40 and y 288.60 to 318.60. It holds no rows and no cells, and
the routing obstructions on M1 to M4 run on from it to the north and east die
edges, so the chip can reach the process monitor from either edge below M5.
Run 26's final layout had no cell and no wire or via below M5 in the
keep-out (``scripts/check_keepout.py``).

The block's cells use M1, its signal routing M2 to M7 and its power grid M1,
M2 and M5 to M9, all over its whole outline.

.. list-table:: Layer use over the outline
   :header-rows: 1
   :widths: 16 42 42

   * - Layers
     - Outside the keep-out
     - Keep-out and its strips to the north and east die edges
   * - M1 to M4
     - block cells, signal wires and M1 and M2 rails
     - nothing of the block, free for the process monitor and its wires
   * - M5 to M7
     - block signal wires and power straps
     - block signal wires and power straps
   * - M8, M9
     - block power straps, with the M9 straps as supply pins
     - block power straps
   * - above M9
     - the chip's bumps
     - the chip's bumps

The chip may therefore route nothing over the block on M1 to M9. Its only
wiring inside the outline is the process monitor's, on M1 to M4 in the
keep-out and in the obstructed strips beside it. The abstract LEF leaves that
region open on M1 to M4 and obstructs the rest of the outline on every layer
(see Hand-off views).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.125 GHz, 100 MHz in scan shift
     - the NIC's core clock, shared with the hash-table banks, the packet
       parser and the transmit scheduler
   * - ``pclk``
     - 100 MHz
     - the NIC's APB clock
   * - ``tck``
     - 25 MHz, idle in scan shift
     - the chip's test clock

In function, capture and BIST the three clocks are asynchronous to each other,
and the block synchronizes every crossing itself. In scan shift the tester
drives ``clk`` and ``pclk`` at 100 MHz in phase from one source, and the shift
mode times them as one clock. The ``pclk`` tap is balanced to the arrival at
the ``clk`` registers for that reason. In run 26's sign-off the ``pclk`` mean
was 362.1 ps at SS, 30.4 ps before the ``clk`` mean. Both clocks are defined
at their pins with no source latency, so the chip must deliver their shift
edges aligned at the block's pins. Any skew between them eats into the
shift-mode hold, which run 26 met with +0.56 ps at FF and +13.7 ps at SS, the
worst endpoints being scan inputs inside the ``clk`` domain. No port uses a
divided or forwarded clock.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous active-low inputs. The
minimum lengths below are those of the interface specification (section Resets
at the ports), and hold for each reset alone and for any overlap.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Reset
     - Minimum length
     - Clocks during the reset
     - Clears
   * - ``rst_n``
     - 50 ns
     - ``clk`` and ``pclk`` running
     - all core logic, slots, generations, credits, registers, counters and
       BIST results
   * - ``presetn``
     - 50 ns
     - ``clk`` and ``pclk`` running
     - the APB interface and both sides of its handshake
   * - ``trst_n``
     - 10 ns
     - none needed
     - the TAP controller, its instruction register (to IDCODE), test mode
       and BIST mode

At power-up ``trst_n`` must be asserted, so that the TAP cannot start in test
or BIST mode, and ``rst_n`` and ``presetn`` must be asserted with ``clk`` and
``pclk`` running. They may be released in any order. ``presetn`` may be
asserted alone to reset the APB fabric without disturbing traffic. The
hash-table banks, the packet parser and the transmit scheduler of the same
port must take the same ``rst_n`` as the block.

In the scan modes the tester holds ``rst_n`` and ``presetn`` high through
shift and capture, and ``trst_n`` high throughout.

Port budgets
------------

The budget is the share of the cycle left outside the block, counted from the
mean clock arrival at the block's port registers. For an input, the
neighbour's clock-to-output and the wire must fit in it. For an output, the
wire and the neighbour's setup time must fit in it. The minimum external
delay is 0 on every port, so an input may change right at the clock edge and
an output changes no earlier than the edge. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Interface
     - Clock
     - Budget
     - Neighbour
   * - Request stream
     - ``clk``
     - 355 ps
     - packet parser
   * - Egress stream
     - ``clk``
     - 355 ps
     - transmit scheduler
   * - Lookup channels
     - ``clk``
     - 480 ps
     - hash-table banks
   * - Response channels
     - ``clk``
     - 445 ps
     - hash-table banks
   * - APB
     - ``pclk``
     - 4 ns
     - APB fabric
   * - TAP
     - ``tck``
     - 10 ns
     - chip TAP chain, with ``tdo`` launched on the falling edge
   * - ``scan_in``, ``scan_out``, and every ``clk`` port in scan shift
     - ``clk`` at 10 ns
     - 4 ns
     - tester
   * - ``scan_en``
     - none
     - not timed
     - tester, as in the scan protocol below

The neighbour's clock must therefore be aligned with the mean arrival at the
block's port registers, not with the edge at the ``clk`` pin. The clock
report of run 26 (``scripts/clock_report.tcl``, func mode on the sign-off
run's extracted parasitics) gave these mean arrivals after the clock pins,
and the offset of each interface's farthest register from its clock's mean,
late positive:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Registers
     - Count
     - Mean, SS
     - Spread, SS
     - Worst offset, SS
     - Mean, FF
     - Worst offset, FF
   * - ``clk``, registers
     - 20,306
     - 392.5 ps
     - 75.6 ps
     -
     - 241.7 ps
     -
   * - request
     - 513
     - 391.6 ps
     - 49.3 ps
     - -30.7 ps
     - 242.9 ps
     - -16.3 ps
   * - egress
     - 578
     - 393.0 ps
     - 26.2 ps
     - 13.4 ps
     - 241.1 ps
     - -9.5 ps
   * - lookup
     - 385
     - 390.9 ps
     - 54.7 ps
     - -38.6 ps
     - 240.2 ps
     - -23.1 ps
   * - response
     - 640
     - 389.5 ps
     - 43.1 ps
     - -28.0 ps
     - 240.5 ps
     - -17.1 ps
   * - scan
     - 32
     - 392.9 ps
     - 42.4 ps
     - -22.4 ps
     - 242.9 ps
     - -12.9 ps
   * - ``pclk``, APB
     - 35
     - 362.4 ps
     - 9.5 ps
     - 5.0 ps
     - 229.4 ps
     - -4.5 ps
   * - ``tck``, TAP
     - 1
     - 162.0 ps
     - 0.0 ps
     - 12.9 ps
     - 93.8 ps
     - 8.5 ps


The ``clk`` row counts registers only. The 13 SRAM clock pins, which are
clocked early on purpose, arrive at 307.5 to 371.7 ps at SS. Every interface
lies within the specification's 5% of the period (44.4 ps) of its clock's
mean, and a neighbour loses up to its interface's worst offset.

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

In test
~~~~~~~

Every functional output comes from a scanned flop, so in scan shift and
capture the outputs follow the shifted data. The neighbours must ignore them
until the block has been reset after the test.

Power and drop budget
---------------------

The block has two supplies, ``VDD`` and ``VSS``, and no other power pin. The
grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps for power
only. The M9 straps run north to south, 1.6 um wide, with one strap of each
net every 10 um, and the bumps land on them. These M9 straps are the block's
supply pins in the abstract, and the chip supplies the block only through the
bumps above them.

Bumps sit on a 50 um grid from (25, 25) um, 20 um pads with ``VDD`` and
``VSS`` in a checkerboard and ``VDD`` at (25, 25). Every bump whose pad lies
within the die is used. On the fixed outline that is four columns (x 25 to
175) by six rows (y 25 to 275), 12 bumps a net. Each bump feeds every M9 strap
of its own net along the strap's length under its pad. The drop analysis
models that contact as twelve feed points 1.6 um apart on each such strap, 24
a bump, and a single point a strap would crowd a bump's current into two
1.6 um squares (run 15's layout read 2.51% on ``VDD`` that way, and 1.65%
with the points along the pad). Run 26's sign-off used the points along each
pad. The chip's bump grid must therefore put the block's southwest die
corner 25 um west and south of a bump site.

Workload power
~~~~~~~~~~~~~~

The sign-off command takes the block's power from the testbench's sustained
workload, averaged over the window in which the bench measures its rates
(response 16 to 56, 901.764 to 1544.676 ns of the release 1.1 run), so that
the fill after reset and the drain of the last batches are left out. The
figures below are those of release 1.1's final database (run 33) and of
release 1.2's ECO database (run 35). Each total includes 1.90 mW of leakage.
The figures are estimates, because the macros have typical views only. The
whole workload run averaged 77.61 mW on run 28's final database.

.. list-table:: Power over the workload's steady window (estimates)
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Release 1.1, run 33 (mW)
     - Release 1.2, run 35 (mW)
   * - clock
     - 14.20
     - 14.18
   * - sequential
     - 19.47
     - 19.42
   * - combinational
     - 28.38
     - 28.45
   * - macros
     - 33.09
     - 33.03
   * - total
     - 95.13
     - 95.07

Drop share
~~~~~~~~~~

Static drop adds along the supply path, so the budget is split by level. The
specification gives the block the whole 3% per rail at 1.25 times the
workload's power, from the bump pads down to every cell, which is 2.4% at the
workload's own power because static drop is linear in the load current.
Everything above the pads, in the bumps themselves, the package and the board,
is the chip's share and adds to the block's. A chip that fed the block through
a chip-level grid instead of bumps directly above it would add that grid's
drop too, and must take it from its own share.

Over the workload's steady window, release 1.1's final database (run 33)
gave 1.97% on ``VDD`` and 2.00% on ``VSS`` at 95.1 mW, which is 2.46% and
2.50% at 1.25 times the power, and release 1.2's ECO database (run 35) gave
1.96% and 2.00%. These are estimates, because the macros have typical views
only. The analysis covers the functional workload only, and neither scan
shift nor BIST has been analysed.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - ``VDD``
     - ``VSS``
     - ``VDD`` at 1.25 times
     - ``VSS`` at 1.25 times
   * - run 9, sign-off, previous outline and grid
     - 3.197%
     - 2.627%
     - 4.00%
     - 3.28%
   * - run 12, own map, run 10's placement, previous grid
     - 3.40%
     - 2.70%
     - 4.25%
     - 3.38%
   * - run 12, own map, run 10's placement, current grid
     - 2.22%
     - 1.54%
     - 2.78%
     - 1.93%
   * - run 15, sign-off, one feed point a strap
     - 2.51%
     - not recorded
     - 3.14%
     - not recorded
   * - run 15, feed along each pad
     - 1.65%
     - 1.60%
     - 2.06%
     - 2.00%
   * - run 18, sign-off, feed along each pad
     - 1.79%
     - 1.62%
     - 2.24%
     - 2.02%
   * - run 26, sign-off, feed along each pad
     - 1.59%
     - 1.64%
     - 1.99%
     - 2.05%
   * - run 32, steady window, routed database, feed along each pad
     - 1.98%
     - 2.03%
     - 2.48%
     - 2.54%
   * - run 33, steady window, release 1.1's final database
     - 1.97%
     - 2.00%
     - 2.46%
     - 2.50%
   * - run 35, sign-off, steady window, release 1.2's ECO database
     - 1.96%
     - 2.00%
     - 2.45%
     - 2.49%
   * - limit
     - 2.4%
     - 2.4%
     - 3%
     - 3%

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 36 16 18

   * - Kit cell
     - Count
     - Instances
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 8
     - ``gen_bank[0:7].u_bank.u_macro``
     - 16.72 x 84.00
     - reassembly banks
   * - ``fakeregfile_128x64``
     - 4
     - ``gen_entry[0:3].u_entry_rf.u_macro``
     - 8.36 x 33.60
     - key entries
   * - ``fakeram7_64x256``
     - 1
     - ``u_hdr_store.u_macro``
     - 33.25 x 46.80
     - slot headers

The kit gives each macro a single typical Liberty view (0.7 V, 25 C). The
block uses it at both corners with a 10% derate in place of the 5% of the
cells, so every timing figure through the macros and every figure of macro
power is an estimate. The macros are placed in orientation R0 or MY and never
rotated, because their pins are on M4. Each wrapper gates its macro's clock
with the access enable. The drop analysis charges each macro its power in
the specification, at least 3.2 mW a bank and 1.2 mW each other macro at the
workload (run 26: 3.209 to 3.229 mW a bank and 1.203 to 1.211 mW each other
macro, ``scripts/check_macro_power.py``).

Test access
-----------

TAP
~~~

The two instances' TAPs can be chained, ``tdo`` of one to ``tdi`` of the next,
with ``tck``, ``tms`` and ``trst_n`` shared. Each adds a 4-bit instruction
register and a 1-bit bypass register. ``tdo`` is always driven, never
tri-stated, so it must go to the next ``tdi`` or to the chip's ``tdo``
selection and never share a wire. It changes on the falling edge of ``tck``,
and the tester strobes it before each rising edge. Opcodes and data registers
are given in the interface specification.

An instruction is loaded from Run-Test/Idle in ten rising ``tck`` edges.
``tms`` and ``tdi`` are set up before each edge.

.. list-table:: Instruction load
   :header-rows: 1
   :widths: 14 16 30 40

   * - Edge
     - ``tms``
     - ``tdi``
     - State after the edge
   * - 1
     - 1
     - any
     - Select-DR-Scan
   * - 2
     - 1
     - any
     - Select-IR-Scan
   * - 3
     - 0
     - any
     - Capture-IR
   * - 4
     - 0
     - any
     - Shift-IR, 0001 captured
   * - 5 to 8
     - 0, 0, 0, 1
     - opcode bits 0 to 3
     - Shift-IR, then Exit1-IR
   * - 9
     - 1
     - any
     - Update-IR
   * - 10
     - 0
     - any
     - Run-Test/Idle

``tdo`` shows the captured 0001 at edges 5 to 8, bit 0 first. The new
instruction, test mode and BIST mode take effect at the falling edge between
edges 9 and 10, in Update-IR. A data register scan from Run-Test/Idle takes
``tms`` 1, 0, 0, captures at the third edge, then shifts one bit an edge with
``tms`` 1 on the last bit and returns with ``tms`` 1, 0. The edge of every TAP
action and the TAP's reset by ``tms`` and by ``trst_n`` are given in the
interface specification (section TAP).

Five rising edges with ``tms`` high take the TAP to Test-Logic-Reset from any
state. Test mode and BIST mode clear only at the falling edge after the fifth,
so ``tck`` must fall once more before it is stopped.

Scan chains
~~~~~~~~~~~

Every ``clk`` and ``pclk`` flop is a muxed-D ``SDFHx1`` scan flop, except the
reset synchronizers. The TAP's flops run on ``tck`` and are not scanned. The
chains are ordered after global placement and numbered by bearing from the
scan pins, west to east. A ``DLLx1`` lockup latch, clocked by the launching
flop's clock and open while it is low, is placed where a chain passes between
``clk`` and ``pclk`` flops. Each ``scan_out`` is the last stage of its chain
ANDed with ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 26, final netlist
   * - Chains
     - 32, on ``scan_in[31:0]`` and ``scan_out[31:0]``
   * - Scan flops
     - 20,379
   * - Flops a chain
     - 636 to 637, against the specification's 640
   * - Lockup latches
     - 1
   * - Shift cycles a load
     - 637 (6.37 us at 10 ns)

``SDFHx1`` has only a QN output, so every stage inverts. Without a repair
inverter in the path, the flop at position p (0 next to ``scan_in``) holds the
scan-in bit complemented p times, and a chain with an odd number of stages
delivers its bits complemented at ``scan_out``. The chain description
(``mgc_chains.txt``, written by ``scripts/write_chains.py``) lists every
chain's flops in order with their clocks and lockup latches, and whether the
chain inverts, counting any inverter in the scan path. The scan shift
simulation (``scripts/scan_shift_sim.sh``) reads that description, loads every
chain of the final netlist and checks every flop in place after the load and
the unload. It passed on run 26's final netlist with 715 capture points
checked.

Scan protocol
~~~~~~~~~~~~~

1. Hold ``rst_n``, ``presetn`` and ``trst_n`` high, with ``trst_n`` pulsed
   low first or the TAP taken through Test-Logic-Reset.
2. Load SCAN (0010) with the instruction load above, ``tdi`` 0, 1, 0, 0 at
   edges 5 to 8. Test mode is set at the falling edge after edge 9 and
   replaces each synchronized reset by its port. Leave the TAP in
   Run-Test/Idle with ``tms`` low and stop ``tck``.
3. Shift with ``scan_en`` held high, ``clk`` and ``pclk`` in phase at 10 ns.
   The chains shift on the rising edges. ``scan_in`` and the other ``clk`` and
   ``pclk`` inputs may change from a rising edge to 4 ns after it, and
   ``scan_out`` and the other ``clk`` and ``pclk`` outputs are valid from 4 ns
   before the next rising edge, both counted from the mean arrival at the port
   registers. Every clock gate passes its clock while ``scan_en`` is high.
4. After the last shift edge, stop ``clk`` and ``pclk`` low. Set ``scan_en``
   low no earlier than 10 ns after the last rising edge at either pin, and
   give the first capture edge no earlier than 10 ns after ``scan_en`` has
   changed. Hold ``scan_en`` low through every capture pulse. The capture
   mode times ``clk`` at 888 ps and ``pclk`` at 10 ns as asynchronous clocks,
   with their crossings bounded as in function, so a pattern must not depend
   on a capture from one clock's flops into the other's. Each clock gate
   passes a capture pulse only when its functional enable, computed from the
   loaded state, is high.
5. After the last capture pulse, stop both clocks low again and set
   ``scan_en`` high with the same 10 ns on either side. Then shift the next
   pattern in while the captured one comes out. The first captured bit of
   each chain is on ``scan_out`` as soon as ``scan_en`` is high, before the
   first shift edge.
6. To leave, load IDCODE (0001) or BYPASS (1111), take the TAP through
   Test-Logic-Reset with the falling edge that follows, or pulse ``trst_n``.
   Then assert ``rst_n`` and ``presetn`` for their minimum lengths with
   ``clk`` and ``pclk`` running, because the state after scan is arbitrary
   and the synchronized resets, which have not seen a reset, take over again.

The macros have no bypass. In shift their clock gates are open and their
enables follow the shifted data, so their contents are lost and their read
data are uncontrolled in capture. Flops that capture macro read data must be
masked. A reset applied in test mode acts at the next clock edge and is not
timed, because the shift and capture constraints hold both reset ports
constant.

The timing of ``scan_en`` is not checked by any mode. All four sign-off modes
hold it constant by case analysis, so its paths to the scan select of every
scan flop, to the test enable of every clock gate and to the ``scan_out``
gates are timed in none of them, and only the spacing in steps 4 and 5 keeps
its transitions safe. The clocks are stopped low while it changes, because
the clock gate latches are transparent while their clock is low and then pass
the new value to the gate before the next rising edge. The implementation
constraints bound the same paths at 4.44 ns from the port, so that placement
and repair keep its buffer tree short, but no run record gives the slack of
those paths, and the bound is not part of sign-off.

Memory BIST
~~~~~~~~~~~

The BIST is started and read through the TAP with ``clk`` running. Its
algorithm, length, status bits and procedure are given in the memory BIST
document.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views/``, each named
after the level ``mgc``. The slow corner is SS (0.63 V, 100 C) and the fast
corner FF (0.77 V, 0 C) of the cell Liberty, with the macros' typical views at
both. Both corners are extracted with the platform's one set of OpenRCX
rules, so they differ only in the cell Liberty. Each corner's Liberty is
written from the ``func`` constraints and that corner's SPEF, as a maximum
and a minimum library.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``mgc.gds``
     - the routed layout
   * - LEF
     - ``mgc.lef``
     - abstract with pins and supply pins. Every layer that holds a shape of
       the block is obstructed over the whole outline, except M1 to M4 over
       the keep-out and its strips to the north and east die edges (x 168.396
       to 200.556 um, y 288.600 to 320.760 um)
   * - Liberty
     - ``mgc_slow_max.lib``, ``mgc_slow_min.lib``, ``mgc_fast_max.lib``,
       ``mgc_fast_min.lib``
     - timing model of the ports in the ``func`` mode with the block's 5% OCV,
       with the input drivers left to the chip. The chip reads the max library
       of a corner for setup and the min library for hold
   * - Netlist
     - ``mgc.v``
     - final netlist with the chains stitched, taps, fill and decaps left out
   * - SPEF
     - ``mgc_slow.spef``, ``mgc_fast.spef``
     - parasitics extracted from the routed layout. The kit has one set of
       extraction rules, so both files carry the same parasitics.
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - one file a mode, written by the timer from the loaded design, with
       every budget as a number and a reference pin, propagated clocks and no
       driving cells
   * - Chains
     - ``mgc_chains.txt``
     - the chain description, as written at global placement

The Liberty carries the block's own sign-off timing at 5% OCV, so the chip
must not derate the ``mgc`` instance again, but applies its own clock
uncertainty. The timer's model writer sets the derates aside, so
``flow/views_model.tcl`` moves each arc to the derated flat figure: input
setup and hold arcs by the derated slack at the port, clock tree path arcs to
the early and late derated insertion delay, and clock-to-output to the latest
derated arrival at the port in the max library and the earliest in the min
library, at the constraints' 5 fF load.

The views have limits that the chip must know:

- The Liberty covers the ``func`` mode only, so the test modes must be timed
  flat from the netlist, the SPEF and the mode constraints.
- Clock-to-output is exact at 5 fF. The tables keep the slope of the output
  buffer alone and leave out the block's wire to the pin, so away from that
  load they can be optimistic, up to about 15 ps for setup at 20 fF and 3.6
  ps for hold at 1 fF at ``lkp2_data[95]`` (SS, on the clock tree database
  of the release rebuild with placement parasitics). The output slew leaves
  out the wire too.
- Its area is the die's 64,330.3 um2, and the supply pins are in the LEF and
  not in the model or the netlist.
- The SDC files in the views need nothing of the build machine, but the mode
  files in ``constraints/`` still take the mean arrival from the sign-off
  environment. The chain description in the views comes from the globally
  placed database, and the scan shift simulation reads the same description
  and checks it against the final netlist.

``make views-check`` reads the views back: the LEF against the die, the
netlist and the Liberty; the LEF's opening on M1 to M4 against the region
that the keep-out check checks, with no opening above M4; each mode's SDC
against the netlist; both libraries of each corner, read with
``read_liberty -max`` and ``-min`` as a chip does, against derated flat
timing of the netlist with the same SPEF and SDC within 5 ps, setup and
maximum clock-to-output on the max library and hold and minimum
clock-to-output on the min library; and the GDS labels against the LEF pins.
On release 1.1's final database (run 33) and on release 1.2's ECO database
(run 35) every compared figure of both corners was equal to derated flat
timing to 0.1 ps.

Release 1.2
-----------

Release 1.2 adds the read-only register ``SLOT_PEAK`` at 0x01C, the largest
number of slots held at once since the core reset or the last write to it,
and moves ``ID`` from 0x4D474301 to 0x4D474302 (interface specification,
section Registers). Firmware that sizes its batches from ``SLOT_PEAK`` should
read ``ID`` first, because on release 1.1 an access to 0x01C ends with
``pslverr``.

Release 1.2 also decides ``req_tready`` for a header beat at its handshake
(interface specification, section Request stream). The packet parser sees
``req_tready`` low in the cycle after every accepted beat with
``req_tlast``, and in the cycle after that too when that beat was a header
beat, a header beat held off while ``CTRL.enable`` is 0, no slot is
free or the previous request is still being split, and every request whose
header was accepted taken to its end without a stall. Release 1.1 took the
beat after a ``req_tlast`` whatever those conditions and could then stall the
request at its first key beat, so a parser that cannot pause inside a packet
needs release 1.2.

The ports and their budgets, the outline, the pin shapes and order, the power
grid, the bumps and the keep-out are those of release 1.1, so both releases
have the same abstract LEF (the files of runs 33 and 35 are equal byte for
byte). The Liberty differs: ``req_tready`` leaves 37 ps later at the slow
corner (600.1 against 562.7 ps, max library), because its flop now also feeds
the new next-state logic.

Release 1.2 is an ECO on release 1.1's final layout (specification, section
Release 1.2). Most of its new cells sit in the south band beside the register
block, and the rest beside the logic whose signals they read, the request
port's registers at the west edge among them. Two scan chains take the six new flops, so release 1.2 has a chain
description of its own, which a test program must use in place of release
1.1's. Both releases are built by ``make signoff`` from one checkout, release
1.1 into ``build/flow`` and release 1.2 into ``build/eco``.

Status
------

Run 26 built release 1.1's final layout on the fixed outline, from a clean
checkout through ``make signoff`` of commit b5ee70c. ``make signoff`` on it
gave ``SIGNOFF PASS``, and the project's own checks passed. Run 33 rebuilt
the same layout from a clean clone, its sign-off with power over the
steady window gave ``SIGNOFF PASS``, and the release 1.1 views are written
from it. Release 1.2's ECO database (run 35) is signed off as well
(the release run of its sign-off configuration gave ``SIGNOFF PASS``), with setup +10.0 ps at SS, hold +0.556 ps at FF and no pin
over the slew limit. The table gives release 1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Item
     - Latest figure
     - Run
   * - Setup and hold in every mode
     - setup +10.0 ps at SS, hold +0.56 ps at FF, +10.9 ps at TT and +13.7
       ps at SS, in every mode
     - run 26 sign-off, met
   * - Port-register offsets
     - every interface within 38.6 ps of its clock's mean at SS, against
       44.4 ps
     - run 26 sign-off, met
   * - Slew, capacitance, port buffers
     - no pin over 320 ps (worst 307.1 ps at FF), clock-pin slew 57.2 ps at
       TT against 60 ps, no capacitance violation, every port buffered
     - run 26 sign-off, met
   * - Static drop
     - ``VDD`` 1.97%, ``VSS`` 2.00% at 95.1 mW over the steady window
       against 2.4% (estimates)
     - run 33, met
   * - Final netlist against the RTL
     - proved, with 6 of 64,724 compare points resting on random simulation
     - run 26 sign-off
   * - Utilization of the core less the keep-out
     - 52.74%
     - run 26
   * - Chain lengths
     - 636 to 637 flops
     - run 26
   * - Views read back
     - passed at both corners, both libraries of each corner equal to
       derated flat timing to 0.1 ps at 66 figures, the LEF's opening over
       the keep-out checked
     - run 33
