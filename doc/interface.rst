Interface specification
=======================

The coalescer ``mgc`` takes requests on a 512-bit AXI4-Stream from the packet
parser and sends responses on a 512-bit AXI4-Stream to the transmit scheduler,
both on the west edge. It talks to the hash-table banks over four lookup
channels and four response channels on the east edge. Configuration is on APB,
and test access on a TAP and scan ports, all on the south edge. Every output
comes straight from a flop, except ``scan_out`` after stitching. Every input
is registered at the boundary, and only handshake logic of up to four gates
lies in front of those flops: ``req_tvalid`` and ``req_tlast`` decide the next
``req_tready`` and the port register's load within the request stream's
budget.

The budget in the port tables is the share of the cycle left outside the
block, counted from the mean clock arrival at the port registers. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 888 ps, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``tck``
     - in
     - 1
     - test clock, 40 ns
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous

The three clocks are asynchronous to each other. Reset behaviour at the ports
is given under Resets at the ports.

Request stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``req_tdata``
     - in
     - 512
     - ``clk``
     - 355 ps
     - header or key beat
   * - ``req_tkeep``
     - in
     - 64
     - ``clk``
     - 355 ps
     - ignored
   * - ``req_tlast``
     - in
     - 1
     - ``clk``
     - 355 ps
     - last beat of a request
   * - ``req_tvalid``
     - in
     - 1
     - ``clk``
     - 355 ps
     -
   * - ``req_tready``
     - out
     - 1
     - ``clk``
     - 355 ps
     -

A request is one header beat followed by K = ceil(n/4) key beats, with
``req_tlast`` on key beat K-1. ``req_tkeep`` is ignored on every beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - n
     - key count, legal 1 to 16
   * - 511:8
     - context
     - not interpreted

The whole header beat, n included, is the request context and returns
unchanged as beat 0 of the response.

