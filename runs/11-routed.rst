Run 11: routed design and first full sign-off run
=================================================

The floorplan of run 09 (macros on their pin tracks, row-free pin fronts) was
taken through placement, scan, the clock tree with the repeater trunk and
fanout limit of run 10 (without its last change), global route, detailed
route and fill to GDS, with ``make`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (min)
     - Result
   * - Floorplan and power grid
     - 2
     - 52.0% utilization, 18 macros on their tracks
   * - Global placement
     - 2
     - floorplan check passes
   * - Placement with repair
     - 8.5
     - setup +20 ps with the repair margin of 20 ps, placement parasitics
   * - Scan stitching
     - 2.5
     - 16 chains, 15 of 1,335 or 1,336 flops and one of 348
   * - Clock tree with repair
     - 11
     - setup +19.6 ps, hold -2.3 ps (fast), placement parasitics
   * - Global route with repair
     - 13.5
     - no overflow, setup +8.5 ps, hold +9.2 ps (slow) and +2.1 ps (fast)
   * - Detailed route
     - 77
     - no violation after 27 iterations, 45 GB peak, 668,761 um of wire,
       1,446,822 vias
   * - Fill, net names, extraction report, GDS
     - 6
     - 146,475 cells without taps and fill

Synthesis was not rerun (about 5 minutes, run 03).

Detailed routing went from 30,763 violations after the first pass to 6,260,
4,669 and none at iteration 27::

    [INFO DRT-0195] Start 27th stubborn tiles iteration.
        Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 08:34:49, elapsed time = 01:09:46, memory = 39458.29 (MB), peak = 44966.80 (MB)

The fill stage first stopped on DPL-0050 because only LVT fillers were named.
It now names the fillers of every flavour. Eleven clock trunk nets carried
the names of their buffers, so the timer read nodes such as
``clock_trunk_7:36`` in the SPEF as instance pins and dropped those nets'
parasitics. The fill stage renames every net that shares a name with an
instance.

Timing on extracted parasitics
------------------------------

From the project's report on the routed database (``flow/final_report.tcl``,
one extraction, slow and fast corners, ps):

.. code-block:: text

    func slow: setup wns 0.1 tns 0.0, hold wns -3.1 tns -10.4 ps
    func fast: setup wns 307.7 tns 0.0, hold wns -19.0 tns -232.4 ps
    shift slow: setup wns 4505.8 tns 0.0, hold wns 6.3 tns 0.0 ps
    shift fast: setup wns 4603.5 tns 0.0, hold wns -10.1 tns -10.2 ps

Setup holds with 0.1 ps to spare. Hold repair at global route left 2.1 ps at
the fast corner, and extraction took another 21 ps from it. The timing ECO
stage repairs hold on these parasitics and has not run yet.

.. list-table::
   :header-rows: 1

   * - Clock figure (extracted)
     - Slow
     - Fast
   * - ``clk_core`` register insertion (ps)
     - 471.7 to 559.3
     - 298.3 to 368.0
   * - Port registers from their mean, ``clk_core`` / ``clk_reg`` (ps)
     - 9.4 / 1.2
     - 7.7 / 1.1
   * - Macro lead (ps)
     - 86.9 to 151.6
     - 56.4 to 89.9

One macro leads its registers by less than the 60 ps the specification asks
for at the fast corner.

Sign-off run
------------

``signoff run signoff/fde.toml -j 8 --record`` on the routed database and
its GDS took 40 minutes::

    SIGNOFF FAIL fde (not signed off): 23 passed; failed: rtl, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC, LVS, routing, grid, macros, placement, gate-level simulation of all 11
bench runs, netlist equivalence, crossings, power, SDC, constraints,
exceptions, coverage, mutants and the goals pass. The failing and open items:

.. code-block:: text

    FAIL  rtl   3599 of 18857 registers' next states differ from the RTL: u_fft.u_delay3.mem_re, u_fft.u_delay3.mem_we, ...
                36 of 2052 macro inputs differ from the RTL: u_ifft.u_dl0.u_mem/raddr_in[0], ...
    FAIL  ir    drop/VDD: 3.3207 % (at most 3), 23.2 mV at u_fft.u_dl1.u_mem (26.914, 16.416)
                drop/VSS: 3.0901 % (at most 3), 21.6 mV at u_ifft.u_dl1.u_mem (239.944, 129.84)
    OPEN  slack hold/func/FF: -0.018966 ns, u_est.ref_word_in[6]$_DFF_P_/QN to u_est.ref_held[27]$_DFFE_PP_/SI; 74 of 41907 endpoints miss, by 0.233 ns in all
                hold/func/SS: -0.003116 ns, u_regs.u_slave.command[1]$_DFFE_PP_/QN to u_regs.u_core.cfg_n0[1]$_DFF_P_/D; 9 of 41907 endpoints miss
    OPEN  clocks slew/func/TT: 64.872 ps (at most 60), u_est.position_d[1][55]$_DFF_P_/CLK; 4 of 20386 pins over
    OPEN  electrical slew/func/SS: 1 pins over; worst _197338_/A 0.3855 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - Setup slack, ``func`` (ps)
     - +0.12
     - +253.3
     - +307.1
   * - Hold slack, ``func`` and ``shift`` (ps)
     - -3.1
     - -13.0
     - -19.0

Port skew 13.5 ps, clock skew 82 ps, clock latency 465 ps, power 190.8 mW
(149.5 mW of it in the macros), utilization 58.0% with taps.

The ``rtl`` and ``ir`` failures were not on the pending list when the run
started and are listed now. The register match of ``rtl`` fails mostly on the
address and enable registers of the FFT and IFFT delay lines, while the
gate-level simulation of every bench run passes on the same netlist. Its cause
has not been analysed. The drop peaks at the delay-line macros, which carry
most of the power and are fed by M5 straps of the memory grid only.

The project's own checks on the same database: the four-state reset
simulation, utilization (52.0% and 57.6%), the Vt mix (SLVT 0.4%) and the scan
shift simulation (16 chains, longest 1,336 flops) pass. The clock-pin slew
script fails on extracted parasitics, with 34 pins over 60 ps at the slow
corner and 110.1 ps worst at the leaf buffers of the ``u_est`` gated tree, the
class that the last change of run 10 removes. The early drop estimate of run
08 fails as before.

Not run: the timing ECO stage, and the clock tree of run 10 on this floorplan
beyond global route. There, the macro clock pins read up to 127 ps at the
slow corner, because their branch end buffers cannot sit in front of the pins
in a row-free channel.
