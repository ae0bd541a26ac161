Run 23: revision B timed at 833 ps
===================================

Revision C, the 1.20 GHz speed grade, starts from revision B's routed
database. This run rebuilt that database on a fresh machine and timed it
with ``clk_core`` at 833 ps, to decide whether 833 ps is within reach of
the ECO's rules and which levers each class of failing path needs.

What was run
------------

* ``make eco-rounds eco-gds`` from commit 90a269d with an empty
  ``build/``, at the flow's fixed thread counts: revision A's stages up to
  the post-route database and its report, then B's round 1, its report and
  its stream. It started at 15:41:57 and B's stream was written at
  19:54:12 (4 h 12 min). The base's own stream, picture and sign-off were
  not run.
* ``make c-picture`` (``scripts/raised_clock.tcl`` with
  ``constraints/func_833.sdc``) on B's database and the SPEF of B's report,
  which is the flow's extraction. The first two tries crashed with a
  segmentation fault in ``get_property`` on path ends that a later search
  had freed. The script now takes endpoint names and the cells to swap
  while the slow corner's path ends are current. The third try took
  1 min 48 s at 4.2 GB, and the fourth, which repeats the swaps until no
  failing path has an LVT cell left (below), took 2 min 03 s at 4.2 GB.
* ``scripts/worst_paths.tcl`` on A's and B's databases (and on C's round 1
  of run 24): the five worst setup endpoints of each path group at the slow
  corner and hold endpoints at the fast corner in ``func`` and ``shift``,
  with their classes. Their lines now stand in the excerpts of runs 20, 21
  and 24, whose databases these are bit for bit, since those records had
  none.
* ``signoff run signoff/fde_c.toml --only lock,design,bench``, which runs
  the bench on the RTL with its clock at 833 ps: all 12 runs passed, with
  latencies of 2,185, 2,697 and 3,209 cycles at P = 2, 3 and 4, spread 0,
  and one sample per cycle. The gate-level runs on a revision C netlist
  wait for its sign-off.

Exact rebuild
-------------

Every database came out bit for bit as in runs 20, 21 and 22 (MD5 of
``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``,
``5_cts.odb``, ``6_1_grt.odb``, ``6_final.odb``, ``6_final.def``,
``scan_chains.txt``, ``7_1_eco.odb``, ``7_eco.odb``, ``7_eco.v`` and
``7_eco.def``, and round 1's ``7_eco.odb``, ``7_eco.v`` and ``7_eco.def``,
against the sums in ``22-excerpts.txt``). The post-route route again took
five passes. The stages ran about as fast as in run 20:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Peak memory
     - Run 22
   * - Synthesis to global route
     - 49 min 13 s
     - 3.8 GB
     - 55 min 49 s
   * - Detailed route
     - 72 min 11 s
     - 46.7 GB
     - 88 min 17 s
   * - Fill and the routed report
     - 4 min 05 s
     - 4.4 GB
     - 5 min 21 s
   * - Post-route edits
     - 4 min 35 s
     - 8.8 GB
     - 6 min 36 s
   * - Post-route passes 1 to 5 and four checks
     - 1 h 46 min 42 s
     - 42.1 GB (pass 1)
     - 2 h 28 min 29 s
   * - B's round 1, its report and stream
     - 11 min 05 s
     - 4.8 GB
     - 15 min 12 s

833 ps by path class
--------------------

``func`` at 833 ps with 27.3 ps of setup uncertainty and the port budgets
at 40% (333.2 ps) and 45% (374.9 ps) of the period, on B's extracted
parasitics. At the slow corner 469 endpoints fail, WNS -39.0 ps, TNS
-10,079.8 ps, and their worst paths pass through 4,891 distinct instances
(3.35% of 145,853). The fast corner meets setup (+239.2 ps), and hold is
+14.4 ps (slow) and +6.7 ps (fast). B's worst endpoint read +5.0 ps at
877 ps, so the 44 ps that the period takes away arrive in full.

.. list-table::
   :header-rows: 1

   * - Class (slow corner)
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - within ``u_wt``
     - 138
     - -39.0
     - -2,872.7
     - 1,504
   * - ``u_est`` to ``u_wt``
     - 97
     - -39.0
     - -2,546.4
     - 969
   * - within ``u_ifft``
     - 75
     - -38.2
     - -1,410.2
     - 674
   * - within ``u_pe``
     - 44
     - -38.8
     - -856.2
     - 342
   * - within ``u_est``
     - 35
     - -38.5
     - -815.4
     - 515
   * - within ``u_fft``
     - 32
     - -38.9
     - -852.0
     - 348
   * - within ``u_eq``
     - 23
     - -37.0
     - -421.9
     - 297
   * - within ``u_rot``
     - 13
     - -29.2
     - -154.1
     - 141
   * - ``u_hold`` to ``u_rot``
     - 6
     - -21.3
     - -51.6
     - 44
   * - ``u_regs`` to ``u_hold``
     - 4
     - -25.4
     - -82.6
     - 22
   * - ``u_pe`` to ``u_regs``
     - 1
     - -13.6
     - -13.6
     - 19
   * - ``u_ifft`` to ``u_pe``
     - 1
     - -2.9
     - -2.9
     - 16

