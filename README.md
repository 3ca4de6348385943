# mgc: multi-get response coalescer

The coalescer sits in a 400G key-value cache NIC, one per port. It takes batched GET requests of up to 16
keys from the packet parser on a 512-bit AXI4-Stream, sends one lookup per key to four hash-table bank
channels, gathers the values that return out of order into eight banked reassembly SRAMs (32 slots of
1 KB), and releases one response per batch, in request order, on a 512-bit AXI4-Stream to the transmit
scheduler. It is one flat block in ASAP7 at 1.125 GHz with thirteen SRAM macros, full scan with clock
gating, March C- memory BIST and an IEEE 1149.1 TAP.

<img src="runs/25_final.png" width="220" alt="final layout of runs 25 and 26 without fill cells: the header store and the eight banks in two rows, the keep-out at the northeast corner">

Release 1.1 is **signed off**: `make signoff` of commit b5ee70c gave SIGNOFF PASS with all 27 applicable
checks passed and the project's own checks passed (runs/26_capture_clock_hold.rst), and `signoff run
signoff/mgc.toml --release` on that database passed with 28 checks, the recorded figures included. A clean
checkout of commit 6c46215 rebuilt it in one `make signoff` on 8 threads in 5 h 55 min and signed off again
with every recorded figure equal (runs/28_release_1_1_clean_checkout.rst). Release 1.0 handed over run 18's
database, whose release run failed on the items then open.

Since that sign-off the configuration averages power and drop over the workload's steady window, and the
hand-off views carry the 5% OCV and open the keep-out below M5. On release 1.1's final database, rebuilt from
a clean clone, power and drop over the window passed (95.1 mW, 1.97% on `VDD` and 2.00% on `VSS` against
2.4%) and the views were written and read back (runs/33_release_1_1_final_window.rst). `signoff run
signoff/mgc.toml --record` on that database with these changes then gave SIGNOFF PASS with 27 checks passed
(setup +10.0 ps at SS, hold +0.556 ps at FF, 95.13 mW), and `runs/signoff.csv` now holds that power
(runs/35_release_1_2_signoff.rst, Release 1.1 sign-off).

Release 1.2 is signed off as well (Release 1.2 below).

The project's own clock targets of about 350 ps insertion and 50 ps skew at SS are missed by four attempts (clock structure, leaf balance, leaf drivers sized by load, leaf driver flavors)
and stand in `signoff/pending`: `clk` registers see 341.2 to 416.8 ps at SS (mean 392.5 ps, skew 75.6 ps).
The trunk sets most of the mean, and lightly loaded leaf buffers (earliest) against fully loaded RVT gate
copies in the bank channels (latest) set the spread (runs/25_clean_checkout.rst, Clock report).

## Release 1.2

Release 1.2 adds the read-only register `SLOT_PEAK` at 0x01C, the most slots held at once since the core
reset or the last write to it, moves `ID` to 0x4D474302, and mends the request stream: `req_tready` is
decided for a header beat at its handshake, so a header is held off while `CTRL.enable` is 0, no slot is
free or the previous request is still being split, and a request whose header was accepted is taken to its
end (doc/interface.rst, Request stream and Registers). The pins and their budgets do not change.

It is made as an ECO on release 1.1's final database (doc/plan.rst, Release 1.2). The RTL, testbench, model
and scripts of release 1.1 stay as they are, so `make flow-final` still rebuilds release 1.1's database from
this checkout (its stage keys equal those of commit 6c46215). The change is the patches in `eco/`
(`slot_peak_rtl.patch`, `req_ready_rtl.patch`, `slot_peak_model.patch`, `release_1_2_tb.patch`,
`release_1_2_design.patch`), which `make` applies to a copy in `build/eco/src`. The ECO stage
(`flow/eco.mk`) synthesizes the copy with the release's settings, finds the registers whose next state
changes by equivalence of the two RTL versions (`flow/eco_registers.py`), copies their new data cones into
the database, reusing the release's next-state nets that the patch marks and any release gate of the same
function and inputs, and sweeps the dead gates (`flow/eco_netlist.py`), then places, sizes, repairs hold,
routes and fills only the new logic (`flow/eco_functional.tcl`) into `build/eco`. `signoff/mgc_eco.toml`
(name `mgc-eco`) holds the release's limits, a `[frozen]` table against release 1.1's final database and
the goals of at most 500 cells added, no start cell moved and at most 2,000 nets rerouted. `make signoff`
runs the ECO and its sign-off after release 1.1's.

**Release 1.2 is signed off.** Run 35 ran the ECO stage on release 1.1's final database (67.9 minutes on 8
threads, stage key d9c4c9e6f4675e26 of commit a141515). In `make eco-signoff` every own check passed, and
the sign-off command failed only on the pending row of the old slew item, which had nothing left under it.
With that row removed, `signoff run signoff/mgc_eco.toml --release` on the same database gave SIGNOFF PASS
with 29 checks passed, the recorded figures included (runs/35_release_1_2_signoff.rst, layout in runs/35_eco_final.png). New loads far from
a start net's driver sit behind a buffer at that driver, so no pin is over the slew limit. Run 34, the
stage without those buffers, failed on the slew at two new gates (551.1 and 507.6 ps against 320 ps).

| Figure | Release 1.1 (run 33's final database) | Release 1.2 (run 35) |
|---|---|---|
| Cells added, removed, resized, moved | none | 175 (163 gates, 6 flops, 4 buffers, 2 delay cells), 47, 9 (SLVT in place), 0 |
| Nets rerouted | none | 427 |
| Setup at SS, hold at FF, every mode | +10.0 ps, +0.56 ps (runs 26 and 28) | +10.0 ps, +0.556 ps |
| Pins over the slew limit | 0 | 0 (worst 303.9 ps at SS on a release net) |
| Power over the steady window, drop `VDD`, `VSS` | 95.13 mW, 1.97%, 2.00% | 95.07 mW, 1.96%, 2.00% |
| Scan chains | 32 of 636 to 637 flops | 32 of 636 to 640 flops, every chain shifts |
| Sustained response and egress beats a cycle | 3.482, 0.910 | 3.558, 0.913 |
| ECO stage time, 8 threads | not applicable | 67.9 min against the own figure of 60 (about 14 min of it a route attempt stopped by DRT-1231) |

What else has been run on release 1.2:

| Item | Result | Run |
|---|---|---|
| Request-stream cases on release 1.1's RTL with the SLOT_PEAK patch | every one of the 12 runs fails at the check that `req_tready` stays high from an accepted header to its `tlast` | run 31 |
| Patched bench, coverage, mutants | 12 runs pass, `+test=slot_peak` and the request-stream cases of `+test=header_hold` included; 99.72% lines, 99.66% branches; 30 of 30 and 19 of 20 mutants (survivor 93 as in release 1.1) | run 35 sign-off |
| Changed registers | `req_tready`, `header_ok`, `read_data_c[5:0]`, `error_c` and six new `slot_peak` flops; the two release next states proved equal to the nets that the patch marks | runs 31, 34 and 35 |
| Equivalence and RTL | the ECO's final netlist equal to the resynthesized copy, and to the patched RTL with 6 of 64,742 compare points resting on random simulation | run 35 sign-off |
| Frozen design | ports, pins, pin order, outline, placement and clock tree kept but for the 47 removed gates and the six new clock sinks | run 35 sign-off |
| Kit cells in the RTL | only in the wrapper files, in release 1.1's RTL and in the patched copy (`make lint`); the patch of commit 90ea7cc failed it with two buffer cells in `mgc_req_ingress` | run 35 |
| Views | LEF, SPEF, netlist, SDC and the max and min Liberty of each corner read back, 66 figures a corner equal to derated flat timing, LEF opening over the keep-out checked, LEF equal to release 1.1's | run 35, `make eco-views` |

## RTL freeze

The RTL is frozen as of commit 263b328 (its `rtl/` is that of commit cb194d4, which run 9 implements). From
here an RTL change needs a reason from a report, a review or a failing test, given in its commit. The final
layout of run 9 holds 18,266.6 um2 of standard cells (131,334), 272.6 um2 of taps (9,350) and 13,915.5 um2 of
macros, 32,454.8 um2 in all. At 53% outside the 30 x 30 um keep-out that needs 62,135 um2 of core, a core of
196.236 x 316.440 um and a die of 200.556 x 320.760 um at 1.6:1, which is the outline to fix. Run 9 itself
was placed in a core sized from the synthesized netlist (187.110 x 301.860 um), which its final layout fills
to 58.39%.

## Targets and measured results

The figures are those of release 1.1, the signed-off release, unless a row names another run. Release 1.2's
figures stand in the table under Release 1.2.

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS from one `make signoff` | SIGNOFF PASS, 27 checks passed; own checks passed | run 26, second sign-off (4eb2046) | met |
| Sustained response beats per cycle | at least 3.0 | 3.482 | sign-off run 26 (b5ee70c), bench `+test=workload` | met |
| Sustained egress beats per cycle | at least 0.75 | 0.910 | sign-off run 26 (b5ee70c), bench `+test=workload` | met |
| Last response beat to first egress beat | at most 11 cycles without contention | 10 over every uncontended sample; the worst contended sample is 11 | sign-off run 26 (b5ee70c), bench `+test=latency` | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% of all and 70% of control mutants | 17 of 17 items; 99.71% lines, 99.48% branches; 30 of 30 and 19 of 20 (survivor 93, the tracker skid reset, listed in the design review) | sign-off run 26 (b5ee70c) | met |
| Netlist bench (gatesim) | passes on the synthesized and final netlists | 24 of 24 items: every run passes from three random starts and from all ones, on both | sign-off run 26 (b5ee70c) | met |
| Equivalence | final netlist equal to the synthesized one | 1,007 outputs, 20,480 registers, their clocks and resets, 1,961 macro inputs proved | sign-off run 26 (b5ee70c) | met |
| Final netlist against the RTL | proved | proved, but 6 of 64,724 compare points (`u_release.sum_rows[*][10]`) rest on 64 random runs of 20,000 cycles | sign-off run 26 (b5ee70c) | met |
| BIST within 50,000 cycles | all 13 macros | done 5,181 cycles after the start of the MBIST load; every macro's fail bit raised by its own fault alone | `scripts/bist_sim.sh`, run 26's final netlist | met |
| Scan shift through every chain | each chain shifts end to end | 32 chains of 636 to 637 flops, 20,379 flops in place after load and unload, 715 capture points | `scripts/scan_shift_sim.sh`, run 26's final netlist | met |
| No control output unknown after reset | four-state simulation | 47 control outputs known with `trst_n` held and pulsed, `tck` stopped | `scripts/four_state_sim.sh`, run 26's final netlist | met |
| Clock | 888 ps; setup and hold in every mode at SS and FF | setup met in every mode at SS (+10.0 ps), TT and FF; hold met in every mode at FF (+0.56 ps), TT (+10.9 ps) and SS (+13.7 ps). Run 25: hold -2.0 ps at FF on one scan input; run 23: setup +8.1 ps, shift hold -10.8 ps | sign-off run 26 (b5ee70c) | met |
| Placed timing | project target: WNS no worse than -44 ps (func, SS) | -24.8 ps (18 endpoints) | run 16 (48b712b) | met |
| Clock insertion and skew | project target: `clk` insertion about 350 ps or less, skew 50 ps or less at SS | `clk` registers 341.2 to 416.8 ps, mean 392.5 ps, skew 75.6 ps at SS (44.9 ps at FF); the 13 SRAM clock pins 307.5 to 371.7 ps, reported apart. Missed by four different attempts (runs 13, 16, 21, and 24 with 25) | `scripts/clock_report.tcl` on run 26's final layout (func) | missed |
| Port-register skew | within 5% of the period (44.4 ps) of the mean | every port register within 38.6 ps at SS (`u_splitter.lkp_valid[0]`), 28.4 ps at TT, 23.1 ps at FF | sign-off run 26 (b5ee70c) | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over 320 ps (worst 307.1 ps at FF) or over capacitance, every port buffered; clock-pin slew 57.2 ps at TT against 60. Run 23: 16 pins over 320 ps at SS, clock-pin slew 62.9 ps | sign-off run 26 (b5ee70c) | met |
| Routing | M2 to M7, no violation | 0 violations after 8 router iterations (67 min, peak 28.1 GB on 8 threads) in the patch stage's reroute; the kit has no antenna rules | sign-off run 26 (b5ee70c) | met |
| DRC, LVS | the kit's deck; every pin on its net | DRC deck clean but for 16 rules that stock blocks break too (139 of 693 windows); 0 shorts, 0 opens of 131,487 nets | sign-off run 26 (b5ee70c) | met |
| Keep-out | no cell, no wire below M5 | none; the hand-off LEF leaves M1 to M4 open over the keep-out and its strips to the die edges | `scripts/check_keepout.py`, `scripts/check_floorplan.tcl`, run 26; `scripts/check_lef_keepout.py` on the views of run 33's final database | met |
| IR drop | 3% at 1.25 times the workload, locked as 2.4% at the workload | VDD 1.97%, VSS 2.00% at 95.1 mW over the workload's steady window (2.46% and 2.50% at 1.25 times); estimate, the SRAMs have typical views only. Run 26 over the whole workload run: 1.59% and 1.64% at 77.6 mW | `signoff run --only power,ir` on run 33's final database (dc06e5a) | met |
| Macro power in the drop analysis | 3.2 mW a bank, 1.2 mW each other macro | banks 3.228 to 3.261 mW, register files 1.447 to 1.489 mW, header store 1.229 mW over the steady window | `scripts/check_macro_power.py` on run 33's final database | met |
| Cells | about 50,000 (locked ceiling 150,000 logic cells) | 96,195 logic cells, 104,906 at synthesis, 128,781 placed | sign-off run 26 (b5ee70c) | over the estimate, within the ceiling |
| Outline | 1.6:1, west and east long, 53% utilization | die 200.556 x 320.760 um (1.5994); the final layout fills 52.74% of the core less the keep-out | `scripts/check_floorplan.tcl`, run 26 | met |
| SLVT share | at most 35% of cells | 7.8% (10,097 of 128,781) | `scripts/check_floorplan.tcl`, run 26 | met |
| Scan chains | 32 chains of at most 640, within 2%, lockup latches between domains | 32 chains of 636 to 637 (20,379 flops), 1 lockup latch | run 26 | met |

The open items are listed in `signoff/pending`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mgc.sv` is the top; `lint.vlt` holds the lint waivers, each with its reason |
| `tb/`, `model/` | top-level self-checking testbench, reference model, macro models, Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, and `flow.sdc` for the implementation flow |
| `flow/` | ORFS configuration (`config.mk` to placement, `backend.mk` from the clock tree on) and the project's floorplan, macro placement, pin, power grid, scan swap, stitch, clock tree, repair, routing and view scripts |
| `scripts/` | own checks: floorplan, scan and SLVT targets, keep-out wiring, chain description, clock report, netlist simulations, macro power, view read-back, drop map, bump feed points |
| `signoff/` | sign-off configuration; `mgc.limits.toml` holds the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, memory BIST, deliverables, design review, protocol models |
| `tests/cases/` | netlist testbenches for scan shift, BIST and the four-state check, the chain tables, and the bad inputs that the own checks are seen to fail on |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD-flow-scripts at `$FLOW_HOME` with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, Rumur (Debian package
`rumur`, for `make model` only) and the sign-off command `signoff`, which judges every check.

