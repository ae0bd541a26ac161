Integration notes
=================

Luderick-FDE is delivered as one hard block, ``fde``, closed flat in ASAP7
with its 18 memories inside. The demodulator places four instances, one per
wideband carrier, and each works alone with its own sample streams, register
port and resets. Three revisions share one outline, pin placement, macro
placement and power grid: revision A, the base at 1.10 GHz, revision B,
which reaches 1.14 GHz by a timing ECO on revision A's routed database, and
revision C, a 1.20 GHz speed grade by timing ECO on revision B's. All three
are laid out from the RTL with the mended reference port, whose REF access
waits for at most one pilot block (interface specification, section Where
requests meet). The layout of the current flow, which adds clock
repeaters after routing and closes hold at both corners, gives SIGNOFF
PASS for all three revisions, and every clock-tree pin meets the 60 ps
slew limit (run 32). Release 1.0 (revisions A and B, commit 4994ce8)
predates the mend.

Positions below are in um from the block's lower left corner, in orientation
R0, and are taken from revision A's routed database (run 28).

Outline and pins
----------------

The block is a rectangle 2.5 times as wide as it is tall, with the data
flowing from west to east.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 365.85 x 146.34 um (53,538 um2)
   * - Core
     - 355.05 x 142.02 um, 526 rows of 0.27 um
   * - Margin between die and core
     - 5.4 um on the west and east edges, 2.16 um on the north and south
       edges

Signal pins lie on the die edge, on M4 along the west and east edges and on
M5 along the north and south edges. Each is 0.024 um wide and 0.084 um deep,
except ``clk_core``, which is 0.5 um deep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``in_valid``, ``in_i``, ``in_q``, ``in_block_start``, ``in_pilot``
     - 27
     - M4
     - y = 70.09 to 76.33
   * - East
     - ``out_valid``, ``out_i``, ``out_q``, ``out_block_start``,
       ``out_pilot``, ``out_frame_start``, ``out_slip``
     - 37
     - M4
     - y = 68.89 to 77.53
   * - North
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 81
     - M5
     - x = 110.41 to 129.61, ``clk_reg`` at 110.41
   * - South
     - ``scan_in``, ``scan_out``
     - 32
     - M5
     - x = 5.05 to 17.53
   * - South
     - ``rst_core_n``, ``scan_mode``, ``clk_core``, ``scan_en``
     - 4
     - M5
     - x = 182.65 to 183.13, ``clk_core`` at 182.94

Every input is captured by a register at the port, and every output comes
straight from a register. The ports and their functions are listed in the
interface specification, section Ports.

Power
-----

The block has one supply pair, VDD and VSS. Its grid is built from these
layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - Row rails
   * - M5
     - vertical
     - 0.12
     - 2.16
     - Core straps, and straps across the memories' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - Core straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Core straps
   * - M8
     - horizontal
     - 1.6
     - 7.2
     - Supply pins
   * - M9
     - vertical
     - 1.6
     - 21.6
     - Supply pins

The M8 and M9 straps are the VDD and VSS pins of the LEF abstract. The M8
straps run from x = 5.4 to 360.45 and the M9 straps from y = 2.15 to 144.19,
so both stop at the core edge.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 strap centres (x)
     - M8 strap centres (y)
   * - VSS
     - 9.4 + 21.6 n, n = 0 to 16
     - 6.16 + 7.2 n, n = 0 to 19
   * - VDD
     - 13.0 + 21.6 n, n = 0 to 16
     - 9.76 + 7.2 n, n = 0 to 18

The top level feeds the block from above its M9 straps, either through V9
from bumps on the pad layer or with its own M9 straps laid exactly over the
block's, so that the two merge. The second way needs each instance placed so
that the top's M9 straps fall on the block's positions. The block's M8 straps
can't be reached from the side, because they end 5.4 um inside the die edge.

The static drop limit of 3% per rail is shared between the block and the top
level, since their drops add. The block's figure is taken with every M9
strap held at the supply, so the top level must feed every strap, and its
own drop up to the straps must stay within what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Revision A (run 32)
     - Left to the top level
     - Revision B (run 32)
     - Left to the top level
     - Revision C (run 32)
     - Left to the top level
   * - VDD
     - 1.92% (13.5 mV)
     - 1.08%
     - 1.96% (13.7 mV)
     - 1.04%
     - 2.03% (14.2 mV)
     - 0.97%
   * - VSS
     - 1.85% (12.9 mV)
     - 1.15%
     - 1.89% (13.2 mV)
     - 1.11%
     - 1.95% (13.6 mV)
     - 1.05%

