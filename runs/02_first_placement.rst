First placements
================

The flow was taken through detailed placement twice. The first run placed the RTL of the
first full landing with temporary constraints (the 888 ps clock, 5% derates on cells and
nets, 10% on the macros, 25 ps of setup uncertainty), because the project's constraints
did not exist yet. The second placed the RTL after the clock gating of wide registers and
the shorter tracker allocate stage, with ``constraints/flow.sdc``. Both were then timed by
``flow/report_timing.tcl`` in func mode (``constraints/func.sdc``) at the slow corner on
placement parasitics, with scan flops and clock gates in place and ideal clocks.

.. image:: 02_placement.png
   :width: 300

The picture shows the second run: the bank array of four lane pairs, the entry files and
header store flush against its west side, and the keep-out in red at the northeast corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Synthesized cells
     - 142,500
     - 106,310
   * - Scan flops
     - 20,934
     - 19,998
   * - Die (um)
     - 202.716 x 324.270
     - 191.538 x 306.450
   * - Utilization at the floorplan, placed
     - 53.05%, 55.74%
     - 53.03%, 55.58%
   * - SLVT share of the placed cells
     - 3.9%
     - 5.5%
   * - Placer's overflowed routing tiles
     - 2.07%
     - 1.89%
   * - Setup WNS (ps)
     - -839.9
     - -364.9
   * - Setup TNS (ps)
     - -4,173,141
     - -357,609
   * - Failing endpoints
     - 16,574
     - 4,776

The second run's report gave these failing endpoints by unit::

   unit                 endpoints   worst_ps       tns_ps  worst startpoint -> endpoint
   u_tracker                 1750     -364.9    -212363.9  gen_rsp[0].u_rsp_ingress.head_beat[22]$_DFF_P_/QN -> u_tracker.class_fill[0][1]$_DFFE_PP_/D
   u_release                 3005     -238.6    -144569.8  u_release.head[0]$_SDFFE_PN0P_/QN -> u_release.first_bytes[13]$_DFFE_PP_/D
   u_splitter                   2      -92.9       -184.3  lkp0_ready -> u_splitter.batch_done$_SDFF_PN0_/D
   gen_bank[*].u_bank          16      -79.3       -416.7  u_release.head[0]$_SDFFE_PN0P_/QN -> gen_bank[4].u_bank.u_macro/addr_in[2]
   u_hdr_store                  3      -46.2        -73.9  u_tracker.slot_valid[11]$_SDFF_PN0_/QN -> u_hdr_store.u_clock_gate.u_icg/ENA

The worst tracker path runs from a response head register through about twenty gates and
four fanout buffers into the fill pointer of the classify stage (1,193 ps of arrival
against 828 ps required). Placement cannot close such paths, so the project's target of
-44 ps WNS at placement (func, SS) is missed by 321 ps, and the failing units need more
pipelining in the RTL.

Faults found and fixed
----------------------

Timing repair at the floorplan stage spent 557 s on the first netlist and stopped at
-424 ps, working through 5,556 failing endpoints one at a time::

   final |  0 |  299 |  0 |  0 |  56 |  +0.0% | -424.026 | -374188.7 | -1146652.5 | 5423 | u_tracker.fill\[14\]\[0\]$_SDFFCE_PP0P_/D

``TNS_END_PERCENT`` is now 5, which brought the floorplan stage to 195 s in the second run.

The flow's own check found 49,148 supply pins without a net on the first placed database.
They belonged to the port and repair buffers that placement adds after the power grid
step. ``flow/supplies.tcl`` now runs ``global_connect`` after global placement and after
repair, and the second run's placed database passes ``check_power_grid`` on both nets with
every instance connected.

Run times
---------

On 8 threads the second run took 252 s to synthesize, 195 s for the floorplan, 609 s
for global placement and 555 s for repair and detailed placement. The CI part through
global placement with its checks took 1,085 s.

What was not checked
--------------------

Clocks are ideal, so hold figures mean little, and no timing repair ran after placement.
The macros have only a typical view, so every figure through them is an estimate. The
placer's overflow is an estimate, and no global route was run.
