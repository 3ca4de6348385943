# mgc: multi-get response coalescer

The coalescer sits in a 400G key-value cache NIC, one per port. It takes batched GET requests of up to 16
keys from the packet parser on a 512-bit AXI4-Stream, sends one lookup per key to four hash-table bank
channels, gathers the values that return out of order into eight banked reassembly SRAMs (32 slots of
1 KB), and releases one response per batch, in request order, on a 512-bit AXI4-Stream to the transmit
scheduler. It is one flat block in ASAP7 at 1.125 GHz with thirteen SRAM macros, full scan with clock
gating, March C- memory BIST and an IEEE 1149.1 TAP.

<img src="runs/15_final.png" width="220" alt="final layout of run 15 without fill cells: the header store and the eight banks in two rows, the keep-out at the northeast corner">

The design is **not signed off**. Run 15 built the clock structure from an empty build folder through
detailed route, the ECO stage, fill and GDS, and `make signoff` gave SIGNOFF FAIL with setup, hold, slew,
port skew and drop open and three checks failed (runs/15_full_flow_route_signoff.rst): func setup -137.0 ps
at SS on packer paths, hold -18.8 ps on three scan input ports, VDD drop 2.51% against 2.4% (an estimate,
since the SRAMs have typical views only), `crossings` on the two reset ports, and `record` because the run
was made without `--record`. Scan shift, BIST on all thirteen macros and the four-state check passed on that
final netlist, and the hand-off views were built from it and read back. The current commit adds three
reviewed changes that run 16 took to global route only: the tracker's completion over pair flops, which
brings placed WNS from -100.7 to -24.8 ps, the TAP's updates on the falling edge of `tck` as IEEE 1149.1
requires, and a leaf balance below the clock taps, which puts every port interface within 13.1 ps of its
clock's mean at the clock tree (runs/16_tracker_tap_leaf_balance.rst). Run 17 routed that database
(0 violations, 56 min, 23.8 GB peak on 8 threads), and its ECO stage now repairs on extracted parasitics:
it reached setup -50.2 ps at SS and hold +14.3 ps before its reroute, then stopped on a congested
incremental global route, so the current commit has no final layout or sign-off
(runs/17_route_and_extracted_eco.rst). The drop analysis now feeds each strap along its bump pad, and
the crossing entries no longer hold one that matches nothing; both pass on run 15's layout.

## RTL freeze

The RTL is frozen as of commit 263b328 (its `rtl/` is that of commit cb194d4, which run 9 implements). From
here an RTL change needs a reason from a report, a review or a failing test, given in its commit. The final
layout of run 9 holds 18,266.6 um2 of standard cells (131,334), 272.6 um2 of taps (9,350) and 13,915.5 um2 of
macros, 32,454.8 um2 in all. At 53% outside the 30 x 30 um keep-out that needs 62,135 um2 of core, a core of
196.236 x 316.440 um and a die of 200.556 x 320.760 um at 1.6:1, which is the outline to fix. Run 9 itself
was placed in a core sized from the synthesized netlist (187.110 x 301.860 um), which its final layout fills
to 58.39%.

