Packer line rotation at placement
=================================

Run 19 took the packer change of branch ``packer-timing`` (commit f6901b3,
merged with main at f82fdd6) from synthesis to detailed placement on eight
threads (``make flow-place``, then ``make flow-timing``). The change rotates
each line at the egress staging register and places it by word selects, in
place of the lane rotation in front of the byte shifters. At synthesis it had
gained about 110 ps on the lane-to-queue and egress paths with no added
cycle, and the bench, coverage and mutants passed on it.

Placement decided against it. The placed timing (func at SS, ideal clocks,
placement parasitics, scan flops, OCV and uncertainty in)::

   run 16   wns_ps -24.8    tns_ps -175.9     u_release 16, u_splitter 2 endpoints
   run 19   wns_ps -162.4   tns_ps -64087.5   u_release 1085, u_tracker 1 endpoints

The worst path starts at the release unit's ``table_beat_buffer`` register,
whose select fans out through a buffer tree to every word of the output
lines, and then passes twelve levels of selection logic and two wire buffers
on its way across the packer::

   72.4   v u_release.table_beat_buffer$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   266.9  v place30293/Y (BUFx3_ASAP7_75t_L)          36 loads  34.4 fF
   594.2  ^ place21431/Y (BUFx10_ASAP7_75t_L)         11 loads
   788.97 ^ place20957/Y (BUFx6f_ASAP7_75t_L)         18.98 fF
   993.72 ^ u_release.u_packer.gen_output[0].stored[69]$_DFF_P_/D
   -162.38 slack (VIOLATED)

The word selects that replaced the lane rotation take their control from the
release unit and reach all 512 bits of a line, so the select tree and the
wire across the packer cost more than the synthesis estimate saved. The
branch is not merged, and the run was stopped at the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (main)
     - Run 19 (branch)
   * - placed WNS, func at SS
     - -24.8 ps (18 endpoints)
     - -162.4 ps (1,086 endpoints)
   * - synthesis cells
     - 104,919
     - 107,254
   * - placed design area
     - 30,349 um2
     - 30,820 um2

Not run
-------

The clock tree, routing and sign-off were not run on this branch. The
setup miss of run 18 therefore stays with its best figure from main's RTL.
