Run 10: clock-pin slew
======================

The tree of run 05 missed the 60 ps clock-pin slew limit at 225 pins (105.5 ps
worst at the slow corner on global-route parasitics). Its trials were repeated
on the scanned placement of run 06, one change at a time, each judged by a
global route without repair and the slew at every tree pin at the ss, tt and
ff corners.

Three classes of slow pin were found:

- The root buffers were reached from the port over 70 to 100 um of unbuffered
  wire, since the tree builder leaves the net from the port to its roots
  alone. A trunk of BUFx16f repeaters every 30 um now runs from the port to the
  centre of the two roots (register tree and clock-gate tree), with branches
  of equal stage count to each.
- One tree buffer drove 12 to 19 leaf buffers over 40 to 65 um at the lowest
  level. The design's fanout limit, which the tree builder takes as its bound
  on leaf buffers per net, is set to 12 while the tree is built, the leaf
  buffers are BUFx12, and tree wires over 60 um are repeated.
- The upper levels of the ``u_est`` gated tree got no buffer, so its root
  beside the clock gate drove all eight third-level buffers over 145 um of
  wire, and a few H-tree end buffers stayed on their grid point up to 39 um
  from the cluster they drive. Root nets of a gated tree with four or more
  loads over more than 80 um are now split between two new buffers, which adds
  one stage to every branch below that gate, and each end buffer is moved
  toward its cluster as far as its input wire stays within 60 um.

The clock gates are also swapped to the LVT ICGx4. On its own that changed the
worst slew by 0.1 ps, since no gate output was among the slow pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 tree
     - Trunk, fanout 12
     - All changes
   * - Worst slew, ss / tt / ff (ps)
     - 105.5 / not read / 103.6
     - 81.9 / 79.9 / 82.2
     - 53.2 / 48.5 / 48.4
   * - Pins over 60 ps, ss / tt / ff
     - 225 / not read / 77
     - 19 / 15 / 15
     - 0 / 0 / 0
   * - Register insertion, slow (ps)
     - 483.7 to 548.4
     - 447.9 to 521.9
     - 448.4 to 505.5
   * - Port registers from their mean, slow / fast (ps)
     - 28.4 / 23.2
     - 30.0 / 23.1
     - 21.4 / 14.3
   * - Macro lead, fast (ps)
     - 63.9 to 81.2
     - 65.7 to 76.1
     - 66.0 to 77.9

With repair after the tree, the last tree gave setup +18.1 ps and hold
+8.8 ps (slow) and +9.6 ps (fast) in ``func`` on placement parasitics, with no
slew, capacitance or fanout violator. A blanket repeat of every tree wire over
40 um, with leaf clusters of 30 um, met more pins but spread the insertion
over 219 ps and moved the port registers 47.5 ps from their mean, so it was
dropped.

These figures come from the placement of run 06, before the floorplan change
of run 09. The routed design of run 11 was built with the trunk and fanout
change only, because its routing had started before the last change was ready.
