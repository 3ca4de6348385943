Detailed route on 4 threads
===========================

Every detailed route so far ran on 8 threads, so memory and time against the
thread count were unknown. Run 27 routed run 25's global route database
again with ``make flow-route FLOW_THREADS=4``, in a separate clone and build
folder that held copies of run 25's results up to global route and their
stamps (commit 31dad2f, the same route key). Nothing else changed.

The route ran beside other work: run 25's sign-off, run 26's
threshold-voltage stage, its sign-off, a view build and a CI run. During the
two sign-off runs the router was stopped (SIGSTOP) to keep memory for them,
for 3,363 s and 4,321 s, and the elapsed time below has those pauses taken
out. The router's own lines::

   [INFO DRT-0199]   Number of violations = 44899.     (iteration 0, both runs)
   [INFO DRT-0199]   Number of violations = 8696.      (iteration 1, both runs)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 7, both runs)
   5_2_route   14943 s   23281 MB   sha1 6b9784ccb6cf82ef2990   (4 threads)
   5_2_route    3982 s   23627 MB   sha1 6b9784ccb6cf82ef2990   (8 threads, run 25)

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 threads (run 25)
     - 4 threads (run 27)
   * - pin access
     - not read
     - 19 min
   * - iteration 0
     - 16.0 min
     - 31.7 min
   * - iteration 1
     - 17.1 min
     - 29.8 min
   * - whole step, pauses taken out
     - 66 min
     - 121 min
   * - peak memory (router's figure)
     - 23.6 GB
     - 23.3 GB
   * - peak memory (process)
     - 24.2 GB
     - 23.8 GB
   * - violations after each iteration
     - 44,899, 8,696, 7,456, 379, 22, 4, 4, 0
     - the same
   * - routed database
     - md5 6441716153...
     - the same file, byte for byte

The route repeats exactly at either count, so the thread count is not part
of any stage key. Peak memory is set by the design and not by the threads:
halving them saved 0.3 GB, while the time grew 1.8 times. The 4-thread time
was measured beside other jobs on the 15 cores and is an upper bound. The
flow keeps 8 threads, and a 48 GB machine runs one route at a time, whatever
the count.
