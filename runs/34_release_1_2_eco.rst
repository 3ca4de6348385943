Release 1.2 ECO on release 1.1's final database
================================================

Run 34 is the release 1.2 ECO (``SLOT_PEAK`` and the request-stream mend) on
the final database of run 33, in the same build folder, by ``make eco-flow``
on 8 threads (stage key ``b3e9b8427d4d05f4``, scripts of commit f10ce15),
followed by ``make eco-signoff`` and ``make eco-views``. The ECO's sign-off
passed every check but ``electrical``, which failed on the slew at two new
gates, so release 1.2 is not signed off.

Edits
-----

The stage found the same registers and made the same edits as the trial of
run 31 on the release's intermediate databases::

   [INFO ECO] 9 registers change their data input, 6 are new
   [INFO ECO] 2 release next states reused
   [INFO ECO] 22 gates found in the release with the same function and inputs
   [INFO ECO] 163 gates copied from the resynthesized netlist
   [INFO ECO] chains hold 636 to 640 flops
   [INFO ECO] 47 gates of the old cones removed
   [INFO FLW-1102] 3523 filler and decap cells cleared around the new cells.
   [INFO FLW-1110] Setup repair of the new logic: 0 buffers added, 9 cells on the worst paths made SLVT, 0 more fillers cleared.
   [INFO FLW-1104] Round 1: HB4xp67_ASAP7_75t_L in front of 4 endpoints, 237 more fillers cleared.
   [INFO FLW-1105] 316 nets with changed pins, 143 of them lose their wires.

The 47 removed gates are those that ``signoff/mgc_eco.toml`` lists under the
frozen exceptions. The endpoint list of the hold round holds the scan inputs
of the new flops twice, once as new flops and once as scan successors, so
``slot_peak[3]/SI`` got two delay cells in series (hold 87.5 ps on
estimates). That costs one cell and no timing, and the list is not yet made
unique.

Placement estimates put the ``req_tready`` data pin at -206.9 ps. That figure
is the flow constraints' ``rst_n`` maximum delay through the test-mode reset
select, which no sign-off mode times. The clk path to the same pin, read
from the ECO's final database with sign-off's SS parasitics and the flow
constraints, was +30.6 ps::

   Startpoint: u_tracker.alloc_slot[2]$_SDFFE_PN0P_
   Endpoint: u_req_ingress.req_tready$_DFF_P_
       1156.3   data arrival time
         30.6   slack (MET)

Route
-----

The first detailed route stopped on a pin without an access point at an
untouched flop, as in run 29, and the stage cleared the nets around it and
routed again::

   [ERROR DRT-1231] Pin gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1108] Attempt 1 stopped at a pin of gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_; 66 nets around it lose their wires.
   [INFO DRT-0199]   Number of violations = 716.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:09:34, elapsed time = 00:18:20, memory = 27381.98 (MB), peak = 28908.93 (MB)
   [INFO FLW-1109] Extracted: setup -113.9 ps at SS, hold 0.6 ps at FF, 0 endpoints miss hold.

The extracted setup figure is again the ``rst_n`` maximum delay of the flow
constraints. No endpoint missed hold, so the second round wrote its database
without a route.

.. list-table:: Stage time, 8 threads, beside the release's power, drop and views runs
   :header-rows: 1

   * - Step
     - Time (min)
   * - changed registers, netlist edits
     - 0.2
   * - edits, placement, repair, first route attempt (stopped), pin access again, route
     - 50.5
   * - extraction, second round
     - 3.8
   * - fill, reports, GDS
     - 9.1
   * - the whole stage
     - 63.9

The stage took 63.9 minutes against the ECO's own figure of 60 minutes on 8
threads. The first route attempt and its pin access cost 12 minutes.

Sign-off
--------