Each revision's sign-off took these figures at its workload power: 192.0 mW
for revision A, 196.4 mW for revision B and 203.0 mW for revision C, with
the worst point at ``u_ifft.u_dl1`` in all three. The drop grows with the
clock and with the SLVT cells' leakage, so a top level must budget for the
revision it takes: one built to revision B's allowance exceeds 3% with
revision C by 0.06 points on each rail. The project's early estimate at
global route, which uses the specification's memory power and a default
activity, reads 2.58% (VDD) and 2.90% (VSS) on the same grid (run 32). The
block contains no decap cells, and dynamic drop has not been analysed.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function mode
     - Shift mode
     - Uncertainty (hold, setup)
   * - ``clk_core``
     - south, middle
     - 909 ps (revision A), 877 ps (revision B), 833 ps (revision C)
     - 10 ns
     - 8 ps, 27.3 ps in ``func`` and 300 ps in ``shift``
   * - ``clk_reg``
     - north
     - 10 ns
     - 10 ns
     - 8 ps, 300 ps

The two clocks are asynchronous. They meet only inside the block, at the
register port's handshake and at the core reset's synchronizer, and every
path between them is bounded there by one ``clk_core`` period with no hold
check. Timing assumes 5% on-chip variation on cells and nets, and 10% on the
memories, which have a typical view only.

The flow's clock report on revision A's final routed database
(``build/flow/7_eco_clock.rpt``, run 33) gives the insertion delay below, as
late arrival with its 5% derate. The port
registers are those on paths with a port budget. Revisions B and C change
no clock cell or clock net, so their tree is the same.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Port registers
     - Their mean (ps)
     - Furthest from it (ps)
   * - ``clk_core``
     - slow
     - 20,276
     - 393.1 to 533.8
     - 423.6
     - 91
     - 415.7
     - 14.0
   * - ``clk_core``
     - fast
     - 20,276
     - 250.9 to 348.9
     - 271.9
     - 91
     - 267.7
     - 12.0
   * - ``clk_reg``
     - slow
     - 350
     - 109.4 to 113.8
     - 111.3
     - 80
     - 111.4
     - 1.3
   * - ``clk_reg``
     - fast
     - 350
     - 63.2 to 67.0
     - 65.0
     - 80
     - 65.2
     - 1.2

Sign-off of run 32 reads a ``clk_core`` latency of 390.9 ps at the slow
corner and a skew of 131.9 ps in all three revisions, and finds the port
registers within 18.7 ps of their mean arrival, against a limit of 30 ps.
The worst slew at a register's clock pin is 36.1 ps at the typical corner
in sign-off, against a limit of 60 ps. The project's own check of every
tree pin (25,394 pins) finds none over that limit at any corner, worst
48.8 ps at ``clock_split_30/A`` at the slow corner (run 32). In the
top level's tree, each instance's ``clk_core`` pin is a sink whose port
registers follow it by their mean arrival above, and the Liberty view of each
corner carries the block's clock tree path for it.

Port budgets count from the clock arrival at the register nearest the mean
arrival of all the clock's registers (the SDC's reference pin, chosen at
every corner), not from the clock pin. The budget is the part of the period
left to the top level. Every minimum delay is zero, so the hold checks at the
ports assume that data changes no earlier than the reference edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
     - Revision A
     - Revision B
     - Revision C
     - Shift mode
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_block_start``, ``in_pilot``
     - ``clk_core``
     - input, 40% of the period
     - 364 ps
     - 351 ps
     - 333 ps
     - 4.0 ns
   * - ``out_*``
     - ``clk_core``
     - output, 45% of the period
     - 409 ps
     - 395 ps
     - 375 ps
     - 4.5 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - input
     - 5 ns
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - output
     - 5 ns
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``
     - ``clk_core``
     - input, 40% of the period
     - 364 ps
     - 351 ps
     - 333 ps
     - 4.0 ns
   * - ``scan_out[14:0]``
     - ``clk_core``
     - output, 45% of the period
     - 409 ps
     - 395 ps
     - 375 ps
     - 4.5 ns
   * - ``scan_in[15]``
     - ``clk_reg``
     - input
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
   * - ``scan_out[15]``
     - ``clk_reg``
     - output
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on
every output. The hand-off Liberty views are written from the same
constraints without ``set_driving_cell``, because the timing model would
otherwise count the clock port's driver into every arc. Each corner (slow,
typical, fast) is written in a session of its own, since with several corners
loaded every view takes the slow corner's clock-to-output.

