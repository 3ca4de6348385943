# mgc: multi-get response coalescer

The coalescer sits in a 400G key-value cache NIC, one per port. It takes batched GET requests of up to 16
keys from the packet parser on a 512-bit AXI4-Stream, sends one lookup per key to four hash-table bank
channels, gathers the values that return out of order into eight banked reassembly SRAMs (32 slots of
1 KB), and releases one response per batch, in request order, on a 512-bit AXI4-Stream to the transmit
scheduler. It is one flat block in ASAP7 at 1.125 GHz with thirteen SRAM macros, full scan with clock
gating, March C- memory BIST and an IEEE 1149.1 TAP.

<img src="runs/20_final.png" width="220" alt="final layout of runs 20 and 23 without fill cells: the header store and the eight banks in two rows, the keep-out at the northeast corner">

The design is **not signed off**. Run 23 is the latest final layout with a whole sign-off run: the RTL of
commit 48b712b through the clock structure with its leaf balance, detailed route, the ECO stage with a
full reroute (run 18), the patch stage (run 20) and the threshold-voltage stage (run 23), and `make
signoff` of commit c6acf7c (runs/23_eco_vt.rst). The sign-off command gave SIGNOFF OPEN with 25 checks
passed and three open:

- `slack`: shift hold -10.8 ps at FF and -5.8 ps at TT on one scan input (`scan_in[1]` into a `pclk`
  flop). Setup is met in every mode (+8.1 ps at SS), and so is hold in func, capture and bist;
- `clocks`: clock-pin slew 62.9 ps at TT on 10 pins against 60 ps, and one lookup register 45.5 ps before
  the port-register mean against 44.4 ps;
- `electrical`: 16 pins over the 320 ps slew limit at SS and 6 at FF, all on long wires.

Everything else passed, crossings, DRC, LVS and static drop (1.79% and 1.60% against 2.4%, estimates
because the SRAMs have typical views only) included. Scan shift through every chain, BIST on all thirteen
macros, the four-state check and the floorplan, keep-out and macro power checks passed on the final
netlist. The open items and their figures are in `signoff/pending`.

Release 1.0 hands over run 18's database. `signoff run signoff/mgc.toml --release` on it gave SIGNOFF
FAIL with `slack`, `clocks` and `electrical` failed on the open items and 26 checks passed
(runs/18_eco_reroute_signoff.rst, Release run). The hand-off views were built from it and read back at
both corners, and doc/deliverables.rst says what was run and what was not for each deliverable. No
release run or view build has been made from run 23.

Setup missed in four attempts before it closed: the ECO stage on global-route estimates (run 15, -137.0
ps), the tracker's pair flops (run 16, placed -100.7 to -24.8 ps), the ECO stage on extracted parasitics
with a full reroute (run 18, -71.8 ps), and a packer change that placed at -162.4 ps and is not merged
(run 19). The patch stage (run 20) took it to -41.0 ps. Its worst path still held nine RVT cells, and
the threshold-voltage stage (run 23) moved 148 cells on the failing paths to a faster flavor of the same
footprint, which needs no route, and 4 launching flops of hold misses to a slower one. SLVT rose from 7.7%
to 7.8% of the cells.

Run 24 tried the threshold-voltage stage of commit 7716193 on run 23's patched database, with a partial
sign-off (runs/24_vt_leaf_drivers.rst). It moves leaf clock drivers one flavor faster for clock-pin
slew or toward the `clk` mean for port registers, and the drivers of nets near the slew limit one
flavor faster. The clocks check then passed every item (58.9 ps at TT, worst port offset 38.2 ps),
setup stayed at +8.1 ps, and slew fell to 7 pins at SS and 6 at FF, all on one wire-bound net. Two
changes that act before the route were made after run 23 and have not been through a whole run: the
scan stitch begins a chain that holds `clk` and `pclk` flops on `clk` flops, so that `scan_in[1]` no
longer enters a `pclk` flop without a lockup latch (commit 299b8a6), and the patch stage gives each
net over 80% of the slew limit a stronger driver before its reroute (commit f8622a4). A whole `make
signoff` of these from a clean checkout (run 25) has run through the ECO, patch and threshold-voltage
stages with no overflow and no route violation, and the last of them read +10.0 ps of setup at SS in its
own view (runs/25_clean_checkout.rst). Its sign-off has not run,
so no figure of it stands in the table below.

