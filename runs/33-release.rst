Run 33: release build of the current freeze from a clean checkout
=================================================================

``make signoff`` in a fresh clone of commit 97378b2 (the RTL of commit
9a5188a with the flow of commit a3b36b7 and C's back-out of commit
2d18905), with an empty ``build/`` linked to a folder of its own, started at
the start of a session and timed by GNU time. Its recipe
(``scripts/release.sh``) builds revision A from the RTL to GDS and its
layout picture, then signs off A, B and C one at a time with ``--release``,
with B's and C's rounds and every own check and view beside the sign-off
runs.

What was run
------------

* ``/usr/bin/time -v make signoff`` in a clone of commit 97378b2 inside the
  project's folder, so that ``lock`` compares the locked limits, at the
  flow's fixed thread counts (8 for the stages, 4 for the ECO rounds,
  ``-j 7`` for each sign-off run), on a machine of 15 cores and 47 GB
  without swap. The clone was not changed (``git status`` empty). Beside it
  ran only reads of its logs and reports and MD5 sums of its finished
  files, and edits of documents in another checkout.

Stage times
-----------

From ``build/flow/stage_times.txt`` (GNU time, wall clock and largest
process), with run 32's figures for the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 33
     - Peak memory
     - Run 32
   * - Synthesis
     - 4 min 37 s
     - 0.9 GB
     - 5 min 29 s
   * - Floorplan, power grid, global placement
     - 3 min 07 s
     - 1.9 GB
     - 3 min 39 s
   * - Placement
     - 8 min 27 s
     - 2.5 GB
     - 7 min 48 s
   * - Scan stitching
     - 1 min 33 s
     - 0.5 GB
     - 1 min 14 s
   * - Clock tree
     - 14 min 13 s
     - 2.8 GB
     - 12 min 58 s
   * - Clock net repair (two runs)
     - 2 min 52 s
     - 3.4 GB
     - 2 min 40 s
   * - Global route with repair
     - 15 min 42 s
     - 3.8 GB
     - 12 min 56 s
   * - Detailed route
     - 1 h 21 min 59 s
     - 46.8 GB
     - 1 h 15 min 45 s
   * - Fill and the routed report
     - 4 min 33 s
     - 4.4 GB
     - 3 min 47 s
   * - Post-route edits
     - 5 min 12 s
     - 8.7 GB
     - 5 min 00 s
   * - Post-route route of the whole block
     - 1 h 17 min 46 s
     - 45.9 GB
     - 1 h 08 min 17 s
   * - Its report
     - 4 min 46 s
     - 4.4 GB
     - 3 min 45 s
   * - Closing swaps
     - 5 min 57 s
     - 4.5 GB
     - 5 min 18 s

Revision A's stages, from synthesis to its stream, report and layout
picture, ran from 05:50 to 09:56 (UTC), about 4 h 06 min.

Revision A's layout
-------------------

The layout is run 32's, by every figure that both runs report: the
detailed route's first iteration gave 48,386 violations and ended clean;
the routed database read setup -0.2 ps at the slow corner and hold +8.9 ps
(slow) and +1.3 ps (fast) in ``func``; the post-route edits added the four
clock repeaters ``eco_clock_0`` to ``eco_clock_3``, 113 cells added, 34
resized and 221 nets changed; the post-route route released 146,514 nets,
routed 146,802 from their guides and ended with 0 violations and 0 nets
without wires. The closing swaps (``build/flow/vt_close.rpt``) started from
setup +10.9 ps, hold -4.0 ps (fast) and -0.0 ps (slow) in ``func``, kept
116 swaps, none of them a logic cell, and ended at setup +10.9 ps and hold
+5.8 ps (fast) and +6.5 ps (slow) in ``func``, +5.8 ps and +26.4 ps in
``shift``. Run 32 wrote no MD5 sums of its databases, so the two layouts
are compared by these figures only. MD5 sums of this run's databases, for
the next rebuild:

.. code-block:: text

   548470f2715e8fc4399829e48e539374  1_synth.v
   75fa722098c186bbde5c0db601e8e7de  2_floorplan.odb
   6c134dac345389e9adaf0b2952aca7d8  3_pdn.odb
   ab56d0f49f670a60826e8cc51db33bd5  4_place.odb
   5f8d50b66273d2e6b82024f88814839e  5_cts.odb
   fc8da0c1eff6b552bd3234f89ee7142d  6_1_grt.odb
   af4f9a872c69bfc6cb926e0bb6023a63  6_final.odb
   7a09057e0359b73a0d8a9a39c0f63780  6_final.def
   14162075a01bfe65f20464068dfea7ce  scan_chains.txt
   e1ddb75548cefa2d241a96405bc37143  7_1_eco.odb
   52dcf324ce4eb133f635518d3c22da71  7_eco.odb
   c7873ded41c619dbda4722ba7196d6cc  7_eco.v
   07db836c3464b03efde8eae212c683d6  7_eco.def

Clock tree of the final database
--------------------------------