The Liberty views hold no path inside the block, so flat timing of the top
level with each instance's netlist and SPEF is needed across the boundary.
For it, the block's own exceptions in the SDC views (the bounds on the
register port's crossings and on the reset ports) must be read with each
instance's path in front of their cell names. The block keeps at least 5 ps
of hold beyond its 8 ps uncertainty at the fast corner, because the top
level's clock variation reaches its internal paths too.

Reset and start-up
------------------

Each clock domain has its own active-low reset, ``rst_core_n`` and
``rst_reg_n``, asserted asynchronously and released inside the block through
a two-stage synchronizer. Every other flip-flop resets synchronously from the
synchronizer's output, so both clocks must run while a reset is held. Each
reset must be held low for at least 100 ns.

After power-up the top level brings the block up in this order:

1. Hold ``scan_en`` and ``scan_mode`` low, start both clocks and hold both
   resets low for at least 100 ns.
2. Release the resets. The register port then sends every configuration
   word to the core, followed by a load-complete mark. A register access to
   a core-side target is not acknowledged until the mark has arrived, and
   then completes normally.
3. Program the configuration registers (0x001 to 0x008) and write all 512
   reference words (REF, 0x800 to 0x9FF), as the interface specification,
   section Registers, lists them. Neither reset clears the reference memory,
   so it holds no valid data after power-up. The reference words follow from
   the pilot block as the specification, section Reference spectrum, gives.
4. Start the sample stream. The first block accepted is the next pilot
   block, which starts a frame.

A core reset alone clears the core's control state and leaves the register
file intact. The register port sends the configuration again, and the input
starts at the next pilot block. A register reset alone returns every
register to its reset value and sends those values to the core, which keeps
running, so the configuration must then be programmed again. A transfer in
progress at a register reset is abandoned without an acknowledge and must be
repeated, and so must a REF write, because whether it reached the memory is
not defined. The behaviour of each reset is given in the specification,
section Reset.

In normal operation the top level must hold these conditions:

- ``scan_en`` and ``scan_mode`` low, which also keeps ``scan_out`` low.
- ``in_valid`` high on all 512 cycles of a block, from the cycle of
  ``in_block_start``, with ``in_pilot`` given in that cycle.
- Every output sample taken in the cycle in which it appears, since the
  block has no backpressure.
- ``reg_write``, ``reg_addr`` and ``reg_wdata`` held with ``reg_req`` until
  ``reg_ack`` is high, as the interface specification, section Register
  port, describes.
- A gap of at least L(P) - 1 cycles between frames, for a new pilot spacing to
  take effect.
- An input level below about 0.18 of full scale rms per component, above
  which the transforms saturate. A pilot block whose symbols are not
  balanced can saturate the FFT below this level, and the reset unique word
  and seed do at 1/4 of full scale. The software that computes the reference
  spectrum must check that the pilot block passes the FFT without saturation
  at the level used, and lower the level otherwise.

Keep-outs and routing
---------------------

The block keeps its own clearances, and all of them lie inside its outline:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
     - Contents
   * - Margin outside the core
     - 5.4 um west and east, 2.16 um north and south
     - No rows, cells or supply straps
   * - Memory halo
     - 2 um
     - No rows or taps around a memory
   * - Pin front
     - 4.5 um
     - No rows in front of a memory's pin edge, so that a shared channel
       has none at all
   * - Memory grid
     - 2 um at the sides, 1 um above and below
     - The core grid stops there, and the memory grid's M5 straps take over

The top level needs no halo around the block for the block's sake. No rule
check has been run with top-level cells or wires beside the block.

Inside the block signals route on M1 to M7, which the LEF abstract
obstructs over the whole outline, so the top level reaches the block only at
its pins. M8 and M9 carry power only, at both levels. The abstract leaves
them unobstructed, since the block has nothing on them but its supply
straps, which are its VDD and VSS pins. The top level therefore
routes no signal over the block, and its supply meets the block's M8 and M9
straps as described under Power.

Scan
----

The block has full scan in 16 chains. Every flip-flop is on a chain except
the four stages of the two reset synchronizers (run 28). The chains shift
with ``scan_en`` and ``scan_mode`` high, at up to 100 MHz on both clocks. In
shift mode the reset synchronizers are bypassed and the reset ports drive
their flip-flops directly. The kit's scan flip-flop has an inverted output
only, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - Chain N
     - Ports
     - Clock
     - Flip-flops
     - Inverting
   * - 0 to 3, 10 to 14
     - ``scan_in[N]`` to ``scan_out[N]``
     - ``clk_core``
     - 1,352
     - no
   * - 4 to 9
     - ``scan_in[N]`` to ``scan_out[N]``
     - ``clk_core``
     - 1,351
     - yes
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``clk_reg``
     - 348
     - no