.. list-table:: Key beat j (j = 0 to K-1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 127:0
     - descriptor of key 4j
   * - 255:128
     - descriptor of key 4j+1
   * - 383:256
     - descriptor of key 4j+2
   * - 511:384
     - descriptor of key 4j+3

Descriptors beyond n on the last key beat are ignored. Of each 128-bit
descriptor only bits 84:0 are used, and bits 127:85 are reserved and ignored.

A request is malformed when n is 0 or above 16, when ``req_tlast`` comes on
any beat before key beat K-1 (the header beat included), or when key beat K-1
lacks ``req_tlast``. A malformed request gets no response. Every beat up to and
including the next ``req_tlast`` is consumed, ``MALFORMED_COUNT`` increments
once and ``IRQ_STATUS.malformed`` is set.

``req_tready`` is low while the core is in reset, and at a header beat while
``CTRL.enable`` is 0, while no slot is free (the next slot in order is
allocated or quarantined), or while the previous request is still being split.
Inside a request the beats are taken without those conditions, so
``req_tready`` stays high from an accepted header beat to its ``req_tlast``.
It is low in the cycle after every accepted beat with ``req_tlast``, and in
the cycle after that too when that beat was a header beat, and the conditions
are then judged for the next header beat.

At a waiting header beat, ``req_tready`` rises at most two ``clk`` cycles
after the last of these events: the cycle in which the core performs a write
that sets ``CTRL.enable``, the acceptance of the previous request's last
lookup, the acceptance of the last egress beat of the previous response of the
next slot in order, and the end of that slot's quarantine. It can rise
earlier, because a request is split once its last lookup is loaded into its
channel's register, and a slot is freed when its last lines are read, before
its last egress beat is accepted.

Lookup channels
---------------

Four channels, N = 0 to 3, each a valid/ready master.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``lkpN_data``
     - out
     - 96
     - ``clk``
     - 480 ps
     - tag and descriptor
   * - ``lkpN_valid``
     - out
     - 1
     - ``clk``
     - 480 ps
     -
   * - ``lkpN_ready``
     - in
     - 1
     - ``clk``
     - 480 ps
     -

.. list-table:: Lookup beat
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - key
     - key index k within the request
   * - 8:4
     - slot
     - slot s of the request
   * - 10:9
     - generation
     - slot generation, 0 after reset, incremented each time the slot is
       freed
   * - 95:11
     - descriptor
     - descriptor bits 84:0

Bits 10:0 form the 11-bit tag. Key k of slot s goes on channel (k + s) mod 4.
On one channel the keys of a slot leave in ascending k, and slots leave in
allocation order, which is the order in which requests were accepted. Once
``lkpN_valid`` is high it stays high with ``lkpN_data`` stable until
``lkpN_ready`` is sampled high, except that a core reset withdraws it.

Response channels
-----------------

Four channels, N = 0 to 3, each credit based with no ready.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``rspN_data``
     - in
     - 128
     - ``clk``
     - 445 ps
     - value bytes
   * - ``rspN_tag``
     - in
     - 11
     - ``clk``
     - 445 ps
     - tag of the lookup, on every beat
   * - ``rspN_first``
     - in
     - 1
     - ``clk``
     - 445 ps
     - first beat of a burst
   * - ``rspN_last``
     - in
     - 1
     - ``clk``
     - 445 ps
     - last beat of a burst
   * - ``rspN_status``
     - in
     - 2
     - ``clk``
     - 445 ps
     - read on the first beat only
   * - ``rspN_length``
     - in
     - 16
     - ``clk``
     - 445 ps
     - value length in bytes, read on the first beat only
   * - ``rspN_valid``
     - in
     - 1
     - ``clk``
     - 445 ps
     - a beat is transferred in every cycle it is high
   * - ``rspN_credit``
     - out
     - 1
     - ``clk``
     - 445 ps
     - one-cycle pulse that returns one credit

.. list-table:: Channel status
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 0
     - hit, value of ``rspN_length`` bytes follows
   * - 1
     - miss
   * - 2
     - error
   * - 3
     - reserved, treated as an error

The value of key k of slot s returns on channel (k + s) mod 4 with the lookup's
tag on every beat. A hit of L bytes is a burst of max(1, ceil(L/16)) beats, and
a miss or an error is one beat. ``rspN_first`` marks the first beat and
``rspN_last`` the last, both on the same beat for a one-beat burst. Byte i of a
value is in beat i/16 at ``rspN_data[8*(i%16)+7 : 8*(i%16)]``. Bursts never
interleave on one channel.

Credits
~~~~~~~

The sender holds at most six credits per channel and sends a beat only with a
credit. Each ``rspN_credit`` pulse returns one. After a core reset the sender
holds none, and the block gives each channel exactly six pulses, in the first
six cycles after the core leaves reset. From then on the block returns one
credit for every beat, with a pulse in the cycle after the beat leaves its
buffer, whether the beat is stored or dropped. A beat that leaves during the
six initial pulses adds one pulse at their end. A checker can therefore
require that the pulses since the last reset never exceed the beats received
plus six, and that they equal it once the channel has been idle for a few
cycles.

Beats that break the burst rules are handled as follows. A beat of a hit at or
beyond ceil(L/16) beats, which includes the single beat of a zero-length hit,
and every beat after the first of a miss or an error are dropped without a
count and never written, unless the slot has timed out since the burst's
first beat, when they are stray. A hit burst shorter than ceil(L/16) beats
leaves its last lines unwritten, and their bytes are undefined in the
response. The tag
of a continuation beat is not compared with that of its first beat. Beats
received while the core is in reset are ignored. Which
beats are stray, and so counted in ``STRAY_COUNT``, and which are dropped as
part of a redirect, is given in the specification, section Special cases.

Egress stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``egr_tdata``
     - out
     - 512
     - ``clk``
     - 355 ps
     - response beat
   * - ``egr_tkeep``
     - out
     - 64
     - ``clk``
     - 355 ps
     - byte enables
   * - ``egr_tlast``
     - out
     - 1
     - ``clk``
     - 355 ps
     - last beat of a response
   * - ``egr_tvalid``
     - out
     - 1
     - ``clk``
     - 355 ps
     -
   * - ``egr_tready``
     - in
     - 1
     - ``clk``
     - 355 ps
     -

Every well-formed request gets exactly one response, and responses leave in
request order. A response is beat 0, beat 1 and the payload beats.

Beat 0 is the request's header beat as received, with ``egr_tkeep`` all ones.

Beat 1 is the key table, with ``egr_tkeep`` all ones. Record k (k = 0 to 15) is
``egr_tdata[32k+31 : 32k]``.

.. list-table:: Key table record
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - status
     - 0 NONE (k >= n), 1 HIT, 2 MISS, 3 ERROR, 4 REDIRECT, 5 TIMEOUT
   * - 3
     - reserved
     - 0
   * - 14:4
     - offset
     - byte position of the value in the payload for a HIT, else 0
   * - 15
     - reserved
     - 0
   * - 31:16
     - length
     - L for HIT and REDIRECT, else 0

The payload holds the values of all HIT keys with L > 0 in storage order,
packed at byte alignment without padding. The offset of a HIT is the sum of
the lengths of the HIT keys stored before it. Byte p of the payload is in beat
2 + p/64 at ``egr_tdata[8*(p%64)+7 : 8*(p%64)]``. For a payload of P bytes the
last beat's ``egr_tkeep`` marks the low P mod 64 bytes, or all 64 when P mod 64
is 0, and every earlier beat has ``egr_tkeep`` all ones. ``egr_tlast`` is on the
last beat, which is beat 1 when the payload is empty.

Storage order is the order in which the keys' first beats were classified. It
keeps each response channel's arrival order, and the order between channels is
free (see Requests that meet).

Once ``egr_tvalid`` is high it stays high with the beat stable until
``egr_tready`` is sampled high, except that a core reset withdraws it.
``egr_tvalid`` can be low between two responses and between beats of one
response. The specification (section Release) says when.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - 4 ns
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - 4 ns
     -
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - 4 ns
     -
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - 4 ns
     - byte strobes for RW registers
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - 4 ns
     -
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - 4 ns
     -
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - 4 ns
     - interrupt, active high level

The slave follows AMBA APB4. Every access crosses into ``clk`` and back through
a toggle handshake. With ``clk`` at 888 ps and ``pclk`` at 10 ns an access
takes five ``pclk`` cycles, the setup cycle and four access cycles, with
``pready`` high in the last (three wait states). The core side of it takes five
``clk`` cycles. A synchronizer that resolves late can add one ``pclk`` cycle,
so a checker should accept five or six. ``prdata`` is 0 except while
``pready`` is high on a read without error.

An access ends with ``pslverr`` = 1, ``prdata`` = 0 and no effect when its
address is not in the register table, when ``paddr[1:0]`` is not 0, or when
the core is in reset as the APB side sees it. A write to a read-only register
has no effect and no error.

Registers
~~~~~~~~~

All registers are 32 bits and live in the ``clk`` domain, reset by ``rst_n``
only. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 20 16 13 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D474302 (release 1.1: 0x4D474301)
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] enable, accept new requests
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x00004000
     - [19:0] head-slot time-out in ``clk`` cycles, 0 turns it off
   * - 0x00C
     - ``QUARANTINE``
     - RW
     - 0x00004000
     - [19:0] ``clk`` cycles a timed-out slot is held after it is freed
   * - 0x010
     - ``STATUS``
     - RO
     - 0x00000000
     - [5:0] slots allocated, [8] quarantine active
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - [0] malformed, [1] stray, [2] timeout, [3] redirect
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [3:0] enables, bit for bit as ``IRQ_STATUS``
   * - 0x01C
     - ``SLOT_PEAK``
     - RO, write loads
     - 0x00000000
     - [5:0] most slots allocated at once since the core reset or the last
       write (release 1.2)
   * - 0x020
     - ``REQUEST_COUNT``
     - RO, write clears
     - 0
     - requests accepted (slot allocated)
   * - 0x024
     - ``RESPONSE_COUNT``
     - RO, write clears
     - 0
     - responses whose last beat was accepted on egress
   * - 0x028
     - ``MALFORMED_COUNT``
     - RO, write clears
     - 0
     - malformed requests
   * - 0x02C
     - ``STRAY_COUNT``
     - RO, write clears
     - 0
     - stray beats
   * - 0x030
     - ``TIMEOUT_COUNT``
     - RO, write clears
     - 0
     - slots timed out
   * - 0x034
     - ``REDIRECT_COUNT``
     - RO, write clears
     - 0
     - keys redirected, counted when the first beat is classified as a
       redirect, also when a time-out then ends the key

