Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` and ``flow/ci_checks.tcl`` were run on a copy of the
placed database of the first placement in which the header store had been turned to R90
and ``req_tvalid`` moved to the north edge on M5. Both were made by hand in a scratch
OpenROAD session (``setOrient R90`` on the macro, ``place_pin`` on the port), outside the
repository. The floorplan check gave::

   FAIL  2354 pins on their edges and layers, misplaced 1 {req_tvalid (M5 at 99.996 324.174)}
   FAIL  13 macros, all R0 or MY {u_hdr_store.u_macro R90}
   check_floorplan: 2 failed

and exited with 1. The flow's own check found the macro from three sides::

   [WARNING FLW-0920] Macro u_hdr_store.u_macro lies outside the core.
   [WARNING FLW-0921] Macro u_hdr_store.u_macro is off the placement grid.
   [WARNING FLW-0922] Macro u_hdr_store.u_macro has orientation R90.

The unmodified database passed every item of the floorplan check. On both databases the
flow's check also reported 49,148 supply pins without a supply net. That was a real fault
of the first placement, not of the edit, and is covered in the record of the first placements.