The flow's clock report of revision A's final database
(``build/flow/7_eco_clock.rpt``, written by ``flow/final_report.tcl`` after
the closing swaps, late arrivals with the 5% derate):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Port registers, their mean (ps)
     - Furthest from it (ps)
   * - ``clk_core``, slow
     - 20,276
     - 393.1 to 533.8
     - 423.6
     - 91, 415.7
     - 14.0
   * - ``clk_core``, fast
     - 20,276
     - 250.9 to 348.9
     - 271.9
     - 91, 267.7
     - 12.0
   * - ``clk_reg``, slow
     - 350
     - 109.4 to 113.8
     - 111.3
     - 80, 111.4
     - 1.3
   * - ``clk_reg``, fast
     - 350
     - 63.2 to 67.0
     - 65.0
     - 80, 65.2
     - 1.2

The 18 macros' clock lead over their neighbouring registers is 65.2 to
80.5 ps at the fast corner and 90.9 to 120.8 ps at the slow one. These
figures replace those of run 28's layout in the integration notes, the
specification's Clock tree section and the README.

B's and C's rounds
------------------

Beside A's sign-off run, B's round 1 (9 min 43 s) repeated run 32's: 123
LVT-to-SLVT swaps in six passes, setup +5.0 ps at 877 ps, hold in
``func_877`` +5.8 ps (fast) and +6.5 ps (slow). C's round 1 (33 min 27 s)
from B's database: 1,248 swaps of logic cells, no register swap, none
backed out in ``shift``, setup +4.5 ps at 833 ps, hold in ``func_833``
+5.8 ps and +6.5 ps. MD5 sums:

.. code-block:: text

   588dfb0899f1abf350f25b2b323ff245  eco/round1/7_eco.odb
   20bc6d2165613bec0f47fad38d1d2633  eco/round1/7_eco.v
   2f41d3ac97bd4943f40b4d3bd528899e  eco/round1/7_eco.def
   bbf5313d1cbce946731c1e20e6cb0896  eco_c/round1/7_eco.odb
   a4838f814b05ab9d934a95c22fe9c866  eco_c/round1/7_eco.v
   b33d29467396bfc627707542e472a981  eco_c/round1/7_eco.def

Sign-off of the three revisions
-------------------------------

Each run was made with ``--release`` inside the project's folder, so
``lock`` compared the locked limits and ``record`` compared the figures
with the rows of ``runs/signoff.csv`` (run 32's)::

    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fde-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fde-c: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items in each. Wall time and largest process:
A 53 min 39 s, 21.4 GB; B 45 min 03 s, 21.8 GB; C 42 min 40 s, 21.4 GB.
The figures are run 32's:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Slow
     - Typical
     - Fast
   * - Revision A, setup in ``func`` at 909 ps
     - +10.88
     - +257.45
     - +323.54
   * - Revision B, setup in ``func`` at 877 ps
     - +5.01
     - +232.96
     - +304.34
   * - Revision C, setup in ``func`` at 833 ps
     - +4.51
     - +196.89
     - +277.94
   * - All three, hold in ``func`` and ``shift``
     - +6.52
     - +10.36
     - +5.83

The slow-corner hold path is ``u_est.u_acc2.u_mem/rdata_out[39]`` to
``u_est.acc_rdata_q[103]``, the fast one ``u_pe.command[1][4]`` to
``u_pe.command[0][3]/SI``. Port skew 18.7 ps (slow) against 30 ps,
clock-pin slew 36.1 ps (typical). Power 192.0, 196.4 and 203.0 mW; static
drop 1.92/1.85%, 1.96/1.89% and 2.03/1.95% (VDD/VSS), worst at
``u_ifft.u_dl1.u_mem``.

Own checks and views
--------------------

The side lane's three ``make -k -j 2`` runs ended with status 0 (A, B, C),
with run 32's figures: ``check-freeze`` 76 inputs as listed;
``check-xstate`` 6,000 cycles; utilization 52.1% at the floorplan, 57.7%
routed; Vt mix SLVT 0.5%, 0.6% and 1.5% (110 RVT cells); scan shift 16
chains; ``ir-estimate`` 2.58% (VDD) and 2.90% (VSS); the route guard's
fault stops on the damaged net; ``check-held`` 123 instances (0.08%) and
``c-check-held`` 1,371 (0.94%); the three clock-tree slew checks 0 of
25,394 tree pins over 60 ps at any corner in every mode, worst 48.8 ps at
``clock_split_30/A`` (slow); every revision's views written and read back
within 0.002 ps of flat timing, and each ``check-views-shifted`` target saw
the moved arc fail.

Result
------

``make signoff`` ended with exit status 0 after 6 h 20 min 59 s (GNU
time), its largest process at 46.8 GB (detailed route); the recipe's
verdict line read ``0 0 0 0 0 0``. The memory sampler saw the machine at
32.6 GB at most during the sign-off part, never two sign-off runs at once.
``signoff/pending`` was empty. Commit 97378b2 is signed off: revisions A,
B and C of the current freeze give SIGNOFF PASS with ``--release`` and
every own check passes. Excerpts are in ``runs/33-excerpts.txt``.

Not run
-------

The fault checks ``check-freeze-fault``, ``check-held-fault`` and
``c-check-held-fault`` (last run in run 29); the streams were not compared
record by record with run 32's, whose databases have no recorded sums.
