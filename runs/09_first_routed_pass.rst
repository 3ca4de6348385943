First routed pass and sign-off run
==================================

Run 9 took run 8's placement and clock tree (commit 75150fa, the RTL of
commit cb194d4, which is the frozen RTL) through global routing, detailed
routing, fill and GDS with the backend settings of commit 8851cee, on 8
threads. Repair at global route was skipped (commit 8851cee), so the netlist
after routing is the netlist after the tree and its repair. The checkout of
commit e48b0ad then ran the whole sign-off command and the project's own checks
on the final database.

.. image:: 09_final.png
   :width: 250
   :alt: routed layout without fill cells: eight banks in four lane pairs, the
         entry files and header store at the west, the keep-out at the
         northeast corner

Routing
-------

Global routing with the adjustments of ``flow/fastroute.tcl`` (M2 0.50, M3
0.40, M4 to M7 0.25) ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              713919        291555           40.84%             0 /  0 /  0
   M3             1152510        573414           49.75%             0 /  0 /  0
   M5             1291424        542816           42.03%             0 /  0 /  0
   Total          6343722       2216319           34.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1515456 um

The stage took 748 s, 398 s of it in pin access. Detailed routing converged
to no violation in 2 hours 9 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
   * - Violations
     - 43,740
     - 7,014
     - 5,861
     - 247
     - 11
     - 1, 1, 0
   * - Minutes
     - 35.7
     - 45.9
     - 28.8
     - 15.6
     - 2.2
     - 0.9

After iteration 0, 14,541 of the violations were end-of-line keep-outs on M2,
against 46,577 violations in all after run 6's first iteration with the
platform's adjustments. The router found no antenna violation. Its memory
peaked at 47.7 GB of the machine's 48.3 GB during iteration 1, and a 16 GB
swap file was enabled while it ran, of which about 0.4 GB was used. Routing
used 1,268,412 um of wire and 1,399,368 vias. The final stage (fill, report,
GDS) took 379 s.

The final layout holds 131,334 standard cells (18,266.6 um2), 9,350 taps
(272.6 um2) and the 13 macros (13,915.5 um2), 32,454.8 um2 in all, or 58.39%
of the core less the keep-out. Synthesis gave 105,046 cells, so the tree, its
repair and 8,867 hold buffers added 25%.

Sign-off
--------

The first whole run (``signoff run signoff/mgc.toml``, checkout of commit
e48b0ad) took 48 minutes and ended in SIGNOFF FAIL. Ten checks failed only on
their pending rows, which had been written before any routed database existed
and no longer matched a failure. Its power check charged each macro its whole
figure on top of its Liberty power (94.7 mW), and the drop was 3.541% on VDD.
With ``power.macro_mw`` taken from that run's Liberty figures (commit
deae64d) and the pending list rewritten, a second whole run with ``--record``
ended in SIGNOFF OPEN and wrote ``runs/signoff.csv``. Every check that
failed there has its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figures
   * - lock, design, size, structure, placement, grid, macros, crossings
     - pass
     - 96,202 logic cells; no unlisted latch, loop or crossing
   * - bench, coverage, mutants
     - pass
     - 17 of 17; 99.707% lines, 99.469% branches; 30 of 30, 19 of 20
   * - gatesim
     - pass
     - all twelve runs on the synthesized and final netlists, from three
       random starts and all ones
   * - equiv
     - pass
     - 1007 outputs, 20,388 registers, 1961 macro inputs
   * - rtl
     - open
     - 7 outputs, 10,373 registers and 575 macro inputs not proved; 917 RTL
       registers have no named partner in the netlist
   * - routing, drc, lvs, parasitics, corners
     - pass
     - 0 violations, 0 opens of 132,464 nets, 0 shorts; DRC deck on 124 of
       620 windows with 65,984 markers of stock-block rules not judged
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - power
     - pass
     - 75.91 mW on the workload at TT
   * - ir
     - open
     - VDD 3.197%, VSS 2.627% against 2.4%, at (132.2, 242.7) um
   * - slack
     - open
     - see Timing below
   * - clocks
     - open
     - port registers up to 84.9 ps from the mean at SS (436 of 2,174 over
       44.4 ps); clock-pin slew 161 ps at TT on 114 pins against 60 ps
   * - electrical
     - open
     - 206 pins over 320 ps slew at SS (worst 569 ps), 5 over 23 fF, 37 ports
       without a buffer
   * - sdc, constrained, exceptions
     - pass
     - 21 exceptions over 9,244 endpoints
   * - frozen, rebuilt, levels, faults, record
     - not applicable
     - as the command reported for this configuration

