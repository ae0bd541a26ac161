Luderick-FDE interface
======================

This is what a user of the block sees at its ports and registers. Processing,
arithmetic and latency are in the specification.

Ports
-----

Every input is captured by a register at the port, and every output comes
straight from a register, with no logic between.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - Core clock, 1.10 GHz (1.14 GHz after the ECO)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - Sample present
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - ``clk_core``
     - west
     - Sample, two's complement
   * - ``in_block_start``
     - in
     - 1
     - ``clk_core``
     - west
     - First sample of a block
   * - ``in_pilot``
     - in
     - 1
     - ``clk_core``
     - west
     - The block is a pilot block, sampled with ``in_block_start``
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - Equalized sample present
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk_core``
     - east
     - Equalized sample, zero while ``out_valid`` is low
   * - ``out_block_start``
     - out
     - 1
     - ``clk_core``
     - east
     - First sample of a block
   * - ``out_pilot``
     - out
     - 1
     - ``clk_core``
     - east
     - Every sample of a pilot block
   * - ``out_frame_start``
     - out
     - 1
     - ``clk_core``
     - east
     - First sample of the first block of a frame
   * - ``out_slip``
     - out
     - 1
     - ``clk_core``
     - east
     - Every sample of a block whose interval slipped
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - Register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - Register reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - Request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - north
     - Write (high) or read (low)
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - north
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - south
     - Scan shift enable, low in function mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - Test mode, low in function mode
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - Scan chain inputs, chain 15 on ``clk_reg``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - Scan chain outputs

Sample input
------------

A block is 512 samples on consecutive cycles with ``in_valid`` high, the first
of them marked by ``in_block_start``, and ``in_pilot`` with it for a pilot
block. The frame structure and what is accepted are in the specification. There
is no backpressure: the block accepts one sample in every cycle.

Equalized output
----------------

Each accepted block leaves as 512 consecutive samples with ``out_valid`` high,
after a fixed latency L(P) that depends only on the pilot spacing in force.
There is no backpressure. Blocks that were back to back at the input are back
to back at the output.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack`` high. It then lowers ``reg_req``, and the block lowers
``reg_ack`` after it sees ``reg_req`` low. The master may raise ``reg_req``
again once ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read, and zero otherwise. Addresses are register numbers (one 32-bit
register per address). Counting the ``clk_reg`` edge after which the master
raises ``reg_req`` as edge 0, and with a master that lowers ``reg_req`` after
the first edge at which it samples ``reg_ack`` high, ``reg_ack`` falls at edge
5 for a register-side target, edge 6 for a read of a configuration register
and edge 10 for any other core-side target at the base clock, later while the
core makes it wait as described below.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Target
     - Contents
   * - 0x000
     - ID
     - R
     - 0x46444501
     - register side
     - Block identity and revision
   * - 0x001
     - PILOT_SPACING
     - RW
     - 2
     - core
     - [2:0] P. A write whose bits [2:0] are outside 2 to 4 is acknowledged
       and ignored
   * - 0x002
     - AVG_SHIFT
     - RW
     - 2
     - core
     - [2:0] averaging shift alpha
   * - 0x003
     - NOISE_FLOOR
     - RW
     - 0x00020000
     - core
     - [31:0] N0, unsigned, a unit channel is 2^24
   * - 0x004
     - NOISE_MIN
     - RW
     - 0x00000100
     - core
     - [31:0] NMIN, unsigned; zero acts as one
   * - 0x005
     - SLIP_THRESHOLD
     - RW
     - 0x00200000
     - core
     - [23:0] THR in phase units (2^24 is one turn)
   * - 0x006
     - UW_LO
     - RW
     - 0
     - core
     - Unique word symbols 0 to 15, bit 2m is I and 2m+1 is Q of symbol m
   * - 0x007
     - UW_HI
     - RW
     - 0
     - core
     - Unique word symbols 16 to 31
   * - 0x008
     - PILOT_SEED
     - RW
     - 0x7FFF
     - core
     - [14:0] pilot generator seed
   * - 0x010
     - STATUS
     - R
     - (see below)
     - core
     - [2:0] P in force, [8] ready (configuration loaded), [9] a pilot
       block's weights are in use (from the first block after the first
       pilot block since the core reset)
   * - 0x011
     - SLIP_COUNT
     - R
     - 0
     - core
     - [15:0] intervals that slipped since the core reset, saturating
   * - 0x800 to 0x9FF
     - REF[k]
     - RW
     - not cleared
     - core
     - Reference of bin k = address - 0x800: [15:0] I, [31:16] Q