``pstrb`` applies to the RW registers only. A write to ``IRQ_STATUS`` clears
the bits set in ``pwdata[3:0]``, and a write to a counter clears all of it,
whatever ``pstrb`` and the rest of ``pwdata``. Counters are 32 bits and wrap,
and several events in one cycle all count.

``SLOT_PEAK`` follows the count that ``STATUS[5:0]`` reads. In every ``clk``
cycle it takes the larger of its own value and that count, and in the cycle in
which the core performs a write to it, it takes the count of that cycle
instead, whatever ``pwdata`` and ``pstrb``. A read returns the larger of the
value held and the count, both in the cycle in which the core performs the
read, so it covers every count from the last write up to that cycle and is
never below a read of ``STATUS[5:0]`` made in the same cycle. The core performs an access in the
``clk`` cycle that begins at the third or fourth rising ``clk`` edge after the
rising ``pclk`` edge that ends the setup phase, which is within the first
``pclk`` cycle of the access phase, so a read returns the peak as it stood at
least two ``pclk`` cycles before ``pready`` rises. A core reset clears
``SLOT_PEAK`` to 0 together with the count, and an APB reset alone leaves it
as it is.

A write therefore never hides an allocation. A count that rises in the cycle
after the write, or later, is returned by every later read, and a slot whose
free lowers the count in the cycle after the write is still included in the
loaded value. Release 1.1 has no ``SLOT_PEAK``, and an access to 0x01C there
ends with ``pslverr``. ``ID`` reads 0x4D474302 in release 1.2 and 0x4D474301
in release 1.1, so firmware can tell the two apart before it reads 0x01C.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
enable. It is formed in a ``clk`` flop and reaches the port through a two-flop
``pclk`` synchronizer, and it changes at the second or third rising ``pclk``
edge after the ``clk`` edge that follows a change of ``IRQ_STATUS`` or
``IRQ_ENABLE``.

