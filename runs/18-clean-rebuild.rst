Run 18: first rebuild from a clean checkout
===========================================

This run is the first attempt at the full rebuild that precedes the netlist
freeze: ``make signoff`` in a fresh clone of commit 55d2e8e, with an empty
``build/``, timed by GNU time. It stopped in the third pass of the
post-route route after 3 h 31 min, so no sign-off ran and the netlist is not
frozen. The cause was found in its passes, the post-route route was changed
(commit of this record), and the changed route was run by hand on the saved
databases of the attempt.

What was run
------------

* ``/usr/bin/time -v make signoff`` in a clone of commit 55d2e8e, at the
  start of a session, 8 threads. Development sessions of the timing ECO
  (4 threads, at most 8.6 GB) and of the hand-off views (4 threads, at most
  4.9 GB) ran beside it during placement, clock tree, global route and the
  post-route edits, and none during detailed route or the passes.
* After the failure, ``flow/eco_route.py`` of this commit, by hand on the
  attempt's database after pass 2 (``7_2_eco_pass2.odb`` with its marker
  report), as passes 3 and 4, with the lists of opened and moved nets of
  passes 1 and 2 taken from the attempt's ``eco_rerouted.txt``.

Stage times and memory
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 5 min 05 s
     - 0.9 GB
   * - Floorplan, power grid, global placement
     - 3 min 00 s
     - 1.8 GB
   * - Placement
     - 8 min 02 s
     - 2.5 GB
   * - Scan stitching
     - 1 min 27 s
     - 0.5 GB
   * - Clock tree
     - 12 min 28 s
     - 2.8 GB
   * - Clock net repair (two runs)
     - 3 min 48 s
     - 3.4 GB
   * - Global route with repair
     - 19 min 36 s
     - 3.9 GB
   * - Detailed route
     - 72 min 26 s
     - 46.7 GB
   * - Fill and the routed report
     - 4 min 17 s
     - 4.4 GB
   * - Post-route edits
     - 4 min 58 s
     - 8.8 GB
   * - Post-route pass 1 (401 nets) and its check
     - 33 min 09 s, 8 min 23 s
     - 41.8 GB, 6.7 GB
   * - Post-route pass 2 (7 nets) and its check
     - 17 min 08 s, 9 min 15 s
     - 24.3 GB, 6.9 GB
   * - Post-route pass 3 (8 nets), stopped
     - 7 min 05 s
     - 24.3 GB

Detailed route peaked 2 GB above run 16's 44.7 GB. The stages up to global
route took 54 minutes, 14 more than the 40 estimated from run 16, mostly in
the clock tree and in the global route's repair.

Timing before and after the post-route edits, on the flow's extraction::

    6_final      func slow: setup wns 5.4 tns 0.0, hold wns -3.0 tns -6.4 ps
                 func fast: setup wns 297.7 tns 0.0, hold wns -2.4 tns -3.5 ps
                 shift fast: setup wns 4585.3 tns 0.0, hold wns 2.2 tns 0.0 ps
    after edits  func slow: setup wns 10.5 tns 0.0, hold wns 11.7 tns 0.0 ps
                 func fast: setup wns 297.7 tns 0.0, hold wns 8.0 tns 0.0 ps
                 shift fast: setup wns 4585.3 tns 0.0, hold wns 8.1 tns 0.0 ps

The edits added 203 cells, resized one and gave one clock net's slow loads
to a copy of its driver, and 401 nets lost their wires.

Cause
-----

Each clean pass was followed by the rule check, and both checks found
markers, every one of them between a net that the pass had not routed and a
clock net that the router had moved as a loaded neighbour::

    pass 1  4 markers: delaynet_14_clk_core, clknet_2_3_0_clk_core_regs (two),
            clknet_leaf_395_clk_core_regs, each with a net set aside
    pass 2  8 markers: clknet_0_u_wt.gclk, clknet_2_2_0_u_wt.gclk (five),
            clknet_1_1_0_clk_core_regs, each with a net set aside

The next pass then took up both nets of every marker. A clock net that loses
its wires is routed anew in full, and every net within 10 um of any of its
branches is loaded, so pass 2 loaded 17,877 routed nets for 7 open ones and
pass 3 26,744 for 8. The router then moved other clock nets through places
where the nets it had set aside lay, and the passes did not converge.

Pass 3 stopped before routing, in pin access::

    [ERROR DRT-1231] Pin u_wt.u_angle.short_y\[9\]$_DFF_P_/SE does not have access point

The pin is a scan-enable input on ``net5929`` (23 pins), a net that no pass
had opened. The post-route route treated any router error as fatal.

Fix
---