The patch stage takes the tree builder's dummy loads off the register clock nets, upsizes or splits the
leaf clock drivers whose registers see too much slew, times the shift-mode hold paths between `pclk` and
`clk`, and repairs slew, setup and hold with one more full detailed route (runs/20_eco_patch.rst). A trim
stage meant to mend the last slew pins and the early lookup register with an incremental route stopped
on DRT-1231 at an unchanged pin, and its full reroute stayed at 2,745 violations, so it is not merged
(runs/22_eco_trim.rst).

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
| Sustained response beats per cycle | at least 3.0 | 3.482 | sign-off run 23, bench `+test=workload` (c6acf7c) | met |
| Sustained egress beats per cycle | at least 0.75 | 0.910 | sign-off run 23, bench `+test=workload` (c6acf7c) | met |
| Last response beat to first egress beat | at most 11 cycles without contention | 10 over every uncontended sample; the worst contended sample is 11 | sign-off run 23, bench `+test=latency` (c6acf7c) | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% of all and 70% of control mutants | 17 of 17 items; 99.71% lines, 99.48% branches; 30 of 30 and 19 of 20 (survivor 93, the tracker skid reset, listed in the design review) | sign-off run 18 (3fa6424) | met |
| Netlist bench (gatesim) | passes on the synthesized and final netlists | every run passes from three random starts and from all ones, on both | sign-off run 18 (3fa6424) | met |
| Equivalence | final netlist equal to the synthesized one | 1,007 outputs, 20,480 registers, their clocks and resets, 1,961 macro inputs proved | sign-off run 18 (3fa6424) | met |
| Final netlist against the RTL | proved | proved, but 6 of 64,724 compare points (`u_release.sum_rows[*][10]`) rest on 64 random runs of 20,000 cycles | sign-off run 18 (3fa6424) | met |
| BIST within 50,000 cycles | all 13 macros | done 5,181 cycles after the start of the MBIST load; every macro's fail bit raised by its own fault alone | `scripts/bist_sim.sh`, run 23's final netlist | met |
| Scan shift through every chain | each chain shifts end to end | 32 chains of 636 to 637 flops, 20,379 flops in place after load and unload, 715 capture points | `scripts/scan_shift_sim.sh`, run 23's final netlist | met |
| No control output unknown after reset | four-state simulation | 47 control outputs known with `trst_n` held and pulsed, `tck` stopped | `scripts/four_state_sim.sh`, run 23's final netlist | met |
| Clock | 888 ps; setup and hold in every mode at SS and FF | setup met in every mode at SS (+8.1 ps) and FF; hold met in func, capture and bist at SS and FF (+1.9 ps at FF); shift hold -10.8 ps at FF and -5.8 ps at TT on one scan input. Run 20: setup -41.0 ps, func hold -7.1 ps | sign-off run 23 (c6acf7c) | open |
| Placed timing | project target: WNS no worse than -44 ps (func, SS) | -24.8 ps (18 endpoints) | run 16 (48b712b) | met |
| Clock insertion and skew | project target: `clk` insertion about 350 ps or less, skew 50 ps or less at SS | `clk` registers 338.6 to 433.5 ps, mean 391.6 ps, skew 94.9 ps; the 13 SRAM clock pins 304.2 to 377.6 ps, reported apart | `scripts/clock_report.tcl` on run 23's final layout (func, SS) | open |
| Port-register skew | within 5% of the period (44.4 ps) of the mean | one lookup register (`u_splitter.lkp_valid[1]`) 45.5 ps before the mean at SS; run 18 had every interface within 20.6 ps. Run 24 (partial sign-off): worst 38.2 ps | sign-off run 23 (c6acf7c); run 24 (7716193) | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | 16 pins over 320 ps at SS (worst 364.4 ps), none at TT, 6 at FF, none over capacitance, every port buffered; clock-pin slew 62.9 ps at TT on 10 pins against 60. Run 18: 84 pins, clock-pin slew 86.6 ps on 63. Run 24 (partial sign-off): 7 pins at SS and 6 at FF on one net, clock-pin slew 58.9 ps | sign-off run 23 (c6acf7c); run 24 (7716193) | open |
| Routing | M2 to M7, no violation | 0 violations after 8 router iterations (51 min, peak 27.6 GB on 8 threads) in the ECO stage's reroute; the kit has no antenna rules | sign-off run 18 (3fa6424) | met |
| DRC, LVS | the kit's deck; every pin on its net | DRC deck clean but for 17 rules that stock blocks break too (139 of 693 windows); 0 shorts, 0 opens of 130,565 nets | sign-off run 18 (3fa6424) | met |
| Keep-out | no cell, no wire below M5 | none | `scripts/check_keepout.py`, `scripts/check_floorplan.tcl`, run 23 | met |
| IR drop | 3% at 1.25 times the workload, locked as 2.4% at the workload | VDD 1.79%, VSS 1.60% at 77.7 mW (estimate: the SRAMs have typical views only) | sign-off run 23 (c6acf7c) | met |
| Macro power in the drop analysis | 3.2 mW a bank, 1.2 mW each other macro | 3.209 to 3.229 and 1.203 to 1.211 mW | `scripts/check_macro_power.py`, run 23 | met |
| Cells | about 50,000 (locked ceiling 150,000 logic cells) | 96,195 logic cells, 104,906 at synthesis, 128,909 placed | sign-off run 23 (c6acf7c) | over the estimate, within the ceiling |
| Outline | 1.6:1, west and east long, 53% utilization | die 200.556 x 320.760 um (1.5994); the final layout fills 52.73% of the core less the keep-out | `scripts/check_floorplan.tcl`, run 23 | met |
| SLVT share | at most 35% of cells | 7.8% (9,997 of 128,909) | `scripts/check_floorplan.tcl`, run 23 | met |
| Scan chains | 32 chains of at most 640, within 2%, lockup latches between domains | 32 chains of 636 to 637 (20,379 flops), 1 lockup latch | run 18 | met |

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
| `make flow-final` | the flow through clock tree, routing, the ECO stage, its patch stage and the threshold-voltage stage, fill and GDS |
| `make scan-sim`, `make bist-sim`, `make four-state-sim` | the project's own netlist simulations on the final database |
| `make clock-report` | insertion delay, skew and interface spread for each mode and corner (`scripts/clock_report.tcl`) |
| `make views` | hand-off views of the final database in `build/views`: GDS, LEF, netlist, SPEF and Liberty at each corner, an SDC for each mode written by the timer with the budgets as numbers and no driving cells, and the chain description, then runs `make views-check` |
| `make views-check` | reads the views back: LEF size and pins against the outline, the netlist and the Liberty, each mode's SDC against the netlist, the Liberty's setup and clock-to-output at 33 ports against flat timing with the same SPEF and SDC (within 5 ps), and the GDS top cell and pin labels against the LEF |
| `make signoff` | the whole flow, `signoff run signoff/mgc.toml` and the project's own checks; hours, outside CI |

