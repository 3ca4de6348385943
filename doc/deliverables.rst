Deliverables
============

The block is delivered as a routed layout with its netlist, constraints, test
descriptions, simulation results, hand-off views and integration notes. Every
item below is built from run 18's final database (RTL of commit 48b712b,
``make signoff`` of commit 3fa6424) unless its row names another run. The
design is not signed off. Setup, hold and slew are open in run 18's sign-off,
and every figure through the SRAM macros rests on their typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 32 24

   * - Deliverable
     - Where, or the target that writes it
     - Run
     - Checked
     - Not checked, or open
   * - GDS
     - ``make flow-final`` writes ``6_final.gds`` in the flow results, and
       ``make views`` copies it to ``build/views/mgc.gds``
     - 18
     - The sign-off DRC deck was clean on 139 of 693 windows but for 17 rules
       that stock blocks break too. LVS by tracing the GDS found every pin on
       its net, with 0 shorts and 0 opens of 130,565 nets. The keep-out check
       passed, and the floorplan check found 2,354 pins on their edges and
       layers.
     - DRC on the other windows. No device-level LVS was run. The kit has no
       antenna rules.
   * - Netlist
     - ``build/views/mgc.v``, written by ``make views`` without taps, fill
       and decaps
     - 18
     - Equivalence with the synthesized netlist proved 1,007 outputs, 20,480
       registers and 1,961 macro inputs. The proof against the RTL passed, with
       6 of 64,724 compare points resting on random simulation. The netlist
       bench passed on the synthesized and final netlists.
     - Setup, hold and slew are open (see Status below).
   * - Per-mode constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc`` and
       ``bist.sdc``. ``make views`` writes one stand-alone file a mode to
       ``build/views/``.
     - 18
     - Every mode was timed at SS and FF in the sign-off run, and the
       sign-off constraint checks passed.
     - The flow's constraints do not time the shift hold paths that miss in
       shift mode. No mode times ``scan_en``.
   * - Chain description
     - ``mgc_chains.txt``, written by ``scripts/write_chains.py`` at global
       placement and copied by ``make views``
     - 18
     - 32 chains of 636 to 637 flops, 20,379 flops and 1 lockup latch. The
       scan shift simulation reads it and found every flop in place on the
       final netlist.
     - Nothing open in run 18.
   * - BIST description
     - ``doc/mbist.rst``
     - 18
     - The BIST simulation on the final netlist saw done 5,181 cycles after
       the start of the MBIST load, and each macro's fault raised its own
       fail bit alone. The netlist bench counted the macro clock edges of the
       march.
     - One stuck bit a macro is the only fault simulated. The ``bist`` mode
       misses setup by 71.8 ps at SS, and its drop has not been analysed.
   * - Simulation results
     - ``make scan-sim``, ``make bist-sim`` and ``make four-state-sim``, all
       run by ``make signoff``. The logs stay in ``build/netsim/`` and the
       results are in the run 18 record.
     - 18
     - Scan shift passed with 715 capture points. BIST passed clean and with
       a fault in each of the 13 macros. The four-state check kept all 47
       control outputs known with ``trst_n`` held and pulsed.
     - The logs are not committed, so the run 18 record holds the result
       lines.
   * - Hand-off views
     - ``make views`` and ``make views-check``, in ``build/views/``
     - 18
     - Read back at both corners. The LEF matches the die and its 2,354
       signal pins, the Liberty's area and pins match the LEF, the Liberty
       lies within 2.5 ps of flat timing at all 33 compared ports, and the
       GDS carries its 2,356 pin labels on their LEF pin shapes.
     - The Liberty covers the ``func`` mode only and has no OCV derates
       (flat timing with them is 9.0 to 35.5 ps slower). Macro timing and
       power are estimates from typical-only views.
   * - Integration notes
     - ``doc/integration.rst``
     - 18
     - Pins, clocks, resets, port budgets, keep-out, power pins, bumps, drop,
       macros, test access and views, with run 18's figures where its record
       gives them.
     - The interface offsets are given for run 18 as one worst figure, not
       for each interface.

Status
------

Run 18's sign-off ended ``SIGNOFF FAIL`` with these items open. Static drop
passed, but it is an estimate, because the SRAM timing and power come from
typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Limit
   * - Setup, func, capture and bist at SS
     - -71.8 ps on 360 packer endpoints
     - 0 ps
   * - Hold, func at FF
     - -1.9 ps (``scan_in[28]``)
     - 0 ps
   * - Hold, shift at SS and FF
     - -15.0 and -23.0 ps on 38 endpoints
     - 0 ps
   * - Slew at SS
     - 84 pins over the limit
     - 320 ps
   * - Clock-pin slew at TT
     - 86.6 ps on 63 pins
     - 60 ps
   * - Static drop, ``VDD`` and ``VSS`` at 79.6 mW (estimates)
     - 1.79% and 1.62%, passed
     - 2.4%
