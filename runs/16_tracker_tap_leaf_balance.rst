Tracker completion, TAP edges and leaf balance
==============================================

Run 16 took three reviewed changes from synthesis to global route on six
threads (``make flow-global-route FLOW_THREADS=6``): the tracker's completion
split over pair flops a cycle ahead (commits ad343eb, a1f5cd1), the TAP's
instruction and mode bits on the falling edge of ``tck`` (commit 9f63d3d), and
the leaf balance below the clock taps (commits ab9017a, 057fccf). Its first
build also held a splitter change that took ``lkpN_ready`` off the lookup
gates' enables and put it on a data multiplexer (commit 124e8b9). That build
was stopped at global route and rebuilt without it (commit 48b712b). The
findings of the reviews and their fixes are rows L1 to L6, T1 to T3 and P1 to
P4 of the design review.

Placement
---------

The placed timing (``make flow-timing``: func at SS, ideal clocks, placement
parasitics, scan flops, OCV and uncertainty in) of the three builds::

   run 15   wns_ps -100.7   tns_ps -3318.0    u_tracker 72, u_release 4 endpoints
   run 16a  wns_ps -171.8   tns_ps -15808.9   u_splitter 217, u_release 45 endpoints
   run 16   wns_ps -24.8    tns_ps -175.9     u_release 16, u_splitter 2 endpoints

With the pair flops no tracker endpoint fails. The splitter change of the
first build put ``lkp1_ready`` through an OR2 and a buffer tree of 263 ps
across the channel's 60 um of data flops, as the review had predicted (P1), so
it was reverted. The worst paths of run 16 are packer lane-to-queue paths
(-24.8 ps) and two ``lkp1_ready`` paths to the splitter's key counters
(-15.1 ps). Placed WNS meets the -44 ps target for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - placed WNS, func at SS
     - -100.7 ps (76 endpoints)
     - -24.8 ps (18 endpoints)
   * - synthesis cells (area)
     - 104,673 (27,684.6 um2)
     - 104,919 (27,735.8 um2)
   * - bench figures (response, egress, latency)
     - 3.482, 0.910, 11
     - 3.482, 0.910, 11
   * - mutants, control logic
     - 18 of 20 (survivors 93 and 108)
     - 19 of 20 (survivor 93)

Clock tree
----------

The leaf balance after the tap balance, on placement estimates at SS::

   [INFO FLW-0986] Leaf balance after the tree: target 445.9 ps, 1087 delay buffers, 5 drivers resized.
   [INFO FLW-0987] Leaf balance after the tree, clk registers before: 364.2, 392.2, 433.0, 455.5 and 467.2 ps at 0, 1, 50, 99 and 100%.
   [INFO FLW-0987] Leaf balance after the tree, clk registers after: 364.1, 434.1, 444.3, 456.6 and 459.7 ps at 0, 1, 50, 99 and 100%.
   [INFO FLW-0985] Clock balance after the leaf balance: 0 delay buffers, taps at 448.9 ps, the earliest 17.6 ps early.

The earliest sinks are the SRAM clocks, one tree level ahead on purpose. The
register clocks lie within 25.6 ps between the 1st percentile and the latest,
where they spread over 75 ps before. ``scripts/clock_report.tcl`` (func,
placement estimates) counts the SRAM clocks with the registers, so its skew
is set by them:

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree
     - Run 15
     - Run 16
   * - ``clk`` insertion, SS (min, mean, max)
     - 343.1, 396.0, 438.1 ps
     - 339.5, 412.7, 428.3 ps
   * - ``clk`` insertion, FF
     - 214.3, 245.3, 280.3 ps
     - 212.5, 254.4, 266.0 ps
   * - worst interface offset from the mean, SS and FF
     - -36.2 (scan), -35.5 (lookup); -21.3 ps
     - 13.1 (lookup); 9.8 ps
   * - ``pclk`` mean against ``clk`` mean, SS
     - -22.5 ps
     - -9.1 ps
   * - hold buffers after the tree
     - 14,213
     - 12,997
   * - flow constraints after the tree's repair, setup and hold
     - -79.3 ps (TNS -38,902 ps), -17.1 ps
     - -139.3 ps (TNS -71,608 ps), +8.2 ps
   * - func at SS after the tree (placement estimates), worst
     - -68.5 ps (response head gate enable)
     - -76.1 ps (packer lane to queue)
   * - global route
     - 0 overflow, 1,488,684 um
     - 0 overflow, 1,490,057 um

Setup on the flow constraints, which leave the test controls free, is worse,
and the worst func path moved to the packer, whose lane-to-queue path was
already the worst after the tracker at placement. The flow-constraint worst
was not traced in this run. Hold improved by 25 ps with 1,216 fewer hold
buffers, and every port interface sits within 13.1 ps of its clock's mean.

Not run: detailed route, the ECO stage, extraction and the sign-off command on
this build, which are the next run.
