Run 29: revisions B and C of the mended RTL signed off, own checks and views
============================================================================

Run 28 had built B's and C's round 1 on the new base and signed off
revision A. This run signed off both rounds as they stood in the build
folder, then ran the three revisions' own checks and views in this
session's fresh checkout, with the scripts of commit 137af50.

What was run
------------

* ``signoff run signoff/fde_eco.toml --record -j 7`` (38 min), started as
  run 28 ended, and ``signoff run signoff/fde_c.toml --record -j 7``
  (50 min) alone on the machine.
* ``make gds eco-rounds eco-gds c-rounds c-gds``. The fresh checkout dates
  every script after the build folder, so the date-based report rules wrote
  the routed database's report and SPEF again, with a new ``*DATE`` line,
  and the content stamps then redid the post-route edits (428 s), the
  closing swaps (338 s), B's round (528 s) and C's round (1,565 s). The
  post-route route was not redone, since the edits' database came out the
  same. Commit 137af50 leaves the SPEF date line out of the rounds' stamps.
* ``make -k -j 3 own-checks eco-checks c-checks``, then ``make -k -j 3
  views check-views`` and the three ``check-views-shifted-*`` targets, then
  ``check-held-fault``, ``c-check-held-fault`` and ``check-freeze-fault``.
* A probe of the clock pins over 60 ps (all tree pins of the base at the
  slow corner, ``func``, on the check's extraction).

Result
------

Both sign-off runs gave SIGNOFF PASS with 29 checks passed (antenna,
rebuilt, levels, faults and record not applicable) and wrote 17 figures
each to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 28)
     - Revision B
     - Revision C
   * - Period
     - 909 ps
     - 877 ps
     - 833 ps
   * - Setup, slow / typical / fast (ps)
     - +10.5 / +257.0 / +325.7
     - +5.0 / +234.6 / +306.5
     - +5.0 / +199.7 / +280.1
   * - Hold, slow / typical / fast (ps)
     - +8.9 / +8.4 / +6.0
     - +8.9 / +8.4 / +6.0
     - +8.9 / +8.4 / +6.0
   * - Power (mW)
     - 192.0
     - 196.4
     - 203.0
   * - Drop VDD / VSS
     - 1.92% / 1.85%
     - 1.96% / 1.89%
     - 2.03% / 1.95%
   * - Cells resized (``frozen``)
     - 45 (post-route edits and closing swaps)
     - 115
     - 1,187
   * - SLVT cells
     - 748
     - 863
     - 2,050

Equivalence proved 70 outputs, 20,626 registers and 2,052 macro inputs
equal to the synthesized netlist for B and C, and ``frozen`` found no
change in ports, logic, pins, pin order, outline, clock tree, M8, V8 or M9.
Latency at both clocks was 2,185, 2,697 and 3,209 cycles at P = 2, 3 and 4,
spread 0, in the bench runs on the RTL and in all 48 gate-level runs of the
final netlist (12 runs from three random starts and from all ones).

The rebuild gave the same ``7_1_eco``, ``7_2_route`` and ``7_eco``
databases and netlists as run 28, and the same databases and netlists of
both rounds, by SHA-256. The streams were written again and their bytes
differ; they were not compared record by record.

Own checks pass except the clock-tree slew check, which fails in all three
revisions with 16 pin-corners over 60 ps in each mode (82.2 ps slow, 82.5 ps
fast at ``clock_split_48/A``). The probe names six pins at the slow corner:
four loads of ``clknet_5_15_0_clk_core_regs``, whose ``BUFx24_ASAP7_75t_L``
driver has 26 ps at its output and drives 119 um of wire (100 um on M4),
one load of
``clknet_5_7_0_clk_core_regs`` at 61.8 ps, and the input of ``eco_clock_0``
at 63.3 ps, the driver copy that the post-route edits add for a leaf net,
on a 151 um input net.
The edits leave the two upper nets alone because more than half of their
loads are slow. The fix belongs in those edits, which are under the freeze,
so it was not made in this run. The views of the three revisions passed
their read-back (506 arcs within 0.002 ps at each corner) and the shifted
copies failed as they must; the held-check fault targets failed on the
damaged copies as they must.

The new own check ``check-route-guard-fault`` removed the 7 route guides
of one net from a copy of the edits' database, and the post-route route
stopped on it before destroying a wire::

    damage_guides: 7 route guides of _000000_ removed
    eco_route: 1 nets have no route guides, first ['_000000_']

A probe on a copy of revision A's database tried the cheapest mend, which
moves no cell: the wires of the three nets destroyed, an incremental global
route with clock nets on M6 and M7, and a detailed route. The router worked
over the whole block as in a full route (0th iteration 15 min 53 s, 94
violations, peak 46.0 GB) and was stopped in its 1st iteration, so no slew
was measured. A mend therefore costs the whole-block post-route route
whichever way the nets are changed.

Not run: the release from a clean checkout.

Excerpts are in ``29-excerpts.txt``.
