Release 1.1 over the workload's steady window
=============================================

Run 32 rebuilt release 1.1 from a clean clone of commit e3feb46 and measured
power and drop over the steady window on its routed database only, because
the final database was not reached in that session. Run 33 resumes the same
build folder with the checkout moved to commit dc06e5a. No input of a flow
stage changed between the two commits, so the stage keys stayed those of
commit 6c46215 and ``make flow-final`` ran only what was left: the patch
stage, which had been stopped in its detailed route, the threshold-voltage
stage and the final stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``eco_patch_extract``, ``eco_clock``
     - 77, 249
   * - ``eco_patch`` (its detailed route 0 violations after 3 iterations)
     - 4,736
   * - ``eco_vt_extract``, ``eco_vt``
     - 60, 574
   * - ``final``
     - 471

The threshold-voltage stage ended on the same lines as runs 26 and 28::

   [INFO FLW-1000] Pass 1 round 8: 1 cells one flavor faster, setup 10.0 ps at SS.
   [INFO FLW-1028] 1 hold endpoints at the end of the rounds, 1 capture clock drivers one flavor faster; hold 0.6 ps at FF.
   [INFO FLW-1002] 188 cells faster, 7 slower; SLVT 7.8% of standard cells.

The layout picture of the final database is byte for byte that of run 25
(``runs/25_final.png``).

Power and drop
--------------

``signoff run signoff/mgc.toml --only power,ir`` on ``6_final`` over the
window 901.764 to 1544.68 ns::

   PASS  power        4 of 4 items passed, 390 s
   PASS  ir           2 of 2 items passed, 827 s
   drop/VDD  1.9699 % (at most 2.4), 13.8 mV at clkbuf_4_10__f_clk_tap_3_2_clock (176.094, 224.37)
   drop/VSS  2.0017 % (at most 2.4), 14 mV at clkbuf_0_clk_tap_3_2_clock (176.094, 199.26)
   check_macro_power: PASS

.. list-table:: Workload power and static drop over the steady window (estimates, typical-only macro views)
   :header-rows: 1

   * - Figure
     - Run 32, ``5_2_route``
     - Run 33, ``6_final``
   * - total power
     - 96.89 mW
     - 95.13 mW
   * - clock, sequential, combinational
     - 16.19, 19.67, 27.94 mW
     - 14.20, 19.47, 28.38 mW
   * - macros
     - 33.09 mW
     - 33.09 mW
   * - leakage
     - 1.87 mW
     - 1.90 mW
   * - ``VDD`` drop (limit 2.4%)
     - 1.98%
     - 1.97%
   * - ``VSS`` drop (limit 2.4%)
     - 2.03%
     - 2.00%
   * - at 1.25 times the power (limit 3%)
     - 2.48%, 2.54%
     - 2.46%, 2.50%

The clock power is 2.0 mW lower than on the routed database, after the
release's ECO, patch and threshold-voltage stages, and the difference was not
traced further. Every macro total equals run 32's (banks
3.228 to 3.261 mW, register files 1.447 to 1.489 mW, header store 1.229 mW),
so ``check_macro_power.py`` passes with both configurations.

Views
-----

``make views`` on 4 threads (24 minutes) wrote the views of the final
database and read them back::

   pass  model against flat timing within 5.0 ps in 66 figures, outside
   read_views: all passed
   read_gds: all passed
   pass  M1 opening x 168.396 to 200.556, y 288.600 to 320.760 um, 0.000 um2 of it outside the region, 0.000 um2 of the region obstructed
   check_lef_keepout: all passed

Every one of the 66 compared figures of each corner was equal to derated
flat timing to 0.1 ps, the max library against late and the min library
against early timing.

Not run
-------

Release 1.1's whole sign-off with the window and the new views did not
finish. It ran beside the release 1.2 ECO stage and its sign-off, with its
out-of-memory score raised so that the kernel would stop it first, and the
kernel stopped it twice, after 5 minutes beside the ECO's detailed route
(29 GB) and after 22 minutes beside the ECO's sign-off and views. So ``runs/signoff.csv`` still records
release 1.1's power as the whole-run average of 77.61 mW, and a release run
of ``mgc`` needs a whole sign-off with ``--record`` first.
