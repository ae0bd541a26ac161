Run 14: timing ECO on the routed database
=========================================

The routed database of run 13 (``build/flow/6_final.odb``, built by the flow
files of commit 1aedb6e) missed hold by a few ps, kept two clock pins over
60 ps and one data net over 320 ps. ``make eco`` (flow files of commit
29233d0) repaired them in two stages, at 8 threads.

Edit stage
----------

``flow/eco.tcl`` read the routed database, extracted it and read the result
for the slow and the fast corner. It reported the functional mode only,
since the SDC files add to what was read before and the repair must not see
the shift mode's constraints::

    func slow: setup wns 1.1 tns 0.0, hold wns -1.3 tns -1.3 ps
    func fast: setup wns 237.4 tns 0.0, hold wns -2.7 tns -5.3 ps

(Scan enable and scan mode are free in this report, as in every stage, so
the fast corner's setup includes the scan-in paths.) It then removed the
fillers, started an incremental global route, and made these edits:

* Clock pins. Every clock pin over 58 ps at the slow corner moves to a copy
  of its net's driver on the same input net, placed at the centre of those
  pins, if they are at most half of the net's loads. Only the two registers
  of run 13 qualified::

      eco: u_est.ref_word_q\[63\]$_DFF_P_/CLK reads 73.1 ps on clknet_leaf_304_clk_core_regs, moved to eco_clock_0
      eco: u_est.ref_word_q\[55\]$_DFF_P_/CLK reads 73.2 ps on clknet_leaf_304_clk_core_regs, moved to eco_clock_0

* Slew and capacitance repair with the 10% margin of the global-route
  stage, because sign-off read 331 ps on a net that this extraction read
  under 320 ps: 10 nets, 16 buffers.
* Setup and hold repair with 5 ps margins, against the change in parasitics
  that routing the design again brings: one endpoint repaired for setup (one
  cell swapped to a faster threshold flavour), 80 endpoints for hold with
  68 hold buffers.

The cells that kept their master were locked while the 85 new cells and the
one resized cell were legalized (largest move 19.3 um). 165 nets changed
their pins and lost their wires, and the incremental global route closed
without an overflow report. On the extracted parasitics, with the changed
nets read without wires, the edits gave::

    func slow: setup wns 5.3 tns 0.0, hold wns 13.1 tns 0.0 ps
    func fast: setup wns 318.5 tns 0.0, hold wns 5.0 tns 0.0 ps

The stage took 5.5 minutes and wrote ``7_1_eco.odb``. A first trial of the
stage was discarded before routing, for two reasons: its clock target of
55 ps also moved a leaf buffer and four gated registers that read 56 ps,
which changes more of the tree than the misses call for; and it repaired
after the report had read the shift mode's SDC, so that setup read
4,500 ps of slack and guarded nothing.

Route stage
-----------

Run 12 routed on top of the old wires and stopped with 3.8 million
violations and a crash. ``flow/eco_route.tcl`` therefore takes off the
wires of every signal and clock net (146,138 nets) and routes the design
again from its global routes, which the edit stage kept for every net that
it did not touch, then fills it as the fill stage does:

.. list-table::
   :header-rows: 1

   * - Step
     - Run time (min)
     - Result
   * - Detailed route
     - 61
     - 47,103 violations after the first pass, none after 27 iterations;
       45.9 GB peak; 681,204 um of wire, 1,435,911 vias
   * - Fill, extraction report, GDS
     - about 10
     -

The placement of every cell that was there before is unchanged (sign-off's
``frozen``: 0 cells moved, 0 removed). The wires are not: sign-off counts
59,686 nets whose route differs from run 13.

Timing on extracted parasitics
------------------------------

From the project's report on ``7_eco.odb`` (``flow/final_report.tcl``, ps)::

    func slow: setup wns 9.0 tns 0.0, hold wns 14.3 tns 0.0 ps
    func fast: setup wns 317.9 tns 0.0, hold wns 3.2 tns 0.0 ps
    shift slow: setup wns 4497.8 tns 0.0, hold wns 13.1 tns 0.0 ps
    shift fast: setup wns 4596.1 tns 0.0, hold wns 3.2 tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Clock figure (extracted)
     - Run 13 slow
     - Run 13 fast
     - Run 14 slow
     - Run 14 fast
   * - ``clk_core`` register insertion (ps)
     - 415.7 to 510.4
     - 263.9 to 332.9
     - 417.4 to 511.0
     - 265.5 to 323.9
   * - Port registers from their mean, ``clk_core`` (ps)
     - 17.1
     - 13.8
     - 16.8
     - 14.2
   * - Macro lead (ps)
     - 90.7 to 135.6
     - 64.8 to 88.1
     - 90.0 to 135.2
     - 64.1 to 87.7
   * - Worst clock-pin slew, own check (ps)
     - 73.2
     - 65.6
     - 58.2
     - 53.2
   * - Clock pins over 60 ps
     - 2
     - 2
     - 0
     - 0

Sign-off runs
-------------

``signoff run signoff/fde.toml -j 8 --record`` on ``7_eco.odb`` and its GDS
(55 minutes) passed every check that judges the design, and failed only
because three pending rows had nothing left under them::

    SIGNOFF FAIL fde (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  slack        fail pending/*: nothing fails under the pending row fde:slack: remove the row

Those rows (``fde:slack``, ``fde:clocks``, ``fde:electrical``) and the own
row ``clock_slew`` were removed from ``signoff/pending`` (commit c222215),
and the command was run again on the same database:

    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second run took 60 minutes. ``record`` now compares the main figures
with those written by the first run, and passes. ``runs/14-excerpts.txt``
holds the summary, the worst paths, the ECO's logs and the drop.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 13
     - Run 14
   * - Setup slack, slow / typical / fast, func (ps)
     - +1.1 / +260.1 / +318.2
     - +9.0 / +257.3 / +317.9
   * - Hold slack, slow / typical / fast (ps)
     - -1.3 / +1.4 / -2.7
     - +14.3 / +7.5 / +3.2
   * - Worst clock-pin slew at typical (ps)
     - 67.6
     - 50.0
   * - Worst data slew at the slow corner (ps)
     - 331.2
     - 291.9
   * - Port skew, ``clk_core`` at the slow corner (ps)
     - 23.8
     - 23.2
   * - Static drop, VDD / VSS (%)
     - 2.30 / 2.02
     - 2.30 / 2.02
   * - Power at the workload (mW)
     - 191.7
     - 191.7
   * - Cells placed (without taps and fill)
     - 145,282
     - 145,367

The worst setup path now runs from ``u_est.est_ai[22]`` to
``u_wt.rows[179]`` (+9.0 ps), and the worst hold path at the fast corner is a
scan link from ``u_est.ref_word_in[42]`` to the SI pin of
``u_est.ref_word_in[43]`` (+3.2 ps), which the edit stage read at +5.0 ps
before routing. ``frozen`` compares ``7_eco.odb`` with ``6_final.odb``: ports,
logic, pin shapes, pin order and outline are unchanged, with 85 cells added
and 1 resized.

Own checks
----------

``make -k own-checks`` on ``7_eco.odb``: the four-state reset simulation
(6,000 cycles), utilization (51.9% at the floorplan, 57.6% routed, 57.9%
with taps), Vt mix (SLVT 0.5%, 674 of 145,367 cells), clock-pin slew (0 pins
over 60 ps in both modes, 58.2 ps worst at the slow corner on the input of
``clkbuf_leaf_389_clk_core_regs``), the scan shift through all 16 chains on
the ECO netlist (longest 1,352 flops) and the early drop estimate all pass.

What this run leaves
--------------------

* Hold at the fast corner keeps 3.2 ps, less than the 5 ps margin of the
  repair, because routing the design again moved the parasitics of nets
  that the edits did not touch.
* The floorplan check still lists ``u_fft.u_dl1`` and ``u_ifft.u_dl0`` as
  misses (pending row ``floorplan_logic_side``); the ECO does not change
  placement.
* A detailed route on top of the kept wires, which would route only the
  165 changed nets, was not tried again after run 12.
