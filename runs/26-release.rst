Run 26: release 1.1, first sitting (not finished)
=================================================

The release build of revisions A, B and C: ``make signoff`` in a fresh
clone of commit 33cc514 with an empty ``build/``, started at the start of
a session and timed by GNU time. Its recipe (``scripts/release.sh`` of that
commit) builds revision A from the RTL to GDS, then signs off A, B and C
one at a time with ``--release``, with B's and C's rounds and every own
check and view beside the sign-off runs. This record covers the first
sitting, which the session's end cut short: revision A was built and
signed off with ``--release`` (SIGNOFF PASS), and B's and C's rounds were
built, all bit for bit as before, but B's and C's sign-off runs and the own
checks did not finish. The release is not finished, and release 1.1 is not
named.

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
its first iteration took 3 h 55 min of CPU time against 2 h 48 min.
Revision A's stages, from synthesis to its stream, report and layout
picture, took 5 h 54 min 50 s (about 3 h 57 min in run 23), and its
sign-off run 55 min 52 s (47 to 51 minutes in runs 22 and 25). At that
speed the recipe needs about 8 h 45 min: the three sign-off runs go one
after another after revision A's stages, more than the 8 hours of the
session in which it ran. Run 22's machine built revision A's stages up to
the post-route edits 1.27 times as fast as this one.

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
   * - Post-route passes 1 to 5 and four checks
     - 2 h 27 min 34 s
     - 41.9 GB (pass 1)
     - 1 h 46 min 42 s
   * - Stream and post-route report (the picture not timed)
     - 5 min 05 s
     - 4.4 GB
     - about 8 min 30 s with the picture (run 22)
   * - Revision A sign-off (``--release``)
     - 55 min 52 s
     - 22.2 GB (largest process); 25.8 GB (its process tree)
     - 47 min 42 s (run 20), 48 min 55 s (run 22)
   * - Revision B's round 1, report and stream (beside A's sign-off)
     - 16 min 46 s (round and report)
     - 4.8 GB
     - 15 min 12 s with the stream (run 22)
   * - Revision C's round 1, report and stream (beside A's sign-off)
     - 36 min 35 s (round and report)
     - 5.0 GB
     - about 36 min (run 25)

The machine's memory in use peaked at 31.2 GB from the start of the
recipe to six minutes into B's sign-off run, with A's sign-off run and
then B's beside the rounds (``scripts/memory_log.py``, 10 s samples); A's
process tree peaked at 25.8 GB, and no two sign-off runs overlapped.

Exact rebuild
-------------

The MD5 sums of ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``4_place.odb``, ``5_cts.odb``, ``6_1_grt.odb``, ``scan_chains.txt``,
``6_final.odb``, ``6_final.def``, ``7_1_eco.odb``, the pass 1 database
``7_2_eco_pass1.odb`` and the final ``7_eco.odb``, ``7_eco.v`` and
``7_eco.def`` agree with those of runs 20, 22 and 23. The post-route route
repeated their five passes (401, 4, 1, 2 and 4 nets; markers after passes
1, 2 and 4, none after pass 5). Revision B's round 1 (``7_eco.odb``,
``7_eco.v``, ``7_eco.def``) agrees with runs 21 and 22, and revision C's
round 1 with runs 24 and 25. The layout picture ``runs/fde_layout.png``
came out byte for byte as committed.

Sign-off of revision A
----------------------

``signoff run signoff/fde.toml --release -j 7``, inside the project's
folder, so that ``lock`` compared the locked limits and ``record`` the
figures with the rows of ``runs/signoff.csv``::

    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items; the figures are run 20's (setup +0.4 ps
at the slow corner at 909 ps, hold +6.7 ps, 191.84 mW, latency 3,209
cycles with spread 0).

Not finished
------------

Revision B's sign-off run (``signoff/fde_eco.toml --release``) started
as soon as A's had ended and gave ``SIGNOFF PASS fde-eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` (excerpts). Revision C's
had not started, and the own checks and views of A, B and C had not all
finished, when the run was stopped, by hand, just before the session's
end (see the last section).

Excerpts are in ``26-excerpts.txt``.

How the release is to be finished
---------------------------------

The clone, its ``build/`` and every file written so far are kept. Two ways
finish release 1.1, at the start of a session of its own:

* on a machine as fast as run 23's, ``make signoff`` in a new clean clone,
  about 6 h 30 min in one sitting; or
* ``make signoff`` again in the same clone, still at commit 33cc514 and
  unchanged: its stages are rebuilt only when their inputs' content
  changes, so revision A's stages and B's and C's rounds stand as built
  here, and the recipe runs the three sign-off runs with ``--release``
  again, one at a time, with every own check and view beside them (about
  3 hours at this machine's speed). Its record will then say that the
  release was built in two sittings.

Outcome
-------

Neither way was taken. The next session began on a new machine that had
neither the clone with its build folder nor the project's build cache, and
its first work mended the estimator's reference port (run 27),
which changes the RTL of all three revisions. Release 1.1 was therefore not
built from commit 33cc514, and revision C's sign-off run with ``--release``
was never made. The figures above remain those of the layouts before the
mend.
