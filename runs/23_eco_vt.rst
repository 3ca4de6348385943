Threshold-voltage ECO stage on run 20
====================================

Run 23 put a threshold-voltage stage (``make flow-eco-vt``, commits e045168
to aac4b6e) behind the patch stage of run 20, on four threads. Every flavor
of an ASAP7 cell (R, L, SL) has the same size and pin shapes in the kit's
LEF and differs only in its implant layers, so a swap between flavors moves
no pin and needs no placement or route. The stage reads the patched database
with its own extraction and swaps cells on the failing paths.

Cause
-----

Run 20 missed setup by 41.0 ps on 77 packer endpoints. The worst path,
``u_release.u_packer.gen_lane[0].stored[106]`` to
``gen_output[0].stored[10]``, still had nine RVT cells (an ``INVx1``, two
``OA211x2``, two ``AO21x1``, an ``AO22x1``, ``AND2x2``, ``AO222x2`` and
``OA21x2``), 545 ps of its 849 ps of data path, while only 7.7% of the
cells were SLVT against the limit of 35%::

   2    1.2536    0.0458    0.0776    0.6197 v _126953_/Y (INVx1_ASAP7_75t_R)
   1    0.6269    0.0203    0.0596    0.6792 v _129372_/Y (OA211x2_ASAP7_75t_R)
   1    0.6591    0.0214    0.0704    0.9595 v _142109_/Y (AO222x2_ASAP7_75t_R)
   1    0.8201    0.0195    0.0892    1.2699 v _142122_/Y (OA21x2_ASAP7_75t_R)

The patch stage's own repair had read -75.0 ps on mixed parasitics and left
these cells at RVT.

Fix
---

The stage works on the flow constraints, which time ``rst_n`` through the
test-mode reset bypass that every sign-off mode holds constant, so it selects
paths from register clock pins and data inputs only. On that selection its
worst setup before any swap was the sign-off figure exactly. Each round moves
the slowest swappable stage of every path under 10 ps one flavor faster, clock
network cells excepted. Before that, a path that misses hold has its stage
with the most setup room (at least 60 ps) moved one flavor slower. A swapped
cell on a path left under 5 ps of hold would go back one flavor::

   [INFO FLW-1003] Worst setup from registers and data inputs: -41.0 ps at SS.
   [INFO FLW-1004] Hold round 1: 4 cells one flavor slower, hold -11.6 ps at FF.
   [INFO FLW-1000] Pass 1 round 1: 94 cells one flavor faster, setup -21.8 ps at SS.
   [INFO FLW-1000] Pass 1 round 2: 26 cells one flavor faster, setup -10.9 ps at SS.
   [INFO FLW-1000] Pass 1 round 22: 1 cells one flavor faster, setup 8.1 ps at SS.
   [INFO FLW-1001] Pass 1: 0 swaps undone for hold.
   [INFO FLW-1002] 148 cells faster, 4 slower; SLVT 7.8% of standard cells.

Rounds 3 to 22 each moved one cell, on the enables of the tracker's skid
clock gates (``u_tracker.beat_bank[6]`` into
``u_tracker.gen_allocate[0].u_skid_gate.u_icg_copy14/ENA``), whose path was
already SLVT but for its launching flop and its buffers. The four slower
cells are the launching flops of the ``u_req_ingress`` scan paths that missed
hold at FF. The stage took 16 minutes with its extraction and the final stage
7.

Build
-----

The run's build is a copy of run 20's. From commit e045168 every ECO
stage's key also holds the name of the database that the stage writes, and the
patch stage writes ``5_5_eco_patch.odb`` in place of ``5_route.odb``. The ECO
and patch stamps of the copy were renamed by hand to the new keys, whose
scripts are unchanged, and run 20's ``5_route.odb`` was copied to
``5_5_eco_patch.odb``. The threshold-voltage and final stages then ran from
``make flow-final``. The same commits also hold a trim stage between the
patch and threshold-voltage stages, which is run 22 and is not in this build.

Sign-off
--------

``make signoff FLOW_THREADS=4`` on the result (commit c6acf7c, whose stamps
matched) took 87 minutes for the sign-off command, beside run 22's detailed
route, and gave SIGNOFF OPEN with 25 checks passed and ``slack``, ``clocks``
and ``electrical`` open::

   figures: ... setup_slack_ns=0.008051 hold_slack_ns=-0.010831 ...
   fail hold/shift/FF: -0.010831 ns (at least 0), scan_in[1] to u_apb_regs.held_wdata[13]$_DFFE_PP_/SI; 1 of 43692 endpoints miss
   fail slew/func/SS: 16 pins over; worst place27770/A 0.3644 ns (at most 0.32)
   SIGNOFF OPEN mgc (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 23
   * - setup at SS (func, capture, bist)
     - -41.0 ps, 77 endpoints
     - +8.1 ps, met in every mode
   * - func, capture and bist hold at FF
     - -7.1 ps, 4 endpoints
     - +1.9 ps, met
   * - shift hold at FF and TT
     - -10.8 ps (5 endpoints), -5.8 ps
     - -10.8 ps (1 endpoint), -5.8 ps
   * - slew over 320 ps at SS, TT and FF
     - 21, 5 and 7 pins
     - 16, 0 and 6 pins (worst 364.4 ps)
   * - clock-pin slew at TT, port-register offset
     - 62.9 ps on 10 pins, 45.5 ps
     - unchanged
   * - SLVT share
     - 7.7%
     - 7.8%
   * - drop, VDD and VSS
     - 1.79%, 1.60%
     - 1.79%, 1.60% (estimates)

No cell moved, so the layout picture of run 20 (``20_final.png``) stands for
this run. DRC, LVS, equivalence to the synthesized netlist and to the RTL,
crossings, the bench, coverage and mutants passed. Scan shift through all 32
chains, BIST on all thirteen macros, the four-state check, the floorplan and
keep-out checks and the macro power check passed on the final netlist.

The one shift-hold endpoint left is review row E3: the same path has 29.9 ps
of setup room at SS under the 888 ps bound of the crossings in func mode,
and any delay cell that gives the 10.8 ps at FF costs about twice that at SS.
The slew pins are wire-bound (place21262/A reads 322.4 ps at SS and 324.4 ps
at FF), so a faster flavor of their drivers does not mend them.

Not run
-------

The flow was not run again from a clean checkout, and the stage ran at four
threads where the others ran at eight.
