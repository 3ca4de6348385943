Whole flow from a clean checkout
================================

Run 25 is ``make signoff`` on a clean clone of main into an empty build
folder, on 8 threads. It started at commit 299b8a6, which moved the scan
stitch and so every stage from global placement on. When the ECO stage had
written its stamp, the run was stopped before the patch stage did any work,
the clone was moved to commit 68dc2bb (which changes only the patch and
threshold-voltage stages, the clock report and documents), and ``make
signoff`` went on. No stage up to the ECO stage ran again, because their
content keys were unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis, floorplan
     - 4 and 3.5 min
     - 1.3 GB
     - synthesis key ``8da082ff45092600``, as run 23's
   * - global placement, scan stitch
     - 11 min
     - 2.5 GB
     - 32 chains of 636 to 637 flops, 1 lockup latch, chain 1 begins on
       ``clk`` flops
   * - detailed placement
     - 7 min
     - 1.9 GB
     -
   * - clock tree
     - 18 min
     - 3.1 GB
     - 13,268 hold buffers; ``clk`` registers 364.2 to 461.0 ps on the
       tree's estimate
   * - global route
     - 14 min
     - 4.5 GB
     - no overflow
   * - detailed route
     - 67 min
     - 24.2 GB
     - 0 violations
   * - ECO stage
     - 94 min
     - 27.4 GB
     - 153 slew buffers and 174 hold buffers, full reroute to 0 violations

The ECO stage's view (flow constraints, which time ``rst_n`` through the
test-mode bypass)::

   [INFO FLW-0961] routed: setup -133.9 ps at SS, 129.8 ps at FF, hold -11.4 ps at SS, -12.0 ps at FF.
   [INFO FLW-0961] repaired: setup -20.8 ps at SS, 171.3 ps at FF, hold 15.4 ps at SS, 10.0 ps at FF.

The patch stage then read the ECO route's extraction, removed 169 dummy
loads, upsized 138 leaf clock drivers, and gave 88 nets near the slew limit
a stronger driver (41 buffers one size up, 47 gates buffered) before its own
repairs::

   [INFO FLW-1021] 89 nets over 256.0 ps at SS: 41 buffers one size up, 47 gates buffered at their outputs.
   [INFO FLW-0971] repaired: setup -82.4 ps at SS, 169.6 ps at FF, hold 13.2 ps at SS, 10.0 ps at FF.
   [INFO FLW-0972] repaired: 838 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations.

In run 23's patch session the same line read 1 hold endpoint failing, the
``scan_in[1]`` shift hold path, which the stitch change has removed from the
flow's view.

The threshold-voltage stage (8 threads) then read the patch route's
extraction. In its own view, on the flow constraints, it closed setup from
registers and data inputs and left no pin over the slew limit::

   [INFO FLW-1003] Worst setup from registers and data inputs: -18.2 ps at SS.
   [INFO FLW-1005] 2 clock drivers one flavor faster for slew; 0 clock nets still over 70 ps at SS.
   [INFO FLW-1009] Slew round 1: 1 drivers of nets over 304 ps, 1 one flavor faster; 0 pins over 320 ps.
   [INFO FLW-1006] 2503 port registers; worst offset from the clk mean -44.8 ps at SS.
   [INFO FLW-1008] 2 leaf drivers one flavor toward the clk mean; worst port offset -38.6 ps at SS.
   [INFO FLW-1004] Hold round 1: 7 cells one flavor slower, hold -2.0 ps at FF.
   [INFO FLW-1000] Pass 1 round 8: 1 cells one flavor faster, setup 10.0 ps at SS.
   [INFO FLW-1002] 188 cells faster, 7 slower; SLVT 7.8% of standard cells.
   [INFO FLW-0972] swapped: 820 setup and 1 hold endpoints failing, 0 slew and 0 capacitance violations.

The 820 setup endpoints of the last line are the flow constraints' reset
paths through the test-mode bypass, which the stage leaves out. One hold
endpoint at FF (-2.0 ps) stays in this view, and which it is was not read.

Final stage and sign-off
------------------------

The session's stop came during the final stage. The next session found every
stamp in the build folder, moved the clone to commit 31dad2f (which changes
only documents), and ran ``make signoff`` again: only the final stage ran (9
minutes), then the sign-off command (86 minutes, beside a detailed route
on 4 threads that was stopped for most of it) and the project's own checks.