``flow/eco_route.py`` now keeps two lists, the nets that a pass opened and
the routed nets that the router moved. Where a marker lies between a moved
net that no pass opened and another net, only the other net loses its wires
in the next pass, so the moved clock net keeps its new route and the other
net is routed around it. Where the router stops with DRT-1231, the pass puts
the set-aside nets back, writes the nets of the pins without access to its
report, and ends with status 3, so that the next pass routes those nets as
well.

On the attempt's database after pass 2, the new release rule took up 5 nets
in pass 3 where the attempt had taken up 8:

.. list-table::
   :header-rows: 1

   * - Pass (by hand)
     - Open nets
     - Loaded neighbours / set aside
     - Router violations by iteration
     - Wall time, peak
     - Result
   * - 3
     - 5 (the nets beside the moved clock nets)
     - 11,504 / 135,262
     - none, stopped in pin access
     - 9 min 18 s, 17.8 GB
     - DRT-1231 on the same pin, ``net5929`` handed on
   * - 4
     - 6 (the same 5 and ``net5929``)
     - 12,317 / 134,448
     - 40, 19, 18, 2, 2, 0
     - 15 min 10 s, 20.2 GB
     - 13 neighbours moved; the check found no marker in 63 windows
       (487 nets differ from the stage's start; 9 min 54 s, 6.8 GB)

The pin that had no access point in pass 3 was routed in pass 4 once its net
was open.
Whether the two changes make the passes converge on other databases is not
known from one case; the next full rebuild is the test.

Sign-off of the completed stage
-------------------------------

From the database after pass 4, the fill and netlist that the check wrote,
the routed report, the GDS and the sign-off command (configuration of
commit 55d2e8e) were run by hand in a clone that holds the attempt's
databases, by the commands of the ``route`` and ``gds`` targets. The
sign-off run took 44 min 05 s with its largest process at 21.0 GB, while
the timing ECO's development sign-off of run 19 ran beside it for its last
25 minutes. It ended ``SIGNOFF PASS fde: 29 passed``, with ``lock`` not
applicable, because a clone outside the project's folder has no locked
limits beside it to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, ``func`` (ps)
     - +0.5
     - +248.2
     - +296.7
   * - Setup, ``shift`` (ps)
     - +4,479.4
     - +4,547.8
     - +4,585.3
   * - Hold, ``func`` and ``shift`` (ps)
     - +14.7
     - +9.1
     - +6.7

TNS is zero at every corner and mode. Clock latency was 412.1 ps, skew
103.6 ps, port skew 17.8 ps and clock-pin slew 45.2 ps. Drop was 1.92%
(VDD) and 1.85% (VSS) at the workload's 191.8 mW, both at
``u_ifft.u_dl1``, on the current power grid. The frozen comparison with the
routed base counted 203 cells added, 1 resized and 492 nets rerouted. The
layout has 145,835 cells (20,819.9 um2) and 57.99% utilization with taps.
Bench, coverage, mutants, equivalence, gate-level simulation, routing, DRC
and LVS passed. The project's own checks, run by hand with the stages'
files held, all passed: the four-state reset simulation (6,000 cycles),
utilization (51.9% at the floorplan, 57.6% routed), the Vt mix (767 SLVT
cells, 0.5%), clock-pin slew (52.8 ps worst, at the slow corner), scan shift
through all 16 chains, and the early drop estimate at 2.80% (VDD) and 2.98%
(VSS), the same figures as the clean build of commit 1778bc8 up to global
route.

This completion does not stand for the clean rebuild that precedes the
freeze, because its post-route stage was finished by hand with a changed
route.

The raised clock after the rebuild
----------------------------------

Timed at 877 ps on the flow's extraction of the completed database
(``scripts/raised_clock.tcl``), the rebuilt base fails at 90 endpoints with
a WNS of -31.5 ps and a TNS of -865.1 ps, and their worst paths pass through
1,144 instances (0.78% of 145,853). Run 16's base read 98 endpoints,
-20.7 ps, -893.1 ps and 1,216 instances.

.. list-table::
   :header-rows: 1

   * - Class (slow corner)
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - ``u_est`` to ``u_wt``
     - 36
     - -19.6
     - -315.7
     - 437
   * - within ``u_ifft``
     - 18
     - -31.5
     - -270.0
     - 176
   * - within ``u_fft``
     - 17
     - -21.7
     - -190.4
     - 204
   * - within ``u_wt``
     - 7
     - -8.5
     - -26.5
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
     - -8.1
     - -12.1
     - 52

The worst path runs from ``u_ifft.u_stage6.out_start`` to the twiddle digits
of the same stage. At 909 ps the completed base keeps +0.5 ps of setup at
the slow corner, where the post-route edits had estimated +10.5 ps with the
open nets unrouted, so the routes of the 487 nets that the stage changed
took about 10 ps from the base's headroom.
