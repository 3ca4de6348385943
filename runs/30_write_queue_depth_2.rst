Workload at a write queue depth of 2
====================================

The specification's section Write queue depth said that 3 is the smallest
depth that can meet the rates, from the statement of work's expectation of
about two response beats a cycle at a depth of 2. Run 30 measured it with
the project's own workload on release 1.1's RTL and testbench.

The bench was built as the sign-off command builds it (Verilator, the
command line of ``make bench`` from its ``build.log.cmd``), with one change:
``WQ_DEPTH_DEFAULT`` in a copy of ``rtl/mgc_pkg.sv`` outside the repository
set to 2. The workload run was then started with the sign-off command's
arguments (``+verilator+seed+1 +test=workload +period_ns=0.888``). Nothing
else in the RTL, the testbench or the model depends on the depth. The lines
of both runs::

   depth 3 (make bench, release 1.1):
   workload: 724 cycles from response 16 to 56, 3.482 response beats and 0.910 egress beats a cycle
   depth 2:
   workload: 729 cycles from response 16 to 56, 3.374 response beats and 0.904 egress beats a cycle
   test workload: 2879 cycles, 96 requests, 96 responses, 6144 response beats, 1592 egress beats
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 3
     - Depth 2
     - Goal
   * - response beats a cycle
     - 3.482
     - 3.374
     - at least 3.0
   * - egress beats a cycle
     - 0.910
     - 0.904
     - at least 0.75

Depth 2 meets both rate goals with this workload, and the specification now
says so in place of the old clause. The depth stays at 3, which the layout
implements. Only the workload run was made at depth 2, so the other runs,
coverage and mutants were not tried at that depth.
