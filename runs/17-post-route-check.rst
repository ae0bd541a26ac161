Run 17: post-route route without held wiring, and the grid under the memories
==============================================================================

Run 16's sign-off failed routing and drc on 57 corner-spacing and
end-of-line markers that came with the post-route route, and the project's
early drop estimate read 3.36% on VDD. This run finds the cause of both,
changes the post-route route (commit bf862c7) and the power grid (commit
1778bc8), and signs off run 16's routed base with the new post-route route.

What was run
------------

* The post-route route and its check on run 16's post-route edits
  (``7_1_eco.odb`` of the flow files of commit 4bf8443, which the new flow
  files leave as they are), at 8 threads: pass 1 with the development
  version of ``flow/eco_route.py`` that differs from commit bf862c7 only in
  how it counts rerouted neighbours (wire length and segment count, where the
  commit compares geometry), and with ``flow/eco_check.py`` before it
  compared its markers with the stage's start; pass 2 and its check with the
  files of commit bf862c7; after the first sign-off, the check of commit
  78f315e on pass 2's database, then pass 3 and its check with those files.
  The router's input is the same in all versions.
* The final report, GDS, picture and the sign-off command (configuration of
  commit c222215) on the database after pass 2 and on the final one, by the commands of the ``route`` and
  ``gds`` targets run by hand, since ``make`` would have routed the stage
  again for its new stamp.
* The power grid of commit 1778bc8 in a full build from a clean clone of that
  commit, up to global route, and the early drop estimate on it.

The routed base itself keeps run 16's grid, so the design signed off here is
not the one that the current flow files build: that is the next rebuild's.

Cause of run 16's routing markers
---------------------------------

The project's own rule check (``flow/route_check.tcl``: the router's
checker, ``drt::check_drc``, in windows, with every net read as ordinary
wiring) found on run 16's final database the same 55 net pairs that sign-off
listed. Of its markers, 47 lie between a net that pass 1 routed and a held
net, 10 between a net that pass 2 routed and a held net, and one between two
nets of pass 1. Run 16's route held every untouched net as special wiring,
which the router reads as fixed shapes, and the router reported none of
these: it does not check corner spacing or end-of-line rules from such a
fixed shape to its own routes. The one pair inside pass 1 was not reported
either; the check after each pass now catches such cases too.

Trials on run 16's database
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Peak memory, time
     - Markers left (own check)
   * - Held as special wiring, the nets of run 16's 57 markers taken up again
     - 91
     - 13.4 GB, 8.4 min
     - 66
   * - The same, with held vias written as plain rectangles per layer
     - 91
     - 14.2 GB, 11.7 min
     - 126
   * - Routed nets within 1 um of the open nets' guides loaded as routed nets, the rest held as special wiring
     - 554 + 530 neighbours changed
     - 43.5 GB, 29.8 min
     - 95 (1 with an open net, 94 with rerouted neighbours)
   * - Every routed net loaded as a routed net
     - 554
     - stopped at 44 GB a quarter into the first iteration
     - none
   * - Routed nets within 10 um loaded as routed nets, the rest set aside (commit bf862c7)
     - 554, then 6
     - 40.6 GB, 32.4 min; 20.1 GB, 15.0 min
     - 3, then 0

The router's memory follows the windows that hold any net it has loaded, not
the nets it routes: loading every routed net reached 44 GB at a quarter of
the first iteration. In the chosen scheme the distant nets give up their
wires and pins while the router runs and get them back afterwards, checked by
length and segment count; a router window that holds an open net (about
4 um) sees everything within 10 um of it.

Run 17's post-route route
-------------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Open nets
     - Loaded neighbours / set aside
     - Router violations by iteration
     - Neighbours rerouted
     - Wall time, peak
     - Own check
   * - 1
     - 554
     - 76,546 / 69,731
     - 759, 148, 136, 3, 3, 0
     - 97 (length and count)
     - 32 min 24 s, 40.6 GB
     - 3 markers in 62 windows of 25 um (5 min 41 s, 6.7 GB)
   * - 2
     - 6 (the nets of those markers)
     - 10,453 / 136,372
     - 103, 22, 18, 1, 1, 0
     - 17 (geometry)
     - 15 min 03 s, 20.1 GB
     - 0 markers in 62 windows (9 min 02 s, 6.8 GB, with the start's check beside it); 2 shorts when the check of commit 78f315e was run on the same database
   * - 3
     - 3 (the nets of the two shorts)
     - 10,026 / 136,802
     - 12, 5, 5, 0
     - 5 (geometry)
     - 12 min 09 s, 14.9 GB
     - 0 markers in 62 windows (9 min 24 s, 6.8 GB)

Two of pass 1's three markers (``_037495_`` and ``net2895`` on M4,
``net2124`` and ``net2910`` on M3) are also in run 16's final database, on
nets that the router rewrote in pass 1; the third (``_069861_`` and
``net15722`` on M5) was new. The check compares with the stage's start since
commit bf862c7, which pass 1's check did not yet do.

The check was seen to fail: on run 16's final database it listed all of
sign-off's markers and exited with status 3.

Power grid
----------

The core grid's M5 straps stopped at the last M6 strap below each memory's
2 um halo, so the rail of the row next to a macro had no via in front of the
macro and was fed only from beyond the macros' sides, up to about 10 um
away. The worst point of run
16's estimate was the middle of that rail under ``u_est.u_acc1`` and
``u_acc2``. With the macro grid's halo at 1 um above and below (2 um at the
pin edges as before), the straps reach that rail. The clean build of commit
1778bc8 placed every cell as run 16 did up to the placement stage; its
clock-net and global-route repairs placed 2 and 1,978 instances differently,
since the new straps change the global router's capacity near the macros.
The same estimate on run 16's own globally routed database with only the grid
rebuilt gave the same figures.

