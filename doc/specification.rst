Luderick-FDE specification
==========================

Luderick-FDE is the frequency-domain equalizer of one wideband DVB-S2X carrier
in a satellite gateway demodulator. It takes blocks of 512 T/2 samples from the
frame synchronizer, transforms each block with a 512-point FFT, multiplies every
bin by a minimum mean square error (MMSE) weight, returns to the time domain
with a 512-point IFFT, holds each block until the pilot phase estimates on both
sides of it are known, removes the residual carrier phase and delivers 16-bit
I/Q samples. It accepts and delivers one sample per `clk_core` cycle, so the
1.10 GHz base clock carries 550 Mbaud at two samples per symbol, the
1.14 GHz revision 570 Mbaud and the 1.20 GHz speed grade 600 Mbaud. The
demodulator uses four instances, one per carrier.

The ports and registers are specified in the interface specification. This
document fixes the processing, the fixed-point arithmetic, the latency, the
behaviour at reset and the physical plan.

Frame structure
---------------

A block is 512 consecutive samples. A pilot block is entirely known to the
receiver: it begins with a 32-symbol unique word (UW) and continues with 224
symbols of a pilot sequence, at two samples per symbol. A frame is a run of
back-to-back blocks that starts and ends with a pilot block and has a pilot
block every P blocks, where the pilot spacing P is programmed to 2, 3 or 4.
Frames are separated by gaps of any length of at least one cycle with
`in_valid` low, since a pilot block that follows the previous block back to
back continues its frame (see "Frame start" below). A sustained stream is
therefore one long frame.

Blocks are numbered in arrival order. For a pilot block b that is followed by
pilot block b+P in the same frame, the blocks b+1 to b+P form the interval of
pilot b.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``fde_input``
     - Registers the west ports, accepts blocks, extends samples to W bits
   * - FFT
     - ``fft512``
     - Radix-2^3 single-path delay feedback (SDF), decimation in frequency,
       natural order in, bit-reversed order out
   * - Channel estimator
     - ``chan_est``
     - Least-squares estimate per bin in pilot blocks, exponential average
   * - Weight unit
     - ``mmse_weight``
     - MMSE weight per bin through one shared reciprocal, start estimate
   * - Equalizer
     - ``eq_mult``
     - Per-bin complex multiply by the weight, weight banks
   * - IFFT
     - ``ifft512``
     - Radix-2^3 SDF, decimation in time, bit-reversed order in, natural
       order out
   * - Phase estimator
     - ``phase_est``
     - End estimate of each pilot block, angles, unwrap with cycle-slip
       control, ramp parameters
   * - Hold ring
     - ``hold_ring``
     - Delay of H(P) cycles in five single-port memories
   * - Phase rotator
     - ``phase_rot``
     - Phase ramp, rotation, rounding to 16 bits, east ports
   * - Register port
     - ``fde_regs``
     - Register file on `clk_reg`, handshake to `clk_core`

The internal width W of the FFT, equalizer, IFFT and hold ring samples is a
top-level parameter, allowed from 12 to 16. Every other width in this document
is fixed, and any width written with W follows it. W is 12 in the delivered
block, since its cell count is the nearest to the planned 50,000:

.. list-table::
   :header-rows: 1

   * - W
     - Cells after synthesis
     - Flip-flops
     - Cell area (um2)
   * - 12
     - 117,087
     - 19,026
     - 15,550
   * - 14
     - 126,771
     - 20,263
     - 16,856
   * - 16
     - 133,238
     - 21,509
     - 17,807

The counts are from the first synthesis at 909 ps against the slow corner,
mapped flat, and include 8,500 to 9,600 buffers. The delivered netlist is
mapped module by module for speed and has 136,952 cells at W = 12, with
17,785 um2 of cell area. Every design is well above the
planned size, mostly because of the four general twiddle multipliers, the
weight unit's squares, products and divider, and the flip-flop delay lines of
the transforms.

Notation
--------

All values are two's complement integers. A complex value has a real (I) and
an imaginary (Q) component, each of the stated width.

- ``a >>> k`` is an arithmetic shift right (rounds towards minus infinity).
- ``rnd(x, k) = (x + 2^(k-1)) >>> k`` for k > 0, and ``rnd(x, 0) = x``.
- ``sat(x, n)`` clamps x to the range -2^(n-1) to 2^(n-1)-1.
- ``wrap(x, n)`` keeps the low n bits of x as a signed n-bit value.
- Phase is an unsigned 24-bit value in which 2^24 is one turn (2 pi rad).
- ``bitrev(k)`` reverses the nine bits of k (0 to 511).
- A complex product ``(a + jb)(c + jd)`` has real part ``ac - bd`` and
  imaginary part ``ad + bc``, formed exactly before any rounding. Where a
  rounding or saturation is applied to a complex value it is applied to each
  component.

