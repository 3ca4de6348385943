Power and static drop over the workload's steady window
========================================================

The drop target is set at 1.25 times the power of sustained 16-key batches
with every response channel busy. Run 26 averaged power and drop over the
whole ``+test=workload`` run, whose fill after reset, drain of the last
batches and counter reads make it lighter than that load. The bench measures
its rates only from response 16 to response 56, and the release 1.2 bench
prints that window's bounds (``FIGURE workload_window_start_ns`` and
``workload_window_end_ns``), 901.764 to 1544.676 ns. Both sign-off
configurations now average power over it, and ``power.macro_mw`` is derived
on it again.

Run 32 is release 1.1 rebuilt by ``make flow-final`` on 8 threads from a
clean clone of commit e3feb46, whose stage keys equal those of commit
6c46215. The power and drop runs here are on its routed database
(``5_2_route``), ahead of the release's ECO, patch and threshold-voltage
stages, because the final database was not reached in the time available.

Macro additions
---------------

Over the window each macro's Liberty power on ``5_2_route`` is 2.828 to
2.861 mW for the banks, 1.447 to 1.489 mW for the tracker register files and
1.029 mW for the header store. The register files therefore exceed their
1.2 mW without an addition. The first configuration gave them
``macro_mw`` 0.0, which the sign-off command refuses::

   ERROR power        0 of 1 items passed, 487 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

The entry was removed. With 0.38 mW a bank and 0.18 mW for the header store
the power and drop checks passed, but the lowest bank total was 3.208 mW
against 3.2 mW, which a small change of slew at the macro pins in the later
stages could undercut. The additions are now rounded up to 50 uW (0.40 and
0.20 mW), and ``scripts/check_macro_power.py`` passes with both
configurations::

   ok   gen_bank[0].u_bank.u_macro fakeram_256x128 liberty 2.828 mW + added 0.400 mW = 3.228 mW, required 3.2 mW
   ok   gen_entry[3].u_entry_rf.u_macro fakeregfile_128x64 liberty 1.447 mW + added 0.000 mW = 1.447 mW, required 1.2 mW
   ok   u_hdr_store.u_macro fakeram7_64x256 liberty 1.029 mW + added 0.200 mW = 1.229 mW, required 1.2 mW
   check_macro_power: PASS

Power and drop
--------------

``signoff run signoff/mgc.toml -D stage=5_2_route --only power,ir``::

   PASS  power        4 of 4 items passed, 409 s
           note: activity is counted from 901.764 to 1544.68 ns of the run's 2516.3
   PASS  ir           2 of 2 items passed, 805 s
   drop/VDD  1.9829 % (at most 2.4), 13.9 mV at clkbuf_4_10__f_clk_tap_3_2_clock (176.094, 224.37)
   drop/VSS  2.0301 % (at most 2.4), 14.2 mV at clkbuf_0_clk_tap_3_2_clock (176.094, 199.26)

.. list-table:: Workload power and static drop (estimates, typical-only macro views)
   :header-rows: 1

   * - Figure
     - Run 26, whole run, final database
     - Run 32, window, ``5_2_route``, additions 0.38 and 0.18 mW
     - Run 32, window, ``5_2_route``, additions 0.40 and 0.20 mW
   * - total power
     - 77.61 mW
     - 96.71 mW
     - 96.89 mW
   * - clock, sequential, combinational
     - 13.18, 14.03, 18.62 mW
     - 16.19, 19.67, 27.94 mW
     - 16.19, 19.67, 27.94 mW
   * - macros
     - 31.79 mW
     - 32.91 mW
     - 33.09 mW
   * - leakage
     - 1.90 mW
     - 1.87 mW
     - 1.87 mW
   * - ``VDD`` drop (limit 2.4%)
     - 1.59%
     - 1.98%
     - 1.98%
   * - ``VSS`` drop (limit 2.4%)
     - 1.64%
     - 2.03%
     - 2.03%
   * - at 1.25 times the power (limit 3%)
     - 1.99%, 2.05%
     - 2.48%, 2.53%
     - 2.48%, 2.54%

The window carries 25% more power than the whole run, and 18.0 mW of the
19.3 mW more is in the standard cells, because the macros' totals are held
to the same figures on both. The worst drop sits on clock tree buffers at the east edge,
near x 176 um, between the bank array and the response channels.

Layout
------

.. image:: 32_route.png
   :width: 220
   :alt: run 32's routed database without fill cells

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``synth``
     - 336
   * - ``floorplan``
     - 260
   * - ``global_place``
     - 835
   * - ``detail_place``
     - 686
   * - ``cts``
     - 1,724
   * - ``global_route``
     - 1,233
   * - ``detail_route``
     - 4,799
   * - ``eco_extract``, ``eco``
     - 75, 5,510

The steps ran beside ci, the ECO copy's synthesis, a views rehearsal and the
power runs, so they took up to 1.44 times as long as run 28's.

Views rehearsal
---------------

``make views`` with ``FINAL_DB`` set to ``5_2_route`` wrote the LEF, SPEF,
netlist, SDC and the max and min Liberty of both corners with the 5% OCV, and
then stopped at the copy of the GDS, which a routed database does not have. The read-back passed at both corners, every library within 5 ps of
derated flat timing at 66 figures, and ``scripts/check_lef_keepout.py``
passed::

   pass  model against flat timing within 5.0 ps in 66 figures, outside
   read_views: all passed
   pass  M1 opening x 168.396 to 200.556, y 288.600 to 320.760 um, 0.000 um2 of it outside the region, 0.000 um2 of the region obstructed
   check_lef_keepout: all passed

Not run
-------

Power, drop, the macro check and the views on release 1.1's final database,
and the GDS read-back of the views. The release 1.2 ECO stage, which starts
from that database, did not run.