TAP
---

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - 10 ns
     -
   * - ``tdo``
     - out
     - 1
     - ``tck``, falling edge
     - 10 ns
     - always driven, 0 outside Shift-IR and Shift-DR

The TAP follows IEEE 1149.1. The instruction register is 4 bits, Capture-IR
loads 0001, and Test-Logic-Reset and ``trst_n`` select IDCODE. Registers shift
least significant bit first toward ``tdo``. The block's ports are not chip
pins, so the TAP has no boundary-scan register, and EXTEST and SAMPLE/PRELOAD
are not implemented.

.. list-table:: TAP edges
   :header-rows: 1
   :widths: 55 45

   * - Action
     - ``tck`` edge
   * - ``tms`` and ``tdi`` sampled, controller state advanced
     - rising
   * - instruction shift register loaded with 0001
     - rising edge that leaves Capture-IR
   * - data register loaded (IDCODE, MBIST_STATUS or BYPASS)
     - rising edge that leaves Capture-DR
   * - instruction or data register shifted by one bit
     - every rising edge taken in Shift-IR or Shift-DR
   * - instruction, test mode and BIST mode updated, BIST start toggled
     - falling edge in Update-IR
   * - data register updated
     - none, because no data register has an update stage
   * - ``tdo`` changes
     - falling

An update is complete once ``tck`` has fallen in Update-IR, so a tester may
stop ``tck`` there. At each falling edge ``tdo`` takes bit 0 of the instruction
shift register in Shift-IR, bit 0 of the data register in Shift-DR and 0 in
every other state. A netlist with cell delays changes ``tdo`` some tens of
picoseconds after the edge, so a checker should accept a change up to 5 ns
after a falling edge of ``tck`` or of ``trst_n``, and at no other time.

.. list-table:: TAP reset
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Result
   * - ``tms`` high at five rising edges
     - controller in Test-Logic-Reset from any state
   * - every falling edge in Test-Logic-Reset
     - instruction IDCODE, test mode 0, BIST mode 0
   * - ``trst_n`` low
     - at once and without ``tck``: controller in Test-Logic-Reset,
       instruction IDCODE, instruction shift register 0001, data register 0,
       test mode, BIST mode and the BIST start toggle 0, ``tdo`` 0

From any state, five rising edges with ``tms`` high bring the controller to
Test-Logic-Reset, and test mode and BIST mode clear at the falling edge that
follows the fifth of them. A tester that stops ``tck`` high after that rising
edge leaves both modes as they were until ``tck`` falls. ``trst_n`` is
asynchronous and needs no clock. Its minimum length is given under Resets at
the ports. The two-flop synchronizers that bring done and the fail bits into
``tck`` are not reset, and fill within two rising edges.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 18 22 48

   * - Opcode
     - Instruction
     - Data register
     - Effect
   * - 0001
     - IDCODE
     - IDCODE, 32 bits
     -
   * - 0010
     - SCAN
     - BYPASS
     - test mode is 1 while SCAN is the current instruction
   * - 0011
     - MBIST
     - BYPASS
     - at Update-IR, BIST mode is set and the BIST start toggles
   * - 0100
     - MBIST_STATUS
     - MBIST_STATUS, 14 bits
     - BIST mode is left as it was
   * - 1111 and all others
     - BYPASS
     - BYPASS, 1 bit
     - captures 0