.. list-table::
   :header-rows: 1

   * - Early drop estimate (own check, globally routed database)
     - VDD
     - VSS
     - Worst point
   * - Run 16 (grid of commit 4bf8443)
     - 3.36%
     - 2.98%
     - VDD rail under the accumulator macros (155.5, 108.3 um)
   * - Clean build of commit 1778bc8
     - 2.80%
     - 2.98%
     - XNOR2x2 groups in open rows (204.5, 44.6 um; VSS 163.3, 57.8 um)

VSS is unchanged at 2.98%, 0.02 points under the limit, and comes from
groups of XNOR2x2 cells at the estimate's default activity, not from the
macros. The routed base of this run keeps run 16's grid, so sign-off's ir
figure below is run 16's grid's.

First sign-off, after pass 2
----------------------------

Sign-off of the database after pass 2 (configuration of commit c222215, 8 threads, 47 min,
largest process 21.5 GB): SIGNOFF FAIL, 27 passed; failed lvs and drc, routing open.

* routing and lvs: two shorts on M3 at (277.82, 79.0 to 79.7 um), where
  the router moved a piece of the clock net ``clknet_2_3_0_clk_core_regs``
  from M5 down to M3 over the wires of ``_081155_`` and ``_082846_``. Both
  nets had been set aside in pass 1 (the point lies 28.8 um from the nearest
  open net's guides), and the clock net, loaded as a neighbour for the rest
  of its length, kept its wire length and segment count, so the development
  version of pass 1 did not count it as rerouted and the check did not look
  there. No corner-spacing or end-of-line marker is left: those of run 16 are
  gone.
* drc: the deck's rules all passed in the sampled windows; the check failed
  only because the pending row ``fde:drc`` still stood while nothing failed
  under it (the row was removed after the run started).
* slack: setup +10.9 ps (slow), +250.3 ps (typical), +297.6 ps (fast) in
  ``func``, TNS 0; hold +13.3 / +9.8 / +6.9 ps in ``func`` and ``shift``.
* ir: 1.92% (VDD, 13.5 mV) and 1.85% (VSS) at 191.8 mW, worst at
  ``u_ifft.u_dl1.u_mem`` (run 16's grid).
* clocks: latency 412.5 ps, skew 104.8 ps, port skew 18.4 ps, clock-pin
  slew 46.0 ps at typical.
* frozen: 682 nets rerouted, 277 cells added, 3 resized, 1 moved.
* mutants 28 of 30 and 14 of 20; bench, coverage, gatesim, equiv, rtl pass.

The own checks other than the drop estimate pass on this database
(xstate, utilization 57.6% routed, Vt mix 0.5% SLVT, clock-pin slew 57.2 ps
worst at slow, scan shift through 16 chains).

Since commit 78f315e the check measures the rerouted set itself, as every
net whose wire geometry differs from the stage's start, rather than taking
it from the router's passes. Run on the database after pass 2, it listed
exactly sign-off's two shorts (679 nets differ from the start, 61 windows).

Pass 3 and the final database
-----------------------------

Pass 3 (files of commit 78f315e) took up the three nets of the two shorts,
with 10,026 neighbours loaded and 136,802 nets set aside: router violations
12, 5, 5, 0; 5 neighbours rerouted; 12 min 09 s at 14.9 GB. Its check found
no marker in 62 windows (679 nets differ from the start; 9 min 24 s,
6.8 GB), and the stage filled the database and wrote ``7_eco``.

The flow's report on the final database (``build/flow/7_eco_timing.rpt``):
``func`` slow setup +10.9 ps, hold +12.9 ps; fast setup +298.3 ps, hold
+6.9 ps; ``shift`` hold +15.0 ps slow and +8.0 ps fast.

Sign-off of the final database (configuration of commit c222215,
``signoff run signoff/fde.toml -j 8 --record``, 42 min, largest process
20.8 GB): SIGNOFF PASS, 29 passed; not applicable antenna, rebuilt, levels,
faults and record.

* slack: setup +10.9 ps (slow), +250.2 ps (typical), +298.0 ps (fast) in
  ``func``, TNS 0; ``shift`` setup +4,557 ps; hold +12.9 / +9.4 / +6.9 ps in
  ``func`` and ``shift``, so the fast corner keeps 6.9 ps beyond its 8 ps
  uncertainty.
* routing, lvs and drc pass: no short, open or rule marker.
* ir: 1.92% (VDD, 13.5 mV) and 1.85% (VSS) at 191.8 mW (run 16's grid).
* clocks: latency 412.6 ps, skew 104.8 ps, port skew 18.5 ps, clock-pin
  slew 46.0 ps at typical.
* frozen: 683 nets rerouted, 277 cells added, 3 resized, 1 moved; ports,
  logic, pins, pin order and outline unchanged.
* 145,895 placed cells, 0.5% SLVT (773); utilization 57.6% routed (58.0%
  with taps), 51.9% at the floorplan.
* bench, coverage, gatesim, equiv, rtl pass; mutants 28 of 30 and 14 of 20.

The own checks other than the drop estimate pass on the final database with
the same figures as after pass 2. The drop estimate's figure is that of the
clean build of commit 1778bc8 above; on run 16's own grid, which this
database keeps, it read 3.36%.

This database is not the base of the netlist freeze: the current flow files
build a different grid, and their full rebuild has not run.
