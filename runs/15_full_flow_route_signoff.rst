Whole flow with the clock structure, the ECO stage and sign-off
===============================================================

Run 15 built the stage keys of commit 3ffdbb8 (synthesis f7d585c9, placement
9261d283, clock tree 2e5b0f21, global route 90a84b53) from an empty build
folder on eight threads, then routed, ran the ECO stage of commit 1b170b3, the
final stage and ``make signoff`` of commit db91743. Later commits up to that
one changed no stage key but the ECO's. Stage seconds were synthesis 240,
floorplan 212, global placement 729, scan stitch 11, detailed placement 557,
clock tree 996, global route 1,194, detailed route 4,078, ECO 4,064 and final
511. Up to global route every figure equals run 14's, which built the same
keys on six threads.

.. image:: 15_final.png
   :width: 220
   :alt: final layout without fill cells: the header store and the eight banks
         in two rows, the keep-out at the northeast corner

Detailed route
--------------

The router converged in seven iterations and 56 minutes, after 9 minutes of
pin access::

   iteration     0       1      2     3    4   5   6
   violations    43,439  8,597  7,288 383  35  5   0
   [INFO DRT-0267] cpu time = 06:53:38, elapsed time = 00:56:12, memory = 21634.39 (MB), peak = 23944.00 (MB)

Its memory peaked at 23.9 GB on eight threads, where run 9's route of a
similar netlist peaked at 47.7 GB on eight threads with another build of the
router. No swap was used. Only eight threads were measured, so the memory
against thread count asked for the routing stage is still open.

ECO stage
---------

The ECO stage read the routed database with global-route parasitics and the
flow constraints at SS and FF::

   [INFO FLW-0961] routed: setup -95.9 ps at SS, 143.6 ps at FF, hold 6.3 ps at SS, -16.4 ps at FF.
   [INFO FLW-0962] routed: 2007 setup and 65 hold endpoints failing, 141 slew and 0 capacitance violations.
   [INFO RSZ-0038] Inserted 54 buffers in 31 nets.
   [INFO RSZ-0032] Inserted 967 hold buffers.
   [INFO FLW-0961] repaired: setup -95.9 ps at SS, 143.6 ps at FF, hold 10.9 ps at SS, 10.0 ps at FF.
   [INFO FLW-0962] repaired: 1993 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations.

Hold repair took 75 s. The first form of the stage then rerouted only the
changed nets, and its detailed route stopped after 13 minutes::

   [ERROR DRT-1231] Pin gen_rsp\[2\].u_rsp_ingress.fifo\[227\]$_DFF_P_/D does not have access point

That pin's net was not among the 2,022 that the repairs changed. The stage now
clears every signal wire after the incremental global route and routes from
the global routes (commit 1b170b3). That route converged in seven iterations
and 51 minutes (44,516 violations after the first, 0 after the last), with a
peak of 26.4 GB. Note that the stage's own message reports 0 wires cleared for
the changed nets, because the repairs had already left those nets unrouted.

Sign-off
--------

``make signoff`` ran the sign-off command on the final database (extracted
parasitics, one corner a session) beside the project's netlist simulations.
The figures below were read from the command's own timing reports
(``timing/MODE/CORNER/sta.tsv``) and its drop log while its timing audit was
still running, and the verdict follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - This run
   * - func setup at SS
     - -330.4 ps (4,562 endpoints)
     - -137.0 ps (1,624 endpoints), packer lane and queue registers behind
       ``pack_shift_inverse`` and ``table_beat_buffer``
   * - func hold, SS and FF
     - -124.2 ps at FF
     - -18.8 and -7.5 ps, 3 endpoints, all ``scan_in`` ports to their first
       flop's SI
   * - shift setup at SS
     - -199.9 ps
     - -1.9 ps, one endpoint (``u_tap.bist_mode`` to a bank's ``wd_in``)
   * - shift hold, SS and FF
     - -384.0 ps
     - -18.8 and -7.5 ps, 9 endpoints at FF (``scan_in`` ports and one APB
       handshake flop)
   * - capture and bist
     - not separately recorded
     - as func (setup -137.0 ps at SS, hold -18.8 ps)
   * - static drop, VDD (estimate: the SRAMs have typical views only)
     - 3.197%
     - 2.51% at 78.3 mW, against 2.4%

The sign-off timing of every mode at FF meets setup. The three func hold
misses are the scan inputs, whose minimum input delay is 0, reaching the first
flop of a chain through the port buffer alone, so the ECO stage's hold repair
on the flow constraints, which time the scan ports otherwise, did not see
them.

The project's own checks on the final netlist::

   SCAN SHIFT PASS: 32 chains of 635 to 636 flops, 20347 flops in place after the load and the unload, 715 capture points
   BIST PASS: fault in macro 13, done seen 5181 clk cycles after the start, fail bits 1000000000000
   FOUR-STATE PASS: cases trst_held and trst_pulse known, no_core_reset and no_tap_reset fail as they must

The BIST simulation passed clean and with a fault in each of the 13 macros,
each raising its own fail bit alone. The clock report on extracted
parasitics (func at SS) put ``clk`` at 320.1 to 419.3 ps with the SRAM clocks
and the worst interface 39.5 ps from the mean (response).

The sign-off command's verdict (``signoff run signoff/mgc.toml``, 62 minutes)::

   SIGNOFF FAIL mgc (not signed off): 22 passed; failed: rtl, crossings, record; open: ir, slack, clocks, electrical

``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``structure``,
``placement``, ``grid``, ``macros``, ``lvs``, ``drc``, ``power``,
``parasitics``, ``corners``, ``routing``, ``sdc``, ``constrained``,
``exceptions`` and ``goals`` passed. ``rtl`` failed only on its pending row,
because the check now proves the final netlist against the RTL, and the row
was removed. ``crossings`` failed on ``rst_n`` and ``presetn``, which match no
crossing entry that an earlier one has not taken, and is not yet diagnosed.
``record`` failed because the command ran without ``--record`` and
``runs/signoff.csv`` still holds run 9's figures. The open checks beyond the
figures above were 119 pins over the slew limit at SS, one port register
(``u_apb_regs.wdata_c[19]``) 49.7 ps from the ``clk`` mean, and clock-pin
slew of 68.3 ps at TT on 65 pins.

The project's own checks after the command all passed: every macro's power
in the drop analysis at or above its figure (3.209 to 3.226 mW a bank), the
floorplan check with the final layout at 52.67% of the core less the keep-out
(fill and decap cells left out, commit 3a502a3), the keep-out check, and the
clock report. ``make views`` then wrote the views from this database and
``make views-check`` passed at both corners, the Liberty within 5 ps of flat
timing at all 33 ports and the GDS labels on their LEF pins.
