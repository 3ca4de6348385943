ECO patch stage on run 18
=========================

Run 20 put a new patch stage (``make flow-eco-patch``, commits f0b29bc and
f5fda21) behind the ECO stage of run 18, on eight threads. It works on the
rerouted database and its extracted parasitics, and is aimed at three of run
18's open items: the 84 slew misses that the ECO stage's own full reroute
left, the 63 clock pins over 60 ps at TT, and the shift-mode hold misses
between ``pclk`` and ``clk`` (-23.0 ps at FF), which the flow constraints
false-path for hold. Its input is run 18's ECO output. The ECO stage now
writes ``5_4_eco.odb`` where it wrote ``5_route.odb``, and its key does not
hold the output's name, so run 18's ``5_route.odb`` was copied to
``5_4_eco.odb`` by hand. Both come from the same ECO key.

Clock drivers
-------------

Run 18's worst clock pins sat behind leaf buffers that also drove the tree
builder's dummy loads. ``clkbuf_4_9__f_clk_tap_3_1_clock_leaf1`` (``BUFx2``)
drove two registers and a ``CKINVDCx20`` of 8 to 12 fF and gave 122 ps at SS.
The leaf grouping counts every cell but a buffer, inverter or clock gate as a
register, so those inverters were grouped with the registers. The first
session of the stage removes them from register clock nets, upsizes leaf
drivers one step at a time while their registers see more than 66 ps at SS,
and splits a driver at the largest size::

   [INFO FLW-0974] 165 dummy loads removed from register clock nets.
   [INFO FLW-0976] Round 1: 132 clock nets over 66 ps, 132 drivers upsized.
   [INFO FLW-0976] Round 2: 2 clock nets over 66 ps, 2 drivers upsized.
   [INFO FLW-0969] gen_bank\[5\].u_write_queue.gen_entry\[1\].u_gate.u_icg_copy5 split: 9 of its 17 registers to ...
   [INFO FLW-0971] clock drivers: setup -71.8 ps at SS, 160.5 ps at FF, hold -18.8 ps at SS, -23.4 ps at FF.

The registers behind a removed dummy load now arrive up to 30 ps earlier at
SS, so hold at SS fell from -16.2 to -18.8 ps before the repairs.

Failed attempts
---------------

Four forms of the stage stopped before they wrote a database:

* With the clock changes and the repairs in one session, ``repair_design``
  stopped with EST-0104 (inconsistent parasitics state), also after the
  parasitics were estimated and read again. Cells removed and swapped
  outside a repair leave the estimator's list of changed nets non-empty.
  The clock changes now run in a session of their own.
* The next session's ``repair_design`` then stopped with RSZ-0074 on
  ``u_tracker.gen_allocate[3].u_skid_gate.enable``, whose stored global
  route reached three of its four pins after a gate on it had moved. With
  a full global route at the end of the clock session it stopped the same
  way on ``net18933``. Nets that a repair changes are now estimated from
  placement, and every other net keeps its extracted parasitics.
* With only the changed nets and the nets of the cells within 1 um cleared
  (33,328 nets), the router stopped on DRT-1231 as its second iteration
  began, at a pin of a net that it had not been given, as in run 15. The
  stage's retry cleared the 91 and then 261 nets around the pin and routed
  again, and stopped the same way both times::

     [INFO DRT-0199]   Number of violations = 50586.
     [INFO DRT-0199]   Number of violations = 5329.
     [ERROR DRT-1231] Pin gen_bank\[3\].u_write_queue.entry_data\[374\]$_DFF_P_/D does not have access point
     [INFO DRT-0199]   Number of violations = 55969.
     [INFO DRT-0199]   Number of violations = 10629.
     [ERROR DRT-1231] Pin gen_rsp\[0\].u_rsp_ingress.fifo\[164\]$_DFF_P_/SI does not have access point

  Every signal wire is now cleared before the detailed route, as in the ECO
  stage, whose full clear routed clean in run 18.

The repairs of the attempt that reached the router::

   [INFO FLW-0971] repaired: setup -75.0 ps at SS, 160.4 ps at FF, hold 9.0 ps at SS, -11.7 ps at FF.
   [INFO FLW-0972] repaired: 597 setup and 1 hold endpoints failing, 10 slew and 0 capacitance violations.
   [INFO FLW-0979] Repairs: 1427 cells new or moved, 2925 nets changed, 33328 routed nets cleared.

Shift hold between ``pclk`` and ``clk`` was repaired in that session, since
the hold exceptions were unset there. The 40 hold endpoints that the session
read on the routed database (run 18's sign-off had 38 in shift mode and one
in func) fell to one at FF.