The sign-off command gave SIGNOFF FAIL, with 24 checks passed. ``slack`` was
open on one endpoint, and ``clocks`` and ``electrical`` failed only because
their pending rows no longer had anything under them::

   FAIL  electrical   25 of 26 items passed, 1686 s
           fail pending/*: nothing fails under the pending row mgc:electrical: remove the row
   OPEN  slack        80 of 84 items passed, 1700 s
           fail hold/func/FF: -0.00196 ns (at least 0), u_req_ingress.batch_desc[760]$_DFF_P_/QN to u_req_ingress.batch_desc[845]$_DFF_P_/SI; 1 of 43567 endpoints miss, by 0.00196 ns in all
   FAIL  clocks       44 of 45 items passed, 4619 s
           fail pending/*: nothing fails under the pending row mgc:clocks: remove the row
   SIGNOFF FAIL mgc (not signed off): 24 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The same hold path failed in shift, capture and bist at FF, because the
timer times a scan input in every mode. Scan shift through every chain, BIST
on all thirteen macros, the four-state check, the macro power check, the
floorplan check and the keep-out check passed on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 23
     - Run 25
   * - setup, worst mode, SS
     - +8.1 ps
     - +10.0 ps
   * - hold at FF, func, capture and bist
     - +1.9 ps
     - -2.0 ps (one scan input)
   * - hold at FF, shift
     - -10.8 ps (``scan_in[1]``)
     - -2.0 ps (the same scan input)
   * - hold at TT, worst mode
     - -5.8 ps
     - +7.9 ps
   * - clock-pin slew at TT
     - 62.9 ps on 10 pins
     - 57.2 ps, none over 60
   * - worst port register offset from the ``clk`` mean
     - 45.5 ps at SS
     - 38.6 ps at SS (``u_splitter.lkp_valid[0]``)
   * - pins over the 320 ps slew limit
     - 16 at SS, 6 at FF
     - none (worst 307.1 ps at FF)
   * - static drop, VDD and VSS
     - 1.79% and 1.60%
     - 1.59% and 1.64% (estimates)
   * - power on the workload
     - 77.7 mW
     - 77.6 mW (estimate)
   * - standard cell area
     - 18,070.2 um2
     - 18,079.9 um2
   * - utilization of the final layout
     - 52.73%
     - 52.74%

The failing endpoint, read from the sign-off's hold report at FF::

   u_req_ingress.gen_desc[7].u_gate.u_icg_copy4/GCLK (ICGx6p67DC_ASAP7_75t_L)    0.2060
   u_req_ingress.batch_desc[760]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)                0.2467
   u_req_ingress.batch_desc[845]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)                0.2468
   u_req_ingress.gen_desc[6].u_gate.u_icg_copy4/GCLK (ICGx6p67DC_ASAP7_75t_R)    0.2470
   u_req_ingress.batch_desc[845]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)               0.2615
   slack (VIOLATED)                                                             -0.0020

The scan input is fed straight from the previous flop's QN, and the
threshold-voltage stage's hold round had already moved that flop to RVT, the
slowest flavor that the flow uses, so the stage had nothing left to slow. The
capture register sits behind an RVT gate copy with 14.5 ps of wire to its
clock pin. This is the -2.0 ps endpoint of the stage's own view above.

Swaps tried on the final database with the sign-off's FF and SS extraction,
in func mode:

.. list-table::
   :header-rows: 1

   * - Swap
     - Worst hold at FF
     - Worst setup at SS
   * - none
     - -1.96 ps
     - +10.03 ps
   * - capture flop ``batch_desc[845]`` to RVT
     - -3.58 ps (its SI hold time grows)
     - +10.03 ps
   * - capture gate copy ``gen_desc[6]`` copy 4 to LVT
     - +0.56 ps
     - +10.03 ps
   * - launch gate copy ``gen_desc[7]`` copy 4 to RVT
     - -0.40 ps
     - +10.03 ps

The threshold-voltage stage now tries the capture-side move for every hold
endpoint that its rounds leave (commit b5ee70c), and keeps it only if the
hold endpoint count falls and setup and the port offsets get no worse. Run 26
is that stage and the sign-off on this build.

Clock report
------------

``scripts/clock_report.tcl`` in func mode on the sign-off's extraction
(registers only; the 13 SRAM clock pins are reported apart)::

   mode func corner slow
   clock  registers     min_ps     max_ps    mean_ps    skew_ps
   clk       20306      341.2      416.8      392.5       75.6
   macros       13      307.5      371.7      345.4       64.2
   mode func corner fast
   clk       20306      214.6      259.5      241.7       44.9

Against run 23 (338.6 to 433.5 ps, mean 391.6, skew 94.9 at SS) the latest
registers came 16.7 ps earlier, and the mean is unchanged. Both stay above
the project's targets of about 350 ps and 50 ps at SS.

A one-off timer session on the same database and SS extraction (func mode,
each register's clock pin at the mean of its early and late arrival, as the
report takes it; the session is not a committed script) placed the 1st and
99th percentiles of the 20,306 ``clk`` registers at 370.6 and 411.7 ps. The
earliest are ungated registers on lightly loaded leaf buffers
(``u_req_ingress.rotate_slot[1:0]`` at 341.2 ps behind a ``BUFx3`` with two
sinks, then tracker write-data registers at 350 to 360 ps), and the latest
are the write queue entries of banks 3 and 6 behind RVT gate copies
(``ICGx5`` and ``ICGx6p67DC``) at 415 to 417 ps. In the sign-off's hold
report at FF the tap output (``clk_tap_1_3``) arrives at 134.2 ps of the
241.7 ps ``clk`` mean, so the trunk holds more than half of the insertion.

Layout
------

.. image:: 25_final.png

The final layout, without fill cells. No macro or pin moved from run 23, and
the standard cells fill 52.74% of the core less the keep-out.
