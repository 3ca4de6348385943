Release 1.2 ECO with far-load buffers and the kept-buffer wrapper
=================================================================

Run 35 is the release 1.2 ECO on the final database of run 33, in the same
build folder, by ``make eco-flow`` on 8 threads (stage key
``d9c4c9e6f4675e26``, scripts of commit a141515), followed by ``make
eco-signoff`` on 4 threads, ``make eco-picture`` and ``make eco-views`` on 4
threads. It is the first run of the stage with the far-load buffers of
commit a786f34 through fill and GDS, and the first with the patch that puts
the kept buffers behind ``mgc_keep_buffer``.

Kept buffers
------------

The request-stream patch had instantiated two ``BUFx2_ASAP7_75t_R`` cells in
``mgc_req_ingress`` itself, where every other kit cell sits in a wrapper. The
cells now sit in ``mgc_keep_buffer`` (``rtl/mgc_keep_buffer.sv``, added by the
patch). ``make lint`` gained ``scripts/check_kit_cells.py``, which reads the
kit's cell and macro names from the platform's LEF files and fails on any of
them outside the wrapper files, in the RTL and in the patched copy. On the
patch of commit 90ea7cc it failed::

   [ERROR LINT] rtl/mgc_req_ingress.sv:148: kit cell BUFx2_ASAP7_75t_R outside the wrapper files
   [ERROR LINT] rtl/mgc_req_ingress.sv:153: kit cell BUFx2_ASAP7_75t_R outside the wrapper files
   [INFO LINT] 19 RTL files of design.json: 2 kit cells outside the wrapper files (...)

With the wrapper both copies pass (19 and 20 files, 0 kit cells outside the
wrappers), in ci too. The kept nets keep their names through flattening, so
the ECO stage found the same release nets and registers::

   [INFO ECO] mgc_req_ingress: 2 register bits change their next state, 0 are new.
   [INFO ECO] 2 release next states reused
   [INFO ECO] 21 gates found in the release with the same function and inputs
   [INFO ECO] 163 gates copied from the resynthesized netlist
   [INFO ECO] 47 gates of the old cones removed

The resynthesized copy has 105,176 cells, and one gate fewer than in run 34
matched a release gate (21 against 22). The 47 removed gates are those that
``signoff/mgc_eco.toml`` lists under the frozen exceptions.

ECO stage
---------

::

   [INFO FLW-1111] 3 new loads on 2 start nets far from their drivers take a buffer at the driver.
   [INFO FLW-1112] 0 pins over their slew limit on placement estimates after the repair.
   [INFO FLW-1110] Setup repair of the new logic: 4 buffers added (2 moved off macros), 9 cells on the worst paths made SLVT, 10024 more fillers cleared.
   [INFO FLW-1104] Round 1: HB4xp67_ASAP7_75t_L in front of 2 endpoints, 109 more fillers cleared.
   [INFO FLW-1105] 316 nets with changed pins, 141 of them lose their wires.
   [ERROR DRT-1231] Pin gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1108] Attempt 1 stopped at a pin of gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_; 66 nets around it lose their wires.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:17:12, elapsed time = 00:19:07, memory = 27506.71 (MB), peak = 29008.94 (MB)
   [INFO FLW-1109] Extracted: setup -104.7 ps at SS, hold 0.6 ps at FF, 0 endpoints miss hold.

The hold round now takes each endpoint once. It put delay cells in front of
two scan inputs (``u_apb_regs.redirect_count[6]/SI`` and
``u_req_ingress.batch_desc[1202]/SI``), where run 34 put four, two of them in
series on ``slot_peak[3]/SI``.
The extracted setup figure is the flow constraints' ``rst_n`` maximum delay
through the test-mode reset select, which no sign-off mode times.

.. list-table:: Stage time, 8 threads, beside ci for its first 17 minutes
   :header-rows: 1

   * - Step
     - Time (min)
   * - synthesis of the patched copy
     - 6.1
   * - changed registers, netlist edits
     - 0.4
   * - edits, placement, repair, first route attempt (stopped), pin access again, route
     - 55.7
   * - extraction, second round
     - 3.9
   * - fill, reports, GDS
     - 7.9
   * - the ECO stage
     - 67.9

The stage took 67.9 minutes against the ECO's own figure of 60 minutes. The
first route attempt, stopped by ``DRT-1231`` at an untouched flop as in runs
29 and 34, cost about 14 minutes.

Sign-off
--------

