Capture clock for the last hold miss
====================================

Run 25 left one hold endpoint at FF in every mode,
``u_req_ingress.batch_desc[845]`` SI at -2.0 ps, a scan input fed straight
from the QN of ``batch_desc[760]``, which the threshold-voltage stage had
already moved to RVT. Its capture register sits behind an RVT gate copy, and
moving that copy to LVT read +0.56 ps of hold at FF with setup unchanged on
run 25's database (runs/25_clean_checkout.rst). Commit b5ee70c makes that
move part of the stage: each hold endpoint that the rounds leave gets its
capture register's leaf clock driver one flavor faster, kept only if the
hold endpoint count falls and setup and the port offsets get no worse.

Run 26 is ``make signoff`` of commit b5ee70c on run 25's build (8 threads).
Only the threshold-voltage stage's key changed, so the stage ran again on
the patch stage's database, then the final stage and the sign-off command.

Threshold-voltage stage
-----------------------

The stage repeated run 25's swaps exactly, then made the new move::

   [INFO FLW-1004] Hold round 1: 7 cells one flavor slower, hold -2.0 ps at FF.
   [INFO FLW-1000] Pass 1 round 8: 1 cells one flavor faster, setup 10.0 ps at SS.
   [INFO FLW-1027] u_req_ingress.batch_desc[845]$_DFF_P_/SI: clock driver u_req_ingress.gen_desc\[6\].u_gate.u_icg_copy4 one flavor faster; hold endpoints 1 to 0, setup 10.0 to 10.0 ps, port offset -38.6 to -38.6 ps.
   [INFO FLW-1028] 1 hold endpoints at the end of the rounds, 1 capture clock drivers one flavor faster; hold 0.6 ps at FF.
   [INFO FLW-0972] swapped: 820 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations.

The 820 setup endpoints are the flow constraints' reset paths through the
test-mode bypass, which the stage leaves out (review row E2). The stage took
12 minutes and the final stage 9.

Sign-off
--------

The sign-off command then passed every check but three, and those three
failed only on their own pending rows, because nothing was left under them::

   FAIL  electrical   25 of 26 items passed, 1235 s
           fail pending/*: nothing fails under the pending row mgc:electrical: remove the row
   FAIL  slack        84 of 85 items passed, 1246 s
           fail pending/*: nothing fails under the pending row mgc:slack: remove the row
   FAIL  clocks       44 of 45 items passed, 3717 s
           fail pending/*: nothing fails under the pending row mgc:clocks: remove the row
   SIGNOFF FAIL mgc (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone was at commit b5ee70c, whose pending list still held the rows that
run 25 had emptied. The project's own checks passed: scan shift through all
32 chains, BIST on all thirteen macros, the four-state check, macro power,
floorplan and keep-out.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 25
     - Run 26
   * - setup, worst mode, SS
     - +10.0 ps
     - +10.0 ps
   * - hold at FF, every mode
     - -2.0 ps (``batch_desc[845]`` SI)
     - +0.56 ps (``batch_desc[948]`` SI)
   * - hold at TT, worst mode
     - +7.9 ps
     - +10.9 ps
   * - hold at SS, worst mode
     - +13.7 ps
     - +13.7 ps
   * - clock-pin slew at TT
     - 57.2 ps
     - 57.2 ps
   * - worst port register offset from the ``clk`` mean, SS
     - 38.6 ps
     - 38.6 ps
   * - worst slew, FF
     - 307.1 ps
     - 307.1 ps
   * - static drop, VDD and VSS (estimates)
     - 1.59% and 1.64%
     - 1.59% and 1.64%
   * - power on the workload (estimate)
     - 77.6 mW
     - 77.6 mW

The new worst hold endpoint at FF is another scan input of the request
ingress, fed from ``u_tracker.rf_wr_data[18]`` through one hold buffer, with
0.56 ps to spare. It was the second worst before the swap (+0.73 ps), so the
faster gate copy took 0.17 ps from it, as the trial on run 25's database had
read. The clock report is unchanged at SS but for the scan interface's worst
offset (-22.4 ps for -22.5 ps): ``clk`` registers 341.2 to 416.8 ps, mean
392.5 ps, skew 75.6 ps.

Views
-----

``make views`` ran on run 26's final database beside the sign-off (19
minutes) and ``make views-check`` passed at both corners: the LEF on the die
with its 2,354 signal pins, the Liberty's area and pins against the LEF, the
model within 3.7 ps of flat timing at all 33 compared ports (flat timing with
the OCV derates is 9.1 to 34.9 ps slower), and the GDS with its 2,356 pin
labels on their LEF pin shapes.

Second sign-off
---------------

With those three rows removed from the pending list (commit 4eb2046), ``make
signoff`` ran again on the same build. No stage ran again, since no stage key
had changed, and the command (66 minutes) and the project's own checks ran
on the same final database::

   PASS  electrical   25 of 25 items passed, 1444 s
   PASS  slack        84 of 84 items passed, 1454 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  clocks       44 of 44 items passed, 3663 s
   PASS  routing      6 of 6 items passed, 3983 s
   SIGNOFF PASS mgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_macro_power: PASS
   check_floorplan: all passed
   check_keepout: no cell, and no wire below M5, in the keep-out

Scan shift through all 32 chains, BIST with a fault in each of the thirteen
macros and the four-state check passed again on the final netlist. The
figures that the command recorded equal run 26's first sign-off. The lock
check reads N/A because the build's clone has no locked limits beside it;
CI compares the project's limits with them on every landing.

Release run
-----------

``signoff run signoff/mgc.toml --release`` ran beside the second sign-off,
from a clone of commit b1f0f55 on the same build, into a folder of its own.
It held the same database to the release bars, compared the recorded figures
in ``runs/signoff.csv`` with its own, and passed (63 minutes)::

   PASS  clocks       44 of 44 items passed, 3231 s
   PASS  routing      6 of 6 items passed, 3787 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mgc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.1 hands over run 26's database, with the views of the section
above.