BIST mode stays set from the Update-IR of MBIST until the instruction register
is updated with anything but MBIST or MBIST_STATUS, or until Test-Logic-Reset
or ``trst_n``. Clearing BIST mode stops a running BIST.

.. list-table:: IDCODE (0x14D47001)
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x4D47
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed
     - 1

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - 0
     - done
   * - 1 to 8
     - fail, banks 0 to 7
   * - 9 to 12
     - fail, entry register files 0 to 3
   * - 13
     - fail, header store

Done and fail are sticky until the next start and are cleared by ``rst_n``. A
run passes when done is 1 and every fail bit is 0.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``scan_en``
     - in
     - 1
     - none
     - not timed
     - shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 32
     - ``clk``, shift
     - 4 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``, shift
     - 4 ns
     - chain outputs

The budgets apply in the shift mode, with ``clk`` and ``pclk`` in phase at
10 ns. The chains exist only in the stitched netlist, and in the RTL
``scan_out`` is 0. In the stitched netlist each ``scan_out`` is the last flop
of its chain ANDed with ``scan_en``, so it is 0 whenever ``scan_en`` is low.
Scan needs the SCAN instruction in the TAP, which replaces every synchronized
reset by its port.

``scan_en`` has no budget. Every timing mode holds it constant by case
analysis, at 1 in shift and at 0 in the other three, so the input delay that
the port constraints give it (4 ns in shift) times no path and no mode checks
its transitions. The integration notes (section Scan protocol) state when it
may change.

Resets at the ports
-------------------

``rst_n`` and ``presetn`` are sampled by two-flop synchronizers that take both
assertion and release synchronously. The core enters reset at the third or
fourth rising ``clk`` edge after ``rst_n`` falls and leaves it at the third or
fourth rising ``clk`` edge after ``rst_n`` rises. Until it enters reset the
outputs keep their function. The APB interface enters and leaves reset in the
same way in ``pclk`` after ``presetn``, and sees the core's reset through its
own synchronizer, at the third or fourth rising ``pclk`` edge after each edge of
``rst_n``. ``trst_n`` acts at once, without a clock. In test mode each
synchronized reset is replaced by its port, which the flops take at their next
clock edge.

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 50 ns
     - ``clk`` and ``pclk`` running
   * - ``presetn``
     - 50 ns
     - ``clk`` and ``pclk`` running
   * - ``trst_n``
     - 10 ns
     - no clock needed

The lengths hold for each reset alone and for any overlap of them, from any
start state. The specification (section Resets) shows why they suffice.

.. list-table:: Outputs during each reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - Output
     - Core in reset (``rst_n``)
     - APB interface in reset (``presetn``)
     - ``trst_n`` low
   * - ``req_tready``
     - 0
     - unchanged
     - unchanged
   * - ``lkpN_valid``
     - 0
     - unchanged
     - unchanged
   * - ``rspN_credit``
     - 0
     - unchanged
     - unchanged
   * - ``egr_tvalid``
     - 0
     - unchanged
     - unchanged
   * - ``pready``, ``pslverr``, ``prdata``
     - every access completes with ``pslverr`` = 1 and ``prdata`` = 0
     - 0, no access is answered
     - unchanged
   * - ``irq``
     - falls, because ``IRQ_STATUS`` is cleared
     - 0
     - unchanged
   * - ``tdo``
     - unchanged
     - unchanged
     - 0

``lkpN_data``, ``egr_tdata``, ``egr_tkeep`` and ``egr_tlast`` carry no meaning
while their valid is 0. ``trst_n`` also clears test mode and BIST mode, so a
running BIST stops, and a core reset stops a running BIST and clears its
results without starting it again.

