Memory BIST
===========

The memory BIST tests all thirteen SRAM macros with March C- at the core
clock. The controller ``mgc_mbist`` runs in the ``clk`` domain and sends one
operation a cycle to a group of macros. Each macro wrapper contains a collar
that switches the macro's inputs from the function to the controller and
compares read data at the macro, so only one mismatch wire per macro returns to
the controller. The TAP starts the test and reads the result. No APB register
takes part.

Algorithm
---------

The controller runs the six March C- elements below on every macro. An
element visits each word once and performs its operations on that word in
consecutive cycles before it moves to the next address. Ascending order runs
from address 0 to the last word, descending order the reverse. The data are
solid backgrounds: 0 is a word of all zeros and 1 a word of all ones, made by
repeating one data bit across the word.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Address order
     - Operations
   * - 0
     - ascending
     - write 0
   * - 1
     - ascending
     - read 0, write 1
   * - 2
     - ascending
     - read 1, write 0
   * - 3
     - descending
     - read 0, write 1
   * - 4
     - descending
     - read 1, write 0
   * - 5
     - ascending
     - read 0

A macro of N words therefore takes 10N operations. The last element leaves
every word at 0. Because the backgrounds are solid, faults between bits of one
word are not targeted.

Macro groups
------------

The macros are tested in two groups, one after the other. The macros of one
group receive the same operation in the same cycle, and the other group is
idle.

.. list-table:: Groups
   :header-rows: 1
   :widths: 10 48 17 25

   * - Group
     - Macros
     - Addresses
     - Cycles
   * - 1
     - the eight reassembly banks (``fakeram_256x128``)
     - 0 to 255
     - 2,560
   * - 2
     - the four entry register files (``fakeregfile_128x64``) and the header
       store (``fakeram7_64x256``)
     - 0 to 127
     - 1,280

In group 2 every element sweeps addresses 0 to 127. The header store takes
the operations at addresses 0 to 63 only and is idle during the rest of each
sweep, so it sees the complete March C- over its 64 words within the register
files' 1,280 cycles. The register files are two-port macros. A write goes to
the write port and a read to the read port, and they never share a cycle, so
the files follow the same sequence as the single-port macros. Group 2 starts
in the cycle after the last operation of group 1.

Comparison and fail bits
------------------------

Operations leave the controller from flops. A read is compared in the cycle
after it, when its word is at the macro output. The collar compares the whole
word with the expected background and registers the result, and the
controller ORs each macro's mismatch into that macro's fail bit in the next
cycle. A fail bit is sticky until the next start or a core reset. It names the
macro but not the address or the bit. The controller waits 6 cycles after the
last operation, so that the last comparison has reached the fail bits, and
then sets done.

The macro clock gates take their enable from the collar, so in BIST too a
macro is clocked only on its own accesses. While BIST mode is set, a march
therefore clocks each bank and the header store exactly 10N times and each
port of an entry register file 5N times, and no macro is clocked before the
start or after done.

Length
------

The start passes a three-flop synchronizer into ``clk``, and the BIST mode bit
a two-flop one, so a start is never seen before its mode. The controller
starts when the synchronized toggle differs from its own copy, which is one
flop later. The count below is in rising ``clk`` edges from the falling ``tck``
edge in Update-IR at which the TAP updates its instruction to MBIST.