Netlist simulations
-------------------

The project's three netlist simulations ran on the netlist of the final
database (``DATABASE=.../6_final.odb``), fill and taps aside::

   scripts/scan_shift_sim.sh
   [INFO SCAN] 32 chains of 633 to 634 flops, 1 lockup latches, written to build/netsim/scan/mgc_chains.txt
   SCAN SHIFT PASS: 32 chains, 64 bits each after up to 634 flops, 698 shift cycles

   scripts/bist_sim.sh
   BIST PASS: done seen 4730 clk cycles after the start, fail bits 0000000000000
   BIST PASS: done seen 4730 clk cycles after the start, fail bits 1111111111111

   scripts/four_state_sim.sh
   control outputs unknown before the first clk edge: 14 of 47
   FOUR-STATE PASS: 47 control outputs known from 100.0 to 400.0 ns, 896 data output bits unknown

The second BIST line is the run with a fault injected into every macro model.

Own checks
----------

``scripts/check_floorplan.tcl`` on the final database passed every item: 53.06%
at the floorplan, outline 191.430 x 306.180 um (1.5994), nothing in the
keep-out, 2,354 pins on their edges and layers, 13 macros in R0 or MY, 20,275
scan flops with every clk and pclk flop scanned, signal routing on M2 to M7, M8
and M9 for supplies only, and SLVT at 8,351 of 131,334 cells (6.4%).

``scripts/check_keepout.py`` stopped on its first routed database, because
this OpenROAD has no ``dbWireShapeItr`` in Python. It now walks each wire with
``dbWirePathItr`` and takes a via's bottom layer. It passed on the final
database (132,381 routed nets read, no cell and no wire or via below M5 in the
keep-out) and failed on a copy with one M3 wire added 10 um inside the
keep-out (``tests/cases/keepout_probe.py``)::

   FAIL  net keepout_probe on M3
   check_keepout: 1 failed

``scripts/clock_report.tcl`` read the sign-off run's extracted parasitics (func
mode). It now reports each interface's worst offset from its clock's mean
arrival over all registers, clock gates aside, which is what sign-off holds to
5% of the period (44.4 ps)::

   mode func corner slow
   clock  registers     min_ps     max_ps    mean_ps    skew_ps
   clk       20214      433.0      624.8      516.7      191.8
   interface  registers     min_ps     max_ps    mean_ps  spread_ps  offset_ps
   request         513      491.9      509.3      504.5       17.3      -24.8
   egress          578      480.3      594.1      499.3      113.8       77.4
   lookup          385      442.6      545.2      503.6      102.6      -74.1
   response        640      467.1      566.1      523.5       99.0      -49.6

   mode func corner fast
   clk       20214      221.4      402.7      303.2      181.3
   egress          578      270.6      376.6      294.8      106.1       73.5
   lookup          385      258.5      324.7      297.9       66.2      -44.7

Views
-----

The commands of ``make views`` ran on the final database (by hand, since the
stage keys of this checkout name no final stage) and wrote the GDS, an
abstract LEF, the netlist, Liberty and SPEF at the slow and fast corners (one
openroad session each, 258 s and 182 s), the mode SDC files and the
chain description. No other tool has read these views yet.