Input stage
-----------

A block is accepted when `in_valid` and `in_block_start` are high in the same
cycle and the core is ready (see "Reset"). From that cycle the next 512 cycles
are taken as the block's samples, whatever `in_valid` does; the input must keep
`in_valid` high for them. `in_pilot` is sampled with `in_block_start`. A
`in_block_start` during an accepted block is ignored, and so is `in_valid`
outside a block.

Each 12-bit component is extended to W bits: ``x = in << (W - 12)``.

The transforms have no headroom above full scale, so the input should stay
below about 0.18 of full scale rms per component (QPSK at no more than 1/4 of
full scale). Larger inputs saturate in the transforms. A pilot block whose
symbols are not balanced can saturate the FFT below this level, and the reset
unique word and seed do at 1/4 of full scale. The software that computes the
reference spectrum must check that the pilot block passes the FFT without
saturation at the level used, and lower the level otherwise.

Frame start
~~~~~~~~~~~

An accepted pilot block starts a frame when it does not follow the previous
accepted block back to back (its first sample is not the cycle after the
previous block's last sample), and always for the first pilot block accepted
after a core reset. A data block (``in_pilot`` low) is accepted only inside a
frame: a data block that does not follow an accepted block back to back is
dropped.

FFT
---

The FFT computes the 512-point DFT of a block, scaled by 1/32, in nine radix-2
stages grouped in threes. It is defined here on an array ``x[t]``, t = 0 to
511, which starts as the block's samples in arrival order. After the ninth
stage, position t holds bin ``bitrev(t)``, and the FFT delivers positions in
the order t = 0, 1, ..., 511. Every value between stages is W bits.

Group g (g = 0, 1, 2) has size M = 512 / 8^g and consists of stages
3g+1, 3g+2 and 3g+3. Within a group, a position is written as
``t mod M = b1 (M/2) + b2 (M/4) + b3 (M/8) + r`` with bits b1, b2, b3 and
0 <= r < M/8.

Stage s has span ``L = 256 >> (s - 1)``. For every t with bit
``(t / L) mod 2 = 0``, the butterfly on the pair (t, t + L) is::

    u = x[t] + x[t+L]
    v = x[t] - x[t+L]
    x[t]   = sat(rnd(u, h_s), W)
    x[t+L] = sat(rnd(v, h_s), W)

with ``h_s = 1`` at stages 1, 3, 5, 7 and 9 and ``h_s = 0`` at stages 2, 4, 6
and 8. After the butterflies of each stage, every position is multiplied by a
twiddle factor that depends on its stage within the group:

- after stage 3g+1: by ``(-j)^(b1 b2)``, which is exact (``(a + jb)(-j) = b -
  ja``), followed by ``sat(., W)``;
- after stage 3g+2: by ``W8^(b3 (b1 + 2 b2))``, where W8 = exp(-j pi/4). The
  exponent is 0 to 3. Exponent 0 leaves the value, exponent 2 is ``-j`` as
  above, and exponents 1 and 3 use ``C = 23170`` (round(2^15 / sqrt 2))::

      exponent 1:  re = rnd((a + b) C, 15),  im = rnd((b - a) C, 15)
      exponent 3:  re = rnd((b - a) C, 15),  im = rnd(-(a + b) C, 15)

  each followed by ``sat(., W)``;
- after stage 3g+3: by ``T = WM^(r (b1 + 2 b2 + 4 b3))``, where WM = exp(-j 2 pi
  / M), with the coefficients ``c = floor(2^14 cos(2 pi e / M) + 0.5)`` and
  ``s = floor(2^14 sin(2 pi e / M) + 0.5)`` for exponent e, as
  ``re = rnd(a c + b s, 14)``, ``im = rnd(b c - a s, 14)``, followed by
  ``sat(., W)``. For g = 2 (M = 8) r is always 0 and there is no multiply.
  An exponent of 0 leaves the value unchanged (no rounding).

The result approximates ``X[k] = (1/32) sum_n x[n] exp(-j 2 pi n k / 512)`` at
position ``bitrev(k)``.

IFFT
----

The IFFT takes the equalized bins in position order (position t holds bin
``bitrev(t)``) and delivers the time-domain block in natural order, scaled by
1/16. It is the FFT's signal flow graph transposed, with conjugate twiddles,
and it is defined on an array ``z[t]`` that starts as the input in position
order. The groups are taken in the order g = 2, 1, 0, and within group g the
steps are, in order:

1. multiply by ``conj(T)``, T as after stage 3g+3 above (none for g = 2);
2. butterflies of span M/8;
3. multiply by ``conj(W8^(b3 (b1 + 2 b2)))``;
4. butterflies of span M/4;
5. multiply by ``conj((-j)^(b1 b2))``;
6. butterflies of span M/2.

The butterflies are those of the FFT, and the twiddle arithmetic is that of
the FFT with the conjugate coefficients: ``(a + jb)(+j) = -b + ja`` for the
trivial factor, ``re = rnd((a - b) C, 15), im = rnd((a + b) C, 15)`` for
``conj(W8)``, ``re = rnd(-(a + b) C, 15), im = rnd((a - b) C, 15)`` for
``conj(W8^3)``, and ``re = rnd(a c - b s, 14), im = rnd(b c + a s, 14)`` for
``conj(T)``, each followed by ``sat(., W)``. The nine butterfly steps, counted
in this order, use ``h = 1`` at steps 2, 4, 6 and 8 (spans 2, 8, 32 and 128)
and ``h = 0`` elsewhere.

Position n of the result approximates
``x[n] = (1/16) sum_k X[k] exp(+j 2 pi n k / 512)``. With the FFT's 1/32 the
round trip has a gain of one.

Reference spectrum
------------------

The reference memory holds, for each bin k, ``Rs[k] = sat(round(2^(W+8)
conj(R[k]) / |R[k]|^2), 16)`` per component, where R[k] is the spectrum of the
pilot block at the FFT output for a unit channel, in FFT output units. Since R
scales with 2^(W-12), the stored words do not depend on W, and none saturates
while the pilot amplitude is at least 1/8 of full scale. Software
computes it from the known pilot block as ``R = (2^(W-12) / 32) DFT(p)``, p the
12-bit samples of the pilot block, and writes zero for bins whose ``|R[k]|`` is
below 1/8 of its root mean square over the 512 bins, since those bins carry no
pilot energy. A bin of zero gives a zero estimate and a zero weight.

Channel estimator
-----------------

In each accepted pilot block the estimator forms, for every position p with
FFT output ``Y[p]`` and reference ``Rs[p]`` (the entry of bin ``bitrev(p)``)::

    Hls[p] = sat(Y[p] Rs[p] 2^(16-W), 32)

and averages it into the accumulator ``A[p]`` (32 bits per component)::

    A[p] = Hls[p]                                  first pilot of a frame
    A[p] = A[p] + ((Hls[p] - A[p]) >>> alpha)      otherwise

with ``alpha`` the programmed averaging shift (0 to 7). The difference is
formed in 33 bits, and the sum always fits 32 bits. A unit channel gives
``Hls = 2^24``. The accumulators are only read and written in pilot blocks.

Weight unit
-----------

For every position of a pilot block the weight unit forms::

    Ah = A[p] >>> 12                                  (20 bits)
    d  = max(Ah_I^2 + Ah_Q^2 + N0, max(NMIN, 1))      (unsigned)
    e  = floor(log2 d)
    m  = d >> (e - 15)       if e >= 15
       = d << (15 - e)       otherwise                 (2^15 <= m < 2^16)
    r  = floor(2^31 / m)                               (2^15 <= r <= 2^16)
    sh = e - 9
    PI =  Ah_I r,  PQ = -Ah_Q r
    WI = sat(rnd(PI, sh), 16)   if sh > 0,   sat(PI << -sh, 16) otherwise
    WQ = likewise from PQ

N0 is the programmed noise floor and NMIN the programmed minimum; both are in
the units of ``Ah_I^2``, in which a unit channel is 2^24. The one reciprocal r
serves both products. The weight has 13 fraction bits, so a unit channel with
N0 = 0 gives WI = 8192.

The same unit forms the start estimate of the pilot block::

    Cs = sum over p of W[p] (Hls[p] >>> 12)          (48 bits per component)
    phi_s = angle(Cs)

where W is the weight just computed from this block's average.

The weights of pilot block b are written to the idle weight bank while block b
passes the weight unit, and the banks swap at the first sample of block b+1 at
the equalizer. Every block is therefore equalized with the weights of the most
recent pilot block before it, and with unit weights (8192, 0) while no pilot
block has produced weights since the core reset.

Equalizer
---------

``Z[p] = sat(rnd(Y[p] W[p], 13), W)``.

Phase estimator
---------------

The pilot symbols are ``s[m] = (1 - 2 cI[m]) + j (1 - 2 cQ[m])``, m = 0 to
255. For m < 32, cI[m] and cQ[m] are bits 2m and 2m+1 of the 64-bit unique
word (UW_HI:UW_LO). For m >= 32 they are successive output bits of the pilot
generator, cI first: a 15-bit linear feedback shift register with state q,
loaded with the programmed seed at the start of each pilot block, whose output
bit is ``q[14] xor q[13]`` and whose next state is ``{q[13:0], output}``.

At the IFFT output, for every pilot block, the end estimate is::

    Ce = sum over m of z[2m] conj(s[m])              (32 bits per component)
    phi_e = angle(Ce)

Both estimates give the residual phase at the centre of their pilot block,
taken as sample 256 of the block.

Angle
~~~~~

``angle(X + jY)`` of a complex value of n bits per component is a vectoring
CORDIC. The input is first reduced to 22 bits: it is shifted right
(arithmetically) by the smallest k >= 0 for which both components lie in
-2^21 to 2^21 - 1. Then, with 26-bit x and y and a 24-bit phase z::

    if x < 0:  x, y, z = -x, -y, 2^23     else: z = 0
    for i = 0 to 19:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    angle = z mod 2^24

with ``A[i] = floor(2^24 atan(2^-i) / (2 pi) + 0.5)``::

    2097152 1238021 654136 332050 166669 83416 41718 20860 10430 5215
    2608 1304 652 326 163 81 41 20 10 5

Unwrap and cycle-slip control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the interval of pilot b, the measured step is ``m = wrap(phi_e(b+P) -
phi_s(b), 24)``. The tracker keeps a predicted step ``pred`` (26 bits) and a
count of consecutive slips. It restarts at core reset and at every frame
start. In the first interval after a restart::

    step = m;  pred = step;  slips = 0;  slip = 0

In every later interval of the frame::

    d = wrap(m - pred, 24)
    if |d| <= THR:        step = sat(pred + d, 26); pred = step; slips = 0; slip = 0
    else if slips == 2:   step = sat(pred + d, 26); pred = step; slips = 0; slip = 0
    else:                 step = pred;              slips = slips + 1; slip = 1

THR is the programmed slip threshold (24 bits). Comparing the wrapped
difference, and adding it to the prediction, lets a step beyond pi stay on its
branch.

Phase ramp
~~~~~~~~~~

The slope of an interval is ``k = rnd(step M_P, 20)`` per sample, with M_P =
1024, 683 and 512 for P = 2, 3 and 4 (2^20 / 512 P, rounded). The first sample
of block b+1 gets the phase ``theta = (phi_s(b) + 256 k) mod 2^24``, and each
following sample of blocks b+1 to b+P adds k modulo 2^24. The ramp therefore
passes phi_s(b) at the centre of block b and reaches about phi_e(b+P) at the
centre of block b+P, and it continues through the second half of block b+P.

The first pilot block of a frame is rotated by its own end estimate, with
``theta = phi_e`` for all its samples and no slip.

The interval anchors of a frame are its blocks 0, P, 2P and so on, counted
from the frame's first block, and each must be a pilot block. If an anchor
position holds a data block, or the frame ends first, every later block of the
frame is rotated by ``theta = phi_s(b)`` of the last anchor b, with zero slope
and the slip flag set. A pilot block at any other position is estimated,
averaged and used for weights like any pilot block, but its phase estimates
are not used and it is rotated as part of its interval. The
input must not produce these cases, and the rule only keeps the output
defined. SLIP_COUNT counts the intervals in which the tracker kept its
prediction, and blocks of an incomplete interval are not counted.

Averaging and carrier offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates are averaged without removing the carrier phase between pilots,
so a residual offset of Delta per interval shrinks the average by
``2^-alpha / abs(1 - (1 - 2^-alpha) exp(-j Delta))``, and the output gain rises
by the inverse (about 1.56 at alpha = 2 and 20 degrees per interval). The
phase is not affected. The estimate assumes that the carrier turns little
within a pilot block, so the residual offset must stay within a few degrees
per interval whatever alpha, and alpha = 0 only removes the averaging loss.
In the reference model, with a flat channel, no noise and alpha = 0, the
offset adds an error vector of 5.9% of the symbol level to the equalized data
at 10 degrees per interval and 53.9% at 90 degrees (P = 2), and 6.8% at 24
degrees (P = 4), as ``python3 -m model.offset_error`` prints.

Rotator
~~~~~~~

Each sample ``z`` (W bits) leaves as ``z exp(-j theta)`` rounded to 16 bits, by
a rotating CORDIC with G = 2 guard bits and (W + 4)-bit x and y::

    phi = (2^24 - theta) mod 2^24
    q   = ((phi + 2^21) >> 22) mod 4
    z0  = wrap(phi - q 2^22, 24)             (-2^21 <= z0 < 2^21)
    x, y = (zI, zQ) multiplied by j^q, then shifted left by G
    for i = 0 to 15:
        if z0 >= 0:  x, y, z0 = x - (y >>> i), y + (x >>> i), z0 - A[i]
        else:        x, y, z0 = x + (y >>> i), y - (x >>> i), z0 + A[i]
    out_i = sat(rnd(x KC, G + W), 16)
    out_q = sat(rnd(y KC, G + W), 16)

where multiplying by j^q is exact (``j (a + jb) = -b + ja``) and ``KC = 39797``
(round(2^16 / K), K = 1.6467603 the gain of 16 iterations). One 12-bit input
LSB is 16 output LSBs.

Flags
-----

Every output block keeps its input block's pilot marker. `out_frame_start` is
high with the first sample of the first block of each frame, and `out_slip` is
high for every sample of a block whose interval set the slip flag. The flags
are low, and `out_i` and `out_q` are zero, while `out_valid` is low.

Latency
-------

Every sample of an accepted block leaves after the same number of cycles,
counted from the cycle in which it is present at the input ports to the cycle
in which it is present at the output ports. For pilot spacing P::

    H(P) = 512 P - 1 + D_est, rounded up to an even number
    L(P) = 1022 + H(P) + p_fft + p_eq + p_ifft + p_rot + p_io

with D_est = 40 cycles for the correlator, angle, unwrap and slope after the
last sample of a pilot block. The RTL needs 37 of them (3 for the correlator,
24 for the angle and its register, 5 for the tracker, 3 for the slope and 2 to
load the rotator), so 3 cycles are spare. The start estimate of a pilot block must
reach the phase estimator by 25 cycles after that block's last sample leaves
the IFFT, which the weight unit meets by a wide margin. H(2) = 1064, H(3) = 1576 and H(4) = 2088. The
limit is L(4) <= 3232, which leaves 122 cycles for the pipelines outside the
two transforms' 511-cycle block delays and the hold ring. The pipeline
figures are those of the RTL:

.. list-table::
   :header-rows: 1

   * - Term
     - Budget
     - RTL
   * - p_fft
     - 35
     - 34
   * - p_eq
     - 8
     - 9
   * - p_ifft
     - 35
     - 34
   * - p_rot
     - 20
     - 20
   * - p_io
     - 4
     - 2

Added pipeline stages cannot buy timing slack, because H(P) is set by the
pilot spacing.

Configuration
-------------

The programmed values and their registers are listed in the interface
specification. Each unit samples the configuration at the first sample of
every block that it processes, so a change takes effect at a block boundary of
each unit. A new pilot spacing is applied only when no accepted sample is in
flight (no block in any unit, the hold ring or the rotator). The spacing in
force is shown in the status register.

Reset
-----

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage reset synchronizer. All other flip-flops use a
synchronous reset from the synchronizer's output, or none. In `shift` mode
(`scan_mode` high) the synchronizers are bypassed so that the resets are
controlled from their ports.

A core reset (`rst_core_n` alone):

- clears every control state of the core: the input stage, every block event
  queue, the weight bank selection (back to unit weights), the unwrap tracker,
  the rotator and the output flags. `out_valid` is low from the second
  `clk_core` edge after `rst_core_n` falls until the first block accepted after
  the reset has passed the pipeline. Memory contents are not cleared. The
  reference spectrum keeps its words and is used after the reset, and the
  other memories are written before they are read;
- leaves the register file intact. While the core is in reset, register
  accesses to core-side targets are not acknowledged. When the core leaves
  reset, the register port sends every configuration word again and then a
  load-complete mark. The input stage accepts nothing until the mark has
  arrived, and then starts at the next pilot block, which starts a frame.

A register reset (`rst_reg_n` alone) returns every configuration register to
its reset value, abandons any transfer in progress without acknowledging it,
and then sends every configuration word (now the reset values) and the
load-complete mark to the core, as after a core reset. The core keeps running
and stays ready (its input keeps accepting blocks), and SLIP_COUNT, which the
core holds, keeps its count. The new words take effect as
described under "Configuration". Whether an abandoned REF write reaches the
memory is not defined, so a REF write interrupted by a register reset must be
repeated.

Both resets must be held low for at least 100 ns, which covers ten `clk_reg`
cycles and 110 `clk_core` cycles at the base clock. This is enough for the
core reset to be seen through the synchronizer in the register domain, and for
every pipeline and handshake to clear.

Clock-domain crossings
----------------------

Configuration, reference accesses and status cross between the clocks as held
words qualified by a four-phase level handshake. Nothing else crosses.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - Request (``u_regs.u_master.request``, ``clk_reg``)
     - ``clk_core``
     - Two-flop synchronizer
   * - Request word, 46 bits (``u_regs.u_master.request_word``)
     - ``u_regs.u_slave.command``
     - Held word, captured when the synchronized request is seen and the
       core side is idle
   * - Acknowledge and busy (``u_regs.u_slave``, ``clk_core``)
     - ``clk_reg``
     - Two-flop synchronizer per bit
   * - Response word, 32 bits (``u_regs.u_slave.response_word``)
     - ``u_regs.u_master.response``
     - Held word, captured when the synchronized acknowledge is seen while
       the request is up
   * - Synchronized core reset (``u_core_reset_sync``)
     - ``clk_reg``
     - Two-flop synchronizer
   * - ``rst_core_n``, ``rst_reg_n`` ports
     - Reset synchronizers
     - Asynchronous assertion, synchronous release

The core side also returns a busy bit. The register side starts a request
only when both acknowledge and busy read low, so that after a register reset
alone an old command that is still being served (a reference access waiting
for a pilot block) cannot acknowledge a new request. Every crossing path is
bounded by one ``clk_core`` period, with no hold check.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Uncertainty (hold, setup)
   * - `clk_core`
     - 0.909 ns (revision A), 0.877 ns (revision B), 0.833 ns (revision C)
     - 10 ns
     - 8 ps, 3% of the period (27.3 ps at 909 ps, and kept at 27.3 ps at
       877 ps and 833 ps, the least that the specification allows)
   * - `clk_reg`
     - 10 ns
     - 10 ns
     - 8 ps, 0.3 ns

The clocks are asynchronous. The sign-off modes are `func` (`scan_en` = 0,
`scan_mode` = 0) and `shift` (`scan_en` = 1, `scan_mode` = 1). The design has
full scan in 16 chains, 15 on `clk_core` and one on `clk_reg`. Clock gates are
the kit's integrated clock gate behind the wrapper ``clock_gate``, with its test
enable on `scan_en`; the estimator, the weight unit, the phase correlator and
the configuration shadows are gated.

Memories
--------

All 18 memories are the kit's abstract models behind the wrappers
``sram_sp_256x64`` (single port), ``rf_2p_128x64`` and ``rf_2p_64x64`` (one
read and one write port). Read data appears after the clock edge that takes
the address, and is captured by a register at the macro. Each 64-bit word holds
two samples or two bins (low half first), except the accumulators, which hold
one bin (I in the low half). All frequency-domain memories are addressed by
position, so bins k and k+256 (positions 2j and 2j+1) share word j.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fft/u_dl0`` to ``u_dl2``
     - fakeregfile_128x64, fakeregfile_64x64 (two)
     - FFT stages 1 to 3 delay lines (256, 128 and 64 samples)
   * - ``u_ifft/u_dl0`` to ``u_dl2``
     - fakeregfile_64x64 (two), fakeregfile_128x64
     - IFFT delay lines of 64, 128 and 256 samples
   * - ``u_est/u_acc0`` to ``u_acc3``
     - fakeregfile_128x64
     - Accumulator of position p in ``u_acc(p mod 4)`` at word p / 4
   * - ``u_est/u_ref``
     - fakeram_256x64
     - Reference spectrum
   * - ``u_eq/u_bank0``, ``u_bank1``
     - fakeram_256x64
     - Weight banks, ping-pong
   * - ``u_hold/u_slot0`` to ``u_slot4``
     - fakeram_256x64
     - Hold ring of 2,560 samples

Every single-port memory works on one free-running cycle parity: reads on even
cycles and writes on odd cycles, with one register of slip on each side, so
a read and a write never meet on one port whatever the gaps between frames.
The reference memory differs in its register-port accesses. A pilot block
reads it on even cycles, and an access reads its word in any cycle that the
block leaves free but writes it back, and is acknowledged, only in a cycle in
which no pilot block is being read.

Floorplan
---------

The block is flat and rectangular, 2.5 times as wide as it is tall, with the
data flowing from west to east. Its size was set from the synthesized netlist
at W = 12 and a starting utilization of 52%, counted as standard-cell area plus
macro area over core area, and is pinned from the RTL freeze on:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after synthesis
     - 17,984 um2
   * - Macro area (18 macros)
     - 8,240 um2
   * - Core area at 52%
     - 50,424 um2
   * - Core
     - 355.05 x 142.02 um (526 rows of 0.27 um)
   * - Die
     - 365.85 x 146.34 um

The core is split along its width into five regions that follow the data
flow. Macros stand on the north and south core edges, so that the rows
between them keep their taps, and the main path runs along the middle band.
Each macro is moved inward from its edge by less than 0.5 um, as far as its
pins need to lie on their M4 tracks.
The band is at least 58 um high between the 42 um macros, against the 26 um
minimum.

.. list-table::
   :header-rows: 1

   * - Region
     - From west
     - Logic
     - Macros
   * - A
     - 0 to 20%
     - Input registers, FFT stages 1 to 3
     - FFT delay lines, south
   * - B
     - 20 to 35%
     - FFT stages 4 to 9, twiddle multipliers, register port
     - Reference, north
   * - C
     - 35 to 60%
     - Equalizer on the main path, estimator and weight unit above it
     - Accumulators north, weight banks south
   * - D
     - 60 to 75%
     - IFFT
     - IFFT delay lines, north
   * - E
     - 75 to 100%
     - Phase estimator, hold ring, rotator, output registers
     - Hold ring, three slots south and two north, staggered

Every macro's pins are on one edge, west in R0, so a macro whose logic lies to
its east is mirrored. The clock pins lie at the top of that edge in R0, so the
macros of the north row are also flipped top to bottom (MX, or R180 when they
face east), which brings their clock pins down next to the rows below them.
A channel of 9 um is left in front of every pin edge. The accumulators, the
weight banks and the north hold slots stand in facing pairs, and each pair
shares one channel. The two north hold slots start where the three south ones
end, so that no two 42 um macros face each other across the band.

A delay line is read, added to and written back every cycle inside its
butterfly's feedback loop, so each delay line faces the butterfly of its own
stage across a channel that no other macro uses. The FFT lines face east,
toward the butterflies that follow them. In the IFFT the butterflies of stages
7 and 8 stay west of their lines, close to the register stages ahead of them,
so those lines face west. The line of stage 9 faces east, where its butterfly
leads on to the hold ring.

.. list-table::
   :header-rows: 1

   * - Delay line
     - Stage
     - Pin edge
     - Orientation
   * - ``u_fft/u_dl0``
     - FFT 1
     - East
     - MY
   * - ``u_fft/u_dl1``
     - FFT 2
     - East
     - MY
   * - ``u_fft/u_dl2``
     - FFT 3
     - East
     - MY
   * - ``u_ifft/u_dl0``
     - IFFT 7
     - West
     - MX
   * - ``u_ifft/u_dl1``
     - IFFT 8
     - West
     - MX
   * - ``u_ifft/u_dl2``
     - IFFT 9
     - East
     - R180

Standard-cell rows keep 2 um from every macro edge and 4.5 um from every pin
edge, so a shared channel has no rows at all. Without rows there are no
followpins and no M2 to M5 supply stacks in front of the pins, whose landing
pads on M4 would otherwise block the tracks on which the pins are left. Tie
cells on macro pins are placed in front of the pin edge, or at the mouth of a
shared channel.

Pins follow the interfaces: samples in on the west edge, equalized samples out
on the east edge, the register port on the north edge, and the core clock,
core reset and scan ports on the south edge, with ``clk_core`` at its middle.

Signals route on M1 to M7. The power grid has M1 and M2 followpins, M5 and M6
straps that also cross the macros' M4 supply pins, M7 straps every 10.8 um,
wide M8 straps every 7.2 um and wide M9 straps every 21.6 um that carry the
block's supply pins. Most of the current goes to the macros, and the M8 pitch
is set by the drop along the M7 straps into their grids. The static drop limit
is 3% on each rail.

Clock tree
----------

``clk_core`` is distributed by a balanced tree from the die centre, fed from
the middle of the south edge. The tree is built for a clock-pin slew of at
most 60 ps at the slow corner, and registers on port paths stay within 30 ps
of their mean arrival. The port reaches the roots of the register tree and of
the clock-gate tree through a trunk of repeaters every 30 um, since the tree
builder leaves that wire unbuffered. A leaf net has at most 12 loads, tree
wires over 60 um are repeated, and the clock gates are the kit's LVT ICGx4 in
the layout (ICGx1 in the RTL). A net inside the tree whose buffer loads spread
over more than 45 um shares them with a copy of its driver. After a global
route, every tree net whose far loads exceed 52 ps at the slow corner is shared
the same way, or gets a larger driver if it has fewer than eight loads, in two
passes, since a shared net adds a load to the net above it. The
gated registers are brought to the mean arrival of the free ones by repeaters
ahead of the clock-gate tree. The registers on port paths, which include the
ends of the scan chains, are brought within 15 ps of their mean by moving a
late one above its leaf buffer or giving an early one delay buffers of its
own. The far loads of an upper tree net can still read more than the limit
once routed, where a long wire on M4 sets their slew and a larger driver
does not shorten it (82.2 ps in the layout of run 28). After routing,
every tree load that reads over 50 ps at the slow corner on the extracted
layout therefore moves to a repeater of its own on the same net, of its
driver's size, together with the other slow loads within 50 um of it; the
repeater stands on the line from the driver to the group's centre, where
the larger of the Elmore delays of its input and output wires is least,
and the whole block is then routed again. The 10 ps below the limit
allow for that route. The closing swaps that follow may give a leaf
buffer a slower threshold flavour only while its loads stay at or under
55 ps; a macro's end buffer counts as a leaf buffer, so that a slower one
shortens the macro's lead where a read path is under its hold target,
while hold at the macro's inputs keeps that target. The project's clock slew check reads every pin of the tree on the
final layout, at each corner and in each mode.

The 18 macros are clocked from an early branch, 65.2 to 80.5 ps ahead of
their neighbouring registers at the fast corner and 90.9 to 120.8 ps at the
slow one (revision A's final layout, extracted, run 33). Each clock pin of
a macro has an end buffer of its own. The fakeram inputs need about 50 ps of hold, and the lead gives that margin without a
delay chain on every input. It costs only the short register-to-macro paths,
and it gives the macro read paths, whose 218 ps access carries a 10% derate,
the same amount back. The lead has an upper bound too, because the registers
that capture the macro outputs lose hold as it grows: the lead rises about 1.5
times from the fast to the slow corner, and the 5% derates act on two clock
paths that share nothing below the port. ``clk_reg`` has its own small
tree.

Timing budget
-------------

At 909 ps and the slow corner a register-to-register path has about 700 ps for
logic and wire, after 27 ps of setup uncertainty, about 125 ps of scan flop
clock-to-output and setup, and the 5% derate on data and on the clock branches
that are not shared. At 877 ps it has about 670 ps. Every multiplier is
therefore split into a partial-product and compression stage and a
carry-propagate stage, every macro output is captured by a register at the
macro, and every macro input comes straight from a register.

The base is built for 909 ps and the second stepping reaches 877 ps by a
timing ECO on the base's routed database, which may touch at most 4% of the
instances with sizing, Vt swaps, buffering and cell moves. Each stage repairs
to a margin above the base's period:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
   * - Placement
     - 20 ps
     -
   * - Clock tree
     - 20 ps
     - 10 ps
   * - Global route
     - 10 ps
     - 10 ps
   * - Post-route repair
     - 10 ps
     - 8 ps

Timed at 877 ps, the base of run 14 (post-route setup margin 5 ps, +9.0 ps at
909 ps) failed at 88 endpoints by up to 23 ps, and sizing and Vt swaps alone
closed every one of them by changing 148 instances, 0.1% of the netlist
(run 15). The ECO therefore has room for well over ten times that, so the
setup margins of the earlier stages stay as they were, and the post-route
repair goes from 5 to 10 ps, so that the base lands with about 10 ps more
headroom at the same cost. Hold at the fast corner must keep 5 ps beyond its
8 ps uncertainty at sign-off, since the top level's own clock variation
reaches the block's internal paths too. In run 14 the post-route repair read
+5.0 ps of fast-corner hold before routing, and sign-off read +3.2 ps after
it, so the repair aims at 8 ps. SLVT is allowed in the base wherever LVT
sizing and buffering can't close a path (0.5% of the cells in run 14), far
below the 32% cap that the ECO's swaps count against.

The post-route repair's edits are routed by a detailed route of the whole
block from its route guides, which moves the routes of about 40% of the
nets (run 28: setup -1.4 ps and fast-corner hold +4.1 ps after it, where
the edits had read +12.0 ps and +8.0 ps). The base therefore closes on its
routed database with threshold swaps alone, which keep every wire, timed on
that database's extracted parasitics: logic cells go from LVT to SLVT for
setup, by the ECO's ranking, and for a path under 6 ps of hold, at the fast
corner and then at the slow one, in ``func`` or ``shift``, its launching
register goes from LVT to RVT, whose clock-to-output is longer, or its
capturing register where the launching one's setup refuses, or else a leaf
clock buffer changes flavour (Clock tree). RVT is used nowhere else (run
28: one logic swap and ten registers). The closing swaps, and every round
of the ECO revisions, fail unless hold keeps 5 ps beyond its uncertainty at
the fast corner and 2 ps at the slow one in both modes. At the slow corner
the memories' read paths are the closest to their bound, since a memory has
one typical view, whose clock-to-output does not slow down with the
registers' clock buffers; there the flow's extraction and sign-off's agreed
(run 28: +8.9 ps in both), so 2 ps suffices.

Revision C, the 1.20 GHz speed grade, is a timing ECO on revision B's
routed database under the same rules, with at most 4% of the frozen
netlist's instances touched by B's and C's rounds together (5,834 of
145,853, of which B used 140). At 833 ps a register-to-register path keeps
about 628 ps for logic and wire, 42 ps less than at 877 ps, and every
endpoint loses 44 ps of slack, so B's worst endpoint (+5.0 ps) moves to
about -39 ps. The port budgets become 333.2 ps (40%) on the inputs and
374.9 ps (45%) on the outputs. Revision C's rounds repair setup to 5 ps
beyond the uncertainty at the slow corner, as B's round did. A Vt swap is
taken only while hold at both corners keeps 6 ps, and a change that
moves pins only while it keeps 8 ps, because rerouting has cost up to 2 ps
of hold. Hold is timed again in ``func`` and ``shift`` after each round,
since a register's scan output is timed only in ``shift``, and a change
that leaves an endpoint below the target is backed out. Registers keep
their cells' footprints and are never copied, so the clock tree stays as
built.