The lengths are those of run 28's netlist. The project's shift simulation
passed data through all 16 chains on the netlists of the three revisions
of run 32 (longest chain 1,352 flops). Only
the ``func`` and ``shift`` modes are timed, so capture (``scan_en`` low
with ``scan_mode`` high) is not signed off, and no test patterns are
delivered.

Views
-----

``make views`` writes the hand-off views of revision A to
``build/views/base``, those of revision B to ``build/views/eco`` and those
of revision C to ``build/views/c``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The full layout. The memories are the kit's abstract models, so
       their cells are empty.
   * - LEF abstract
     - Outline, signal and supply pins, and obstructions over the whole
       outline on M1 to M7 and the threshold-voltage layers
   * - Liberty
     - Slow (SS), typical (TT) and fast (FF) corners
   * - Netlist
     - With and without the physical cells (taps and fill)
   * - SPEF
     - One per corner. The kit has one set of extraction rules, so all
       three carry the same parasitics.
   * - SDC
     - ``func`` and ``shift``

Every figure that depends on the memories rests on their abstract,
typical-only models and is an estimate.

Revisions
---------

All three revisions are built from the RTL and flow of the current netlist
freeze and signed off with SIGNOFF PASS, each with its own configuration
and its figures recorded. None of them has yet been rebuilt and signed off
from a clean checkout with ``--release``. Release 1.0 (commit 4994ce8)
holds revisions A and B of the RTL before the reference port mend.

Revision A
~~~~~~~~~~

Revision A is the base at 1.10 GHz (``signoff/fde.toml``). Its routed
database and netlist are frozen: they are the start of revision B, and its
views are written from them. The flow closes it by Vt swaps on the routed
database: for hold, 100 registers to RVT and 16 leaf clock buffers to
another threshold flavour (run 32).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off
     - SIGNOFF PASS, 29 checks passed, figures recorded
     - run 32
   * - Setup slack in ``func`` (909 ps)
     - +10.9 ps slow, +257.4 ps typical, +323.5 ps fast, TNS 0
     - run 32
   * - Hold slack in ``func`` and ``shift``
     - +6.5 ps slow, +10.4 ps typical, +5.8 ps fast
     - run 32
   * - Cells, without taps and fill
     - 145,865, of which 754 (0.5%) SLVT and 110 RVT
     - run 32
   * - Utilization
     - 57.7% routed, 58.1% with taps
     - run 32
   * - Power (workload, typical corner)
     - 192.0 mW: 114.9 mW internal, 10.5 mW switching and 2.6 mW leakage from Liberty, and 64.0 mW of memory power that the specification states and Liberty lacks; 17.9 mW of it in the clock tree
     - run 32
   * - Static drop
     - 1.92% (VDD), 1.85% (VSS)
     - run 32
   * - Throughput
     - 1 sample per cycle
     - run 32
   * - Latency at P = 2, 3, 4 (bench clock 909 ps)
     - 2,185, 2,697 and 3,209 cycles, constant
     - run 32
   * - Routing, DRC and LVS
     - No rule marker, short or open
     - run 32
   * - Hand-off views
     - 506 Liberty arcs within 0.002 ps of flat timing at each corner (tolerance 2 ps)
     - run 32

Its known limits:

- The block meets 1.10 GHz with 27.3 ps of setup uncertainty (3% of the
  period, rounded up) and +10.9 ps of slack at the slow corner.
- Hold at the slow corner keeps +6.5 ps beyond its 8 ps uncertainty, on a
  memory read path: a memory has one typical view, so its clock-to-output
  does not slow down with the registers' clock buffers.
- Sign-off finds no antenna rules in the kit, so antennas are not checked.
- Flat timing with the top level, dynamic drop and timing in capture mode
  have not been run.

Revision B
~~~~~~~~~~

