Run 28: the mended RTL laid out to sign-off (revision A), with B's and C's rounds
===============================================================================

Run 27's databases up to the post-route edits (``7_1_eco``) stood in the
build folder. ``make`` from this session's checkout resynthesized the RTL of
commit 9a5188a (the corrected comments), which gave a netlist whose content
stamp let every later stage stand, and repeated the routed database's timing
report and the post-route edits, whose results equal run 27's (105 cells
added, 34 resized, 206 nets opened; +12.0 ps setup and +8.0 ps fast-corner
hold on the flow's extraction with the opened nets unrouted).

What was run
------------

* The post-route route of commit 08d531f (``flow/eco_route.py``): every
  signal and clock wire destroyed, 146,794 nets routed again from their
  guides in one detailed route at 8 threads, 4,947 s, 46.2 GB, nothing else
  running beside it but a short probe that the kernel stopped for memory.
  The route ended with 0 violations and 0 antenna violations. That script
  wrote its database as ``7_eco``; commit f90ff01 renames its output to
  ``7_2_route`` and changes nothing else in it, so the database, its SPEF and
  report were renamed by hand and the stage's content stamp written for the
  renamed script.
* Timing of that database on its extraction: setup -1.4 ps at the slow
  corner (one endpoint, ``u_est.position_d[8][0]`` to ``u_est.acc_word[20]``)
  and hold +4.1 ps at the fast corner in ``func`` and ``shift``, under the
  specification's 5 ps. Of the 146,689 nets of the routed database before
  the edits (``6_final``), 59,728 have other wires after the route.
* The closing swaps (``flow/vt_close.tcl``, commit f90ff01), 5 min: one
  logic cell to SLVT, ten registers to RVT (nine launching, one capturing,
  where the launching one's setup refused); setup +10.5 ps, hold +6.0 ps
  (``func``) and +7.2 ps (``shift``). The stage's two earlier tries in this
  run stopped in the script (a stale path end, and a stop at 5.0 ps of hold
  with the refused register left), which the commit mends.
* ``make gds picture``; then ``signoff run signoff/fde.toml --record -j 7``
  (45 min), with B's round (``make eco-rounds eco-gds``, 9 min round) and
  C's round (``make c-rounds c-gds``, 31 min round) beside it.

Result
------

Revision A: SIGNOFF PASS fde, 29 checks passed (antenna, rebuilt, levels,
faults and record not applicable; the run wrote 17 figures to
``runs/signoff.csv``). Setup +10.48 ps (slow), +256.97 (typical), +325.72
(fast); hold +8.9 / +8.4 / +6.0 ps in ``func`` and ``shift``; 191.99 mW on
the workload; drop 1.92% (VDD) and 1.85% (VSS) at ``u_ifft.u_dl1.u_mem``;
clock-pin slew 32.5 ps (typical); port skew 17.7 ps (slow); lines 99.8%,
branches 99.4%, mutants 28 of 30 and 14 of 20; 127,980 cells without
buffers and ties; cell area 20,854 um2; wire 670,260 um; latency at most
3,209 cycles, spread 0.

Macro clock lead (``build/flow/7_eco_clock.rpt``): 65.2 to 79.4 ps at the
fast corner, 90.9 to 120.5 ps at the slow one.

Revision B's round 1 at 877 ps: 115 LVT-to-SLVT swaps in five passes,
setup +5.0 ps, fast hold +6.0 ps (``func``) and +7.2 ps (``shift``) on the
round's report. Revision C's round 1 at 833 ps: 1,187 logic swaps, no
register swap, none backed out in ``shift``; setup +5.0 ps, hold +6.0 /
+7.2 ps on the round's report.

Not run in this session: B's and C's sign-off runs (B's was started at the
end of the session, see the README), the own checks of B and C, the views of
the three revisions, latency at 877 and 833 ps, the integration notes'
figures and CI.

Excerpts are in ``28-excerpts.txt``.
