Frozen outline to global route
==============================

Run 10 took the frozen RTL through the flow again, on the outline that 53% of
run 9's final instance area gives, as far as global routing. Its settings are
those of commit 439c195, except that synthesis is that of commit deb94e3,
before the register-name hook of commit ea5e14d, so its netlist is run 9's
(105,046 cells at synthesis). It ran on 8 threads, with other jobs beside it
from the clock tree on. Detailed routing and sign-off were not run.

.. image:: 10_global_route.png
   :width: 250
   :alt: globally routed layout on the frozen outline, the same macro
         arrangement as run 9 with the cells spread further north and south

Outline
-------

``flow/size.tcl`` now sizes the core from the frozen area in
``flow/outline.mk`` (32,454.8 um2)::

   [INFO FLW-0910] Instance area 32454.8 um2, core 196.236 x 316.440 um, die 200.556 x 320.760 um, utilization 53.03%.

The floorplan check passed the new item, and failed it on the same floorplan
with an area of 28,000 um2 given in its place::

   pass  frozen instance area 32454.8 um2 fills 53.03% of the core, 53% +- 1
   FAIL  frozen instance area 28000.0 um2 fills 45.75% of the core, 53% +- 1

After global routing the layout holds 131,910 standard cells (18,320.5 um2),
9,647 taps (281.3 um2) and the macros, 32,517.3 um2 or 53.14% of the core
less the keep-out.

Placed timing in func at SS (``make flow-timing``) was -118.9 ps (TNS
-918.9 ps, 56 endpoints), against -63.3 ps in run 7 on the smaller core.
The worst path is again the tracker's slot table
(``u_tracker.slot_valid[9]`` to ``u_tracker.head_waited``), whose wires are
longer on the larger core.

Global routing
--------------

The stage stopped twice in the router's first pass, at the same place::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (47, 129) usage=3418 limit=3400

The edge lies at (26.8, 73.5) um, where the tree builder had placed the
roots of about thirty gated branches of the release unit's head buffers side
by side, each net with a double-spacing rule of its own (``CTS_NDR_65`` and
up). Only 134 nets span that edge by their pins' bounding boxes, so the count
is not a demand. In a scratch session without the pin access step the same
database, rules kept, routed without overflow. With the rules taken off ahead of routing
(``flow/fastroute.tcl``) the stage routed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              817272        284879           34.86%             0 /  0 /  0
   M3             1307308        570476           43.64%             0 /  0 /  0
   M5             1440008        532067           36.95%             0 /  0 /  0
   Total          7103281       2162719           30.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1498466 um

A third attempt stopped in the new clock balance step on a wrong method name
(``isClock``), which is fixed in commit 439c195.

Clock balance
-------------

``flow/clock_balance.tcl`` measured the clock arrivals at the slow corner on
global-route parasitics::

   [INFO FLW-0970] Clock arrival on global route: clk gated 612.5 ps (17202), ungated 589.8 ps (3013), pclk 141.8 ps.
   [INFO FLW-0971] Ungated clk branch has 7 removable chain buffers.
   [INFO FLW-0974] Added 16 pclk delay buffers, 24.1 ps each, 81.1 ps short of the clk mean.
   [INFO FLW-0974] Added 19 pclk delay buffers, 24.3 ps each, 8.3 ps short of the clk mean.
   [INFO FLW-0970] Clock arrival balanced: clk gated 612.5 ps (17202), ungated 589.8 ps (3013), pclk 600.8 ps.

The ungated registers arrive 22.7 ps before the gated ones on global-route
parasitics, so the 200 ps by which they trailed in run 9's extracted timing
does not show before detailed routing, and no chain buffer was removed. Where
it comes from is still open: it must be measured on the routed and extracted
database.

Timing at global route
----------------------

An own OpenSTA session a mode and corner read ``5_1_grt.odb`` with the
sign-off mode constraints of commit 9560ac6 and global-route parasitics
(ps, total negative slack in parentheses):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold FF
   * - func, run 10 global route
     - -373.0 (-488,126)
     - -141.2 (-67,477)
     - -123.0 (-123,455)
   * - shift, run 10 global route
     - +203.6
     - -12.0 (-46)
     - -52.7 (-840)
   * - func, run 9 sign-off
     - -330.4 (-393,300)
     - -120.0
     - -124.2
   * - shift, run 9 sign-off
     - -199.9
     - -384.0
     - -240.2

The shift mode gained most. Its setup misses were the reset ports, now held
inactive in the test modes (commit 9560ac6), and its hold misses the APB
handshake between pclk and clk registers, which the pclk delay chain brought
to within a few picoseconds. The remaining shift hold misses at SS are APB
input registers (``u_apb_regs.held_write``, -7.9 ps), which the hold repair
after the tree timed without the pclk chain.

The func setup misses are led by clock-gate enables::

   u_tracker.gen_allocate[2].u_beat_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1208.88 1581.92 -373.04 (VIOLATED)
   gen_bank[5].u_write_queue.gen_entry[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1240.53 1569.07 -328.53 (VIOLATED)
   u_tracker.gen_allocate[0].u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1154.69 1480.29 -325.60 (VIOLATED)

and the func hold misses by scan inputs (``u_splitter.lkp_data[32]`` SI,
-141.2 ps). These are run 9's two kinds, which the balance step does not
touch.

The 5,764 failing func endpoints at SS, grouped by the units at their ends
(an own report on the same parasitics)::

   icg u_tracker -> u_tracker                                        9   -373.0
   icg u_tracker -> gen_bank[5]                                      3   -328.5
   icg egr_tready -> u_release                                       8   -243.4
   reg u_release -> u_release                                     2261   -255.3
   reg u_tracker -> gen_bank[1]                                    407   -271.1
   reg u_tracker -> gen_bank[5]                                    404   -272.8
   reg u_tracker -> u_tracker                                      187   -223.5

The worst release path shows the cause. Its launching register sits behind
the clock gate of packer lane 0, which the tree builder reached through four
delay buffers (``delaybuf_95_clk`` to ``delaybuf_98_clk``) and clocks at
about 690 ps, while the capturing register behind the output gate of the same
lane is clocked at about 430 ps::

   479.8 ^ clkbuf_leaf_34_clk/Y (BUFx12_ASAP7_75t_L)
   551.1 ^ u_release.u_packer.gen_lane[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...
  1215.3 ^ u_release.u_packer.gen_output[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   -255.3   slack (VIOLATED)

So the skew that costs setup lies between gated branches, each balanced by the
tree builder on its own estimate of the tree below the gate, and not between
the gated and ungated registers as a whole. The tracker's write-queue paths
launch from a beat gate whose branch has one stage of 118.8 ps
(``clkbuf_3_0_0_u_tracker.gen_allocate[3].beat_clk``) and capture at the
ungated registers about 150 ps earlier. The next balance step must therefore
work per clock gate: measure each gate's registers against the clock mean on
global-route parasitics, and take delay buffers off, or put them in front
of, the gate's clock pin.

Not run or not checked
----------------------

Detailed routing, fill, GDS and sign-off were not run, so none of the figures
above is a sign-off figure. The clock tree step inserted 10,020 hold buffers
and again ended with ``RSZ-0064``. A scratch session that global-routed
without pin access and then ran the balance step crashed (signal 8) during an
incremental route; the flow's own stage did not. Whether global-route
parasitics stand for the extracted ones was read only from ``estimate_parasitics
-global_routing`` returning without error on the stored database.
