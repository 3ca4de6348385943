Release 1.2: request-stream mend, ECO stage on release nets, power window and views
===================================================================================

Run 31 covers the second change of release 1.2 and the work on release 1.1's
final database that goes with it. The build machine had been replaced, so
release 1.1 was rebuilt once more with ``make flow-final`` on 8 threads from a
clean clone of commit 79ecdf3, whose stage keys equal those of 6c46215.

Request-stream fault
--------------------

``req_tready`` was a flop loaded from the beat in the port register, one
cycle behind the beat being accepted. The beat after a ``tlast`` was
therefore taken whatever the header conditions and then waited in the port
register with ``req_tready`` low at its key beats, and a header accepted as
``CTRL.enable`` fell lost ``header_ok``. The release 1.2 test patch adds the
run ``header_hold`` with the four cases (a second request while the first is
split, a header while no slot is free, a header while enable is 0, headers
released around the write that clears enable) and a check in every cycle of
every run that ``req_tready`` stays high from an accepted header to its
``tlast``. On release 1.1's RTL with the SLOT_PEAK patch every one of the 12
runs fails at that check, and the cases fail as the fault predicts::

   cycle 160: request stream, test workload: req_tready low inside the request whose header was accepted at cycle 159
   cycle 170: case 1, previous request still being split, second request: ... req_tready low 6 cycles inside it
   cycle 767: case 2, no slot free: the 9-key request's header was accepted at cycle 663, 1 cycles after the 1-key request's tlast took the last free slot
   cycle 1202: case 3, enable cleared inside a request: the next header was accepted at cycle 1102 with CTRL.enable 0
   cycle 2529: case 4, ...: the request whose header was accepted at cycle 2387 ... has no tlast 100 cycles later

The mend (``eco/req_ready_rtl.patch``) loads ``req_tready`` with 0 in the
cycle after a beat with ``tlast`` is accepted, after which the conditions are
judged for the waiting header, and keeps ``header_ok`` set in the cycle in
which a header is accepted. Only ``req_tready`` and ``header_ok`` change their
next state. With it the patched bench passes all 12 runs, coverage is 99.72%
of lines and 99.66% of branches, and 30 of 30 and 19 of 20 mutants are
killed (survivor 93, as in release 1.1).

.. list-table:: Workload, release 1.2 bench
   :header-rows: 1

   * - RTL
     - Response beats a cycle
     - Egress beats a cycle
   * - release 1.1 with the SLOT_PEAK patch
     - 3.482
     - 0.910
   * - with the mend
     - 3.558
     - 0.913

ECO stage
---------

The ECO stage stopped at its first step on the mend, because the register
finder read ``mgc_req_ingress`` alone and the kit's clock gate cell had no
model there, and its flops that drive slices of one wire were left out of
the comparison. The cell is now read as clock AND enable, which makes a
changed gate enable show as a changed clock port, and each flop gets its own
wire first. The cone copy then stopped at ``req_tready``, an output port that
the new cone reads; only input ports are leaves now.

Each step was tried on the global route database of the release rebuild
(``5_1_grt``, placement estimates, SS, flow constraints), whose own path to
``req_tready`` misses by 174 ps before the release's ECO and patch stages
repair it, so only the differences between the steps count here. The first
trial copied the whole restructured next-state logic of ``req_tready`` and
``header_ok``, the 32-slot ``alloc_ready`` select included, with synthesis
sizes and placed among far-apart neighbours::

   [INFO ECO] 325 gates copied from the resynthesized netlist
   placed: u_req_ingress.req_tready$_DFF_P_/D setup -265.3 ps, hold 46.7 ps
   placed: u_req_ingress.header_ok$_DFF_P_/D setup -282.3 ps, hold 67.1 ps

Four changes followed, each tried in turn:

#. The new gates' nets are repaired for slew and load and the new gates
   sized for setup, with every start cell dont_touch. The setup repair is
   sizing only, because its buffering moves pins on start nets whatever their
   dont_touch (``[ERROR ODB-0372] Attempt to disconnect iterm eco_cell_107/A
   of dont_touch net _090753_``).
#. The RTL patch keeps release 1.1's next states of the two registers as nets
   behind a kit buffer cell, which synthesis cannot look through; a plain
   ``keep`` net was not enough, because synthesis built the new next states
   beside it. The register finder proves each such net equal to the release's
   next state, and it was seen to fail on a copy without the reset term::

      [ERROR ECO] mgc_req_ingress: req_tready_release differs from the release's next state of req_tready

   The cone copy starts such a net from the register's data net in the
   database.