``make eco-signoff`` on 4 threads (``signoff run signoff/mgc_eco.toml
--record``, then the project's own checks, 79 minutes) gave::

   PASS  frozen       7 of 7 items passed, 515 s
   FAIL  electrical   25 of 26 items passed, 1223 s
           fail pending/*: nothing fails under the pending row mgc-eco:electrical: remove the row
   SIGNOFF FAIL mgc-eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 32 chains of 636 to 640 flops, 20385 flops in place after the load and the unload, 715 capture points
   BIST PASS: fault in macro 13, done seen 5181 clk cycles after the start, fail bits 1000000000000
   FOUR-STATE PASS: cases trst_held and trst_pulse known, no_core_reset and no_tap_reset fail as they must
   check_macro_power: PASS
   check_floorplan: all passed
   check_keepout: no cell, and no wire below M5, in the keep-out

Every slew and capacitance item of the electrical check passed in every mode
and corner, with no pin over the limit (worst 303.9 ps at SS and 307.2 ps at
FF, at ``u_release.entry[362]/SE`` on a release net, as in release 1.1). The
check failed only on its pending item, because the row
``mgc-eco:electrical`` had nothing left under it. The row was removed from
``signoff/pending``. The two pins that failed in run 34 now read the net
beyond a buffer at the start net's driver.

Setup was +10.0 ps at SS and hold +0.556 ps at FF, in every mode (run 34:
+9.6 and +0.561 ps). Every interface stays within 38.6 ps of its clock's mean
at SS, against 44.4 ps. The bench passed its 12 runs (3.558 response and
0.913 egress beats a cycle, latency 10 cycles), with 99.72% of lines, 99.66%
of branches, 30 of 30 and 19 of 20 mutants (survivor 93, as in release 1.1).
Power over the steady window was 95.07 mW, and drop 1.96% on ``VDD`` and
2.00% on ``VSS`` against 2.4%. ``--record`` wrote these figures to
``runs/signoff.csv`` under ``mgc-eco``.

With that row removed (commit 7d46b63), ``signoff run signoff/mgc_eco.toml
--release`` on the same database (60 minutes, beside a release 1.1 sign-off
that the out-of-memory killer stopped) gave::

   PASS  electrical   25 of 25 items passed, 1215 s
   PASS  slack        84 of 84 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  routing      6 of 6 items passed, 3552 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mgc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the build's clone, which has no
copy of the locked limits beside it. The limits file in the clone is the
committed one.

Clock report
------------

``make eco-clock-report`` (func, SS, on the sign-off's parasitics)::

   clock  registers     min_ps     max_ps    mean_ps    skew_ps
   clk       20312      341.2      416.8      392.5       75.6
   interface  registers     min_ps     max_ps    mean_ps  spread_ps  offset_ps
   lookup          385      353.9      408.6      390.9       54.7      -38.6

The ``clk`` registers read as in release 1.1 (run 26), and the project's own
insertion and skew targets stay missed (pending row ``clock_report``).

Views
-----

``make eco-views`` (4 threads, 27.7 minutes) passed its read-back at both
corners. All 132 compared figures (66 a corner) of the max and min libraries
equal derated flat timing to 0.1 ps. The GDS top cell and pins match the LEF,
and the LEF's opening on M1 to M4 covers exactly the keep-out check's region
(x 168.396 to 200.556 um, y 288.600 to 320.760 um). The LEF is equal byte for
byte to release 1.1's. ``req_tready`` leaves 600.1 ps after ``clk`` at the
slow corner (max library), against 599.9 ps in run 34.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 33's database)
     - Run 34
     - Run 35
   * - cells added, removed, resized, moved
     - none
     - 173, 47, 9, 0
     - 175, 47, 9, 0
   * - new cells by kind
     - none
     - 163 gates, 6 flops, 4 delay cells
     - 163 gates, 6 flops, 2 buffers at start-net drivers, 2 repeaters, 2
       delay cells
   * - nets rerouted
     - none
     - 429
     - 427
   * - pins over the slew limit
     - 0
     - 2 (551.1 and 507.6 ps at SS)
     - 0
   * - setup at SS, hold at FF (every mode)
     - +10.0 ps, +0.56 ps (runs 26 and 28)
     - +9.6 ps, +0.561 ps
     - +10.0 ps, +0.556 ps
   * - power over the steady window, drop ``VDD`` and ``VSS``
     - 95.13 mW, 1.97%, 2.00%
     - 95.07 mW, 1.96%, 2.00%
     - 95.07 mW, 1.96%, 2.00%
   * - scan chains
     - 636 to 637 flops
     - 636 to 640 flops
     - 636 to 640 flops
   * - sign-off of ``mgc-eco``
     - not applicable
     - FAIL (electrical)
     - PASS (release run)
   * - ECO stage time, 8 threads
     - not applicable
     - 63.9 min
     - 67.9 min

.. image:: 35_eco_final.png
   :width: 220
   :alt: release 1.2 final layout with the ECO's new cells marked

Release 1.1 sign-off
--------------------

Release 1.1's whole sign-off with the steady window, started beside the
release run above, was stopped by the out-of-memory killer after its
equivalence check, as twice in run 33. Run again afterwards on run 33's final
database beside ci (``signoff run signoff/mgc.toml --record`` and the own
checks, 62 minutes), it passed::

   PASS  electrical   25 of 25 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 2927 s
   PASS  routing      6 of 6 items passed, 3254 s
   SIGNOFF PASS mgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_macro_power: PASS
   check_floorplan: all passed

Setup was +10.0 ps at SS and hold +0.556 ps at FF in every mode, no pin was
over the slew limit (worst 303.8 ps at SS), and drop was 1.97% on ``VDD``
and 2.00% on ``VSS`` at 95.13 mW. ``--record`` replaced release 1.1's power
in ``runs/signoff.csv`` (77.61 mW over the whole workload run) with the
window's 95.13 mW, and left every other recorded figure as it was. The
release run of ``mgc`` was not repeated.

Not run
-------

``make eco-signoff`` was not run again after the
pending row was removed, since the release run covers every check of the
command. The DRT-1231 retry at ``gen_rsp[3].u_rsp_ingress.fifo[780]`` still
costs about 14 minutes of each ECO run.
