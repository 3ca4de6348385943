Classify and head-select paths shortened
========================================

Run 5 placed the tree of commit c8e6473, whose RTL is that of commit 8da92ac, with the
scan_out gates of the stitch. Against run 2 the RTL decodes the
response head's slot one-hot in the response ingress, so the tracker reads its slot table
through AND-OR trees from those flops, and the release drives its head select from four
copies, keeps head + 1 and head + 2 in registers, works out byte counts per buffer and takes
the bank read row and the header-store request from flops. The splitter's ``batch_done``
no longer depends on ``lkp_ready``. Timing is func mode at the slow corner on placement
parasitics with ideal clocks, by ``flow/report_timing.tcl``, before any setup repair.

.. image:: 05_placement.png
   :width: 300

The report gave::

   wns_ps -141.4
   tns_ps -95544.2
   hold_wns_ps 0.8

   unit                         endpoints   worst_ps       tns_ps  worst startpoint -> endpoint
   u_release                         1607     -141.4     -73508.7  u_release.u_packer.pack_bytes[7]$_DFF_P_/QN -> u_release.u_packer.gen_output[0].stored[9]$_DFF_P_/D
   u_tracker                          730     -128.1     -22000.3  u_tracker.slot_valid[16]$_SDFF_PN0_/QN -> u_tracker.expiry_state[0]$_SDFFE_PN0P_/D
   gen_bank[*].u_write_queue            6       -8.8        -30.9  u_tracker.beat_valid[3]$_SDFFE_PN0N_/QN -> gen_bank[0].u_write_queue.entry_data[380]$_DFF_P_/D
   u_splitter                           1       -4.3         -4.3  lkp1_ready -> u_splitter.sent[1][1]$_SDFFCE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (bf9d2b9)
     - Run 5 (8da92ac)
   * - Synthesized cells
     - 106,310
     - 106,995
   * - Scan flops, chains
     - 19,998, 32 of 624 to 625
     - 20,169, 32 of 630 to 631
   * - Die (um)
     - 191.538 x 306.450
     - 191.700 x 306.720
   * - Setup WNS (ps)
     - -364.9
     - -141.4
   * - Setup TNS (ps)
     - -357,609
     - -95,544
   * - Failing endpoints
     - 4,776
     - 2,344

The worst tracker path of run 2 (response head to the classify fill pointer) no longer
appears. The worst path is now inside the packer: the byte count of the packed group
(``pack_bytes``) through about fifteen gates of lane position and byte selection into
the output queue (980 ps of arrival against 863 ps). The tracker's worst path is its
time-out state machine reading the 32 ``slot_valid`` flags. Both need more pipelining in
the RTL, so the placement target of -44 ps is still missed, by 97 ps.

The first stitch of this run stopped in the chain writer::

   [ERROR SCAN] _157858_ gates a chain with _095139_, not scan_en

because the writer took every AND2 load of a flop for a scan_out gate. It now follows only
a gate whose other input comes from ``scan_en`` (commit c8e6473); a gate with any other
input still breaks the trace. The writer was rerun on the same stitched database, which it
does not change, and the run went on from there.

On the stitched, globally placed database of this run the project's own simulations gave::

   SCAN SHIFT PASS: 32 chains, 64 bits each after up to 631 flops, 695 shift cycles
   FOUR-STATE PASS: 47 control outputs known from 100.0 to 400.0 ns, 896 data output bits unknown
   BIST PASS: done seen 4730 clk cycles after the start, fail bits 0000000000000
   BIST PASS: done seen 4730 clk cycles after the start, fail bits 1111111111111

The second BIST line is the run with the three fault plusargs, which must set every fail
bit. The BIST count includes up to one status poll (about 900 ``clk`` cycles).

Not checked: clocks are ideal, so the hold figure means little; no setup repair ran after
placement; the macros have only a typical view, so paths through them are estimates; no
global route was run.