## Targets and measured results

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| Sustained response beats per cycle | at least 3.0 | 3.482 | sign-off bench, `+test=workload` (e48b0ad) | met |
| Sustained egress beats per cycle | at least 0.75 | 0.910 | sign-off bench, `+test=workload` (e48b0ad) | met |
| Last response beat to first egress beat | at most 11 cycles without contention | 10, the worst of the directed cases (several keys' last beats written in one cycle); the 11 of earlier runs came from a 16-key batch whose values met at the crossbar | sign-off bench, `+test=latency` (2206200) | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 17 of 17 items; 99.7% lines, 99.5% branches; 30 of 30 and 19 of 20 | sign-off run 9 (e48b0ad) | met |
| Netlist bench (gatesim) | passes on the synthesized and final netlists | every run passes from three random starts and from all ones, on both | sign-off run 9 | met |
| Equivalence | final netlist equal to the synthesized one | 1007 outputs, 20,388 registers, their clocks and resets, 1961 macro inputs proved | sign-off run 9 | met |
| Final netlist against the RTL | proved | proved by the sign-off `rtl` check on the final netlist | sign-off run 15 (1b170b3) | met |
| BIST within 50,000 cycles | all 13 macros | 3,850 cycles in the controller, done seen 5,181 cycles after the start of the MBIST load; every macro's fail bit raised by its own fault | `scripts/bist_sim.sh`, run 15's final netlist | met |
| Scan shift through every chain | each chain shifts end to end | 32 chains of 635 to 636 flops, 20,347 flops in place after load and unload, 715 capture points | `scripts/scan_shift_sim.sh`, run 15's final netlist | met |
| No control output unknown after reset | four-state simulation | 47 control outputs known | `scripts/four_state_sim.sh`, run 9's final netlist | met |
| Clock | 888 ps; setup and hold in every mode at SS and FF | func, capture and bist setup -137.0 ps at SS (1,624 endpoints, packer); hold -18.8 ps at SS, -7.5 ps at FF on 3 scan_in ports; shift setup -1.9 ps; every mode meets setup at FF | sign-off run 15 (1b170b3) | open |
| Placed timing | WNS no worse than -44 ps (func, SS) | -24.8 ps (18 endpoints, TNS -175.9 ps) after the tracker's pair flops; -100.7 ps in runs 14 and 15 | run 16 (48b712b) | met |
| Port-register skew | within 5% of the period (44.4 ps) of the mean | one register 49.7 ps from the `clk` mean at SS (2,176 of 2,177 within); run 16 at the clock tree: every interface within 13.1 ps | sign-off run 15; `scripts/clock_report.tcl` on run 16 | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | 119 pins over 320 ps at SS, none over capacitance, every port buffered; clock-pin slew 68.3 ps at TT on 65 pins against 60 | sign-off run 15 | open |
| Routing | M2 to M7, no violation, no antenna | 0 violations after 7 router iterations (56 min, peak 23.9 GB on 8 threads), and again after the ECO stage's reroute | sign-off run 15 | met |
| DRC, LVS | the kit's deck; every pin on its net | DRC deck clean (stock-block rules aside); 0 shorts, 0 opens of 132,466 nets | sign-off run 9 | met |
| Keep-out | no cell, no wire below M5 | none | `scripts/check_keepout.py`, `scripts/check_floorplan.tcl`, run 9 | met |
| IR drop | 3% at 1.25 times the workload, locked as 2.4% at the workload | VDD 1.65%, VSS 1.60% (estimate: the SRAMs have typical views only) | `signoff run --only ir` on run 15's layout, feed points of commit d24bed5 | met on run 15's layout; not yet on a full sign-off run |
| Macro power in the drop analysis | 3.2 mW a bank, 1.2 mW each other macro | 3.209 to 3.229 and 1.204 to 1.212 mW | `scripts/check_macro_power.py`, run 9 | met |
| Cells | about 50,000 (locked ceiling 150,000 logic cells) | 96,202 logic cells, 105,046 at synthesis, 131,334 placed | sign-off run 9 | over the estimate, within the ceiling |
| Outline | 1.6:1, west and east long, 53% utilization | die 200.556 x 320.760 um (1.5994); the final layout fills 52.67% of the core less the keep-out | `scripts/check_floorplan.tcl`, run 15 | met |
| SLVT share | at most 35% of cells | 6.4% (8,351 of 131,334) | `scripts/check_floorplan.tcl`, run 9 | met |
| Scan chains | 32 chains of at most 640, within 2%, lockup latches between domains | 32 chains of 633 to 634 (20,275 flops), 1 lockup latch | run 9 | met |

The open items are listed in `signoff/pending`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mgc.sv` is the top; `lint.vlt` holds the lint waivers, each with its reason |
| `tb/`, `model/` | top-level self-checking testbench, reference model, macro models, Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, and `flow.sdc` for the implementation flow |
| `flow/` | ORFS configuration (`config.mk` to placement, `backend.mk` from the clock tree on) and the project's floorplan, macro placement, pin, power grid, scan swap, stitch, clock tree, repair, routing and view scripts |
| `scripts/` | own checks: floorplan, scan and SLVT targets, keep-out wiring, chain description, clock report, netlist simulations, macro power |
| `signoff/` | sign-off configuration; `mgc.limits.toml` holds the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD-flow-scripts at `$FLOW_HOME` with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, Rumur (Debian package
`rumur`, for `make model` only) and the sign-off command `signoff`, which judges every check.

The test command, which CI runs, is (28 minutes for the content of commit 53316f6 from a clean clone with an empty HOME, four flow threads and other jobs beside it):

    make ci

It runs `make lint`, then `signoff run signoff/mgc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement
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
| `make lint` | Verilator lint of the RTL with `-Wall`, the kit's model of the clock gate cell and the waivers in `rtl/lint.vlt` |
| `make flow-final` | the flow through clock tree, routing, fill and GDS |
| `make scan-sim`, `make bist-sim`, `make four-state-sim` | the project's own netlist simulations on the final database |
| `make clock-report` | insertion delay, skew and interface spread for each mode and corner (`scripts/clock_report.tcl`) |
| `make views` | hand-off views of the final database in `build/views`: GDS, LEF, netlist, SPEF and Liberty at each corner, an SDC for each mode written by the timer with the budgets as numbers and no driving cells, and the chain description, then runs `make views-check` |
| `make views-check` | reads the views back: LEF size and pins against the outline, the netlist and the Liberty, each mode's SDC against the netlist, the Liberty's setup and clock-to-output at 33 ports against flat timing with the same SPEF and SDC (within 5 ps), and the GDS top cell and pin labels against the LEF |
| `make signoff` | the whole flow, `signoff run signoff/mgc.toml` and the project's own checks; hours, outside CI |

Each flow stage is keyed by a hash of its inputs, so it runs again only when an input's content changes.

In run 9 on 8 threads, global routing took 12 minutes, detailed routing 2 hours 18 minutes with a peak of
47.7 GB, and fill, report and GDS 6 minutes; the whole sign-off run took 48 minutes. `make flow-final`
needs a machine with 48 GB and some swap. The targets `make signoff`, `make clock-report` and `make views`
have not run as such on a final database of their own checkout: run 9's database was made by hand from run
8's tree (runs/09_first_routed_pass.rst), and the sign-off command, the netlist simulations, the clock
report and the views ran on it with the same commands. `make views-check` has run on views of the
placed and clock tree databases of the current stage keys, with placement estimates in place of
extraction and a GDS without routing. It passed at SS and failed at FF, where the model's clock-to-output
at `lkp2_data[95]` is 5.6 ps below flat timing (runs/15_views_readback.rst).
