ECO trim stage on run 20 (failed)
=================================

Run 22 tried a trim stage between the patch stage and the threshold-voltage
stage (branch ``eco-vt``, commit 433a2ed), on eight threads, on a copy of run
20's build. It was meant to mend what the patch stage's full reroute left,
on that route's extracted parasitics, with a few cells and an incremental
detailed route: the 21 slew pins, the lookup register
``u_splitter.lkp_valid[1]`` that sat 45.5 ps before the port-register mean,
and the hold misses.

Repairs
-------

The fill cells are removed in a session of their own, because removing them
after the parasitics are estimated leaves the estimator's changed set
non-empty and ``repair_design`` stops with EST-0104 (seen in the first form).
The session then buffered the slew nets with a 10% margin, put a ``BUFx2`` in
front of the clock pin of each clk port register more than 40 ps before the
mean, and a delay cell in front of each hold endpoint under 8 ps with 100 ps
of setup room::

   [INFO FLW-1014] u_splitter.lkp_valid[1]$_DFF_P_ clocked 47.9 ps before the port register mean of 420.2 ps; buffer added.
   [INFO FLW-1014] u_splitter.lkp_valid[0]$_DFF_P_ clocked 47.5 ps before the port register mean of 420.2 ps; buffer added.
   [INFO FLW-1015] 2206 clk port registers, mean clock arrival 420.2 ps at SS, 2 delayed.
   [INFO FLW-1010] Round 1: HB4xp67_ASAP7_75t_L in front of 30 hold endpoints.
   [INFO FLW-1011] Repairs: 42 cells new or moved, 83 nets changed, 2638 routed nets cleared.

Earlier forms failed on their own scripts: a crash (signal 11) on a path end
read after a slack query, a global placement padding that detailed placement
then checked on 57,733 locked cells (DPL-0011), and a port-register trace
that started from ``scan_en`` and counted clock gates, so that it delayed 832
clock pins before it was stopped. The stage now stops when the trace finds
more than 5,000 registers or more than 20 early ones.

Route
-----

The new cells kept a free site on either side, so that none abutted an
unchanged cell. The incremental detailed route still stopped on a pin of a
net it had not been given, as in runs 15 and 20, and the stage then cleared
every signal net and routed them all along the global routes::

   [ERROR DRT-1231] Pin gen_rsp\[1\].u_rsp_ingress.fifo\[62\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1012] Incremental detailed route stopped: DRT-1231
   [INFO FLW-1013] 125723 signal nets cleared for a full detailed route.
   violations after each iteration: 48221, 9126, 7444, 2993, 2753, 2746, 2746, then 2745 for every later one

That route ran 65 minutes (peak 27.2 GB) beside the sign-off run of run 23,
and stayed at 2,745 violations, where run 20's full route of the same
database without these cells reached none. It was stopped there. The
violations were not classified.

Outcome
-------

The trim stage is not merged. The incremental route has now stopped on
DRT-1231 in three stages of this flow, each time at an unchanged pin, and a
full reroute moves the slew and hold figures that the stage is meant to fix.
The lookup register's port offset and the slew pins stay open
(``signoff/pending``).
