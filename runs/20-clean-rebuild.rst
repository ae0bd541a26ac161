Run 20: rebuild from a clean checkout, the netlist freeze
=========================================================

This run is the second attempt at the full rebuild that precedes the netlist
freeze: ``make signoff`` in a fresh clone of commit fa296c8, with an empty
``build/``, started at the start of a session and timed by GNU time. It ran
through to the sign-off command and the project's own checks without a stop,
and its routed database and netlist are the frozen base, the start of the
1.14 GHz timing ECO.

What was run
------------

* ``/usr/bin/time -v make signoff`` in a clone of commit fa296c8, 8 threads,
  in a folder outside the project's own, so ``lock`` had no locked limits to
  compare and was not applicable (as in run 18). The lock check of the same
  commit, run in the project's folder with ``--only lock``, passed.
* For the first 28 minutes (synthesis, floorplan, placement and the start of
  the clock tree) two sign-off runs of the development folder, started by
  mistake, ran beside it; they were stopped. Nothing else ran beside
  detailed route or the post-route passes. The ECO round of run 21 and its
  sign-off ran beside this run's own sign-off.

Result
------

``make signoff`` ended with exit status 0 after 5 h 13 min 04 s (GNU time),
with its largest process at 46.7 GB (detailed route)::

    SIGNOFF PASS fde: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and every own check passed. ``signoff/pending`` was empty.

Stage times and memory
----------------------

From ``build/flow/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 4 min 29 s
     - 0.9 GB
   * - Floorplan, power grid, global placement
     - 3 min 39 s
     - 1.9 GB
   * - Placement
     - 8 min 51 s
     - 2.5 GB
   * - Scan stitching
     - 1 min 15 s
     - 0.5 GB
   * - Clock tree
     - 12 min 22 s
     - 2.8 GB
   * - Clock net repair (two runs)
     - 3 min 37 s
     - 3.4 GB
   * - Global route with repair
     - 18 min 57 s
     - 3.9 GB
   * - Detailed route
     - 68 min 03 s
     - 46.7 GB
   * - Fill and the routed report
     - 4 min 02 s
     - 4.4 GB
   * - Post-route edits
     - 4 min 50 s
     - 8.8 GB
   * - Post-route pass 1 (401 nets) and its check
     - 30 min 54 s, 7 min 37 s
     - 41.7 GB, 6.7 GB
   * - Pass 2 (4 nets) and its check
     - 13 min 15 s, 8 min 36 s
     - 20.5 GB, 6.8 GB
   * - Pass 3 (1 net), stopped in pin access
     - 5 min 57 s
     - 9.0 GB
   * - Pass 4 (2 nets) and its check
     - 10 min 52 s, 9 min 12 s
     - 14.6 GB, 6.7 GB
   * - Pass 5 (4 nets) and its check
     - 12 min 11 s, 10 min 34 s
     - 15.5 GB, 6.9 GB
   * - Stream, post-route report, layout picture
     - 6 min 47 s
     - 4.4 GB
   * - Sign-off command
     - 47 min 42 s
     - not measured (21.0 GB in run 18)
   * - Own checks
     - 18 min 45 s
     - not measured
   * - ``make signoff`` in all
     - 5 h 13 min 04 s
     - 46.7 GB

The stages up to global route took 53 minutes, detailed route 68 minutes,
and the post-route stage (edits, five passes, four checks) 1 h 54 min.

Exact rebuild
-------------

Every database up to the post-route edits is bit for bit the one that run
18 built from commit 55d2e8e in another clean clone: the MD5 sums of
``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``,
``5_cts.odb``, ``6_1_grt.odb``, ``6_final.odb``, ``6_final.def``,
``scan_chains.txt`` and ``7_1_eco.odb`` agree between the two builds. The
flow files differ between the two commits only in the post-route route, so
at a fixed thread count the stages repeat exactly.

Post-route route
----------------

Pass 1 repeated run 18's pass 1 exactly (401 open nets, 79,132 neighbours
loaded, 67 neighbours moved, the same four markers). From there the changed
release rule of commit 953f498 took up only the nets beside the moved clock
nets:

.. list-table::
   :header-rows: 1

   * - Pass
     - Open nets
     - Loaded / set aside
     - Router violations by iteration
     - Check
   * - 1
     - 401
     - 79,132 / 67,238
     - 567, 132, 116, 2, 2, 0
     - 4 markers, each between a moved clock net and a set-aside net
       (``delaynet_14_clk_core``, ``clknet_2_3_0_clk_core_regs`` twice,
       ``clknet_leaf_395_clk_core_regs``)
   * - 2
     - 4
     - 7,314 / 139,453
     - 42, 13, 13, 4, 4, 0
     - 1 marker, ``clknet_1_1_0_clk_core_regs`` with ``_097836_``
   * - 3
     - 1
     - 3,385 / 143,385
     - stopped: DRT-1231 on ``u_wt.u_angle.short_y[9]$_DFF_P_/SE``
     - none; ``net5929`` handed to pass 4
   * - 4
     - 2
     - 5,471 / 141,298
     - 31, 11, 10, 0
     - 4 markers, each between ``clknet_2_2_0_u_wt.gclk`` (moved in pass
       4) and a set-aside net
   * - 5
     - 4
     - 8,044 / 138,723
     - 23, 17, 16, 0
     - no marker in 63 windows

