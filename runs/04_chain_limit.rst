Look register over the chain limit
==================================

The tracker's classify path was the worst path of the second placement (-364.9 ps). Commit
4b39fee added a look register in front of the classify stage on each channel. It held a
copy of the response head with the slot decoded one-hot, so that the slot table is read
by an AND-OR from local flops. The bench passed on it (latency 10 cycles), but the third
flow run stopped in the chain stitch after global placement::

   [ERROR SCAN] the longest chain has 652 flops, more than 640
   make: *** [flow/Makefile.inc:49: build/flow/stamps/global_place.739f704e565cfea3] Error 1

Synthesis of that RTL gave 108,268 cells and 20,873 ``DFFHQNx1`` flops. Thirty-two
chains of at most 640 flops hold 20,480, and about 800 of the new flops were the copied
128-bit response data. The look register was taken out again (commit after 4b39fee), and
the classify path is to be shortened inside the flop budget by decoding the slot in the
response ingress's own head register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (bf9d2b9)
     - Run 3 (4b39fee)
   * - Synthesized cells
     - 106,310
     - 108,268
   * - Flops (``DFFHQNx1``)
     - 20,034
     - 20,873
   * - Longest chain
     - 625
     - 652 (stitch refused)

The stitch check did its job here. Nothing after global placement ran in run 3, so no
timing figure exists for the look register at placement.
