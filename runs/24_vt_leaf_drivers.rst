Leaf clock drivers and slew drivers in the threshold-voltage stage
==================================================================

Run 24 ran the threshold-voltage stage of commit 7716193 on run 23's patched
database (``5_5_eco_patch.odb`` with its extraction), on four threads, and
timed the result with ``signoff run signoff/mgc.toml --only
corners,parasitics,slack,clocks,electrical``. No stage before it was run
again, so the placement and every wire are run 23's.

Cause
-----

Run 23 left three small misses at cells that its threshold-voltage stage
would not touch:

- 10 register clock pins at 62.9 ps at TT against 60 ps, behind one gate copy
  in ``u_req_ingress``;
- ``u_splitter.lkp_valid[1]`` 45.5 ps before the ``clk`` mean at SS against
  44.4 ps, behind a leaf buffer that drives ungated registers from an upper
  level of the tree;
- 16 pins over the 320 ps slew limit at SS and 6 at FF on three nets, which
  the patch stage's full reroute had left. One of them, net ``_020461_``
  behind the QN of an ``SDFHx1``, runs 147 um of wire for pins 37 um apart.

The stage kept every clock network cell at its flavor, and it swapped data
cells only for setup and hold.

Fix
---

Before its hold and setup rounds the stage now moves three kinds of driver,
each one flavor of the same footprint:

- the driver of a data net with a pin over 95% of the limit, faster, for two
  rounds at most;
- a leaf clock driver whose register pins see more than 70 ps at SS, faster
  (run 18 read 1.25 times the TT slew at SS);
- a leaf clock driver whose port registers sit more than 40 ps to one side of
  the ``clk`` mean at SS, toward the mean.

The stage's log::

   [INFO FLW-1005] 3 clock drivers one flavor faster for slew; 0 clock nets still over 70 ps at SS.
   [INFO FLW-1009] Slew round 1: 4 drivers of nets over 304 ps, 4 one flavor faster; 8 pins over 320 ps.
   [INFO FLW-1009] Slew round 2: 2 drivers of nets over 304 ps, 0 one flavor faster; 8 pins over 320 ps.
   [WARNING FLW-1020] The net that place21266 (BUFx6f_ASAP7_75t_SL) drives stays over 320.0 ps.
   [INFO FLW-1006] 2471 port registers; worst offset from the clk mean -45.4 ps at SS.
   [INFO FLW-1008] 2 leaf drivers one flavor toward the clk mean; worst port offset -38.2 ps at SS.
   [INFO FLW-1000] Pass 1 round 22: 1 cells one flavor faster, setup 8.1 ps at SS.
   [INFO FLW-1002] 146 cells faster, 3 slower; SLVT 7.8% of standard cells.

A first try counted 21,569 port registers, because ``scan_en`` reaches every
scan flop in the flow's constraints, and moved 5 drivers. The scan ports are
now left out, as every sign-off mode holds ``scan_en``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Setup, worst mode at SS
     - +8.1 ps
     - +8.1 ps
   * - func hold at FF
     - +1.9 ps
     - +3.3 ps
   * - Shift hold at FF (``scan_in[1]``)
     - -10.8 ps
     - -11.5 ps
   * - Clock-pin slew at TT
     - 62.9 ps on 10 pins
     - 58.9 ps, none over
   * - Worst port-register offset at SS
     - 45.5 ps
     - 38.2 ps
   * - Slew pins over 320 ps, SS and FF
     - 16 and 6
     - 7 and 6

The clocks check passed every item and failed only on its pending row, which
nothing now fails under::

   FAIL  clocks       44 of 45 items passed, 3502 s
           fail pending/*: nothing fails under the pending row mgc:clocks: remove the row

The 7 pins at SS (worst 322.4 ps at ``place21262/A``) and the 6 at FF (324.4
ps) are on one net, ``net21262``, behind an SLVT ``BUFx6f`` on 170 um of wire
for pins 80 um apart. No flavor is left, and a larger buffer or a repeater
needs a route. The patch stage of commit f8622a4 gives such nets a stronger
driver before its reroute (E4 in the design review), which run 24 did not
run.

Not run
-------

Run 24 is a partial sign-off of a database that no clean build has made. The
shift hold miss stays, because the scan stitch change that removes it
(commit 299b8a6) acts before placement. Drop, DRC, LVS, equivalence and the
netlist simulations were not run, since the stage changes no cell's size,
pins or function. The layout is run 23's (runs/20_final.png).