``make eco-signoff`` on 4 threads beside the views (``signoff run
signoff/mgc_eco.toml --record``, then the project's own checks)::

   PASS  frozen       556.5 s: cells_added 173, cells_removed 47, cells_resized 9, cells_moved 0, nets_rerouted 429
   pass  setup/func/SS | 0.009624 ns (at least 0), u_release.u_packer.gen_lane[2].stored[95]$_DFF_P_/QN to u_release.u_packer.gen_output[0].stored[15]$_DFF_P_/D
   pass  hold/func/FF | 0.000561 ns (at least 0), u_tracker.rf_wr_data[18]$_SDFF_PP0_/QN to u_req_ingress.batch_desc[948]$_DFF_P_/SI
   pass  drop/VDD | 1.9597 % (at most 2.4), 13.7 mV at clkbuf_4_10__f_clk_tap_3_2_clock (176.094, 224.37)
   pass  drop/VSS | 1.9959 % (at most 2.4), 14 mV at clkbuf_0_clk_tap_3_2_clock (176.094, 199.26)
   fail  slew/func/SS | 2 pins over; worst eco_cell_51/A 0.5511 ns (at most 0.32), eco_cell_55/B 0.5076 ns (at most 0.32)
   FAIL  electrical   13 of 25 items passed, 1403 s
   SIGNOFF FAIL mgc-eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 32 chains of 636 to 640 flops, 20385 flops in place after the load and the unload, 715 capture points
   BIST PASS: fault in macro 13, done seen 5181 clk cycles after the start, fail bits 1000000000000
   FOUR-STATE PASS: cases trst_held and trst_pulse known, no_core_reset and no_tap_reset fail as they must
   check_macro_power: PASS
   check_floorplan: all passed
   check_keepout: no cell, and no wire below M5, in the keep-out

The two slew pins fail in every mode at every corner (551.1 and 507.6 ps at
SS, 529.8 and 484.9 ps at FF). Both gates read the start net ``net29725``,
whose driver ``rebuffer29729`` (``BUFx6f_ASAP7_75t_SL``) sits at (57.5,
42.9) um beside the register block. ``eco_cell_51``, which drives the data pin
of ``req_tready``, sits 263 um away at the west edge, and ``eco_cell_55`` 218
um away. The stage makes start nets dont_touch while it repairs slew and load,
so only new nets were buffered, and the two long branches of that start net
were never repaired. Every other check passed, the bench's 12 runs included
(3.558 response and 0.913 egress beats a cycle, latency 10 cycles), with
99.72% of lines, 99.66% of branches and 30 of 30 and 19 of 20 mutants.
``--record`` wrote the ECO's figures to ``runs/signoff.csv`` under
``mgc-eco``.

The fix follows in the ECO stage. New loads on a start net more than 50 um
from its driver now go behind a buffer placed at the driver
(``BUFx4f_ASAP7_75t_R``, ``FLW-1111``), and the new net beyond that buffer
is repaired with the other new nets. That changes the stage key, so the ECO
runs again, and its result is recorded in a run of its own.

Its first trial found three such loads on two start nets, and the repair
then left no pin over the slew limit on placement estimates::

   [INFO FLW-1111] 3 new loads on 2 start nets far from their drivers take a buffer at the driver.
   [INFO FLW-1112] 0 pins over their slew limit on placement estimates after the repair.
   [INFO DPL-0035]  wire46363
   [INFO DPL-0035]  wire46364
   [ERROR DPL-0036] Detailed placement failed.

The two repeaters that the repair put on the new 220 um net lay on the
straight line across the register files and bank 0, where there is no row.
The stage now moves such a cell to the nearest spot beside a macro edge that
is clear of every macro. Moved to the west side of the register files, they
still failed, because the filler cells had been taken out only within 4 um
and no gap between the locked cells there was as wide as a ``BUFx12f``. With
the fillers taken out within 15 um of a repair buffer (10,038 filler and
decap cells, all put back by the fill step), the same placement passed with
a largest move of 1.2 um.

The stage then ran on with these changes (stage key ``e624c46dcfced85e``
of the scripts in commit a786f34) through its detailed route, beside ci::

   [INFO FLW-1110] Setup repair of the new logic: 4 buffers added (2 moved off macros), 9 cells on the worst paths made SLVT, 10038 more fillers cleared.
   [INFO FLW-1103] placed: u_apb_regs.slot_peak[5]$_SDFFE_PN0P_/D setup 59.6 ps, hold 66.1 ps
   [INFO FLW-1105] 320 nets with changed pins, 143 of them lose their wires.
   [WARNING FLW-1108] Attempt 1 stopped at a pin of gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_; 66 nets around it lose their wires.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1109] Extracted: setup -104.8 ps at SS, hold 0.6 ps at FF, 0 endpoints miss hold.

The setup figure is again the flow constraints' ``rst_n`` maximum delay. On
that routed database and the stage's own extraction, OpenSTA at SS with
the flow constraints (a check of the project's, not the sign-off) found no
pin over its slew limit, with 64.5 ps at ``eco_cell_51/A`` and 52.2 ps at
``eco_cell_55/B``. The ``slot_peak`` data inputs gained about 27 ps of setup
on estimates (+59.6 ps or more against +32.1 ps), since their cones no longer
drive the long branches. The stage's final step and the sign-off of this
database had not run when the work landed.

Clock report
------------

``make eco-clock-report`` (func, SS): ``clk`` registers 341.5 to 416.8 ps,
mean 392.6 ps, skew 75.3 ps, as in release 1.1. Every interface stays within
38.7 ps of the ``clk`` mean (lookup), against the 44.4 ps bound.

Views
-----

``make eco-views`` on 4 threads (25 minutes) passed its read-back at both
corners, every one of 66 figures a corner equal to derated flat timing to
0.1 ps, the GDS against the LEF and the LEF's opening over the keep-out.
``req_tready``'s clock-to-output at the slow corner grew from 562.7 to
599.9 ps (max library), because its flop now also feeds the new next-state
logic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 33's database)
     - Release 1.2 (run 34)
   * - cells added, removed, resized, moved
     - none
     - 173 (163 gates, 6 flops, 4 delay cells), 47, 9, 0
   * - nets rerouted
     - none
     - 429
   * - placed cells
     - 128,781
     - 128,907
   * - setup at SS, hold at FF (every mode)
     - +10.0 ps, +0.56 ps (runs 26 and 28)
     - +9.6 ps, +0.56 ps
   * - power over the steady window, drop ``VDD`` and ``VSS``
     - 95.13 mW, 1.97%, 2.00%
     - 95.07 mW, 1.96%, 2.00%
   * - pins over the slew limit
     - 0
     - 2
   * - scan chains
     - 636 to 637 flops
     - 636 to 640 flops
   * - ECO stage time
     - not applicable
     - 63.9 min

.. image:: 34_eco_final.png
   :width: 220
   :alt: release 1.2 final layout with the ECO's new cells marked

Not run
-------

Release 1.1's whole sign-off with the window and the new views did not
finish: the out-of-memory killer stopped it twice beside the ECO's route and
sign-off, as it was set up to. The ECO stage with the far-load buffers has
run through its detailed route only, and its fill and GDS, its sign-off,
views and the release run of ``mgc-eco`` have not run.
