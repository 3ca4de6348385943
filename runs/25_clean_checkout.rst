Whole flow from a clean checkout (in progress)
==============================================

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

At the stop
-----------

The patch stage's full detailed route converged in eight iterations (0
violations) after 67 minutes with a peak of 28.1 GB, against 47 minutes in
run 20, and the stage took 91 minutes in all. The session's stop came during
the final stage. That stage, the sign-off command and the project's own
checks have not completed, so run 25 has no figure from sign-off on its
extracted wires yet. Every finished stage is stamped by content in the run's
build folder, so ``make signoff`` on the same commit goes on from the final
stage.
