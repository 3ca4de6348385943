run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_first_synthesis,61281c8,synthesis,,,,,,31359,142500,flat synthesis with -noabc; 20970 DFFHQN and 60 DFFASRHQN flops
02_first_placement run 1,61281c8,detailed placement,-839.9,-4173141.4,9.8,2.07% tiles (placer estimate),,34883,164542,func at SS on placement parasitics; ideal clocks; placed with temporary constraints
02_first_placement run 2,bf9d2b9,detailed placement,-364.9,-357608.6,9.8,1.89% tiles (placer estimate),,30936,126423,func at SS on placement parasitics; ideal clocks; placed with constraints/flow.sdc
04_chain_limit,4b39fee,global placement (stitch refused),,,,,,28022,108268,20873 flops; longest chain 652 of 640
05_classify_and_head_select,c8e6473,detailed placement,-141.4,-95544.2,0.8,0.194 (global placer final overflow),,30867,116268,func at SS on placement parasitics; ideal clocks; 116268 placed standard cells besides 14458 taps; 106995 at synthesis; 20169 scan flops in 32 chains of 630 to 631
07_packer_release_tracker,c9d2286,detailed placement,-63.3,-604.0,-0.9,,,,,func at SS on placement parasitics; ideal clocks; 4 threads; RTL of caae668; 108567 cells at synthesis; 20259 scan flops in 32 chains of 633 to 634
08_crossbar_grant,5c88a95,detailed placement,-176.2,-3382.7,-1.0,,,,,func at SS on placement parasitics; ideal clocks; 4 threads; RTL of cb194d4; 105046 cells at synthesis; 20275 scan flops in 32 chains of 633 to 634
06_first_full_pass,c9d2286,detailed route iteration 0 (stopped),-276.6,-436886.2,-118.5,0 (global route),46577 (router iteration 0),31682,,RTL of 8da92ac on run 5 placement; slack from the flow constraints after the tree and repair on placement estimates; 16286 hold buffers after the tree and 7865 more at global route before the repair stalled
08_crossbar_grant (clock tree),75150fa,clock tree and repair,-204.6,-405383.7,-100.2,,,,,flow constraints on placement estimates; 8 threads; 8867 hold buffers; clk skew 217.9 ps by scripts/clock_report.tcl
08_crossbar_grant (global route),75150fa,global route repair (stopped),-177.1,-220652.6,-87.8,0 (global route),,,,flow constraints on global-route parasitics; platform layer adjustments; hold repair stopped after 2096 buffers
09_first_routed_pass,8851cee,GDS and sign-off run,-330.4,-393300,-124.2,0 (global route),0 (router); DRC deck passed,32455,131334,run 8's placement and tree (75150fa) routed on 8 threads; sign-off (e48b0ad) on extracted parasitics; WNS and TNS func at SS; hold the worst of every mode and corner but shift; area cells taps and macros
10_frozen_outline (placement),deb94e3,detailed placement,-118.9,-918.9,2.8,,,,,frozen outline 200.556 x 320.760 um; func at SS on placement parasitics (make flow-timing); 56 failing endpoints
10_frozen_outline (clock tree),deb94e3,clock tree and repair,-223.8,-367890.0,-96.0,,,,,flow constraints on placement estimates; 10020 hold buffers; RSZ-0064
10_frozen_outline (global route),439c195,global route and clock balance,-373.0,-488126.4,-141.2,0 (global route),,32517,131910,synthesis of deb94e3; sign-off constraints of 9560ac6 on global-route parasitics; WNS and TNS func at SS; hold the worst of func and shift at SS and FF; NDR taken off clock nets; 19 pclk delay buffers; 53.14% of the core
13_clock_structure (clock tree),c9ef4ab,clock tree and repair,-109.2,-31855.1,-3.6,0 (global route),,,136295,run 10 placement (deb94e3 netlist) with the own clock structure; flow constraints on placement estimates; 13777 hold buffers; clk skew 86.4 ps SS 57.0 ps FF; global route database not written
14_full_flow_clock_structure,79dee15,global route,-79.3,-38902.0,-17.1,0 (global route),,,,whole flow from synthesis with the clock structure and the tracker change and grid and port buffers; flow constraints after the tree repair; placed WNS -100.7 ps (make flow-timing); 14213 hold buffers
15_full_flow_route_signoff (placement),3ffdbb8,detailed placement,-100.7,-3318.0,12.3,,,,,stage keys of 3ffdbb8 from an empty build on 8 threads; func at SS on placement parasitics (make flow-timing); 76 endpoints; every figure to global route equal to run 14
15_full_flow_route_signoff (sign-off timing),1b170b3,GDS and sign-off timing,-137.0,,-18.8,0 (global route),0 (router and ECO route),,,detailed route 56 min peak 23.9 GB on 8 threads; ECO 54 slew and 967 hold buffers and a full reroute; sign-off command's timing reports on extracted parasitics: func setup at SS 1624 endpoints; hold worst of every mode (scan_in ports); shift setup -1.9 ps; VDD drop 2.51%
16_tracker_tap_leaf_balance (placement),48b712b,detailed placement,-24.8,-175.9,10.7,,,,104919,tracker pair flops and TAP falling edge; func at SS on placement parasitics (make flow-timing); 18 endpoints; first build with the splitter multiplexer gave -171.8 ps (217 endpoints) and was reverted
16_tracker_tap_leaf_balance (global route),48b712b,global route,-139.3,-71608.1,8.2,0 (global route),,,,leaf balance 1087 delay buffers; flow constraints after the tree's repair; 12997 hold buffers; func at SS after the tree -76.1 ps; interfaces within 13.1 ps of their clock mean at SS
17_route_and_extracted_eco (ECO session),2935d8a,ECO repairs (stopped before reroute),-50.2,,14.3,0 (global route before ECO),0 (router),,,detailed route 56 min peak 23.8 GB on 8 threads; ECO on extracted parasitics: 122 slew 228 setup 669 hold buffers; stopped with GRT-0116 at the incremental global route
18_eco_reroute_signoff,3fa6424,GDS and sign-off timing,-71.8,-5410,-23.0,0 (full global route after the ECO),0 (router after the ECO),18023.1,128018,ECO of c02abe9 on run 17 routed database: full global route then detailed route 51 min peak 27.6 GB on 8 threads; SIGNOFF FAIL on record only with slack clocks electrical open; func hold -1.9 ps at FF; shift hold -23.0 ps at FF; drop 1.79% VDD 1.62% VSS
19_packer_lane_placement,f82fdd6,detailed placement,-162.4,-64087.5,8.7,,,,107254,branch packer-timing (line rotation at the staging register) from synthesis on 8 threads; func at SS on placement parasitics (make flow-timing); 1086 endpoints; table_beat_buffer select tree across the packer; not merged
20_eco_patch,f5fda21,GDS and sign-off timing checks only,-41.0,-572,-10.8,0 (global route),0 (patch route),,,run 18 ECO output through the patch stage on 8 threads: 165 dummy loads removed 134 clock drivers upsized 1 split; pclk and clk hold timed; full detailed route 47 min peak 27.8 GB; signoff --only corners parasitics slack electrical: func hold -7.1 ps FF; shift hold -10.8 ps FF; 21 slew pins at SS; four earlier attempts stopped on EST-0104 RSZ-0074 and DRT-1231 (twice)
20_eco_patch (whole sign-off),7d62a79,GDS and make signoff,-41.0,-572,-10.8,0 (global route),0 (patch route),18070.2,128909,make signoff on the run 20 database with no stage run again: SIGNOFF OPEN with 25 checks passed and slack clocks electrical open; clock-pin slew 62.9 ps at TT on 10 pins; lkp_valid[1] 45.5 ps before the port-register mean; drop 1.79% VDD 1.60% VSS; every own script passed
21_clock_leaf_load (global route),15099cd,global route,-143.3,-113050.9,8.6,0 (global route),,,,branch clock-leaf-load on run 16 placement on 8 threads: leaf drivers sized by estimated load in 20 um groups and no dummy loads; 1310 gate copies (1017 before); leaf balance 1499 delay buffers (1087); 13294 hold buffers (12997); setup after the tree's repair -143.3 ps (run 16 -138.2 ps); placement-estimate clock-pin slew at SS worst 78.6 ps (122.8 ps); stopped before the detailed route
22_eco_trim (failed),433a2ed,ECO trim detailed route (stopped),,,,0 (incremental global route),2745 (full reroute after DRT-1231),,,branch eco-vt on run 20 copy at 8 threads: 2 early lookup registers given a clock buffer 30 hold delay cells 9 slew buffers; incremental detailed route stopped on DRT-1231 at an unchanged pin; full reroute 65 min peak 27.2 GB stayed at 2745 violations and was stopped; not merged
23_eco_vt,c6acf7c,GDS and make signoff,8.1,0,-10.8,0 (global route),0 (patch route),18070.2,128909,threshold-voltage stage on run 20 at 4 threads: 148 cells one flavor faster 4 one flavor slower with no placement or route change; SLVT 7.8%; SIGNOFF OPEN with 25 passed and slack clocks electrical open; setup met in every mode; only shift hold on scan_in[1] left; 16 slew pins at SS; drop 1.79% VDD 1.60% VSS; every own script passed
24_vt_leaf_drivers,7716193,threshold-voltage stage and partial sign-off,8.1,0,-11.5,0 (run 23 global route),0 (run 23 patch route),,,threshold-voltage stage of 7716193 on run 23 patched database at 4 threads: 4 data drivers 3 clock drivers for slew 2 leaf drivers for port offset one flavor; signoff --only corners parasitics slack clocks electrical: clocks met (TT clock-pin slew 58.9 ps; worst port offset 38.2 ps); 7 slew pins at SS and 6 at FF on one net; shift hold -11.5 ps at FF
25_clean_checkout,31dad2f,GDS and make signoff,10.0,0,-2.0,0 (global route),0 (patch route),18079.9,128781,make signoff from a clean clone on 8 threads: synthesis to GDS from an empty build in two sessions with the same stage keys; SIGNOFF FAIL with 24 checks passed: slack open on one hold endpoint (-2.0 ps at FF in every mode on u_req_ingress.batch_desc[845] SI); clocks and electrical failed only on their empty pending rows (TT clock-pin slew 57.2 ps; port offset 38.6 ps; no slew pin over 320 ps); IR 1.59% and 1.64%; own checks passed; clk registers 341.2 to 416.8 ps at SS (skew 75.6 ps)
26_capture_clock_hold,b5ee70c,GDS and make signoff,10.0,0,0.56,0 (global route),0 (patch route),18079.9,128781,threshold-voltage stage of b5ee70c on run 25 build at 8 threads (only its key changed): capture gate copy of the last hold miss one flavor faster; every check passed but the pending rows of slack clocks and electrical which had nothing left under them (SIGNOFF FAIL on those rows); hold +0.56 ps at FF; setup +10.0 ps at SS; views built and read back (model within 3.7 ps of flat timing)
27_route_threads,31dad2f,detailed route,,,,0 (run 25 global route),0 (router),,,run 25 global route database routed again on 4 threads beside other work with two SIGSTOP pauses (7684 s) taken out: 121 min against 66 on 8 threads; peak 23.3 GB against 23.6 GB (router figures); violations after every iteration equal; routed database identical byte for byte
26_capture_clock_hold (second sign-off),4eb2046,make signoff (no stage rerun),10.0,0,0.56,0 (global route),0 (patch route),18079.9,128781,make signoff again on run 26 build after the three emptied pending rows were removed: SIGNOFF PASS with 27 checks passed; scan shift BIST four-state macro power floorplan and keep-out checks passed; sign-off command 66 min
26_capture_clock_hold (release run),b1f0f55,signoff run --release (no stage rerun),10.0,0,0.56,0 (global route),0 (patch route),18079.9,128781,release run on run 26 database beside the second sign-off: SIGNOFF PASS with 28 checks passed including record 18 of 18; release 1.1
28_release_1_1_clean_checkout,6c46215,GDS and make signoff,10.0,0,0.56,0 (global route),0 (patch route),18079.9,128781,make signoff of release 1.1 from a clean checkout into an empty build in one uninterrupted session on 8 threads with the locked limits beside it: SIGNOFF PASS with 28 checks passed (lock 2 of 2); flow 274 min; whole run 5 h 55 min peak 28.8 GB; --record left runs/signoff.csv unchanged so every recorded figure equals run 26 and the figures of this row are run 26's; clock report as run 26 (clk 341.2 to 416.8 ps at SS skew 75.6 ps); scan shift BIST four-state macro power floorplan and keep-out checks passed; power 77.61 mW (estimate)
29_eco_slot_peak,6c46215 (patched copy: eco/ at 5d07060),ECO stage trials on the intermediate databases of a release 1.1 rebuild,,,,,,,,make flow-final of a clean clone of 6c46215 on 8 threads as the ECO start; ECO trials beside it: 13 changed registers (7 changed and 6 new); 162 gates copied and 47 removed; chains 636 to 640 with the expected description equal to the one written from the edited database; on the routed database 2613 fillers cleared; new endpoints hold 16.1 ps or more at FF on estimates after one delay cell; frozen probe 169 added 47 removed 0 moved; 112 of 281 changed nets cleared; detailed route stopped in its first iteration (0 violations at 10%) by the out-of-memory killer beside the release ECO stage; on the final database the same edits (162 gates and 6 flops added; 47 removed; 112 of 281 nets cleared) and the stage still in the router pin access when the work landed
30_write_queue_depth_2,release 1.1 RTL with WQ_DEPTH_DEFAULT 2 in a copy,bench workload run only,,,,,,,,workload at write queue depth 2: 3.374 response and 0.904 egress beats a cycle (3.482 and 0.910 at depth 3); the other runs coverage and mutants not tried at depth 2
31_release_1_2_request_stream,release 1.1 RTL with eco/ patches (mend and SLOT_PEAK),ECO stage trials on the global route database of a release 1.1 rebuild,,,,,,,,request-stream mend: 12 of 12 bench runs fail on the unmended RTL and pass with the mend (3.558 and 0.913 beats a cycle); ECO edits 163 gates and 6 flops added 22 shared 47 removed 22 cells made SLVT; worst clk path to req_tready and header_ok +7.1 ps on estimates (first trial -282.3 ps with 325 copied gates); final database not reached in the session
32_steady_window_power,6c46215 (stage keys of e3feb46),routed database (5_2_route) of a release 1.1 rebuild; power and drop only,,,,0 (global route),0 (detailed route),,,"make flow-final of a clean clone of e3feb46 on 8 threads; the final database was not reached in the session (ECO stage 5510 s, then the patch stage running); signoff --only power,ir on 5_2_route over the steady window 901.764 to 1544.676 ns: 96.89 mW (77.61 over the whole run in run 26), drop VDD 1.98% VSS 2.03% against 2.4% (2.48% and 2.54% at 1.25 times); macro_mw 0.0 for the register files refused by the command, then 0.38/0.18 and 0.40/0.20 mW, check_macro_power passes; views rehearsal on 5_2_route: both libraries within 5 ps of derated flat timing at 66 figures a corner, LEF opening check passed"
33_release_1_1_final_window,6c46215 (stage keys of dc06e5a),"final database of the run 32 rebuild; power, drop and views",,,,,0 (detailed route),,,"make flow-final resumed in run 32's build (patch stage 4736 s, threshold-voltage 574 s, final 471 s); picture equal to run 25's byte for byte; signoff --only power,ir over the steady window: 95.13 mW, drop VDD 1.97% VSS 2.00% against 2.4% (2.46% and 2.50% at 1.25 times); check_macro_power passes with both configurations; make views: both libraries of each corner equal to derated flat timing to 0.1 ps at 66 figures, LEF opening and GDS read-back passed; whole sign-off stopped twice by the out-of-memory killer beside the ECO runs"
34_release_1_2_eco,6c46215 with eco/ patches (scripts of f10ce15),"ECO stage on release 1.1's final database, sign-off",9.6,,0.56,0 (global route),0 (detailed route),18092,128907,"make eco-flow on 8 threads in 63.9 min (12 min of it a route attempt stopped by DRT-1231 at an untouched flop); 173 cells added (163 gates, 6 flops, 4 delay cells), 47 removed, 9 resized, 0 moved, 429 nets rerouted; SIGNOFF FAIL on electrical only: slew 551.1 and 507.6 ps at two new gates on a start net 263 and 218 um from its driver; 95.07 mW, drop VDD 1.96% VSS 2.00%; scan shift, BIST, four-state, macro power, floorplan, keep-out and views passed"
35_release_1_2_signoff,6c46215 with eco/ patches (scripts of a141515),"ECO stage on release 1.1's final database, sign-off, release run",10.0,,0.556,0 (global route),0 (detailed route),18093,128909,"make eco-flow on 8 threads in 67.9 min (about 14 min of it a route attempt stopped by DRT-1231); kept buffers behind mgc_keep_buffer and the kit-cell lint check; 175 cells added (163 gates, 6 flops, 2 buffers at start-net drivers, 2 repeaters, 2 delay cells), 47 removed, 9 resized, 0 moved, 427 nets rerouted; make eco-signoff: every check and own check passed, electrical failing only on its emptied pending row (removed); no pin over the slew limit (worst 303.9 ps at SS); 95.07 mW, drop VDD 1.96% VSS 2.00%; views read back at both corners; release run: SIGNOFF PASS mgc-eco, 29 checks; release 1.1 whole sign-off with the steady window on run 33's database: SIGNOFF PASS mgc, 27 checks, 95.13 mW recorded"
