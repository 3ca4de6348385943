Release 1.1 from a clean checkout
=================================

Run 25 built the current layout in two sessions, with the clone moved to
later commits along the way, and run 26 ran only the threshold-voltage stage
again on that build. Release 1.1 had therefore never been built from its own
commit in one go. Run 28 is ``make signoff`` of commit 6c46215 on a clean
checkout into an empty build folder, in one session without a stop, on 8 flow
threads and with the locked limits beside the checkout, as a new user would
run it.

These lines are from its output::

   [INFO RSZ-0032] Inserted 13268 hold buffers.
   [INFO FLW-1028] 1 hold endpoints at the end of the rounds, 1 capture clock drivers one flavor faster; hold 0.6 ps at FF.
   SCAN SHIFT PASS: 32 chains of 636 to 637 flops, 20379 flops in place after the load and the unload, 715 capture points
   BIST PASS: fault in macro 13, done seen 5181 clk cycles after the start, fail bits 1000000000000
   FOUR-STATE PASS: cases trst_held and trst_pulse known, no_core_reset and no_tap_reset fail as they must
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 1258 s
   PASS  clocks       44 of 44 items passed, 3604 s
   SIGNOFF PASS mgc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_macro_power: PASS
   check_floorplan: all passed
   check_keepout: no cell, and no wire below M5, in the keep-out

The clock tree inserted the same 13,268 hold buffers as run 25, and the
threshold-voltage stage ended on the same line as run 26, with one capture
clock driver one flavor faster. The sign-off command passed all 28 applicable
checks. The lock check, which read N/A in run 26's second sign-off, passed
on both items here. The
``--record`` option left ``runs/signoff.csv`` unchanged, so every figure that
the command records came out equal to run 26's, and the clock report matched
run 26 as well.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
     - Time (s)
   * - synthesis
     - ``synth``
     - 230
   * - floorplan
     - ``floorplan``
     - 196
   * - global placement
     - ``global_place``
     - 626
   * - scan stitch
     - ``scan_stitch``
     - 9
   * - detailed placement
     - ``detail_place``
     - 533
   * - clock tree
     - ``cts``
     - 1,447
   * - global route
     - ``global_route``
     - 1,061
   * - detailed route
     - ``detail_route``
     - 3,520
   * - ECO stage
     - ``eco_extract``, ``eco``
     - 61, 3,839
   * - patch stage
     - ``eco_patch_extract``, ``eco_clock``, ``eco_patch``
     - 64, 213, 3,487
   * - threshold-voltage stage
     - ``eco_vt_extract``, ``eco_vt``
     - 58, 610
   * - final stage
     - ``final``
     - 464

The flow took 274 minutes, and the sign-off command and the project's own
checks took the rest of the 5 h 55 min that the whole ``make signoff`` ran.
The peak resident size was 28.8 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 28
   * - build
     - run 25's build, resumed once across sessions, with the
       threshold-voltage stage run again
     - one session from an empty build folder, 274 min of flow
   * - verdict
     - SIGNOFF PASS, 27 checks passed, lock N/A (second sign-off)
     - SIGNOFF PASS, 28 checks passed, lock passed
   * - setup, worst mode, SS
     - +10.0 ps
     - +10.0 ps
   * - hold at FF, every mode
     - +0.56 ps
     - +0.56 ps
   * - ``clk`` registers at SS
     - 341.2 to 416.8 ps, mean 392.5 ps, skew 75.6 ps
     - 341.2 to 416.8 ps, mean 392.5 ps, skew 75.6 ps
   * - standard cell area
     - 18,079.9 um2
     - 18,079.9 um2
   * - power on the workload (estimate)
     - 77.6 mW
     - 77.61 mW
   * - scan chains
     - 32 of 636 to 637 flops, 715 capture points
     - 32 of 636 to 637 flops, 715 capture points
   * - BIST done after the start
     - 5,181 cycles
     - 5,181 cycles

Release 1.1 thus rebuilds and signs off from its commit alone, in one
uninterrupted ``make signoff``, and gives the figures of run 26.

Open items
----------

Nothing failed, and the open items are those of run 26. The ``clk``
insertion and skew targets of the project (about 350 ps and 50 ps at SS) are
still missed at a mean of 392.5 ps and a skew of 75.6 ps, and they stay in the
pending list. Hold at FF is met with only 0.56 ps to spare. Run 26's proof of
the final netlist against the RTL left 6 of 64,724 compare points on random
simulation, and the cell count stays above the estimate of about 50,000,
within the locked ceiling. Every figure through the macros, power and drop included, is an
estimate, because the macros have typical views only.

``make signoff`` neither writes the hand-off views nor makes the release
check (``record`` reads N/A), so neither is covered by this run.