.. list-table:: First access after each reset
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - First access
   * - ``rst_n``
     - ``req_tready`` is high from the first cycle after the core leaves
       reset, and a beat presented then is accepted and taken as a header
       beat. Each response channel may send a beat in the cycle after its
       first credit pulse. An APB access whose setup phase is sampled at or
       after the fourth rising ``pclk`` edge after ``rst_n`` rises is
       performed, and an earlier one may end with ``pslverr``.
   * - ``presetn``
     - An APB access whose setup phase is sampled at or after the fourth rising
       ``pclk`` edge after ``presetn`` rises is performed. ``irq`` can be high
       again from the second rising ``pclk`` edge after the APB interface
       leaves reset, the fifth or sixth after ``presetn`` rises.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected, and the first
       rising ``tck`` edge with ``tms`` low moves it to Run-Test/Idle.

Reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - ``rst_n``
     - ``presetn``
   * - Request stream
     - The partial request is discarded with no slot and no lookup. The packet
       parser is reset too and restarts at a header beat.
     - no effect
   * - Lookup channels
     - A lookup held valid is withdrawn. The hash-table banks are reset too.
     - no effect
   * - Response channels
     - The burst is abandoned and beats received in reset are ignored. The
       banks restart with no credits.
     - no effect
   * - Egress stream
     - The response stops without ``egr_tlast``. The transmit scheduler is
       reset too and discards it.
     - no effect
   * - APB
     - An access acknowledged before the APB side sees the reset ends
       normally, and any other ends with ``pslverr``. A write may or may not
       have been performed, and the registers are reset either way.
     - The access is abandoned. A write in it is performed at most once and
       never repeated.

``trst_n`` during a TAP scan abandons it and leaves the TAP in
Test-Logic-Reset. During scan shift it clears test mode, so the synchronized
resets take over again and the shifted state is lost. It has no effect on the
other ports.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows,
or the order is free and a checker must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Resource
     - Case
     - Outcome
   * - Slot lines
     - First beats of one slot on several channels classified in one cycle
     - Lines are allocated in channel order 0, 1, 2, 3.
   * - Slot lines
     - First beats of one slot on different channels in nearby cycles
     - Free. Buffer occupancy and crossbar waits decide the order, which keeps
       each channel's own arrival order. A checker must take storage order
       from the key table's offsets, and must accept either key as the
       redirect when the remaining lines hold only one of them.
   * - Bank
     - A release read and a queued write in one cycle
     - The read wins and the write waits in its queue.
   * - Bank
     - Beats of several channels for one bank in one cycle
     - One enters the bank's queue a cycle and the others wait at the
       crossbar. The order is free and has no effect on data, because the
       lines differ.
   * - Key entry
     - A first beat's entry write and a time-out of the same slot
     - The entry write finishes first and the TIMEOUT entry replaces it. The
       time-out stops classification and drains the classify stage before it
       writes, so the two never meet in one cycle.
   * - Key entry
     - A time-out and a first beat of the same key in one cycle
     - The time-out wins, and the beat is stray, counted and its credit
       returned. At the ports a first beat that arrives near the time-out may
       fall on either side of it.
   * - Header store
     - A header write and a release read in one cycle
     - The write goes first and the read follows in a later cycle.
   * - Counter
     - A clearing write and events in one cycle
     - The events win. The counter holds the number of events of that cycle.
   * - ``IRQ_STATUS``
     - A write of 1 to a bit and a new event for it in one cycle
     - The event wins and the bit stays set.
   * - Counter, ``STATUS``, ``SLOT_PEAK``
     - A read and events in one cycle
     - The read returns the value before that cycle's events.
   * - ``SLOT_PEAK``
     - A write and an allocation or a free in one cycle
     - The write loads the count of that cycle, and the count's change
       follows in the next cycle as the rule above gives. An allocation is
       never lost, and a slot freed in the cycle of the write is still
       included.
   * - ``TIMEOUT``
     - A write while the head slot is counting
     - The new value applies from the next cycle, and a count already at or
       above it times the slot out at once.
   * - ``QUARANTINE``
     - A write while slots are quarantined
     - The new value applies from the next cycle, and a timer already at or
       above it lifts the quarantine at once.
   * - ``CTRL``
     - Enable cleared while a request is arriving
     - A header beat presented from the second ``clk`` cycle after the one in
       which the core performs the write waits. A request whose header was
       accepted earlier is taken to its end. Setting enable acts with the same
       latency, so ``req_tready`` can rise at a waiting header from the second
       cycle after the write.
   * - Slot
     - A late response and the slot's reuse
     - Never matches, provided the hash-table side keeps the response time
       limits given in the integration notes. A late beat is stray. The
       specification (section Quarantine) gives the second bound, inside the
       block, that this rests on.