Each flow stage is keyed by a hash of its inputs, so it runs again only when an input's content changes.

Stage times on 8 threads, from runs 16 to 18: synthesis 5 minutes, floorplan 5, global placement with
scan stitching 14, detailed placement 11, clock tree 29, global route 23, detailed route 68 with a peak of
24.3 GB, the ECO stage with its extraction, full reroute and fill 84 with a peak of 27.6 GB, the patch stage 76
(run 20, its detailed route 47 minutes with a peak of 27.8 GB), the threshold-voltage stage 17 (run 23, on 4
threads), and the final stage 9. The sign-off command takes about 70 minutes beside the netlist simulations. `make flow-final`
needs a machine with 48 GB; no swap was used in runs 15 to 18. Memory against thread count was measured
at 8 threads only. Run 18's database was built by these targets in three sessions with the same stage
keys (run 16 to global route, run 17 detailed route, run 18 the ECO stage, the final stage and `make
signoff`), each stage keyed by content, not by date. Runs 20 and 23 continued that database; for run 23
the ECO and patch stamps were renamed by hand when the stage keys came to hold their output names
(runs/23_eco_vt.rst, Build). No single `make signoff` has yet run the whole flow from a clean checkout. Run 25 built every stage up
to the ECO stage from an empty build folder, on 8 threads and beside other work: synthesis 4 minutes,
floorplan 3.5, global placement with scan stitching 11, detailed placement 7, clock tree 18, global route
14, detailed route 67 with a peak of 24.2 GB, the ECO stage 94 with a peak of 27.4 GB, and the patch stage
91 with a peak of 28.1 GB.