The test command, which CI runs, is (28 minutes for the content of commit 53316f6 from a clean clone with an empty HOME, four flow threads and other jobs beside it):

    make ci

It runs `make lint`, then `signoff run signoff/mgc.toml --only lock,design,bench,coverage,mutants`, the same
checks of release 1.2's patched copy (`make eco-function`), the flow through global placement
with scan stitching and its checks (`make flow-ci`: no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected, and `scripts/check_floorplan.tcl` on utilization, outline,
keep-out, pin sides, macro orientation, scan flops and routing layers), and
`signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off command |
| `make function` | bench, coverage and mutants through the sign-off command |
| `make model` | the Murphi models (about three minutes, outside CI) |
| `make flow-place`, `make flow-timing` | the flow through detailed placement and its func-mode timing report |
| `make lint` | Verilator lint of the RTL with `-Wall`, the kit's model of the clock gate cell and the waivers in `rtl/lint.vlt`, and `scripts/check_kit_cells.py`, which fails on a kit cell instantiated outside the wrapper files in the RTL or in release 1.2's patched copy |
| `make flow-final` | the flow through clock tree, routing, the ECO stage, its patch stage and the threshold-voltage stage, fill and GDS |
| `make scan-sim`, `make bist-sim`, `make four-state-sim` | the project's own netlist simulations on the final database |
| `make clock-report` | insertion delay, skew and interface spread for each mode and corner (`scripts/clock_report.tcl`) |
| `make views` | hand-off views of the final database in `build/views`: GDS, LEF (open on M1 to M4 over the keep-out), netlist, SPEF, a max and a min Liberty at each corner with the 5% OCV, an SDC for each mode written by the timer with the budgets as numbers and no driving cells, and the chain description, then runs `make views-check` |
| `make views-check` | reads the views back: LEF size, pins and keep-out opening against the outline, the keep-out check's region, the netlist and the Liberty, each mode's SDC against the netlist, both libraries of each corner against derated flat timing with the same SPEF and SDC (within 5 ps), and the GDS top cell and pin labels against the LEF |
| `make signoff` | the whole flow, `signoff run signoff/mgc.toml` and the project's own checks, then the same for release 1.2 (`make eco-signoff`); hours, outside CI |
| `make eco-src`, `make eco-synth` | release 1.2's patched copy of the sources in `build/eco/src`, and its synthesis with the release's settings |
| `make eco-function` | bench, coverage and mutants of the patched copy through the sign-off command (`signoff/mgc_eco.toml`) |
| `make eco-flow` | the ECO stage on release 1.1's final database, into `build/eco` |
| `make eco-signoff`, `make eco-views`, `make eco-picture` | the ECO's sign-off command and own checks, its hand-off views in `build/eco_views`, and its layout picture with the new cells marked |

Each flow stage is keyed by a hash of its inputs, so it runs again only when an input's content changes.

Stage times on 8 threads, from run 25 (one `make signoff` from a clean checkout, in two sessions with the
same stage keys): synthesis 4 minutes, floorplan 3.5, global placement with scan stitching 11, detailed
placement 7, clock tree 18, global route 14, detailed route 67 with a peak of 24.2 GB, the ECO stage with
its extraction, full reroute and fill 94 with a peak of 27.4 GB, the patch stage 91 (its detailed route 67
minutes with a peak of 28.1 GB), the threshold-voltage stage 12, and the final stage 9. The sign-off
command took 66 to 86 minutes beside the netlist simulations. `make flow-final` needs a machine with 48 GB.
On 4 threads the detailed route gave the same database byte for byte, with a peak of 23.3 GB against
23.6 GB and 121 minutes against 66 (runs/27_route_threads.rst), so peak memory is set by the design and not
by the thread count.