.. image:: 09_routing.png
   :width: 250
   :alt: routing of run 9 as the flow's final report draws it

Timing
------

Sign-off's slack check, on parasitics extracted from the routed layout, gave
(ps, failing endpoints in parentheses; a blank cell passed):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -330.4 (4,562)
     - -50.5 (1)
     - -120.0 (1,877)
     - -123.8 (3,149)
     - -124.2 (4,479)
   * - shift
     - -199.9 (1,225)
     -
     - -384.0 (1,914)
     - -290.2 (3,186)
     - -240.2 (4,515)
   * - capture
     - -330.4 (5,603)
     - -50.5 (1)
     - -120.0 (1,877)
     - -123.8 (3,149)
     - -124.2 (4,479)
   * - bist
     - -330.4 (4,519)
     - -50.5 (1)
     - -120.0 (1,877)
     - -123.8 (3,148)
     - -124.2 (4,470)

The worst func paths at SS, grouped by the units at their ends (an own
report on the same parasitics), fall into three kinds::

   max: 4563 violating endpoints
     icg u_tracker -> gen_bank[1]          3   -330.4
     icg u_tracker -> u_tracker            8   -302.0
     icg egr_tready -> u_release           8   -226.5
     reg u_release -> u_release         2403   -250.0
     reg u_tracker -> gen_bank[1]        410   -210.4
     reg u_tracker -> u_release          471   -166.1
   min: 1794 violating endpoints
     1056 of them at scan inputs (SI), worst -120.0
      738 at functional inputs, worst -23.4

Causes and next steps
---------------------

Most of the setup loss is clock skew. The tree builder takes every clock gate
as a sink with the insertion delay of the tree below it, and delays the
ungated registers to match by a chain of seven BUFx12 (``delaybuf_78`` to
``delaybuf_84``, about 175 ps) above ``clkbuf_regs_0_clk``. After routing the
ungated registers arrive about 200 ps after the gated ones, so a path from an
ungated register into a gated one loses that much. The worst release path
runs from ``u_release.u_packer.pack_shift_inverse[0]`` (clocked at 687 ps) to
``u_release.u_packer.gen_output[0].stored[43]`` (486 ps), and lost 216 ps at
global route. The clock-gate enables lose the insertion delay below each gate
(about 330 ps from the gate's clock pin to its registers) on top of a 89 ps
gate setup time, so an enable computed from a launching register behind
another gate arrives late (``u_tracker.beat_bank[3]`` to a write-queue entry
gate).

The hold misses are scan shift paths across the same skew, and functional
inputs of the response channels by up to 23 ps. The repair after the tree
inserted 8,867 hold buffers and ended with ``RSZ-0064`` (unable to repair all
hold checks within margin), and repair at global route was skipped.

The next pass, in order:

#. Shorten or remove the delay chain above the ungated register tree after the
   tree is built, by the measured mean arrivals of gated and ungated
   registers, and bring the port registers within 44 ps of the mean
   (``insert_buffer -load_pins`` on early leaves, and moving late leaves).
#. Register the clock-gate enables that come from deep logic, or clone the
   gates so that each drives one leaf and sits late in the tree.
#. Bound ``rst_n`` in the test modes by the shift clock and the tester's
   budget, since in test mode it replaces every synchronized reset and fans
   out to all registers (the shift setup misses, 1.09 ns against the 888 ps
   bound of the functional mode). The shift hold misses on the APB handshake
   (``u_apb_regs.held_wdata`` to ``wdata_c``, -384 ps) come from ``clk`` and
   ``pclk`` being timed as one clock in shift, with 410 ps between their trees.
#. Keep register names in synthesis, so that the ``rtl`` check can pair them.
#. Size the outline from the final area at 53% (below), which also leaves the
   router more room.
#. Repair slew, capacitance and the remaining hold by a scripted ECO on the
   routed database.
