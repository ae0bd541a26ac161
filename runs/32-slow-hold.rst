Run 32: hold at the slow corner, the freeze of commit a3b36b7 built from the RTL
==============================================================================

The RTL of commit 9a5188a with the flow of commit a3b36b7, whose closing
swaps repair and check hold at both corners, built by ``make`` from the RTL
on a new machine whose build folder was empty, at the flow's fixed thread
counts. The stages up to the post-route route were started at commit
881f355, whose files for those stages are the same (the closing swaps,
``eco/common.tcl`` and B's and C's rounds are the only files that a3b36b7
changed in the flow). Nothing else ran beside the two routes.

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
     - 5 min 29 s
     - 0.9 GB
   * - Floorplan, power grid, global placement
     - 3 min 39 s
     - 1.9 GB
   * - Placement
     - 7 min 48 s
     - 2.5 GB
   * - Scan stitching
     - 1 min 14 s
     - 0.5 GB
   * - Clock tree
     - 12 min 58 s
     - 2.8 GB
   * - Clock net repair (two runs)
     - 2 min 40 s
     - 3.4 GB
   * - Global route with repair
     - 12 min 56 s
     - 3.8 GB
   * - Detailed route
     - 1 h 15 min 45 s
     - 46.1 GB
   * - Fill and the routed report
     - 3 min 47 s
     - 4.4 GB
   * - Post-route edits
     - 5 min 00 s
     - 8.7 GB
   * - Post-route route of the whole block
     - 1 h 08 min 17 s
     - 46.0 GB
   * - Its report
     - 3 min 45 s
     - 4.4 GB
   * - Closing swaps
     - 5 min 18 s
     - 4.5 GB

The layout up to the closing swaps is run 31's: the detailed route's first
iteration gave the same 48,386 violations and ended clean; the routed
database read setup -0.2 ps at the slow corner and hold +8.9 ps (slow) and
+1.3 ps (fast) in ``func``; the post-route edits added the same four clock
repeaters (``eco_clock_0`` to ``eco_clock_3``), 113 cells added, 34 resized
and 221 nets changed; the post-route route released 146,514 nets, routed
146,802 from their guides and ended with 0 violations and 0 unrouted nets.

Closing swaps
-------------

From ``build/flow/vt_close.rpt``. At the start, on the post-route route's
extraction, ``func`` read setup +10.9 ps at the slow corner, hold -4.0 ps at
the fast corner and -0.0 ps at the slow one, the last at
``u_est.acc_rdata_q[207]$_DFF_P_/D``, captured from
``u_est.u_acc0.u_mem/rdata_out[15]``; ``shift`` read -4.0 ps (fast) and
+9.3 ps (slow). Two of the repeaters, ``eco_clock_1`` (ahead of
``clkbuf_4_15__f_u_est.gclk``) and ``eco_clock_0`` (ahead of
``clkbuf_leaf_64_u_est.gclk``), lie between the estimator's gated clock
and that register (``build/flow/eco.log``).

116 swaps were kept, none of them a logic cell:

* ``func``, fast corner: 98 registers from LVT to RVT and 11 leaf clock
  buffers;
* ``func``, slow corner: 2 registers to RVT (``u_est.acc_rdata_q[207]``,
  -0.0 to +3.6 ps, and ``acc_rdata_q[198]``, +3.8 to +8.8 ps) and 5 leaf
  buffers of the estimator's gated clock from LVT to SLVT on the capturing
  side (``clkbuf_leaf_64``, ``_66``, ``_68``, ``_69`` and ``_73`` of
  ``u_est.gclk``), each lifting its endpoint by 4.2 to 5.1 ps with its
  loads at 15.7 to 17.3 ps of slew at the slow corner;
* ``shift``: none needed.

After the swaps: setup +10.9 ps (slow) in ``func``; hold +5.8 ps (fast) and
+6.5 ps (slow) in ``func``, +5.8 ps (fast) and +26.4 ps (slow) in
``shift``, over the floors of 5 and 2 ps. The final database's own report
(``build/flow/7_eco_timing.rpt``) reads the same.

Clock-tree slew
---------------

``make check-clock-slew`` on the final database: PASS in ``func`` and in
``shift``, 25,394 tree pins at each corner, 0 pin-corners over 60 ps, worst
48.8 ps at ``clock_split_30/A`` at the slow corner.

Revision A sign-off
-------------------

``signoff run signoff/fde.toml --record -j 7`` on the final database, after
the closing swaps, the slew check, the stream and the picture: **SIGNOFF
PASS**, 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable), in 43 min 49 s with a largest process of 21.0 GB. From its
report (``build/signoff/fde/report.json``):

* setup +10.88 ps (slow), +257.4 ps (typical), +323.5 ps (fast) in
  ``func``;
* hold in ``func`` and ``shift``: +6.52 ps at the slow corner, at
  ``u_est.u_acc2.u_mem/rdata_out[39]`` to ``u_est.acc_rdata_q[103]``;
  +10.36 ps at the typical corner; +5.83 ps at the fast corner, at
  ``u_pe.command[1][4]`` to ``u_pe.command[0][3]/SI``;
* clock-pin slew 36.1 ps (typical), port skew 18.7 ps (slow) against 30;
* power 191.99 mW; cell area 20,855 um2; wire length 670,190 um.

