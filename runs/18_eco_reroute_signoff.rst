ECO stage with a full global route, and sign-off
================================================

Run 18 took run 17's routed database (stage keys of commit 48b712b's RTL,
route key 2c7d180b) through the ECO stage of commit c02abe9, the final stage
and ``make signoff`` of commit 3fa6424 on 8 threads. It gives the first
sign-off figures of the tracker change, the TAP's falling-edge updates, the
leaf balance and the ECO stage on extracted parasitics. Stage seconds were ECO
extraction 77, ECO 4,968 and final 509. The stages before it are run 16's
(clock tree 1,743, global route 1,396) and run 17's (detailed route 4,081).

.. image:: 18_final.png
   :width: 220
   :alt: final layout without fill cells: the header store and the eight banks
         in two rows, the keep-out at the northeast corner

ECO stage
---------

Run 17's attempt stopped when the incremental global route after the repairs
ended with GRT-0116. The incremental route moves only the changed nets around
the fixed routes of the others. The stage now closes it with its congestion
allowed and reported, clears every signal wire and routes every signal net
again globally, which must end without overflow, before the detailed route.
The repairs read the same figures as run 17's attempt::

   [INFO FLW-0961] routed: setup -134.2 ps at SS, 139.7 ps at FF, hold -19.1 ps at SS, -17.3 ps at FF.
   [INFO FLW-0962] routed: 1892 setup and 77 hold endpoints failing, 536 slew and 0 capacitance violations.
   [INFO RSZ-0038] Inserted 122 buffers in 72 nets.
   [INFO RSZ-0051] Resized 971 instances: 298 up, 0 up match, 0 down, 673 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 669 hold buffers.
   [INFO FLW-0961] repaired: setup -50.2 ps at SS, 169.0 ps at FF, hold 14.3 ps at SS, 10.0 ps at FF.
   [INFO FLW-0962] repaired: 201 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO FLW-0965] 121389 signal nets cleared for the detailed route.

The full global route ended without error, so without overflow. It was run
without ``-verbose``, so its congestion table is not in the log. The detailed
route converged in eight iterations and 51 minutes, with a peak of 27.6 GB::

   iteration     0       1      2     3    4  5  6  7  8
   violations    44,891  6,572  4,518 212  7  3  2  2  0
   [INFO DRT-0267] cpu time = 06:21:02, elapsed time = 00:51:18, memory = 25307.86 (MB), peak = 27589.25 (MB)

No swap was used. The machine's memory in use peaked at 30.3 GB with the
router and a 4-thread bench run beside it.

Sign-off
--------

``make signoff`` ran the sign-off command with ``--record`` on the final
database (extracted parasitics, one corner a session) beside the project's
netlist simulations. The command took 70 minutes::

   SIGNOFF FAIL mgc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because the pending row for it had nothing left under
it, since the command wrote ``runs/signoff.csv`` for the first time since run
9. The row was removed. ``crossings`` passed 11 of 11, and ``rtl`` proved the
final netlist against the RTL. Static drop passed on a full sign-off run for
the first time, with the feed points along each pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - This run
   * - func setup at SS
     - -137.0 ps (1,624 endpoints)
     - -71.8 ps (360 endpoints, TNS -5.41 ns)
   * - func hold at FF
     - -7.5 ps
     - -1.9 ps (1 endpoint, ``scan_in[28]`` to its first SI)
   * - shift setup at SS
     - -1.9 ps
     - met (+88.1 ps)
   * - shift hold, SS and FF
     - -18.8 and -7.5 ps
     - -15.0 and -23.0 ps, 38 endpoints at FF
   * - port-register offsets
     - one register 49.7 ps from the mean
     - every interface within 20.6 ps (lookup, SS)
   * - clock-pin slew at TT
     - 68.3 ps on 65 pins
     - 86.6 ps on 63 pins
   * - slew at SS
     - 119 pins, worst 359.5 ps
     - 84 pins, worst 434.4 ps
   * - static drop, VDD and VSS (estimates)
     - 2.51% (one feed point a strap)
     - 1.79% and 1.62%, against 2.4%
   * - power at the workload
     - 78.3 mW
     - 79.6 mW
   * - utilization of the core less the keep-out
     - 52.67%
     - 52.65%

