Run 25: revision C signed off at 833 ps, revision B's power, and two sign-off runs side by side
==============================================================================================

The full sign-off of revision C's round 1 (run 24's database, unchanged),
a sign-off run of revision B for its power parts, revision C's views, and
a measurement of two sign-off runs side by side. The sign-off runs
read revision B's and C's databases of runs 23 and 24; round 1 was rebuilt
only afterwards (step 7), bit for bit. The
configurations, scripts and constraints are those of the commit that added
this record, apart from ``scripts/release.sh`` and the summary's unit in
``scripts/memory_log.py``, which this run's memory figures changed and
which played no part in it.

What was run
------------

In this order, on the machine of runs 23 and 24 (15 cores, 49.5 GB,
no swap), each sign-off run at ``-j 7`` and timed by GNU time:

1. ``signoff run signoff/fde_c.toml --record -j 7``, which wrote the 17
   figures of ``fde-c`` to ``runs/signoff.csv``. Beside it ran ``make -j 2
   views-c``, then ``check-views-c`` and ``check-views-shifted-c``.
2. The pending row ``fde-c:record`` was removed, since that run's
   ``record`` check failed only on it ("nothing fails under the pending
   row fde-c:record: remove the row").
3. ``signoff run signoff/fde_eco.toml -j 7`` (revision B, without
   ``--record``, compared with run 21's rows), and 12 minutes later
   ``signoff run signoff/fde_c.toml -j 7`` beside it, with
   ``scripts/memory_log.py`` sampling the machine and both process trees
   every 10 s.
4. ``signoff run signoff/fde_c.toml -j 7`` again, alone, since the kernel
   had killed the one of step 3.
5. ``make c-check-scan-shift`` under GNU time, beside step 4, to size the
   own checks' memory.
6. ``signoff run signoff/fde_c.toml -j 7 --out build/signoff/c_solo``, alone
   on the machine, to measure one sign-off run's memory, since step 4's
   figures are not those of a run alone (below).
7. ``make c-rounds c-gds``, alone, which ran round 1 again with the
   scripts of this commit (``eco/c_round1.tcl`` changed after run 24 in its
   closing count only), after run 24's files had been set aside.

Nine minutes into step 4, after step 5, ``scripts/release.sh`` was started
by mistake in the project's folder and stopped after 30 minutes. It ran
revision A's sign-off with ``--release`` (stopped after 25 minutes, with
the 22 checks that had reported by then passing and the rest not run;
not a record), found revision B's round up to date, and started revision C's
round 1 again, since ``eco/c_round1.tcl`` had changed after run 24 (its
closing count). That round was stopped before it wrote a database: run 24's
databases, netlist and stream kept their sizes and times, but the round's
log and report of run 24 were overwritten, so its excerpts in
``24-excerpts.txt`` are what remains of them. Step 4 ran to its end beside
that sign-off run and round, with the machine at up to 48.6 GB.

Sign-off of revision C
----------------------

Step 1 passed every check that applies, 29 of them, and failed only
``record`` on the stale pending row, so its verdict was ``SIGNOFF FAIL``;
it took 47 min 26 s with its largest process at 21.8 GB. Step 4, the same
configuration on the same files with the row removed, is revision C's
sign-off:

::

    SIGNOFF PASS fde-c: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 50 min 33 s, with its largest process at 19.0 GB. ``record`` compared
all 19 items with step 1's rows, and ``lock`` passed.

Its figures, equal in steps 1 and 4:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - Setup, ``func`` at 833 ps (ps)
     - +5.0
     - +203.5
     - +250.4
   * - Setup, ``shift`` (ps)
     - +4,479.4
     - +4,547.8
     - +4,585.3
   * - Hold, ``func`` and ``shift`` (ps)
     - +14.4
     - +8.7
     - +6.7

TNS is zero at every corner in both modes. The other checks read:

* equivalence with revision B's netlist (``files.synth``): 70 of 70
  outputs, 20,625 registers' next states, clocks and edges, resets and
  sets, and 2,052 macro inputs proved equal (with ``scan_en`` and
  ``scan_mode`` at 0); the proof against the RTL (``rtl``) passed too;
* frozen against revision B's routed database: ports, logic, pins, pin
  order, outline, clock tree, M8, V8 and M9 unchanged; 1,346 cells
  resized (the swaps), 0 added, 0 removed, 0 moved, 0 nets rerouted;
* gate-level simulation of the synthesised and the final netlist, all 12
  bench runs from three random starts and from all ones, with the bench
  clock at 833 ps: latency 2,185, 2,697 and 3,209 cycles at P = 2, 3 and 4
  in every start, spread 0 (zero-delay simulation; timing is the
  ``slack`` check's);
* clocks: latency 411.9 ps and skew 103.6 ps at the slow corner, port skew
  12.8 ps in ``func`` and 18.0 ps in ``shift`` (goal 30 ps), clock-pin
  slew 45.2 ps at typical, as revision B;
* electrical: no pin over its slew or capacitance limit; the worst slew at
  the slow corner is 317.6 ps against 320 ps, on the same pin as in
  revision B;
* routing, DRC (on the deck's drawn 111 of 555 windows) and LVS: no
  marker, short or open;
* period goal 0.833 ns met; the bench, coverage (99.7% of lines, 99.3% of
  branches) and mutants (28 of 30, 14 of 20) as before.

Power and drop
--------------

From the ``power`` and ``ir`` checks (workload run, typical corner, mode
``func``), revision B from step 3 and revision C from step 1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (877 ps)
     - Revision C (833 ps)
   * - Total power (mW)
     - 196.2
     - 202.8
   * - Internal, from Liberty (mW)
     - 118.9
     - 125.1
   * - Switching (mW)
     - 10.7
     - 11.2
   * - Leakage (mW)
     - 2.56
     - 2.58
   * - Memory power stated by the specification, not in Liberty (mW)
     - 64.0
     - 64.0
   * - Clock tree (mW)
     - 18.5
     - 19.4
   * - Registers (mW)
     - 20.2
     - 21.2
   * - Logic (mW)
     - 5.1
     - 5.2
   * - Macros, with the stated 64.0 mW (mW)
     - 152.5
     - 157.1
   * - Static drop, VDD
     - 1.97% (13.8 mV)
     - 2.03% (14.2 mV)
   * - Static drop, VSS
     - 1.89% (13.2 mV)
     - 1.95% (13.6 mV)

Internal, switching, leakage and the stated memory power add up to the
total, as do clock, registers, logic and macros. The worst point of both
rails is ``u_ifft.u_dl1.u_mem`` in both revisions. The stated memory power
is the specification's figure for each of the 18 macros (8 x 3.0 mW and
10 x 4.0 mW), since their Liberty views carry little, so power and drop are
estimates, as the ``power`` check notes. Revision B's figures equal run
21's recorded ones (the ``record`` check compared all 19 items).

Views
-----

``make views-c`` wrote revision C's views in 8 min 54 s of steps (largest
4.9 GB), and ``check-views-c`` read them back: LEF 365.85 x 146.34 um with
183 pins, Liberty with 506 arcs at each corner, every arc within 0.003 ps
of flat timing at slow, typical and fast (tolerance 2 ps). The check
failed on a copy with one setup arc moved by 20 ps
(``check-views-shifted-c``).

Two sign-off runs side by side
------------------------------

Step 3 started revision C's sign-off 12 minutes after revision B's. The
machine's memory in use (``MemTotal`` less ``MemAvailable``) rose to
42.8 GB within 8 minutes of the second start, passed 47 GB in four short
episodes between 15 and 36 minutes after it, and in a fifth reached
49.5 GB, all the machine has, 37 min 34 s after it, when the kernel killed
revision C's run (exit 137, 38 min 22 s in by GNU time). Revision B's run
went on and passed (``SIGNOFF PASS fde-eco: 30 passed``, 51 min 00 s,
largest process 21.9 GB). The sampler's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - GB
   * - Revision B's sign-off, process tree
     - 27.5
   * - Revision C's sign-off, process tree
     - 26.4
   * - Machine, while both ran
     - 49.5
   * - Revision C's sign-off (step 4), process tree
     - 28.0
   * - Machine during step 4, with revision A's sign-off and C's round beside it for 30 minutes
     - 48.6
   * - Revision C's sign-off alone (step 6), process tree
     - 28.5
   * - Machine during step 6
     - 28.9

Alone (step 6: ``SIGNOFF PASS fde-c: 30 passed`` again, 47 min 34 s,
largest process 20.9 GB), a sign-off run held the machine at 18.7 to
25.0 GB in every five-minute sample from its fifth minute to its end, with
a peak of 28.9 GB; two such runs side by side need no coinciding peaks to
fill the machine. The release recipe of commit f81a8e1 would have run two
sign-off runs and revision C's round (5.1 GB) side by side, so
``scripts/release.sh`` now runs the three sign-off runs one at a time (A,
then B, then C, each as soon as the one before has ended and its database
is written), with the rounds of B and C and then the own checks and views
beside them, one ``make`` at a time with two jobs at most. Of the own
checks, only the scan-shift check was measured alone: 3.2 GB in 4 min 53 s;
the view steps peaked at 4.9 GB. By these figures the machine stays under an estimated 39 GB
beside a sign-off run. The release run itself has not been made.

Round 1 rebuilt
---------------

Step 7 took 36 min 00 s (round 30 min 54 s at 4 threads, peak 5.0 GB;
report 4 min 36 s; stream 25 s). Its database, DEF, netlist and timing
report are bit for bit run 24's (md5), so every figure above holds for the
release recipe's round. The SPEF differs only in its ``*DATE`` line, and
the stream in 1,560 bytes, with the same 197 cells and the same shapes by
KLayout's layout comparison. The round's closing line now reads 2,253 SLVT
cells without fill, taps and decaps, as the Vt-mix check counts.

Memory figures here are in GB of 10^6 kB, as GNU time and
``/proc/meminfo`` give kB; the machine's 48,327 MiB are 49.5 GB.

Excerpts are in ``25-excerpts.txt``.