Revision B reaches 1.14 GHz by a timing ECO on revision A's routed database.
Function, floorplan, macro placement, pins and power grid are frozen, so its
outline, pins, supply straps and register map are those of revision A, while
every view is written again from its own database. The ECO may size cells,
swap their threshold voltage within the cap of 32% SLVT cells, add buffers
and move cells, and it touches at most 4% of the instances over all its
rounds. Each round is a script in ``eco/`` on the routed database, proved
equivalent to the frozen netlist and signed off at 1.14 GHz with its own
configuration (``signoff/fde_eco.toml``), which checks that the logic,
ports, pins, outline, clock tree and the M8, V8 and M9 layers are
unchanged. Its port budgets follow the period as given under Clocks and
port timing.

Round 1 swaps 123 cells from LVT to SLVT on the failing paths and moves no
cell, so no wire changed (run 32).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off
     - SIGNOFF PASS, 29 checks passed, figures recorded
     - run 32
   * - Setup slack in ``func`` (877 ps)
     - +5.0 ps slow, +233.0 ps typical, +304.3 ps fast, TNS 0
     - run 32
   * - Hold slack in ``func`` and ``shift``
     - +6.5 ps slow, +10.4 ps typical, +5.8 ps fast
     - run 32
   * - Instances touched
     - 123 of 145,883 (0.08%), all Vt swaps
     - run 32
   * - SLVT cells
     - 877 of 145,865 (0.6%)
     - run 32
   * - Power (workload, typical corner)
     - 196.4 mW: 119.0 mW internal, 10.8 mW switching and 2.6 mW leakage from Liberty, and 64.0 mW of stated memory power; 18.6 mW of it in the clock tree
     - run 32
   * - Static drop
     - 1.96% (VDD) and 1.89% (VSS)
     - run 32
   * - Latency at P = 2, 3, 4 (bench clock 877 ps)
     - 2,185, 2,697 and 3,209 cycles, spread 0, on the RTL and by gate-level simulation of the final netlist from four initial states
     - run 32
   * - Hand-off views
     - 506 Liberty arcs within 0.002 ps of flat timing at each corner
     - run 32

Its known limits: those of revision A, and its setup margin at the slow
corner is +5.0 ps at 877 ps.

Revision C
~~~~~~~~~~

Revision C is the 1.20 GHz speed grade, a timing ECO on revision B's routed
database under the same rules, with its own configuration
(``signoff/fde_c.toml``). For the top level it differs from revision B only
in ``clk_core`` at 833 ps in ``func``, the port budgets that follow the
period (333 ps on the inputs and 375 ps on the outputs, in the table under
Clocks and port timing), its power and its drop. The outline, pins, supply
grid, clock tree, register map, latency in cycles and the ``shift`` mode
are those of revisions A and B, and its views are written from its own
database (``make views-c``, under ``build/views/c``). No release holds it
yet.

Round 1 swaps 1,248 logic cells from LVT to SLVT and moves no cell, so no
wire changed (run 32).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off
     - SIGNOFF PASS, 29 checks passed, figures recorded
     - run 32
   * - Setup slack in ``func`` (833 ps)
     - +4.5 ps slow, +196.9 ps typical, +277.9 ps fast, TNS 0
     - run 32
   * - Hold slack in ``func`` and ``shift``
     - +6.5 ps slow, +10.4 ps typical, +5.8 ps fast
     - run 32
   * - Instances touched over B's and C's rounds
     - 1,371 of 145,883 (0.94%), all Vt swaps
     - run 32
   * - SLVT cells
     - 2,125 of 145,865 (1.5%)
     - run 32
   * - Power (workload, typical corner)
     - 203.0 mW: 125.2 mW internal, 11.2 mW switching and 2.6 mW leakage from Liberty, and 64.0 mW of stated memory power; 19.5 mW of it in the clock tree
     - run 32
   * - Static drop
     - 2.03% (VDD, 14.2 mV) and 1.95% (VSS, 13.6 mV), worst at ``u_ifft.u_dl1``
     - run 32
   * - Latency at P = 2, 3, 4 (bench clock 833 ps)
     - 2,185, 2,697 and 3,209 cycles, spread 0, on the RTL and by gate-level simulation of the final netlist from four initial states
     - run 32
   * - Hand-off views
     - 506 Liberty arcs within 0.002 ps of flat timing at each corner
     - run 32

The drop rises with the clock, so a top level that takes revision C has
0.97% (VDD) and 1.05% (VSS) of the shared 3% for its own drop up to the
block's M9 straps, against 1.04% and 1.11% beside revision B. A top level
built to revision B's figures must be checked again against these.

Its known limits: those of revision A, and its setup margin at the slow
corner is +4.5 ps at 833 ps. Paths through the memories rest on their
typical-only timing views, and their power on the specification's figures,
so both are estimates.
