Deliverables
============

The block is delivered as a routed layout with its netlist, constraints, test
descriptions, simulation results, hand-off views and integration notes. Every
item below is built from run 26's final database (RTL of commit 48b712b, the
flow of commit b5ee70c, built from a clean checkout by ``make signoff`` in runs
25 and 26) unless its row names another run. Every figure through the SRAM
macros rests on their typical-only views, so it is an estimate.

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
     - 26
     - The sign-off DRC deck was clean on 139 of 693 windows but for 16 rules
       that stock blocks break too. LVS by tracing the GDS found every pin on
       its net, with 0 shorts and 0 opens of 131,487 nets. The keep-out check
       passed, and the floorplan check found 2,354 pins on their edges and
       layers.
     - DRC on the other windows. No device-level LVS was run. The kit has no
       antenna rules.
   * - Netlist
     - ``build/views/mgc.v``, written by ``make views`` without taps, fill
       and decaps
     - 26
     - Equivalence with the synthesized netlist proved 1,007 outputs, 20,480
       registers and 1,961 macro inputs. The proof against the RTL passed, with
       6 of 64,724 compare points resting on random simulation. The netlist
       bench passed on the synthesized and final netlists.
     - Equivalence is proved with ``scan_en`` at 0 only, and the scan outputs
       are not compared; the scan shift simulation covers them.
   * - Per-mode constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc`` and
       ``bist.sdc``. ``make views`` writes one stand-alone file a mode to
       ``build/views/``.
     - 26
     - Every mode was timed at SS, TT and FF in the sign-off run and met
       setup and hold, and the sign-off constraint checks passed.
     - No mode times ``scan_en``. The flow's own constraints leave the test
       controls free, so the flow stages see more paths than any mode.
   * - Chain description
     - ``mgc_chains.txt``, written by ``scripts/write_chains.py`` at global
       placement and copied by ``make views``
     - 26
     - 32 chains of 636 to 637 flops, 20,379 flops and 1 lockup latch. The
       scan shift simulation reads it and found every flop in place on the
       final netlist.
     - Nothing open in run 26.
   * - BIST description
     - ``doc/mbist.rst``
     - 26
     - The BIST simulation on the final netlist saw done 5,181 cycles after
       the start of the MBIST load, and each macro's fault raised its own
       fail bit alone. The netlist bench counted the macro clock edges of the
       march. The ``bist`` mode met setup and hold at every corner.
     - One stuck bit a macro is the only fault simulated. The drop of the
       ``bist`` mode has not been analysed.
   * - Simulation results
     - ``make scan-sim``, ``make bist-sim`` and ``make four-state-sim``, all
       run by ``make signoff``. The logs stay in ``build/netsim/`` and the
       results are in the run 25 and 26 records.
     - 26
     - Scan shift passed with 715 capture points. BIST passed clean and with
       a fault in each of the 13 macros. The four-state check kept all 47
       control outputs known with ``trst_n`` held and pulsed.
     - The logs are not committed, so the run records hold the result
       lines.
   * - Hand-off views
     - ``make views`` and ``make views-check``, in ``build/views/``;
       ``make eco-views`` for release 1.2, in ``build/eco_views/``
     - 33, 35
     - Read back at both corners on the views of release 1.1's final
       database (run 33) and of release 1.2's ECO database (run 35). The LEF
       matches the die and its 2,354 signal pins and is open on M1 to M4
       over the keep-out check's region only, the Liberty's area and pins
       match the LEF, both libraries of each corner equal derated flat
       timing to 0.1 ps at 66 figures, and the GDS carries its 2,356 pin
       labels on their LEF pin shapes.
     - The Liberty covers the ``func`` mode only, and its clock-to-output is
       exact at 5 fF only. Macro timing and power are estimates from
       typical-only views.
   * - Integration notes
     - ``doc/integration.rst``
     - 26
     - Pins, clocks, resets, port budgets, keep-out, power pins, bumps, drop,
       macros, test access and views, with run 26's figures where its record
       gives them.
     - The drop of the scan shift and BIST modes is not analysed.

Status
------

The block is signed off. ``make signoff`` on run 26's final database gave
``SIGNOFF PASS`` with all 27 applicable checks passed, the release run on the
same database gave ``SIGNOFF PASS`` with 28, and the project's own checks
passed. Release 1.1 hands over that database. Its rebuild from a clean clone (run 33) gave ``SIGNOFF
PASS`` with 27 checks again under the configuration that averages power over the workload's steady
window. Static drop passed, but it is an estimate, because the SRAM
timing and power come from typical-only views. Release 1.2's ECO database (run 35) is signed off too:
the project's own checks passed in ``make eco-signoff``, and ``signoff run signoff/mgc_eco.toml --release``
gave ``SIGNOFF PASS`` with 29 checks. Its setup is +10.0 ps at SS and its hold +0.556 ps at FF in every mode, no pin is over the
slew limit (worst 303.9 ps at SS), and its drop is 1.96% on ``VDD`` and 2.00% on ``VSS``. The latest
figures of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Limit
   * - Setup, every mode, SS
     - +10.0 ps (a response ingress gate enable)
     - 0 ps
   * - Hold, every mode, FF
     - +0.56 ps (``u_req_ingress.batch_desc[948]`` SI)
     - 0 ps
   * - Slew, every corner
     - no pin over the limit, worst 307.1 ps at FF
     - 320 ps
   * - Clock-pin slew at TT
     - 57.2 ps
     - 60 ps
   * - Port register offset from the ``clk`` mean, SS
     - 38.6 ps
     - 44.4 ps
   * - Static drop, ``VDD`` and ``VSS`` at 77.6 mW averaged over the whole
       workload run, run 26's final database (estimates)
     - 1.59% and 1.64%
     - 2.4%
   * - Static drop, ``VDD`` and ``VSS`` at 95.1 mW over the workload's
       steady window, release 1.1's final database rebuilt in run 33
       (estimates)
     - 1.97% and 2.00%
     - 2.4%
   * - ``clk`` insertion and skew at SS (project targets, not sign-off
       limits)
     - mean 392.5 ps, skew 75.6 ps, missed
     - about 350 ps and 50 ps