The route closed in five of the six passes it allows. Each marker again lay
between a clock net that the router had moved as a loaded neighbour and a
net it had set aside, so the passes converge by taking up ever fewer nets
rather than by not making such markers; a rebuild whose sixth check still
found a marker would fail. The rerouted set is 500 nets (412 opened, 88
moved neighbours).

Timing on the flow's extraction of the final database::

    func slow: setup wns 0.4 tns 0.0, hold wns 14.4 tns 0.0 ps
    func fast: setup wns 296.6 tns 0.0, hold wns 6.7 tns 0.0 ps
    shift slow: setup wns 4479.3 tns 0.0, hold wns 14.5 tns 0.0 ps
    shift fast: setup wns 4585.3 tns 0.0, hold wns 6.7 tns 0.0 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, ``func`` at 909 ps (ps)
     - +0.4
     - +249.1
     - +296.0
   * - Setup, ``shift`` (ps)
     - +4,479.4
     - +4,547.8
     - +4,585.3
   * - Hold, ``func`` and ``shift`` (ps)
     - +14.4
     - +8.7
     - +6.7

TNS is zero at every corner and mode. Clock latency was 411.9 ps, skew
103.6 ps, port skew 18.0 ps and clock-pin slew 45.2 ps (typical). Drop was
1.92% (VDD) and 1.85% (VSS) at the workload's 191.8 mW, both at
``u_ifft.u_dl1``. The frozen comparison with the routed base counted 203
cells added, 1 resized and 497 nets rerouted. The layout has 145,835 cells
(20,819.9 um2) and 57.99% utilization with taps; 136,934 cells after
synthesis. The bench ran bit for bit on the RTL and on the routed netlist
at 909 ps, with latencies of 2,185, 2,697 and 3,209 cycles at P = 2, 3 and
4, spread 0, and one sample per cycle; coverage 99.7% of lines and 99.3% of
branches; mutants 28 of 30 and 14 of 20 in control; equivalence, routing,
DRC (no marker outside the kit's stock rules) and LVS passed.

Own checks (``make -k own-checks``):

* four-state reset simulation: 6,000 ``clk_core`` cycles with no unknown
  control output;
* utilization: 51.9% at the floorplan, 57.6% routed (58.0% with taps);
* Vt mix: 767 SLVT cells of 145,835 (0.5%);
* clock-pin slew: 25,377 pins, 52.8 ps worst at the slow corner, none over
  60 ps in either mode;
* scan shift through all 16 chains (longest 1,352 flip-flops);
* early drop estimate at global route: 2.80% (VDD), 2.98% (VSS).

The raised clock on the frozen base
-----------------------------------

``make raised`` on the final database (run afterwards, in a clone holding
this run's databases) times ``func`` at 877 ps with the specification's
27.3 ps of uncertainty: 90 endpoints fail at the slow corner, WNS -31.6 ps,
TNS -861.1 ps, and their worst paths pass through 1,144 instances (0.78% of
145,853); the fast corner has none. Hold keeps +14.4 ps (slow) and +6.7 ps
(fast).

.. list-table::
   :header-rows: 1

   * - Class (slow corner)
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - ``u_est`` to ``u_wt``
     - 36
     - -19.5
     - -312.2
     - 437
   * - within ``u_ifft``
     - 18
     - -31.6
     - -271.6
     - 176
   * - within ``u_fft``
     - 17
     - -21.5
     - -189.0
     - 204
   * - within ``u_wt``
     - 7
     - -8.5
     - -26.9
     - 120
   * - within ``u_est``
     - 5
     - -11.4
     - -34.1
     - 88
   * - within ``u_pe``
     - 4
     - -4.9
     - -16.4
     - 67
   * - within ``u_eq``
     - 3
     - -8.2
     - -10.9
     - 52

Netlist freeze
--------------

The database and netlist that this run built (``build/flow/7_eco.odb``,
``build/flow/7_eco.v``) are the frozen base. ``signoff/frozen_base.sha256``
lists the SHA-256 of every file that builds them (the RTL and its
generator, the base's SDC, every file under ``flow/``, and the Makefile up
to its placement stage), all as at commit fa296c8, and ``make check-freeze``
(an own check, also in ``make ci``) fails on any of them changed, missing or
added; ``make check-freeze-fault`` shows it failing on a copy with one stage
script changed.

After the run, ``signoff run signoff/fde.toml --record -j 8`` on the same
database, in a clone of the same commit inside the project's folder, gave
SIGNOFF PASS with 29 checks (``lock`` passed; ``record`` not applicable in
the run that writes the figures) in 46 min 58 s, and wrote the base's rows of
``runs/signoff.csv`` (setup slack 0.000399 ns, hold 0.006684 ns, cell area
20,819.9 um2, wire length 675,154 um, power 191.843 mW), which had held
run 17's figures.

Excerpts are in ``20-excerpts.txt``.
