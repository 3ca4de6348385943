Route of run 16 and an ECO stage on extracted parasitics
========================================================

Run 17 took run 16's database (commit 48b712b content, the same stage keys as
main at 9f390a6) from global route through detailed route on 8 threads
(``make flow-route FLOW_THREADS=8``), and then tried a new ECO stage. The ECO
stage did not finish, so run 17 has no final layout and no sign-off.

Detailed route
--------------

The router cleared 44,955 violations after iteration 0 in eight iterations::

   [INFO DRT-0199]   Number of violations = 44955.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 307.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   [INFO DRT-0267] cpu time = 06:55:14, elapsed time = 00:55:57, memory = 22049.12 (MB), peak = 23764.26 (MB)

The stage took 68 minutes with pin access, and the process peaked at 24.3 GB.
Only 8 threads were measured, as in run 15.

Extracted parasitics in the ECO stage
-------------------------------------

Run 15's ECO stage repaired on global-route estimates, and sign-off then read
setup 41 ps and hold 29 ps worse. The ECO stage now extracts the routed
database with the kit's rule set in a session of its own
(``flow/eco_extract.tcl``) and repairs on those parasitics, with a 10% slew
margin and setup repair before hold repair. On run 15's routed database, in a
session that stopped before the reroute, it read what sign-off had read and
repaired most of it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 sign-off
     - ECO session, before repair
     - ECO session, after repair
   * - func setup at SS
     - -137.0 ps
     - -136.4 ps
     - -55.0 ps (762 endpoints)
   * - hold at SS
     - -18.8 ps
     - -19.1 ps
     - +14.8 ps
   * - slew violations
     - 119 at SS
     - 273 (both corners)
     - 3

On run 17's own database the first attempt stopped in setup repair with
GRT-0013 (a buffer removal merged a net that the incremental global route did
not hold), so buffer removal is now skipped. The second attempt repaired to
setup -50.2 ps at SS (201 endpoints), hold +14.3 ps at SS and +10.0 ps at FF,
and no slew violation, with 122 slew buffers, 228 setup buffers, 971 resized
cells and 669 hold buffers. It then stopped when the incremental global route
ended with congestion::

   [INFO FLW-0964] 5677 nets changed, 0 routed ones cleared.
   [ERROR GRT-0116] Global routing finished with congestion.

The stage now lets the incremental global route finish with its congestion
reported, since the detailed route that follows clears every signal wire.
That change has not been run.

Sign-off items changed without a new layout
-------------------------------------------

Both were judged by ``signoff run --only`` on run 15's final layout.

* Crossings: the capture-mode entry for ``rst_n`` and ``presetn`` matched
  nothing, because capture mode holds both ports by case analysis. Without it
  the check passed 11 of 11 items.
* Static drop: each bump fed its two M9 straps at one point each, at the
  bump's height. The feed points now lie along each strap under the 20 um pad,
  twelve a strap 1.6 um apart. ``VDD`` fell from 2.51% to 1.65% and ``VSS``
  read 1.60%, against 2.4%. Both rest on the SRAMs' typical views, so they are
  estimates.

Not run
-------

The ECO stage with the congestion allowance, the final stage, ``make
signoff``, the netlist simulations and the views were not run on run 17.
