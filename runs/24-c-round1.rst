Run 24: revision C, round 1 at 833 ps
=====================================

Revision C's first round, on revision B's database as run 23 rebuilt it,
with ``eco/c_round1.tcl`` and ``eco/c_common.tcl`` of the commit that added
this record, apart from the count in the round's closing line (below).
The round was timed by its own report on the flow's extraction and by the
sign-off command's ``slack`` check alone. The full sign-off of ``fde-c``
was not run.

What was run
------------

* ``make c-rounds``: round 1 in 24 min 16 s at 4 threads with a peak of
  5.1 GB, then its extraction and report (``eco/c_report.tcl``) in
  3 min 21 s.
* ``make -k -j 3 c-gds c-checks``: the stream and revision C's own checks.
* ``signoff run signoff/fde_c.toml --only slack -j 7``, which extracts the
  round's layout afresh and times every mode and corner: 9 min 47 s, with
  its largest process at 4.3 GB. It ended ``SIGNOFF PARTIAL``, with
  ``slack`` passing all 42 items.

Round 1
-------

The round swaps LVT cells to SLVT and nothing else, so no net lost its
wires and no route pass ran. Its steps, against 27.3 ps of uncertainty
plus a 5 ps setup margin at the slow corner, with hold at the fast corner
kept at 6 ps for every swap:

.. list-table::
   :header-rows: 1

   * - Step
     - Swaps
     - Failing endpoints after it
     - WNS after it (ps, 5 ps margin)
   * - start
     -
     - 540
     - -44.0
   * - single swaps, passes 1 to 4
     - 1,128
     - 58
     - -22.7
   * - single swaps, passes 5 to 8
     - 77
     - 23
     - -15.1
   * - whole paths, pass 1 (17 paths)
     - 121
     - 3
     - -9.3
   * - whole paths, pass 2 (3 paths)
     - 20
     - 0
     - 0.0
   * - registers
     - 0
     - 0
     - 0.0
   * - back-out in ``shift``
     - 0 backed out
     - 0
     - 0.0

The single swaps stall at 23 endpoints, as in run 23's first try, and the
passes over whole paths clear them with 141 swaps on 20 paths. No register
needed a swap, and no change left a hold path in ``shift`` under 6 ps.

.. list-table::
   :header-rows: 1

   * - Figure (round's report, flow's extraction)
     - Slow
     - Fast
   * - Setup, ``func`` at 833 ps (ps)
     - +5.0
     - +239.2
   * - Setup, ``shift`` (ps)
     - +4,479.3
     - +4,585.3
   * - Hold, ``func`` (ps)
     - +14.4
     - +6.7
   * - Hold, ``shift`` (ps)
     - +14.5
     - +6.7

TNS is zero at both corners in both modes, and the report lists no slew,
capacitance or fanout violator. The sign-off command's ``slack`` check on
its own extraction agrees:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``slack``)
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

The worst setup endpoint is ``u_eq.u_sample.q[6]`` to
``u_eq.u_multiply.real_first_q[74]``, and the worst hold endpoint at the
fast corner ``u_ifft.u_twiddle6.sum_i[22]`` to
``u_ifft.u_twiddle6.high_sum_i[8]``, as in revision B. Paths through the
memories rest on their typical-only views and are estimates.

Own checks
----------

Revision C's own checks passed:

* held check against the frozen base: the 18 macros and all 288,114 supply
  grid shapes unchanged; 1,486 instances touched of 145,853 (1.02%, limit
  4%), B's 140 and C's 1,346 swaps, with none added, removed or moved. On a
  copy with one macro moved by 54 database units and one M5 strap removed
  it failed, as it must (``c-check-held-fault``).
* Vt mix: 2,253 SLVT cells of 145,835 (1.5%, limit 32%).
* Clock-pin slew in ``func`` at 833 ps and in ``shift``: 25,377 pins,
  worst 52.8 ps slow, 45.1 ps typical, 44.9 ps fast, none over 60 ps.
* Scan shift through all 16 chains of the round's netlist (longest 1,352
  flip-flops).
* Utilization 57.6% routed, 58.0% with taps.

The round's closing line counted 4,919 SLVT cells, fill cells among them;
the script now leaves fill, taps and decaps out of that count, which changes
no swap. The Vt mix above is the check's own count.

The stream (``make c-gds``) was written. The nets opened by the round are 0,
so the post-route route had no neighbour to move.

Not run
-------

The full sign-off of ``fde-c`` (and with it equivalence, the frozen
comparison, gate-level simulation at 833 ps, clocks, electrical, power and
drop, routing, DRC and LVS) was not run, so revision C is not signed off
and has no recorded figures. Its views were not written.

Excerpts are in ``24-excerpts.txt``.
