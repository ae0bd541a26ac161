Run 22: release 1.0, both revisions from a clean checkout
=========================================================

The release build: ``make signoff`` in a fresh clone of commit 4994ce8 with
an empty ``build/``, started at the start of a session and timed by GNU
time. It rebuilds revision A (the base at 1.10 GHz) from the RTL to GDS,
signs it off with ``signoff/fde.toml --release`` in the background while
ECO round 1 builds revision B from the base's routed database, signs off
revision B with ``signoff/fde_eco.toml --release``, and then runs every
own check of both revisions and writes and checks both revisions' views.

What was run
------------

* ``/usr/bin/time -v make signoff`` in a clone of commit 4994ce8 inside the
  project's folder, so ``lock`` compared the locked limits in both sign-off
  runs, at the flow's fixed thread count (8 for the stages, 4 for the ECO
  round, ``-j 7`` for each sign-off run). Beside it ran only reads of its
  logs and, after each stage, comparisons of its finished files with those
  of runs 20 and 21.
* Nothing in the clone was changed; the commit is that of the landed state
  after runs 20 and 21.

Result
------

``make signoff`` ended with exit status 0 after 6 h 41 min 26 s (GNU
time), with its largest process at 46.0 GB (detailed route). Both sign-off
runs gave SIGNOFF PASS with ``--release``, and every own check of both
revisions, both revisions' views and their check passed (the three status
files read ``0 0 0``). ``signoff/pending`` was empty. Release 1.0 is
commit 4994ce8.

Stage times and memory
----------------------

From ``build/flow/stage_times.txt``, ``build/eco/stage_times.txt`` and the
files' times, with run 20's figures for the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 22
     - Peak memory
     - Run 20
   * - Synthesis
     - 5 min 44 s
     - 0.9 GB
     - 4 min 29 s
   * - Floorplan, power grid, global placement
     - 3 min 18 s
     - 1.9 GB
     - 3 min 39 s
   * - Placement
     - 8 min 05 s
     - 2.5 GB
     - 8 min 51 s
   * - Scan stitching
     - 1 min 13 s
     - 0.5 GB
     - 1 min 15 s
   * - Clock tree
     - 13 min 01 s
     - 2.8 GB
     - 12 min 22 s
   * - Clock net repair (two runs)
     - 3 min 42 s
     - 3.4 GB
     - 3 min 37 s
   * - Global route with repair
     - 20 min 46 s
     - 3.9 GB
     - 18 min 57 s
   * - Detailed route
     - 88 min 17 s
     - 46.0 GB
     - 68 min 03 s
   * - Fill and the routed report
     - 5 min 21 s
     - 4.4 GB
     - 4 min 02 s
   * - Post-route edits
     - 6 min 36 s
     - 8.8 GB
     - 4 min 50 s
   * - Post-route passes 1 to 5 and four checks
     - 2 h 28 min 29 s
     - 42.5 GB (pass 1)
     - 1 h 49 min
   * - Stream, post-route report, layout picture
     - about 8 min 30 s
     - 4.4 GB
     - 6 min 47 s
   * - Revision A sign-off (``--release``)
     - 48 min 55 s
     - not measured
     - 47 min 42 s
   * - ECO round 1, its extraction and report, its stream (beside the base's sign-off)
     - 15 min 12 s
     - 4.8 GB
     - 14 min 11 s (run 21)
   * - Revision B sign-off (``--release``)
     - 52 min 50 s
     - not measured
     - 48 min 40 s (run 21)
   * - Own checks of both revisions, views and their check
     - 19 min 41 s
     - not measured
     - 18 min 45 s (base only)

The stages up to global route took 55 min 49 s (53 min 08 s in run 20),
detailed route 88 min 17 s and the post-route stage (edits, five passes,
four checks) 2 h 35 min 05 s (1 h 54 min). The work was the same as in
run 20 (the databases agree bit for bit, below), but the machine ran it
more slowly: detailed route's first iteration took 3 h 00 min 58 s of CPU
time against 2 h 25 min 06 s in run 20 for the same result, and its
second 3 h 25 min 03 s against 2 h 39 min 30 s. The sign-off runs, which
spend most of their time in single-threaded tools, took about as long as
in runs 20 and 21.

Exact rebuild
-------------

Every database is bit for bit the one that runs 20 and 21 built: the MD5
sums of ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``,
``5_cts.odb``, ``6_1_grt.odb``, ``6_final.odb``, ``6_final.def``,
``scan_chains.txt``, ``7_1_eco.odb``, the pass 1 database
``7_2_eco_pass1.odb``, and the final ``7_eco.odb``, ``7_eco.v`` and
``7_eco.def`` agree with run 20's, and round 1's ``7_eco.odb``, ``7_eco.v``
and ``7_eco.def`` with run 21's. The streams differ only in the dates of
their library and structure headers (every other GDS record compared equal,
24,068,246 records for the base), and the SPEF files only in their
``*DATE`` line. The post-route route repeated run 20's five passes (401, 4,
1, 2 and 4 nets, pass 3 stopped on DRT-1231 and handed its net on, the same
markers after passes 1, 2 and 4, none after pass 5), and round 1 repeated
run 21's 140 swaps. The layout picture ``runs/fde_layout.png`` came out
byte for byte as committed.

