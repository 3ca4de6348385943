First synthesis count
=====================

The first full RTL was synthesized flat for the flow (Yosys with ``read_slang``, the slow
corner's Liberty, ``-noabc`` with an empty adder map, LVT first) and once more with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0`` to count each unit. The flat run
gave these lines in ``synth_stat.txt``::

   142500 3.14E+04 cells
    20970 6.11E+03   DFFHQNx1_ASAP7_75t_L
       60   22.745   DFFASRHQNx1_ASAP7_75t_L
   Chip area for module '\mgc': 31359.330420

The hierarchical run kept each unit's boundary and so gave somewhat more cells (151,925)
and flops (21,130). Its count per unit is set against the size table of the plan below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops, plan
     - Flops
     - Cells, plan
     - Cells
   * - Request ingress and splitter
     - 1,900
     - 2,558
     - 5,000
     - 19,416
   * - Response ingress (four)
     - 4,200
     - 4,524
     - 7,500
     - 21,428
   * - Crossbar and write queues (``WQ_DEPTH`` 3)
     - 3,500
     - 3,472
     - 9,000
     - 21,519
   * - Tracker and slot table
     - 1,500
     - 3,810
     - 5,500
     - 27,958
   * - Release and packer
     - 4,500
     - 6,224
     - 20,000
     - 55,072
   * - Register block
     - 700
     - 370
     - 2,500
     - 1,972
   * - BIST, collars and TAP
     - 500
     - 125
     - 5,000
     - 4,373
   * - Total
     - 16,800
     - 21,130
     - 54,500
     - 151,925

The flops are within 26% of the plan, but the cells are 2.8 times the estimate. The
release and packer (55,072 cells, 27,135 of them in the packer), the tracker (27,958) and
the write queues (2,234 cells each for 432 flops) hold most of the excess. Cell area is
17,739 um2 against the plan's 10,300 um2, and the thirteen macros add 13,620 um2.

Consequences
------------

The outline is sized from this measured area, not from the plan's estimate. After the
scan flop swap the floorplan netlist has 33,175 um2 of instances, so at 53% of the core
less the 900 um2 keep-out the core is 198.396 x 319.950 um and the die 202.716 x 324.270 um
(the plan's 171 x 273 um no longer holds). The RTL owners have the per-unit counts, and
the size table of the plan needs correcting.

What was not checked
--------------------

The count depends on the synthesis settings, and ``ABC_AREA`` was not tried. SLVT cells
were 9.5% of the floorplan netlist (13,542 of 142,833), well inside the 35% limit.
