Run 19: the 1.14 GHz ECO's first round, on run 18's database
=============================================================

The timing ECO for the raised clock is built as rounds in ``eco/``, each on
the routed database before it, with a sign-off configuration of its own
(``signoff/fde_eco.toml``). Its start is the frozen base, which does not
exist yet, so this run develops round 1 on the database of run 18's by-hand
completion, whose flow files differ from those of the coming freeze only in
the post-route route. Its figures show what the round does and are not those
of a revision.

Round 1
-------

Round 1 (``eco/round1.tcl``) changes only the threshold voltage of cells,
LVT to SLVT. A swap keeps the cell's layout and pins, so no net loses its
wires and the fill stays in place. The round times ``func`` at 877 ps on
the base's own extraction, with setup repaired to 5 ps beyond the
specification's 27.3 ps of uncertainty and hold at the fast corner kept at
6 ps.

Each pass takes the worst path of every failing endpoint and tries, one at a
time, a swap of every cell on those paths other than registers, macros and
the clock tree. Its gain is the setup slack won at the cell's output at the
slow corner, and a swap counts only if hold at that pin stays at 6 ps at the
fast corner and the pins driving its inputs lose no slack. The swaps are
then taken in the order of the failing endpoints each one repairs (its gain
closes their remaining deficit), ties going to the larger deficit recovered.
Each swap touches one instance, so this ranks by endpoints repaired per
instance touched. The pass ends when every endpoint is repaired by estimate,
and the next one starts from the timer's paths. A register's flavour also
changes its scan path, which this session does not time, so registers are
left out.

The round's own report, on the flow's extraction of run 18's database::

    start   slow setup WNS -36.5 ps, TNS -1390.5 ps, 125 failing endpoints (against the 5 ps margin)
    pass 1  125 failing at its start, 78 swaps; 57 still failing after it
    pass 2  57 failing, 36 swaps; 23 after it
    pass 3  23 failing, 16 swaps; 12 after it
    pass 4  12 failing, 8 swaps; 2 after it
    pass 5  2 failing, 2 swaps; none after it
    end     140 swaps: slow setup WNS +5.0 ps, TNS 0 at 27.3 ps of uncertainty; fast hold WNS +6.7 ps

Each pass's estimate repaired every endpoint failing at its start, and about
half of them were. The estimate adds each swap's gain at its own output to
every path through it, while a swap also changes its input slew and the next
stage's delay, which the timer sees after the pass.

Of the 140 swaps, 46 are buffers (mostly the fanout buffers between
``u_est`` and ``u_wt``), 42 XOR and XNOR gates, and the rest other
combinational gates. The round took 10 min 02 s at 4 threads with a peak of
4.8 GB, its extraction and report 4 min, and the stream 22 s. On run 17's
database the same round took 152 swaps for the same result.

The first stream of the round's database used the base's KLayout technology
file, which gives the LEFs relative to the base's folder. From the round's
folder it found none, and the GDS lost every via and every cell's layout
with warnings only (172.7 MB against 221.9 MB). Each round now gets a
technology file of its own, and the stream fails on those warnings. The
sign-off run on the broken stream was stopped and started again on the new
one.

Sign-off
--------

``signoff run signoff/fde_eco.toml -j 8`` on the round's database, in the
clone of run 18's completion, took 43 min 16 s with its largest process at
22.2 GB, beside run 18's own sign-off for its first 25 minutes. It ended::

    SIGNOFF FAIL fde-eco (not signed off): 28 passed; failed: record;
    not applicable: lock, antenna, rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` has no figures of this
configuration yet. They are to be recorded from the round on the frozen
base, not from this development database. ``lock`` was not applicable in
the clone, as in run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, ``func`` at 877 ps (ps)
     - +5.0
     - +229.0
     - +277.5
   * - Setup, ``shift`` (ps)
     - +4,479.4
     - +4,547.8
     - +4,585.3
   * - Hold, ``func`` and ``shift`` (ps)
     - +14.7
     - +9.1
     - +6.7

TNS is zero at every corner and mode, and the period figure is 0.877 ns,
within the goal. The frozen comparison with run 18's database counted
140 cells resized (the swaps), none added, removed or moved, and no net
rerouted. The project's own held check counted the same 140 instances,
0.10% of 145,853, with the 18 macros and all 288,114 supply grid shapes as
they were, and the Vt mix check read 907 SLVT cells (0.6%). Clocks were
unchanged (latency 412.1 ps, skew 103.6 ps, port skew 17.8 ps). Drop rose
from 1.92% to 1.97% (13.8 mV), with the leakage of the SLVT cells. The
bench ran at 877 ps on the RTL and on the round's netlist (gatesim) with
latencies of 2,185, 2,697 and 3,209 cycles at P = 2, 3 and 4, spread 0, and
equivalence with run 18's netlist, the RTL proof, mutants, routing, DRC and
LVS passed.

Own checks and views
--------------------

The ECO's own checks (``make -k eco-checks``, by hand with the stages' files
held) passed: the held check (above), the Vt mix, clock-pin slew in
``func`` at 877 ps and in ``shift`` (0 pins over 60 ps), scan shift through
all 16 chains of the round's netlist, and utilization (57.6% routed).

``make -j 3 views check-views check-views-shifted-eco`` wrote both
revisions' views from run 18's and run 19's databases in 8 min 20 s (each
Liberty corner about 50 s at 2.1 GB in a session of its own, each flat SDC
about 2 min 20 s at 4.9 GB). The check read every view back, found the 181
signal pins and both supplies alike in the LEF, the three Liberty files and
both netlists, and matched all 506 Liberty arcs with flat timing within
0.003 ps at each corner, for both revisions. The LEF obstructs M1 to M7 and
the threshold-voltage layers over the whole outline and leaves M8 and M9 to
the supply pins. On a copy of the ECO's slow view with one setup arc moved
by 20 ps the check failed as it should::

    check_views: FAIL: slow: setup in_block_start clk_core rise is -194.05 ps in Liberty and -214.05 ps flat

Not run
-------

* The round on the frozen base, its recorded figures, and both revisions in
  one clean ``make signoff``.
* A read of the views by another tool than OpenROAD, and flat timing of a
  top level with four instances.