The worst setup path runs from a packer lane register to an output register
in about 880 ps of data path, and its launch clock arrives 61 ps after its
capture clock, because the two registers hang on different taps::

   0.4204 ^ u_release.u_packer.gen_lane[0].stored[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5570 ^ place26481/Y (BUFx2_ASAP7_75t_L)        22.9 fF
   1.3012 v u_release.u_packer.gen_output[0].stored[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.2468 ^ u_release.u_packer.gen_output[0].stored[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The shift hold misses are paths that the flow's constraints do not time for
hold. The scan inputs reach the first flop of chain 1, a ``pclk`` flop, and
the APB handshake (``held_addr`` to ``addr_c``) crosses from ``pclk`` to
``clk``, which the flow constraints false-path for hold because only the shift
mode times the two clocks together. The slew misses come from the reroute.
The ECO stage's repairs left none on the parasitics it read, but the full
global and detailed route that follows changes every route, and single loads
behind ``AO21x1`` drivers now carry about 24 fF of wire. Every one of these
needs a repair on the rerouted database, which the ECO stage does not yet
make.

The clock report on the sign-off run's parasitics (func at SS) puts the
``clk`` registers at 365.8 to 436.2 ps (mean 392.6 ps, 1st to 99th percentile
46.1 ps). The latest are the ``entry_row`` registers of bank 5's write queue,
which also carry the worst clock-pin slew at TT.

The project's own checks after the command passed: every macro's power in
the drop analysis at or above its figure (3.209 to 3.228 mW a bank, 1.203 to
1.211 mW each other macro), the floorplan check (52.65% of the core less the
keep-out, 20,379 scan flops, SLVT 7.6%, 2,354 pins on their edges and layers,
13 macros in R0 or MY), and the keep-out check.

The project's own checks on the final netlist::

   SCAN SHIFT PASS: 32 chains of 636 to 637 flops, 20379 flops in place after the load and the unload, 715 capture points
   BIST PASS: fault in macro 13, done seen 5181 clk cycles after the start, fail bits 1000000000000
   FOUR-STATE PASS: cases trst_held and trst_pulse known, no_core_reset and no_tap_reset fail as they must

The BIST simulation passed clean (``fail bits 0000000000000``) and with a
fault in each of the 13 macros, each raising its own fail bit alone. Both
four-state cases with the TAP reset held or pulsed kept all 47 control outputs
known, and the two cases without a reset left 14 and 15 unknown, as they must.

The sign-off command's clock figures (func) put the mean arrival of
``pclk`` at 364.4 ps at SS, 28.2 ps before the ``clk`` mean of 392.6 ps, and
of ``tck`` at 151.1 ps. Its LVS is a trace of the GDS's metal and vias to the
cells' pins, because the kit has no LVS deck, and found 0 shorts and 0 opens
of 130,565 nets. Static drop at 1.25 times the workload's power scales to
2.24% and 2.02%, against 3%.

Hand-off views
--------------

``make views`` wrote the views from this database, and ``make views-check``
read them back at both corners::

   pass  LEF size 200.556 x 320.760 um, die 200.556 x 320.760 um
   pass  2354 LEF signal pins on the die edge, off it
   pass  Liberty area 64330.344 um2, LEF 64330.343 um2
   pass  model against flat timing within 5.0 ps at 33 ports, outside
   pass  2356 GDS pin labels against 2356 LEF pins, unlabelled [], unknown []
   pass  GDS labels on their LEF pin shapes, off them []

The largest difference between the Liberty model and flat timing of the
netlist with the same SPEF and constraints was 2.5 ps at SS and 2.3 ps at FF,
both at the clock-to-output of ``lkp2_data[95]``, whose output buffer sits
away from its pin. Flat timing with the sign-off derates is 14.0 to 35.5 ps
slower than the model at SS and 9.0 to 20.8 ps at FF, because the model
carries no OCV.

Not run
-------

The ECO stage does not yet repair the slew that its own reroute leaves, nor
time the shift-mode hold paths between ``pclk`` and ``clk`` and from the scan
inputs into ``pclk`` flops. Memory against thread count was measured at 8
threads only. The global route after the ECO was run without ``-verbose``,
so its congestion table was not printed.

Release run
-----------

Release 1.0 hands over this database. ``signoff run signoff/mgc.toml
--release`` ran on it from a checkout of commit 72ef115 (the run record and
the pending list, with no stage key or check setting changed since commit
3fa6424) and held every open item against the release bars::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mgc (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The three failed checks are the open items of ``signoff/pending``, with the
figures above. The release is therefore not signed off.
