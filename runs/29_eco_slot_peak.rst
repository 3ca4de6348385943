SLOT_PEAK ECO on the stages of a release 1.1 rebuild
====================================================

Release 1.2 adds the ``SLOT_PEAK`` register as a functional ECO on release
1.1's final database (specification, section Release 1.2). Run 29 rebuilt
release 1.1 with ``make flow-final`` from a clean clone of commit 6c46215 on
8 threads, the ECO's start, and the ECO stage's steps were tried on that
rebuild's intermediate databases as each one was written. The rebuild's
final database came at 5 h 28 min into the session, too late for the ECO
stage to finish before the work had to land, so this record holds the trials
and no routed ECO result on release 1.1's final database.

Release 1.1 rebuilt
-------------------

The rebuild reached the final stage in 5 h 25 min with a peak resident size
of 28.9 GB. It inserted the same 13,268 hold buffers after the tree as run 28
and ended its threshold-voltage stage on run 28's line::

   [INFO FLW-1028] 1 hold endpoints at the end of the rounds, 1 capture clock drivers one flavor faster; hold 0.6 ps at FF.

Stage seconds: synth 237, floorplan 194, global_place 632, scan_stitch 9,
detail_place 527, cts 1417, global_route 953, detail_route 3718, eco_extract
94, eco 5222, eco_patch_extract 100, eco_clock 285, eco_patch 4684,
eco_vt_extract 89, eco_vt 747, final 583. The ECO and patch stages took 22
and 20 minutes longer than in run 28 because the ECO trials below ran beside
them.

Patched copy and changed registers
----------------------------------

``make eco-src`` copies the sources to ``build/eco/src`` and applies the four
patches in ``eco/``, and ``make eco-synth`` synthesizes the copy with the
release's settings (223 s on 4 threads). The resynthesized netlist has 104,633
cells against the release's 104,906, because ABC maps the whole flat design
again, but every register of the release keeps its name and suffix, and six
flops are new.

``flow/eco_registers.py`` compares the release RTL of the changed module with
the patched RTL, registers matched by name, and found the expected set::

   [INFO ECO] mgc_apb_regs: 7 register bits change their next state, 6 are new.
   [INFO ECO] 13 registers to implement: u_apb_regs.read_data_c[5] ... u_apb_regs.read_data_c[0] u_apb_regs.error_c u_apb_regs.slot_peak[0] ... u_apb_regs.slot_peak[5]

Bits 1 and 0 of the read data change for the new ``ID`` as well. Given a
patch that inverts ``cfg_enable``, the script stopped with an error, as it
must for a change that it cannot implement.

Edits
-----

``flow/eco_netlist.py`` copies the data cones of those registers from the
new netlist, 162 gates, and removes the 47 gates of the old cones that are
left without a load. On the globally placed database the six new flops went
into chains 1 and 4, three each, which then hold 640 flops, and the chain
description that the step writes from release 1.1's matched the one that
``scripts/write_chains.py`` wrote from the edited database line for line. On
the clock tree database the flops hang on ``clkbuf_leaf_11_clk_tap_1_0_clock_leaf1``,
an ungated ``BUFx4f`` with 12 registers before and 18 after.

Placement and repair
--------------------

``flow/eco_functional.tcl`` placed the 168 new cells with every start cell
locked. On the routed database it cleared 2,613 filler and decap cells within
4 um of them, and detailed placement moved the new cells by 103.1 um in all,
2.6 um at most. On placement estimates at FF the new and changed endpoints
read these hold slacks after one delay cell in front of one new scan input:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Hold at FF
     - Setup at SS
   * - ``slot_peak`` D (6)
     - 57.1 to 67.2 ps
     - -37.3 to -25.8 ps on the flow constraints' reset bypass; +330.6 ps
       register to register (on the clock tree database)
   * - ``read_data_c[5:0]`` and ``error_c`` D
     - 33.5 to 43.3 ps
     - +304.6 ps or more
   * - new scan inputs and chain successors
     - 16.1 to 52.6 ps
     - +672.5 ps or more

The negative setup is the path from the ``rst_n`` port through the copied
test-mode reset bypass, which the flow constraints time at 888 ps and which
no sign-off mode times, because func and bist hold test mode at 0 and shift
and capture hold ``rst_n`` at 1 (the same paths as review row E2).

The frozen comparison of the sign-off command, on the clock tree database
against the same database after the edits, counted 169 cells added, 47
removed, 0 resized and 0 moved, and failed placement only on the 47 removed
gates, which ``signoff/mgc_eco.toml`` must list. A second probe took 67 filler
cells out of the routed database, with and without filling the gap again, and
the comparison counted no change either way.

Route
-----

On the routed database 281 nets had changed pins, of which 112 had wires, and
only those lost them. The incremental global route passed. The detailed route
then spent about 40 minutes in pin access for the whole design on 4 threads,
beside the release's ECO stage on 8, and had begun routing with 0 violations
at 10% when the out-of-memory killer stopped it at 21.6 GB, with the release's
stage at 27.6 GB. Its score had been raised beforehand so that the release's
run would be the one to go on. Detailed routing, the second round and the
final stage of the ECO have therefore not run.

On the final database
---------------------

The ECO stage (``make eco-flow`` on 8 threads) was then started on the
rebuild's final database, release 1.1's start, and gave the same edits as on
the intermediate databases before the work had to land::

   [INFO FLW-1101] 162 gates and 6 flops added, 47 gates removed, 7 registers take new data cones.
   [INFO FLW-1102] 2618 filler and decap cells cleared around the new cells.
   [INFO FLW-1104] Round 1: HB4xp67_ASAP7_75t_L in front of 1 endpoints, 0 more fillers cleared.
   [INFO FLW-1105] 281 nets with changed pins, 112 of them lose their wires.

On estimates at FF the new and changed data inputs read 33.6 ps or more of
hold (the ``slot_peak`` inputs 49.3 to 67.2 ps), and the new scan inputs and
chain successors 16.1 ps or more. The chains and the leaf driver are those
given above. The 47
removed gates, ``_158681_`` to ``_158726_`` and ``_168091_``, are listed
under the frozen exceptions of ``signoff/mgc_eco.toml``. On 8 threads, with
nothing else running, the router's pin access took about 15 minutes and the
first iteration began with 0 violations. At 20% it stopped on a pin of an
untouched flop, as runs 15, 20 and 22 did, and the stage cleared the nets
around it and began again (design review, V2)::

   [ERROR DRT-1231] Pin gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1108] Attempt 1 stopped at a pin of gen_rsp\[3\].u_rsp_ingress.fifo\[780\]$_DFF_P_; 66 nets around it lose their wires.

The second attempt was in progress when the work landed, and the route,
second round, final stage and every later step have not run. Each attempt
repeats the pin access for the whole design, so a stop of this kind costs
about a quarter of an hour against the stage's 60-minute goal.

Not run
-------

The ECO stage's route and final stage on release 1.1's final database, the ECO's sign-off command
beyond the bench, coverage and mutants of the patched copy (``make
eco-function``: 5 checks passed, survivor 93 as in release 1.1), its own
checks on the ECO's netlist, its views and its release run.