.. list-table:: Cycles to done
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` cycles
   * - start toggle through its synchronizer
     - 3
   * - start detected
     - 1
   * - group 1, 256 addresses of 10 operations
     - 2,560
   * - group 2, 128 addresses of 10 operations
     - 1,280
   * - last comparison to done
     - 6
   * - total
     - 3,850

The controller adds 10 cycles of its own to the 3,840 operations, 4 before the
first and 6 after the last. Group 2 follows group 1 without a gap. When the
first synchronizer stage resolves late, done comes one cycle later. At
1.125 GHz the test takes 3.42 us, against the specification's limit of 50,000
cycles.

An RTL simulation gave exactly this count. The bench of ``scripts/bist_sim.sh``
was compiled with Verilator 5.046 on the RTL of commit 3ffdbb8 in place of a
netlist, with a monitor on the controller. The controller started at the fourth
``clk`` edge after the update, moved to group 2 at 2,560 edges after that,
finished sequencing 1,280 edges later and set done at the 3,850th edge. The
count was the same in the clean run and in 13 runs with a fault in one macro
each. The same bench on the RTL of commit 9f63d3d, which moved the update from
the rising edge that leaves Update-IR to the falling edge in Update-IR, saw the
start toggle once per MBIST load, 20 ns earlier than before, and done again at
the 3,850th edge after it.

Done and the fail bits reach the TAP through two-flop ``tck`` synchronizers, so
a Capture-DR of MBIST_STATUS shows their state at the rising ``tck`` edge two
before the capture. A tester or bench that polls MBIST_STATUS therefore sees
done only at the end of a whole status scan. At 25 MHz the MBIST_STATUS load
takes 10 ``tck`` periods (450 ``clk`` cycles) and each status scan 19 periods
(856 cycles), with its capture at the third rising edge, 100 ns into the scan.
The update comes half a ``tck`` period (22 or 23 ``clk`` cycles) before the end
of the MBIST load, so done is set about 3,828 cycles after that end. It is
first captured in the fifth status scan, which ends 4,730 cycles after the
MBIST load (450 + 5 x 856). A count that starts at the beginning of the MBIST
load adds the load's own 450 cycles and gives 5,180 or 5,181, with the phase
between ``tck`` and ``clk``. The RTL bench counts that way, and so has
``scripts/bist_sim.sh`` since commit c2a2722.

.. list-table:: Measured results
   :header-rows: 1
   :widths: 36 22 20 22

   * - Run
     - Netlist
     - Done seen after
     - Fail bits
   * - bench ``+test=bist`` of commit ea0765a, frozen RTL
     - RTL
     - 5,180 cycles from the start of the MBIST load
     - none
   * - bench ``+test=bist +mem_fault_hdr +mem_fault_rf +mem_fault_bank``,
       same RTL
     - RTL
     - 5,180 cycles
     - all 13
   * - ``scripts/bist_sim.sh``, run 9
     - final netlist of run 9
     - 4,730 cycles from the end of the MBIST load
     - none
   * - ``scripts/bist_sim.sh`` with a fault in every macro, run 9
     - final netlist of run 9
     - 4,730 cycles
     - all 13
   * - bench of ``scripts/bist_sim.sh`` on the RTL, clean and with a fault
       in each macro alone
     - RTL of commit 3ffdbb8
     - 5,181 cycles from the start of the MBIST load, done set by the
       controller at 3,850
     - none, and in each fault run only the faulty macro's bit
   * - bench of ``scripts/bist_sim.sh`` on the RTL, clean and with a fault
       in each macro alone
     - RTL of commit 9f63d3d
     - 5,181 cycles from the start of the MBIST load, done set by the
       controller at 3,850
     - none, and in each fault run only the faulty macro's bit
   * - ``scripts/bist_sim.sh``, clean and with a fault in each macro alone,
       run 18
     - final netlist of run 18 (RTL of commit 48b712b)
     - 5,181 cycles from the start of the MBIST load
     - none, and in each of the 13 fault runs only the faulty macro's bit

The fault runs make one bit of one word of every macro model read as 1, which
each macro's fail bit must report. No other fault has been simulated. Run
18's final netlist on the fixed outline passed clean and with a fault in each
macro. It is not signed off.

Both RTL bench runs also count the rising edges at the macro clock pins from
the MBIST update to the IDCODE update that ends BIST mode. Each macro model
adds up its own edges, so the count does not depend on the wrapper hierarchy
and can be taken on netlists as well. Both runs counted 20,480 edges at the eight
banks, 2,560 at the entry files' write ports and as many at their read ports,
and 640 at the header store. A copy of the RTL whose bank collars held the
macro enable at 1 in BIST mode counted 48,288 at the banks, and both runs
failed. On the synthesized netlist of the frozen RTL, built with the bench
outside the sign-off command, both runs gave the same counts and passed from
all ones and from three random starts. Run 18's sign-off netlist check ran
both BIST runs with the count on the synthesized and final netlists, and both
passed. ``scripts/bist_sim.sh`` does not count the edges.

TAP access
----------

Two instructions serve the BIST. The TAP's instruction load and data register
scan are given in the integration notes (section TAP).

.. list-table:: BIST instructions
   :header-rows: 1
   :widths: 12 18 18 52

   * - Opcode
     - Instruction
     - Data register
     - Effect
   * - 0011
     - MBIST
     - BYPASS
     - sets BIST mode and toggles the start, which starts the test or
       restarts a running one
   * - 0100
     - MBIST_STATUS
     - MBIST_STATUS, 14 bits
     - keeps BIST mode as it was

BIST mode is set at the falling ``tck`` edge in Update-IR with MBIST. It stays
set while the instruction register is updated with MBIST or MBIST_STATUS and
clears when it is updated with any other instruction, at the first falling edge
in Test-Logic-Reset and on ``trst_n``. Clearing BIST mode stops a running test
and leaves done and the fail bits as they were. MBIST also clears test mode.
While BIST mode is set, the collars give every macro to the controller, and
functional accesses to the macros are lost.

MBIST_STATUS shifts least significant bit first toward ``tdo``.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 12 40 48

   * - Bit
     - Meaning
     - Macro instance
   * - 0
     - done
     -
   * - 1 to 8
     - fail, bank 0 to 7
     - ``gen_bank[0:7].u_bank.u_macro``
   * - 9 to 12
     - fail, entry register file 0 to 3
     - ``gen_entry[0:3].u_entry_rf.u_macro``
   * - 13
     - fail, header store
     - ``u_hdr_store.u_macro``

A test passes when done is 1 and all 13 fail bits are 0. A fail bit that is
set with done at 0 is already a failure.

Resets
------

``rst_n`` clears the sequencer, done and the fail bits, and stops a running
test. The copy of the start toggle in ``clk`` is not reset, so a core reset
while the TAP still holds MBIST never starts the test again. ``trst_n``
returns the start toggle to 0 together with BIST mode, and the mode reaches
``clk`` a stage ahead of the toggle, so that change never starts a test
either.

A start that reaches the controller while the core is in reset is lost. The
copy follows the toggle while the reset holds the sequencer, and the BIST mode
synchronizer is held at 0 by the same reset, so no start is left when the
reset ends. BIST mode stays set in the TAP and the collars keep the macros,
but no operation is issued and done stays 0. The tester must therefore follow
these rules:

* The falling ``tck`` edge in Update-IR with MBIST comes at least four rising
  ``clk`` edges after ``rst_n`` rises.
* ``rst_n`` stays high from that edge until the result has been read.
* After a core reset that may have met the start, MBIST is loaded again,
  which toggles the start once more.

In an RTL simulation with ``rst_n`` still low at the update, done was still 0
after 50,000 cycles, and a second MBIST load after the reset ran the test to
done 3,850 cycles after its own update. With one ``clk`` edge between the
release of ``rst_n`` and the update the test ran, and with none it was lost.
The rule's four edges leave room for a late synchronizer stage.

A core reset is needed after the test before traffic resumes, because the
march has overwritten every word of every macro. It also clears the result, so
the result must be read first.

Test procedure
--------------

1. Hold ``scan_en`` low and run ``clk`` at up to 1.125 GHz. ``rst_n`` must
   have been released as given under Resets. In a running
   system, stop traffic first by clearing ``CTRL.enable`` and waiting until
   ``STATUS`` shows no slot allocated.
2. Bring the TAP to Run-Test/Idle with ``trst_n`` high and load MBIST (0011).
3. Load MBIST_STATUS (0100).
4. Wait at least 3,851 ``clk`` cycles and two ``tck`` periods after the MBIST
   load, or poll with status scans until done is 1.
5. Scan MBIST_STATUS out (14 bits). Record done and the fail bits. A set fail
   bit names the failing macro in the table above.
6. Load IDCODE (0001) or BYPASS (1111) to clear BIST mode.
7. Assert ``rst_n`` for at least its minimum length in the interface
   specification (section Resets at the ports) before traffic resumes.

Timing and power
----------------

The ``bist`` timing mode times the test at 888 ps with BIST mode held at 1 and
``scan_en`` at 0. It is not closed. In run 18's sign-off run it missed setup
by 71.8 ps at SS on the packer endpoints, as the func and capture modes did,
and the macro paths in it rest on the macros' typical-only views, so they are
estimates. The static drop
has been analysed at the functional workload only, not with the eight banks
accessed in every cycle as in group 1.