#. The cone copy works bottom up and reuses any database gate with the same
   function and the same inputs through buffers. It finds the test-mode reset
   select that the SLOT_PEAK cones used to copy.
#. The cells of the worst clk path to each new or changed register that still
   misses by 10 ps take the SLVT flavor of their master, which has the same
   footprint, in up to three passes. Registers keep their flavor.

.. list-table:: ECO edits on the global route database (5_1_grt, estimates, SS)
   :header-rows: 1

   * - Step
     - Gates copied, shared, removed
     - ``slot_peak`` D setup
     - Worst clk path to ``req_tready`` and ``header_ok``
   * - first trial
     - 325, 0, 119
     - -108.0 to -115.3 ps
     - -282.3 ps (``header_ok``)
   * - 1: new gates sized
     - 325, 0, 119
     - -23.0 to -33.1 ps
     - -109.7 ps (``req_tready``), ``header_ok`` no worse than -134.8 ps
   * - 2, 3: release nets, shared gates
     - 163, 22, 47
     - +41.9 to +45.5 ps
     - -151.8 ps
   * - 4: 22 cells made SLVT
     - 163, 22, 47
     - +41.9 to +45.5 ps
     - +7.1 ps

The worst clk path of the last step still ended in a long wire from the new
gates to ``req_tready``: the gate that drives the register's data pin sat at
the mean of its neighbours, among them the request port's buffers at the west
edge, and its wire added 26.7 ps and a 91.8 ps slew at the data pin. A gate
that drives a changed register's data pin now sits at that register, so that
the release's driver of the old data net keeps its wire. On the database after
the release's own ECO stage (``5_5_eco_clock``, estimates, SS), which is
closer to the final one, the worst clk path to ``req_tready`` and
``header_ok`` went from -4.8 ps with 17 cells made SLVT to +37.7 ps with 9,
and the ``slot_peak`` data inputs stayed at +46.4 ps or more::

   [INFO FLW-1110] Setup repair of the new logic: 0 buffers added, 9 cells on the worst paths made SLVT, 0 more fillers cleared.
   -1231.7   data arrival time
      37.7   slack (MET)

The mend itself costs 8 gates; the rest is SLOT_PEAK's, whose 47 removed
gates are those listed under the frozen exceptions. The flow constraints also
time ``rst_n`` through the test-mode reset select into both registers (-277.3
and -243.3 ps in the last trial). No mode of the sign-off times those paths,
because the functional and BIST modes hold test mode off and the test modes
hold ``rst_n`` constant, so the flavor swaps leave them out. The second step
made the clk path worse than the first because the new gates now follow the
release's own next-state logic; the flavor swaps then recover it. The other
steps of the ECO stage (hold repair, route, second round, final stage) were
not run on this database, and the final database decides the figures.

Release 1.1 rebuild
-------------------

The rebuild ran beside the trials, the views work, a CI run and the helpers'
simulations, so its stages took longer than in run 29::

   synth 240, floorplan 246, global_place 786, scan_stitch 15, detail_place 650,
   cts 1628, global_route 1101, detail_route 4114, eco_extract 83

The rebuild was still in its ECO stage when this record was written.

Power window
------------

Both sign-off configurations now average power and drop over the window in
which the bench measures the rates, response 16 to 56: 901.764 to 1544.676 ns
on release 1.1's RTL (the release 1.2 bench's FIGUREs, whose stimulus and
window line equal release 1.1's bench) and the bench's own FIGUREs on release
1.2 (821.844 to 1462.980 ns with the mend). Power, drop and the macro charges
on that window have not been run yet.

Hand-off views
--------------

The hand-off Liberty is written as a max and a min library per corner with
every arc moved to derated flat timing, and the LEF opens M1 to M4 over the
keep-out and its strips to the die edges. On the clock tree database of the
rebuild with placement parasitics the read-back passed at both corners with
every figure within 0.05 ps (66 figures a corner), where the old single
library was up to 40.7 ps optimistic at SS for input setup and 106.8 ps for
hold at the outputs. The new LEF check failed on the old LEF (``FAIL M1
opening none ... 1034.266 um2 of the region obstructed``) and passed on the
new one. The read-back compared a max library read as the min and failed
(``req_tready 743.5 vs 636.2, +107.3``).

Not run
-------

The ECO stage on release 1.1's final database, its sign-off, its own checks
and its views. Release 1.1's full sign-off with the new power window and
views was not run again.