Complete run
------------

The fifth form ran through. The clock session took 5 minutes, the patch
session 70, and the final stage 7. Its repairs gave the same figures as the
attempt above, and the detailed route of every signal net took 47 min 20 s on
eight threads with a peak of 27.8 GB::

   [INFO FLW-0993] 85614 signal nets cleared for the detailed route.
   violations after each iteration: 45641, 6757, 4759, 295, 17, 1, 1, 0

.. image:: 20_final.png
   :width: 220

The sign-off command ran only its timing checks on the result (``signoff run
signoff/mgc.toml --only corners,parasitics,slack,electrical``, 12 minutes),
which gave SIGNOFF PARTIAL with ``slack`` and ``electrical`` open::

   fail setup/func/SS: -0.040997 ns, u_release.u_packer.gen_lane[0].stored[106]$_DFF_P_/QN to u_release.u_packer.gen_output[0].stored[10]$_DFF_P_/D; 77 of 43589 endpoints miss, by 0.5722 ns in all
   fail hold/func/FF: -0.007118 ns, u_req_ingress.batch_desc[862]$_DFF_P_/QN to u_req_ingress.batch_desc[947]$_DFF_P_/SI; 4 of 43566 endpoints miss
   fail hold/shift/FF: -0.010831 ns, scan_in[1] to u_apb_regs.held_wdata[13]$_DFFE_PP_/SI; 5 of 43692 endpoints miss
   fail slew/func/SS: 21 pins over; worst place27770/A 0.3644 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - func, capture and bist setup at SS
     - -71.8 ps (360 endpoints, TNS -5.41 ns)
     - -41.0 ps (77 endpoints, TNS -0.57 ns)
   * - func hold at FF
     - -1.9 ps (1 endpoint)
     - -7.1 ps (4 endpoints, scan inputs of ``u_req_ingress``)
   * - shift hold at SS, TT and FF
     - -15.0 ps, met, -23.0 ps (38 endpoints at FF)
     - met, -5.8 ps, -10.8 ps (5 endpoints at FF, ``scan_in[1]`` first)
   * - slew at SS, TT and FF
     - 84, 22 and 25 pins, worst 434.4 ps
     - 21, 5 and 7 pins, worst 364.4 ps
   * - detailed route
     - 51 min, peak 27.6 GB
     - 47 min, peak 27.8 GB

Setup gained because the patch repaired on the rerouted wires and the router
then followed nearly the same global routes. The remaining hold misses are
scan-input paths to SI pins that the patch read as met on its own parasitics
(hold 9.0 ps at SS, one endpoint at FF), and the slew misses are again new
wires of the final route.

Whole sign-off run
------------------

``make signoff FLOW_THREADS=8`` then ran on the same database at commit
7d62a79, whose flow stamps matched, so no stage ran again. The sign-off
command took 68 minutes beside the netlist simulations and gave SIGNOFF OPEN
with 25 checks passed and ``slack``, ``clocks`` and ``electrical`` open::

   SIGNOFF OPEN mgc (not signed off): 25 passed; open: slack, clocks, electrical
   fail port_skew/func/SS/clk: 0.045469 ns (at most 0.0444), u_splitter.lkp_valid[1]$_DFF_P_/CLK at 0.3462, mean 0.3916; 1 of 2176 port registers over
   fail slew/func/TT: 62.894 ps (at most 60), u_req_ingress.batch_desc[834]$_DFF_P_/CLK; 10 of 20464 pins over

``slack`` and ``electrical`` gave the figures above. Static drop was 1.79%
on VDD and 1.60% on VSS against 2.4% (estimates, since the SRAMs have
typical views only), and DRC, LVS, equivalence to the synthesized netlist and
to the RTL, crossings and the netlist bench passed. Scan shift through all 32
chains, BIST on all thirteen macros, the four-state check, the floorplan and
keep-out checks (52.73% utilization, SLVT 7.7%) and the macro power check
passed on the final netlist.

The clock step took clock-pin slew at TT from 86.6 ps on 63 pins to 62.9 ps
on 10. The clock report now reads ``clk`` from 304.2 to 433.5 ps at SS (mean
391.6 ps, spread 129.3 ps; run 18 365.8 to 436.2 ps). Which registers set the
new minimum was not traced. One lookup register,
``u_splitter.lkp_valid[1]``, is now 45.5 ps before the port-register mean,
1.1 ps outside the 44.4 ps budget that run 18 met.

Not run
-------

The flow itself was not run again from a clean checkout for this record. The
database is run 18's ECO output through the patch stage, and that one input
was copied by hand under its new name, as described above.