Register bits not listed read as zero and ignore writes. Any other address
reads as zero, ignores writes, and is acknowledged at once. The register side
holds a copy of every configuration register (0x001 to 0x008) and answers
reads of them from that copy. A write to a configuration register, including
one with an ignored value, and every access to STATUS, SLIP_COUNT and REF, is
passed to the core, and is acknowledged only when the core has taken it. Reads
of STATUS, SLIP_COUNT and REF return the core's value. Every access to a
target marked core, reads of configuration registers included, waits while the
configuration is being sent again after either reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A REF access while a pilot block is being estimated
     - The access waits until the estimator has read the last bin of that
       block, and the block uses the old reference for every bin. A write
       acknowledged no later than a pilot block's first FFT output cycle is
       used by that whole block, and one acknowledged later is used from the
       next pilot block on. A write that a pilot block overtakes after its
       word was read completes after that block, without reading the word
       again, so the partner bin of a shared word is never overwritten. The
       wait is at most 1,030 ``clk_core`` cycles for every legal input,
       frames of one pilot block with gaps of one cycle included. In this
       design the estimator holds an access for one pilot block at most:
       from the cycle in which the request reaches it to its acknowledge, an
       access takes 4 ``clk_core`` cycles with no pilot block in the way and
       at most 517 cycles.
   * - Any access to a core-side target while the core is in reset or has
       not yet received the configuration again
     - It is not acknowledged until the configuration has been sent again
       after the reset, and it then completes normally.
   * - A configuration write in the middle of a frame
     - Taken at once by the core; each unit applies it from the next block
       that it starts. Blocks already in a unit keep the old value.
   * - A change of pilot spacing
     - Acknowledged at once. The core applies it only when no accepted sample
       is in flight, and STATUS shows the spacing in force. Blocks go on
       being accepted under the old spacing meanwhile, so the input must
       leave a gap of at least L(P) - 1 cycles between frames for the change
       to take effect.
   * - ``rst_reg_n`` during a transfer
     - The transfer is abandoned without an acknowledge. The master must
       start it again after the reset.
   * - ``rst_core_n`` during a transfer to the core
     - The transfer completes after the core leaves reset and has received
       the configuration again. A write may reach its target both before
       the reset and again after it, which changes nothing, since writes are
       idempotent. A REF write whose memory cycle falls in the first cycle
       of the reset is used by pilot blocks from then on, before its
       transfer is acknowledged.

Reset and start-up
------------------

Both resets are asserted asynchronously and must be held low for at least
100 ns. After a core reset the register port sends the whole configuration
again, and until it has arrived the input accepts nothing. STATUS can only be
read once the configuration has arrived, so STATUS[8] reads one whenever it
can be read. The first block accepted afterwards is the next
pilot block at the input, which starts a frame. The reference spectrum is not
cleared by either reset, and after power-up it must be written before the
first pilot block is sent.

Scan
----

In ``shift`` mode (``scan_en`` and ``scan_mode`` high) the chains shift at up to
100 MHz. ``scan_in[14:0]`` and ``scan_out[14:0]`` are the chains on
``clk_core`` and ``scan_in[15]`` and ``scan_out[15]`` the chain on ``clk_reg``.
The flip-flops' scan twins in the kit have an inverting output, so a chain may
invert the data between its ends; the order and polarity of every chain are
written with the netlist. ``scan_out`` is low in function mode.