Sign-off of both revisions
--------------------------

Both sign-off runs were made with ``--release``, inside the project's
folder, so ``lock`` compared the locked limits and ``record`` compared the
figures with the rows of ``runs/signoff.csv`` (run 20's for the base,
run 21's for the ECO)::

    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fde-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items in each. The figures are those of runs 20
and 21:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Slow
     - Typical
     - Fast
   * - Revision A, setup in ``func`` at 909 ps
     - +0.4
     - +249.1
     - +296.0
   * - Revision B, setup in ``func`` at 877 ps
     - +5.0
     - +229.9
     - +276.8
   * - Both, setup in ``shift``
     - +4,479.4
     - +4,547.8
     - +4,585.3
   * - Both, hold in ``func`` and ``shift``
     - +14.4
     - +8.7
     - +6.7

TNS is zero at every corner and mode of both revisions. Revision A's
figures: power 191.8 mW, 145,835 cells, cell area 20,820 um2, wire length
675,150 um, latency 3,209 cycles at P = 4 with spread 0 at 909 ps; revision
B's: power 196.2 mW, latency the same at 877 ps, period figure 0.877 ns
within its goal. The bench ran on the RTL and by gate-level simulation on
each revision's netlist at that revision's period.

Own checks and views
--------------------

``make -k -j 4 own-checks eco-checks check-views`` passed every target,
with the figures of runs 20 and 21:

* netlist freeze: the 76 inputs listed in ``signoff/frozen_base.sha256``
  as they are;
* four-state reset simulation: 6,000 ``clk_core`` cycles with no unknown
  control output;
* utilization: 51.9% at the floorplan, 57.6% routed (58.0% with taps), both
  revisions;
* Vt mix: 767 SLVT cells of 145,835 (0.5%) in revision A, 907 (0.6%) in
  revision B;
* clock-pin slew: 25,377 pins, 52.8 ps worst at the slow corner, none over
  60 ps, in ``func`` (909 and 877 ps) and ``shift``;
* scan shift through all 16 chains (longest 1,352 flip-flops) on both
  revisions' netlists;
* early drop estimate at global route: 2.80% (VDD), 2.98% (VSS);
* held check: the 18 macros and 288,114 supply grid shapes as in the base;
  140 instances touched of 145,853 (0.10%, limit 4%), all Vt swaps;
* views: both revisions' GDS, LEF abstract, Liberty at the slow, typical
  and fast corners, netlists with and without physical cells, SPEF and SDC
  written and read back; 506 Liberty arcs at each corner within 0.003 ps of
  flat timing of the routed database (tolerance 2 ps).

The checks' own faults (``check-freeze-fault``, ``check-held-fault``,
``check-views-shifted-base``, ``check-views-shifted-eco``) are not part of
``make signoff`` and were not run here; they were seen to fail in runs 20
and 21.

Wall time
---------

The recipe took 6 h 41 min 26 s, over the five hours or so aimed at. The
base reached its stream and picture after 5 h 13 min 38 s (about 4 h 07 min
in run 20); from there the ECO round, both sign-off runs, the own checks
and the views took 1 h 27 min 48 s, with the two sign-off runs overlapping
for 34 minutes. At run 20's speed the whole would take about 5 h 35 min.
Two changes to the recipe could shorten it and were not tried, since the
release is the recipe of commit 4994ce8 as it stands: starting the ECO
round as soon as the base's post-route database is written, rather than
after its stream, report and picture, and running the base's own checks
beside the ECO's sign-off rather than after both.

Excerpts are in ``22-excerpts.txt``.
