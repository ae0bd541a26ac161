Run 09: pin access at the north macros
======================================

Run 07 stopped on DRT-0255 at pins of ``u_est/u_acc0``, and the first fix
did not help. Rows were taken out of the 4.5 um in front of every pin edge
(commit 69828ff), so that no followpins and no M2 to M5 supply stacks remain
there, and tie cells on macro pins were moved in front of the pins. Placement,
the unchanged clock tree and global route were rerun, and detailed routing
stopped again after 14 minutes, in the same column of route boxes::

    Failed to find a path between pin u_est.u_acc0.u_mem/rdata_out[63] and source aps:
    ( 615 368 3 ) (Idx) / ( 139650 119724 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_est.acc_rdata\[255\] in worker of routeBox ( 135660 119700 ) ( 139650 123690 ).

The same log warned DRT-0419 (no routing track through the centre of a pin)
for every signal pin of the five north macros of 33.6 um height, up to the
warning limit of 1,000. Those macros were placed with their top edge on the
core's top edge at y = 144.18 um, which put their origin at 110.58 um. The
pins lie on a 0.144 um pitch from 0.06 um above the origin, while the M4
tracks run at 0.012 um plus multiples of 0.048 um, so every pin centre was
36 nm off its track. The south macros sit on the core's bottom edge, whose
height happens to bring their pins onto the tracks.

The floorplan now places each macro with ``place_macro``, which moves it to
the nearest place where its pins lie on the tracks of their layer. Every
macro keeps within 0.5 um of its core edge (0.276 um for the north row and
0.336 um for the south row), and the floorplan check accepts that distance.
The check also fails any row inside a pin front, which it reported on the
floorplan of run 07.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - This run
   * - North macro origin (um)
     - 110.58
     - 110.304
   * - DRT-0419 warnings at pin access
     - 1,000 or more
     - 0
   * - Rows in front of pin edges
     - yes
     - none within 4.5 um
