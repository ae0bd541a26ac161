Run 30: clock repeaters after routing, first try (stopped at the closing swaps)
===============================================================================

The first try of the post-route edits of commit 4daa418, which move every
clock-tree load that reads over 50 ps at the slow corner to a repeater on
its own net (``flow/eco.tcl``, clock tree). It started from run 28's routed
database (``6_final``), which the build folder still held, and ran the
post-route edits, the whole-block post-route route and the closing swaps.
The session ended during a second try of the closing swaps, and the machine
was then replaced, so the build folder and its logs are gone. The figures
below are those read off the stage logs and reports during the session.

What was run
------------

* The post-route edits (``make build/flow/7_1_eco.odb``). Four repeaters:

  - ``eco_clock_0`` on ``clknet_4_15__leaf_u_est.gclk``, one load at 68.0 ps,
    half way to it;
  - ``eco_clock_1`` on ``net4752``, two loads at 52.0 and 50.9 ps, at 65%
    of the way;
  - ``eco_clock_2`` on ``clknet_5_15_0_clk_core_regs``, four loads at 70.6 to
    81.6 ps, a ``BUFx24_ASAP7_75t_L`` at the loads' centre;
  - ``eco_clock_3`` on ``clknet_5_7_0_clk_core_regs``, two loads at 62.6 and
    58.2 ps, at 70% of the way.

  With the repair that follows them: 113 cells added, 34 resized, 221 nets
  changed and lost their wires.
* The post-route route of the whole block (``flow/eco_route.py``): 0
  violations, 0 unrouted nets, 0 antenna violations, 5,108 s, 46.1 GB.
* The closing swaps (``flow/vt_close.tcl`` of commit 4daa418), which
  failed: fast-corner hold read -4.0 ps at the start (run 28: +4.1 ps), and
  38 registers went to RVT, after which 4.0 ps was left, under the stage's
  5.0 ps floor, at ``u_est.acc_rdata_q[113]/SI``. Setup was +10.9 ps at the
  slow corner. That path starts at ``u_wt.u_ah_i.stage[16][4]``, clocked by
  ``clkbuf_leaf_180_u_wt.gclk``, and ends at a register clocked through
  ``eco_clock_1`` (25.7 ps at the fast corner) and
  ``clkbuf_leaf_72_u_est.gclk``. By hand, the capturing register as SLVT
  gave 2.5 ps and as RVT 1.9 ps; the launching register's swap had been
  refused.

Reading
-------

A repeater adds its own delay to every register below it (22.4 ps at the
fast corner for ``eco_clock_2``), so the capture clock of those registers
comes later and hold at their inputs falls. The repair in the post-route
edits timed the changed nets without wires, before the route, and did not
see all of that. The closing swaps could lift hold only by swapping the two
registers of a path, and both were refused or too weak on this path.

What followed
-------------

The closing swaps gained a third step (run 31): where neither register of
a path may go to RVT, the launching register's leaf clock buffer goes one
threshold flavour slower, kept only under the same hold and setup rules and
while every load of the leaf stays at or under 55 ps at the slow corner.
The clock-tree slew of this try was not measured: no final database was
written.