Every failing path runs from register to register. No port path, SRAM read
or SRAM write fails, and the register-port crossings keep over 400 ps
within their one-period bound.

Reach of Vt swaps
-----------------

In the same session every LVT logic cell on the worst path of a failing
endpoint that has a usable SLVT twin went to SLVT, the endpoints' worst
paths were found again, and this was repeated until no failing path held
an LVT cell left to swap. The registers were then to follow in the same
way. Each class was timed again, and nothing was written back.

.. list-table::
   :header-rows: 1

   * - Class (slow corner)
     - Start WNS (ps)
     - WNS with the logic in SLVT (ps)
   * - within ``u_est``
     - -38.5
     - +1.0
   * - within ``u_wt``
     - -39.0
     - +1.2
   * - ``u_est`` to ``u_wt``
     - -39.0
     - +2.1
   * - within ``u_fft``
     - -38.9
     - +2.8
   * - within ``u_ifft``
     - -38.2
     - +6.4
   * - within ``u_eq``
     - -37.0
     - +7.3
   * - within ``u_pe``
     - -38.8
     - +13.8
   * - the five other classes
     - -29.2 to -2.9
     - +36.6 or more

4,393 logic swaps close every class, with +1.0 ps left at the worst
endpoint, and no register needed a swap after them. Fast-corner hold stayed
at +6.7 ps. With B's 140 swaps that is 4,533 instances touched (3.1% of
145,853), within the 4% limit of 5,834. So 833 ps is within reach of Vt
swaps alone, but with only about 1 ps to spare at the slow corner on the
flow's extraction, where B's round repaired to a 5 ps margin for what
sign-off's extraction reads apart.

The first version of the script swapped only the cells of the worst paths
found at the start and timed once: 29 endpoints in five classes then still
failed by up to 29.9 ps, and with the 573 registers of those paths swapped
too, fast-corner hold fell to +1.5 ps. Once those cells are in SLVT, other
paths to the same endpoints become the worst, which is why the script now
repeats the search.

Limiting paths
--------------

The worst path, ``u_est.est_ai[24]`` to ``u_wt.rows[187]``, is the one that
limited the base at 877 ps (run 15). The estimate bit leaves its register
through an inverter and five buffers (272 ps from the register's output to
the last buffer's, at fan-outs of 17, 15, 5 and 20 on the wider nets)
before the Booth recoder and the compression of its partial-product row,
and its launch clock arrives 475.1 ps after the edge against 386.6 ps at the
capturing register. The worst path inside ``u_wt``
(``u_wt.u_hs.q[29]`` to ``u_wt.u_correlate.imag_first_q[92]``) has the same
form, with an inverter and three buffers (223 ps) ahead of the correlator's
compression. The other classes' paths were read only as endpoint lists. The
clock tree is frozen and useful skew is not used, so beyond Vt swaps the
levers for these paths are those that move pins: sizing the fan-out buffers
and the gates behind them, and copies of the fan-out buffers. Their nets are
routed again by the post-route passes, kept to about 400 opened nets.

Round 1 in development
----------------------

The first try of ``eco/c_round1.tcl`` (ranked single Vt swaps of logic and
then of registers, with the hold back-out in ``shift``) ran on B's
database beside the picture. Against its 5 ps setup margin it started from
540 failing endpoints (WNS -44.0 ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Swaps
     - Failing endpoints after it
     - WNS after it (ps, 5 ps margin)
   * - logic passes 1 to 4
     - 1,128
     - 58
     - -22.7
   * - logic passes 5 to 8
     - 77
     - 23
     - -15.1
   * - register passes 1 and 2
     - 2
     - 23
     - -15.1
   * - back-out in ``shift``
     - 0 backed out
     - 23
     - -15.1

Without the margin it read WNS -10.1 ps, TNS -57.1 ps and 12 failing
endpoints at 833 ps after 1,207 swaps, with fast-corner
hold at +6.7 ps in ``func`` and ``shift``. The single-swap ranking stalls
there: each remaining cell either gains nothing alone or loads its driver's
other branches, which the ranking refuses. The round now adds passes that
swap the LVT cells of a failing endpoint's whole worst path together, kept
only where the endpoint gains and hold at the fast corner stays at 6 ps.
This try's database was not kept: the script file was changed while the
run read it, and its last lines failed, so make removed the database. The
round with the path passes is run 24.
Not run
-------

Revision C has no sign-off run yet. The base's stream and picture, and the
sign-off runs of A and B, were not repeated here, since the databases are
those of release 1.0 bit for bit. The picture uses the flow's extraction,
not sign-off's.

Excerpts are in ``23-excerpts.txt``.