The run rewrote revision A's rows of ``runs/signoff.csv``.

Revision B
----------

B's round 1 (``eco/round1.tcl``) on revision A's final database at 877 ps:
setup -26.1 ps at the slow corner with 168 failing endpoints at its start,
123 LVT-to-SLVT swaps of logic cells in six passes, then +5.0 ps; hold in
``func_877`` +5.8 ps (fast) and +6.5 ps (slow), over the round's new
floors.

``signoff run signoff/fde_eco.toml --record -j 7``: **SIGNOFF PASS**, 29
checks passed (antenna, rebuilt, levels, faults and record not
applicable), in 48 min 42 s with a largest process of 21.2 GB:

* setup +5.01 ps (slow), +233.0 ps (typical), +304.3 ps (fast) in ``func``;
* hold in ``func`` and ``shift`` +6.52 ps (slow), +10.36 ps (typical),
  +5.83 ps (fast), on the same paths as revision A's;
* clock-pin slew 36.1 ps (typical), port skew 18.7 ps;
* power 196.4 mW (119.0 internal, 10.8 switching, 2.6 leakage, 18.6 of it
  in the clock tree); static drop 1.96% (VDD).

The run rewrote revision B's rows of ``runs/signoff.csv``.

Own checks and views of A and B
-------------------------------

``make -k -j 2 own-checks check-views-base check-views-shifted-base`` and
``make -k -j 2 eco-checks check-views-eco check-views-shifted-eco`` beside
the sign-off runs, both with status 0:

* ``check-freeze`` 76 inputs as listed; ``check-xstate`` 6,000 cycles;
  ``check-utilization`` 52.1% at the floorplan, 57.7% routed (58.1% with
  taps); ``check-vt-mix`` SLVT 0.5% (754 of 145,865; 110 RVT);
  ``check-scan-shift`` 16 chains, longest 1,352 flops; ``ir-estimate``
  2.58% (VDD) and 2.90% (VSS); ``check-route-guard-fault`` stops on the
  damaged net before destroying a wire;
* ``check-clock-slew`` 0 of 25,394 tree pins over 60 ps, worst 48.8 ps
  (slow) in both modes; ``eco-check-clock-slew`` the same in ``func_877``
  and ``shift``;
* ``check-held``: 18 macros and 288,114 grid shapes as in the base, 123
  instances touched (0.08%); ``eco-check-vt-mix`` SLVT 0.6% (877);
  ``eco-check-scan-shift`` and ``eco-check-utilization`` pass;
* ``check-views-base`` and ``check-views-eco``: 506 arcs within 0.002 ps of
  flat timing at each corner; both ``check-views-shifted`` targets see the
  arc moved by 20 ps fail.

Revision C's round
------------------

C's round 1 first stopped in its shift back-out with an OpenSTA assertion
(a vector index, signal 6): the back-out searched the slow corner before it
had read the fast corner's path ends, which that search left stale. Commit
2d18905 reads each corner's ends before the next search; the round then ran
to its end: at 833 ps setup -44.0 ps with 648 failing endpoints at its
start, 1,248 LVT-to-SLVT swaps of logic cells and no register swap, none
backed out in ``shift``, then setup +4.5 ps (slow); hold in ``func_833``
+5.8 ps (fast) and +6.5 ps (slow), in ``shift`` +5.8 ps and +26.4 ps.

Revision C's sign-off and own checks
------------------------------------

``signoff run signoff/fde_c.toml --record -j 7``: **SIGNOFF PASS**, 29
checks passed (antenna, rebuilt, levels, faults and record not
applicable), in 48 min 55 s with a largest process of 21.8 GB:

* setup +4.51 ps (slow), +196.9 ps (typical), +277.9 ps (fast) in ``func``
  at 833 ps;
* hold in ``func`` and ``shift`` +6.52 ps (slow), +10.36 ps (typical),
  +5.83 ps (fast), on the same paths as A's and B's;
* clock-pin slew 36.1 ps (typical), port skew 18.7 ps;
* power 203.0 mW (125.2 internal, 11.2 switching, 2.6 leakage, 19.5 of it
  in the clock tree); static drop 2.03% (VDD) and 1.95% (VSS).

The run rewrote revision C's rows of ``runs/signoff.csv``.

``make -k -j 2 c-checks check-views-c check-views-shifted-c``, status 0:
``c-check-held`` 1,371 instances touched over B's and C's rounds (0.94%);
``c-check-vt-mix`` SLVT 1.5% (2,125 of 145,865; 110 RVT);
``c-check-clock-slew`` 0 of 25,394 tree pins over 60 ps in ``func_833`` and
``shift``, worst 48.8 ps (slow); ``c-check-scan-shift`` 16 chains;
``c-check-utilization`` 57.7%; ``check-views-c`` passes and
``check-views-shifted-c`` sees the moved arc fail.

With all three clock-tree slew checks passing, the clock-slew row of
``signoff/pending`` is removed and the list is empty.

Not run
-------

``make signoff`` from a clean checkout, which signs off with ``--release``;
the fault checks ``check-freeze-fault``, ``check-held-fault`` and
``c-check-held-fault`` (last run in run 29).
