Hand-off views read back
========================

The views of run 9 could not be used away from the build machine. The SDC files
in ``build/views`` were the mode files and the three files they source, and
``constraints/mgc_ports.tcl`` takes the mean clock arrival from a procedure of
the sign-off environment. The Liberty models were written after
``set_driving_cell`` had been replaced by an empty procedure, and no tool had
read any view back.

``make views`` now writes an SDC for each mode with ``write_sdc`` from the
loaded design (``flow/views_sdc.tcl``), with both corners and their SPEF
loaded, so that each budget refers to the register nearest the mean arrival at
either corner. The driving cells are left out of the written file. The Liberty
models are made from the written func SDC, one corner a session
(``flow/views_model.tcl``). ``make views-check`` then reads every view back
(``scripts/port_timing.tcl``, ``scripts/read_views.tcl``,
``scripts/read_gds.py``).

No final database of the current stage keys existed. The views were written
from the flow run of those keys (synthesis f7d585c9, placement 9261d283, clock
tree 2e5b0f21), from its placed database and then from its clock tree database.
They were written with the commands of ``make views`` but without
``RCX_RULES``, so that ``flow/views.tcl`` wrote the placement estimate
(``estimate_parasitics -placement -spef_file``) as the SPEF in place of
extraction. The GDS was made in the scratch folder
from a DEF of each database by the flow's own ``def2stream.py``, so it holds
cells and pins but no routing.

Findings
--------

On the clock tree database at SS, the written ``func.sdc`` gave the same
worst setup slack (-110.68 ps) and hold slack (-30.96 ps) as the mode file
read through the sign-off environment. TNS was -22,091 ps against -23,305 ps.
The difference is the driving cells. The one on ``clk`` puts every clock
arrival of the mode file 13 to 18 ps later (required time after
``rsp0_data[0]`` 1263.23 ps against 1249.93 ps).

The first model, written from an earlier database of the same run, had
``VDD`` and ``VSS`` as plain input pins, because the timer writes every port of
the block, and its area was the sum of the block's cell areas rather than the
footprint. Both are now corrected in the written file. The supply pins are left
to the LEF, as in the netlist, and the area is the die's 64,330.3 um2.

The first comparison, on that database, put the model's clock-to-output on
``clk`` 791.0 ps below flat timing. The model keeps the block's clock insertion
delay in clock tree path arcs on its ``clk`` pin, and those count only on a
propagated clock, so the read-back top propagates its clocks. A chip that times
the model with ideal clocks loses the insertion delay in the same way.

The model has no OCV derates, because ``write_timing_model`` sets them aside.
The flat figures with the derates of the constraints are 12.3 to 35.4 ps larger
than the model's at these ports on the clock tree database.

At ``lkp2_data[95]`` the model's clock-to-output is 4.7 ps (SS) and 5.6 ps (FF)
below flat timing. The output buffer ``output2407`` sits at (197.69, 243.27) um,
73 um from its pin at (200.30, 170.50) um, and drives 13 fF of wire, which the
model's load axis leaves out. The FF figure is outside the 5 ps that the check
allows, so ``make views-check`` fails on that database. ``irq`` (buffer 40 um
from its pin) is 3.2 ps below.

Read-back on the clock tree database, slow model::

   pass  LEF size 200.556 x 320.760 um, die 200.556 x 320.760 um
   pass  2354 LEF signal pins on the die edge, off it
   pass  LEF pins against netlist ports, only in LEF , only in netlist
   pass  Liberty area 64330.344 um2, LEF 64330.343 um2
   pass  LEF pins against Liberty pins, only in LEF , only in Liberty
   request   req_tvalid      setup               -77.0     -77.0     0.0     -42.3    34.7
   egress    egr_tdata[0]    clock_to_output     553.5     554.5    -0.9     582.2    27.7
   lookup    lkp2_data[95]   clock_to_output     618.1     622.7    -4.7     653.9    31.1
   response  rsp0_data[0]    setup              -261.3    -261.3     0.0    -233.0    28.3
   apb       pready          clock_to_output     554.5     554.8    -0.3     582.5    27.7
   tap       tdo             clock_to_output   20411.4   20411.7    -0.3   20432.3    20.6
   pass  model against flat timing within 5.0 ps at 33 ports, outside
   read_views: all passed

and on the test GDS::

   pass  GDS top cells ['mgc'], LEF macro mgc
   pass  GDS extent (0.000, 0.000) to (200.556, 320.760) um, LEF size 200.556 x 320.760 um
   pass  2356 GDS pin labels against 2356 LEF pins, unlabelled [], unknown []
   pass  GDS labels on their LEF pin shapes, off them []

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Before
     - After
   * - SDC
     - mode files and three sourced files, which need the sign-off environment
     - one file a mode, about 5,800 lines, budgets as numbers with a reference
       pin, propagated clocks, 1,315 driving cells left out
   * - Liberty input constraints
     - ``func.sdc`` with ``set_driving_cell`` redefined
     - the written ``func.sdc``
   * - Liberty area, supply pins
     - sum of cell areas, ``VDD`` and ``VSS`` as input pins
     - 64,330.3 um2, no supply pins
   * - Model against flat timing
     - not compared
     - within 0.05 ps at 17 inputs, 0.2 to 5.6 ps below at 16 outputs
   * - Read-back of each mode's SDC
     - none
     - every mode read against the netlist, no object missing

Checks on bad inputs
--------------------

Each check was run once on a bad copy of the placed or clock tree views, made
in the scratch folder. A LEF with ``egr_tvalid`` renamed ``egr_valid``::

   FAIL  LEF pins against netlist ports, only in LEF egr_valid, only in netlist egr_tvalid
   FAIL  LEF pins against Liberty pins, only in LEF egr_valid, only in Liberty egr_tvalid
   FAIL  model against flat timing within 5.0 ps at 33 ports, outside egr_tvalid
   read_views: 3 failed
   FAIL  2356 GDS pin labels against 2356 LEF pins, unlabelled ['egr_valid'], unknown ['egr_tvalid']
   read_gds: 1 failed

The fast model renamed as the slow one gave differences of -1,015.0 to 385.2 ps
and ``read_views: 1 failed``. A ``shift.sdc`` with one pin name changed stopped
``make views-check`` at::

   [WARNING STA-0363] pin 'u_tap.test_mod$_DFFE_PN0P_/QN' not found.

Each script exited with 1, and ``make views-check`` stopped with an error.

Writing the views of the clock tree database took 10 minutes on 2 threads and
``make views-check`` 2 minutes.

Not run
-------

Extraction, the final GDS and ``make views`` itself, which needs the final
database. The timing model covers the func mode only, and the figures above rest
on placement estimates and on the macros' typical views, so they are estimates.
