Run 31: the flow of commit fd61681 built from the RTL (stopped)
===============================================================

The current netlist freeze, the RTL of commit 9a5188a with the flow of
commit fd61681 (clock repeaters in the post-route edits, leaf buffer
swaps in the closing swaps), built by ``make`` from the RTL on a new
machine whose build folder was empty, at the flow's fixed thread counts.
Nothing else ran beside the two routes. The session's time ran out during
the post-route route, so the run stopped there; what it did not reach is
listed at the end. Run 32 built the same layout with the flow of commit
a3b36b7 and went on from there.

Stage times
-----------

From ``build/flow/stage_times.txt`` (GNU time, wall clock and largest
process), on a machine of 15 cores and 47 GB without swap:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 10 min 20 s
     - 0.9 GB
   * - Floorplan, power grid, global placement
     - 5 min 50 s
     - 1.9 GB
   * - Placement
     - 13 min 07 s
     - 2.5 GB
   * - Scan stitching
     - 2 min 45 s
     - 0.5 GB
   * - Clock tree
     - 21 min 55 s
     - 2.8 GB
   * - Clock net repair (two runs)
     - 4 min 46 s
     - 3.4 GB
   * - Global route with repair
     - 21 min 57 s
     - 3.8 GB
   * - Detailed route
     - 2 h 54 min 50 s
     - 45.9 GB
   * - Fill and the routed report
     - 8 min 08 s
     - 4.4 GB
   * - Post-route edits
     - 11 min 06 s
     - 8.7 GB

The detailed route's first iteration took 6 h 17 min of CPU time (run 26:
3 h 55 min, run 23: 2 h 48 min) and gave 48,386 violations, then 6,903,
4,844, 167 and 1 after the next four; one violation stayed through the
later iterations (the log names the 25th) until the route ended with 0
violations and 0 antenna violations.

Results so far
--------------

* Routed database before the edits (``6_final``, flow's report on its
  extraction): setup -0.2 ps at the slow corner and hold +1.3 ps at the
  fast corner in ``func``; hold +6.8 ps at the fast corner in ``shift``.
* Post-route edits (``flow/eco.tcl``): the same four clock repeaters as in
  run 30, for the same nine tree loads (50.9 to 81.6 ps at the slow corner
  on the routed database's extraction), and the same counts: 113 cells
  added, 34 resized, 221 nets changed and lost their wires.

Not reached
-----------

The post-route route of the whole block, which started at 02:07 UTC and
was still routing at 04:51 UTC, 2 h 44 min later (run 30: 5,108 s in all
on another machine), with about 44 GB of the machine's memory in use; its
report, the closing swaps with the leaf buffer step, the clock-tree slew
check on the final database, the stream, the picture, the three sign-off
runs, B's and C's rounds, and the own checks and views.
