Run 26: release 1.1, first sitting (not finished)
=================================================

The release build of revisions A, B and C: ``make signoff`` in a fresh
clone of commit 33cc514 with an empty ``build/``, started at the start of
a session and timed by GNU time. Its recipe (``scripts/release.sh`` of that
commit) builds revision A from the RTL to GDS, then signs off A, B and C
one at a time with ``--release``, with B's and C's rounds and every own
check and view beside the sign-off runs. This record covers the first
sitting, which the session's end cut short; the release is not finished,
and release 1.1 is not named.

What was run
------------

* ``/usr/bin/time -v make signoff`` in a clone of commit 33cc514 inside the
  project's folder, so that ``lock`` compares the locked limits, at the
  flow's fixed thread counts (8 for the stages, 4 for the ECO rounds,
  ``-j 7`` for each sign-off run), on the machine of runs 23 to 25 (15
  cores, 49.5 GB, no swap). The clone was not changed (``git status``
  empty). Beside it ran only reads of its logs and, after each stage,
  MD5 comparisons of its finished files with those of runs 23 to 25.

Why it did not finish
---------------------

The machine ran every stage 1.1 to 1.7 times as slowly as in run 23, for
the same work: the detailed route's iterations gave the same violation
counts as run 23's (47,579, 7,276 and 5,063 after the first three) and
its first iteration took 3 h 55 min of CPU time against 2 h 48 min. The
stages of revision A up to the post-route route's fourth pass took 5 h 16
min against 3 h 34 min in run 23 (ratio 1.47, table below). At that speed
the whole recipe needs about 9 hours, more than a session's 8 hours:
revision A's stages alone about 6 hours, and then three sign-off runs
of about an hour each, one after another. Run 22's machine built the same
stages of revision A 1.27 times as fast as this one.

Stage times and memory
----------------------

From ``build/flow/stage_times.txt`` (GNU time, wall clock and largest
process), with run 23's figures for the same stages of the same commit's
flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - Peak memory
     - Run 23
   * - Synthesis
     - 5 min 48 s
     - 0.9 GB
     - 4 min 39 s
   * - Floorplan, power grid, global placement
     - 4 min 28 s
     - 1.8 GB
     - 2 min 59 s
   * - Placement
     - 11 min 02 s
     - 2.5 GB
     - 6 min 49 s
   * - Scan stitching
     - 1 min 26 s
     - 0.5 GB
     - 1 min 12 s
   * - Clock tree
     - 16 min 27 s
     - 2.8 GB
     - 11 min 00 s
   * - Clock net repair (two runs)
     - 3 min 43 s
     - 3.4 GB
     - 3 min 21 s
   * - Global route with repair
     - 28 min 03 s
     - 3.9 GB
     - 19 min 13 s
   * - Detailed route
     - 1 h 53 min 03 s
     - 46.4 GB
     - 1 h 12 min 11 s
   * - Fill and the routed report
     - 6 min 54 s
     - 4.4 GB
     - 4 min 05 s
   * - Post-route edits
     - 7 min 54 s
     - 8.8 GB
     - 4 min 35 s
   * - Post-route passes 1 to 4 and three checks
     - 1 h 57 min 13 s
     - 41.9 GB (pass 1)
     - 1 h 24 min 24 s

Exact rebuild so far
--------------------

The MD5 sums of ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``4_place.odb``, ``5_cts.odb``, ``6_1_grt.odb``, ``scan_chains.txt``,
``6_final.odb``, ``6_final.def`` and ``7_1_eco.odb`` agree with those of
runs 20, 22 and 23.

Excerpts are in ``26-excerpts.txt``.
