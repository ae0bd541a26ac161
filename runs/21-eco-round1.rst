Run 21: ECO round 1 at 1.14 GHz on the frozen base
===================================================

Revision B's first round, on the frozen base of run 20, with the ECO
scripts and sign-off configuration of commit fa296c8 (``eco/round1.tcl``,
``signoff/fde_eco.toml``), in a clone of that commit whose ``build/flow``
held run 20's databases.

What was run
------------

* ``make eco-rounds eco-gds`` with run 20's stage files held: round 1,
  its extraction and report, and its stream.
* ``signoff run signoff/fde_eco.toml --record -j 7``, which wrote this
  configuration's figures to ``runs/signoff.csv`` (rows ``fde-eco``). A
  first start with ``--release --record`` was refused by the command
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own``), so the release bars are left to the release run.
  The sign-off ran beside run 20's own sign-off and the views.
* ``make -k -j 3 eco-checks check-held-fault``, then ``make -k -j 3 views
  check-views check-views-shifted-base check-views-shifted-eco``.

Round 1
-------

The round's own report, on the flow's extraction of run 20's database::

    start   slow setup WNS -36.6 ps, TNS -1386.3 ps, 126 failing endpoints (against the 5 ps margin); fast hold WNS 6.7 ps
    pass 1  126 failing at its start, 78 swaps; 56 after it (WNS -19.8 ps)
    pass 2  56 failing, 35 swaps; 23 after it (WNS -14.3 ps)
    pass 3  23 failing, 16 swaps; 12 after it (WNS -8.3 ps)
    pass 4  12 failing, 8 swaps; 3 after it (WNS -3.9 ps)
    pass 5  3 failing, 3 swaps; none after it
    end     140 swaps: slow setup WNS +5.0 ps, TNS 0 at 27.3 ps of uncertainty; fast hold WNS +6.7 ps

Against the specification's 27.3 ps of uncertainty alone (no margin), the
base fails at 877 ps by up to 31.6 ps. The round took 9 min 49 s at 4
threads with a peak of 4.8 GB, its extraction and report 3 min 59 s, and
the stream 23 s. Every swap is LVT to SLVT on a cell that is not a register,
a macro or part of the clock tree, so no net lost its wires.

Sign-off
--------

``signoff run signoff/fde_eco.toml --record -j 7`` took 48 min 40 s with
its largest process at 22.4 GB, beside run 20's own sign-off for its first
30 minutes and the views. It ended::

    SIGNOFF PASS fde-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in the run that writes the figures; ``lock``
passed, since this clone sat in the project's folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, ``func`` at 877 ps (ps)
     - +5.0
     - +229.9
     - +276.8
   * - Setup, ``shift`` (ps)
     - +4,479.4
     - +4,547.8
     - +4,585.3
   * - Hold, ``func`` and ``shift`` (ps)
     - +14.4
     - +8.7
     - +6.7

TNS is zero at every corner and mode, and the period figure is 0.877 ns,
within the goal. The frozen comparison with run 20's database counted
140 cells resized (the swaps), none added, removed or moved, and no net
rerouted. Equivalence with run 20's netlist proved all 70 outputs, 20,625
registers' next states, clocks and resets and 2,052 macro inputs equal
(with ``scan_en`` and ``scan_mode`` at 0). The clocks are unchanged
(latency 411.9 ps, skew 103.6 ps, port skew 18.0 ps, clock-pin slew 45.2 ps
at typical). Drop rose from 1.92% to 1.97% (13.8 mV, VDD) and from 1.85% to
1.89% (VSS), with power at 196.2 mW against 191.8 mW. The bench ran at
877 ps on the RTL and on the round's netlist (gatesim, all 12 runs from four
initial states) with latencies of 2,185, 2,697 and 3,209 cycles at P = 2, 3
and 4, spread 0, one sample per cycle. The RTL proof, coverage, mutants,
routing, DRC and LVS passed.

Own checks and views
--------------------

The ECO's own checks passed:

* held check: the 18 macros and all 288,114 supply grid shapes (143,719
  VDD, 144,395 VSS) as in the base; 140 instances touched of 145,853
  (0.10%, limit 4%): 0 added, 0 removed, 140 resized or swapped, 0 moved.
  On a copy with one macro moved by 54 database units and one M5 strap
  removed it failed, as it must (``check-held-fault``).
* Vt mix: 907 SLVT cells of 145,835 (0.6%, limit 32%).
* Clock-pin slew at 877 ps and in ``shift``: 25,377 pins, worst 52.8 ps
  slow, 45.1 ps typical, 44.9 ps fast, none over 60 ps.
* Scan shift through all 16 chains of the round's netlist (longest 1,352
  flip-flops).
* Utilization 57.6% routed, 58.0% with taps.

``make views`` wrote both revisions' views from runs 20 and 21 and
``check-views`` read them back: LEF 365.85 x 146.34 um with 183 pins,
Liberty with 506 arcs at each corner, every arc within 0.003 ps of flat
timing at the slow, typical and fast corners for both revisions (tolerance
2 ps). The check failed on each revision's copy with one setup arc moved by
20 ps. The views took 14 min 22 s at 3 jobs with a peak of 4.9 GB, beside
the two sign-off runs.

Excerpts are in ``21-excerpts.txt``.
