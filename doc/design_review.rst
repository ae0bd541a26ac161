Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each fault that could be shown is listed
with the fix that the plan and the specification now carry and with the test
or run that covers it. A second reading of the plan added rows 14 to 17.

Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Rotating blocks b-P to b-1 between the estimates of pilots b-P and b
       needs the estimate of pilot b after pilot b-P has left the ring. That
       assignment needs H = 512 (P+1) - 1 + 40, L(4) = 3,723 cycles and a
       2,599-sample ring.
     - high
     - The interval of pilot b is blocks b+1 to b+P. H(P) = 512 P - 1 +
       D_est rounded up to even. The first pilot of a frame is rotated by its
       own end estimate.
     - Bench runs ``p2``, ``p3`` and ``p4``: every sample against the model,
       latency at most 3,232 cycles and constant
   * - 2
     - Weights that change inside an interval put its two end estimates under
       different weights, leaving 0.05 to 0.15 rad of error at P = 4.
     - high
     - The start estimate of pilot b is measured under W(b) in the weight
       unit, and blocks b+1 to b+P all use W(b).
     - Model test of the residual phase with a carrier offset and multipath,
       and the bench runs comparing the RTL with the model on such cases
   * - 3
     - The unwrap never re-acquires after a frame gap, and the first estimate
       after reset was tested against zero.
     - high
     - The tracker restarts at reset and at each frame start. The first
       interval is neither tested nor predicted. The measured step is accepted
       after two slips in a row.
     - Bench run ``phase`` (phase jump across a gap, two crossings in a row)
       and the model's unwrap tests
   * - 4
     - After an odd gap, the weight writer and reader fall on the same cycles
       of one bank, and at P = 4 the hold ring reads and writes one slot at
       once.
     - medium
     - Every single-port memory runs on one free-running parity, reads on even
       and writes on odd cycles, with one register of slip on each side. H is
       even.
     - Bench run ``p4`` with odd gaps, compared with the model
   * - 5
     - Per-sample valid and flags beside the data cost 9,000 to 14,000 flops,
       and kept in SRAM they replay stale samples as valid after a core reset.
     - medium
     - Valid and flags travel as block events in reset-cleared queues, and
       valid and index are regenerated from counters.
     - Bench run ``core_reset`` (no ``out_valid`` until new input has passed)
       and the four-state simulation after reset
   * - 6
     - A toggle handshake across two resets applies reset values or drops a
       word depending on an invisible toggle parity.
     - medium
     - Four-phase level handshake. The core reset is synchronized into the
       register domain, ``reg_ack`` is withheld for core-side targets during
       it, and the configuration is sent again afterwards.
     - Bench runs ``core_reset``, ``reg_reset`` and ``resets`` (reset in every
       cycle of a transfer)
   * - 7
     - Changing P from 2 to 4 at a block boundary replays 1,024 samples, and
       from 4 to 2 drops 1,024.
     - medium
     - A new P takes effect only when no accepted sample is in flight, and
       STATUS shows the P in force.
     - Bench run ``p_change``
   * - 8
     - The first pilot averages with uninitialized accumulators, and a zero
       bin with N0 = 0 overflows the reciprocal.
     - medium
     - The first pilot after reset and of each frame loads its estimate
       directly. The reciprocal input is floored at max(NMIN, 1), and the
       weights saturate.
     - Gate-level simulation from random and all-ones starts, and bench run
       ``ref_zero``
   * - 9
     - A register-to-register budget of 770 ps leaves out 83 to 103 ps of scan
       flop clock-to-output and 25 to 45 ps of setup.
     - medium
     - About 700 ps at 909 ps and 670 ps at 877 ps, and stages are sized
       against that.
     - Placed timing at the slow corner with scan flops, within 5% of the
       period
   * - 10
     - A tree built for 60 ps of clock slew at the typical corner gives 85 to
       90 ps at the slow corner.
     - medium
     - The tree is built for 60 ps at the slow corner, and the project's own
       script measures clock-path slew at every pin, corner and mode.
     - Clock slew script in ``make signoff``
   * - 11
     - Region C cannot hold four accumulators, the reference, three channels
       and the register block (74 um needed, 69 um available), and the middle
       band depends on the outline height.
     - medium
     - The reference and the register block move north of region B. The 42 um
       macros are staggered where the height is below 110 um.
     - Floorplan check script in CI (regions, channels, band width)
   * - 12
     - A macro clock lead set at the slow corner shrinks to about 30 ps at the
       fast corner, where macro input hold passes by only 9 ps.
     - low
     - The lead is at least 60 ps at the fast corner.
     - Hold at the fast corner in sign-off
   * - 13
     - At W = 16 an unscaled butterfly difference needs 34 bits, more than half
       a 64-bit word.
     - low
     - Every butterfly result is rounded and saturated to W bits before it is
       written back.
     - Transform unit tests at W = 12, 14 and 16, and synthesis at each W
   * - 14
     - Both estimates give the phase at their pilot block's centre, but the
       ramp started at the start estimate itself on the first sample of block
       b+1. With 90 degrees of offset per interval at P = 2, every data sample
       is 22.5 degrees off.
     - high
     - The ramp starts at phi_s + 256 k on the first sample of block b+1 and
       runs on through the second half of block b+P.
     - Model test with a constant frequency offset (no constant residual), and
       bench runs ``p2`` to ``p4`` with an offset
   * - 15
     - A step wrapped to plus or minus pi without the prediction reverses the
       ramp when the true step drifts from 0.95 pi to 1.05 pi, after two false
       slips.
     - high
     - The difference between measured and predicted step is wrapped and
       compared with the threshold, and the step is the prediction plus that
       difference, in 26 bits.
     - Model unwrap test and bench run ``phase`` (drift beyond pi, no slip)
   * - 16
     - After a core reset alone in traffic, blocks are accepted before the
       pilot spacing has been sent again, and the new spacing waits for a
       drain that never comes, so blocks are rotated before their estimate
       exists.
     - high
     - After a core reset the input accepts nothing until every configuration
       word has been sent again, and then starts at the next pilot block.
     - Bench run ``core_reset`` in continuous traffic at P = 4
   * - 17
     - Multiplying by a stored spectrum R gives H times the squared magnitude
       of R, not H, since nothing divides by it. A pilot spectrum is not flat.
     - medium
     - The stored word is 2^24 conj(R) / abs(R)^2, computed by software, with
       zero for bins without pilot energy.
     - Model test against a multipath channel, and every bench run with the
       reference loaded through the register port

Review of the 1.20 GHz speed grade
----------------------------------

The plan for revision C (the 1.20 GHz speed grade by timing ECO on
revision B) was reviewed in the same way, across ordinary operation, limits
and mode changes, and the budgets. Five faults were shown and the plan was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - The release build of A and B took 6 h 41 min, C can start only from
       B's database, and a sign-off run peaks at about 22 GB. Three sign-off
       runs side by side need about 67 GB on a 48 GiB machine without swap,
       and a route pass (42.5 GB) beside a sign-off run does not fit at all.
     - high
     - At most two sign-off runs at once and none beside a route pass, as
       planned; run 25 then measured two side by side at 49.5 GB, the whole
       machine, and the kernel killed one, so ``scripts/release.sh`` runs
       the sign-off runs one at a time, with the rounds, own checks and
       views beside them. C's part of the release is a Vt-only round. The
       wall-time aim is about 7 hours on the machine of run 22, and the
       release run takes a session of its own.
     - Run 25 (memory of two sign-off runs side by side, and of one alone);
       the release run's wall time and peaks (``build/release/memory.txt``)
       are open until release 1.1 is built
   * - 19
     - At 833 ps with 27.3 ps of uncertainty every endpoint loses 44 ps, so
       B's worst endpoint moves from +5.0 ps to about -39 ps, on paths where
       B's round already took the best swaps. A copied register adds a clock
       sink and breaks the kept clock tree.
     - medium
     - B's database is timed at 833 ps by path class before any lever is
       chosen, with the reach of Vt swaps on each class. Instances touched
       count across B's and C's rounds. Gates and buffers may be copied,
       registers never.
     - The 833 ps picture by class (run 23); on the mended layout, round
       1's touched count over B and C, 1,302 (0.89%), by ``c-check-held``,
       and no register swapped or copied (``frozen`` clock tree unchanged),
       run 29
   * - 20
     - Hold read +5.0 ps at the fast corner before rerouting and +3.2 ps in
       sign-off after it (run 14). A pin-moving change accepted at 5 ps can
       sign off below 5 ps, and a round that times only ``func`` misses hold
       in ``shift`` on rerouted neighbours and on registers' scan outputs.
     - medium
     - Swaps keep 6 ps and pin-moving changes 8 ps of hold at the fast
       corner. Hold is timed in ``func`` and ``shift`` after each round, and
       a change that leaves an endpoint below the target is backed out.
     - Hold in ``func`` and ``shift`` at the fast corner in C's round 1
       report (+6.0 ps, none backed out, run 28) and in its sign-off
       (+6.0 ps, run 29); round 1 moved no pin and routed nothing
   * - 21
     - The post-route route closed 401 opened nets with about 92 moved
       neighbours in five of its six passes, at 42.5 GB in pass 1. A change
       set of 500 nets is beyond what has closed.
     - low
     - The post-route route now routes the whole block again from its
       route guides in one detailed route, with every net loaded, so the
       number of opened nets no longer bounds it; the routes of about 40% of
       the nets move, and closing Vt swaps on the routed database meet the
       margins.
     - Run 28: 146,794 nets routed, 0 violations, 4,947 s, 46.2 GB; closing
       swaps to setup +10.5 ps and hold +6.0 ps, and revision A's sign-off
       passes, and B's and C's (run 29). The rounds of B and C moved no pin
       (run 28)
   * - 22
     - The integration notes give the top level B's 1.97% of the shared 3%
       drop budget. C at about 2.1% leaves 0.9%, so a top level built to the
       released notes reaches 3.13%.
     - low
     - The integration notes give C's measured drop and the top level's
       allowance for it.
     - Revision C's sign-off ``ir`` figure, 2.03% (VDD) and 1.95% (VSS)
       (run 29), and the drop table and revision C section of the
       integration notes, which leave the top level 0.97% and 1.05%

Review of the reference port change
-----------------------------------

The estimator's reference port was changed so that an access overtaken by
a pilot block keeps the word it has read and completes after the block,
where before it was dropped and issued again. Frames of one pilot block with
gaps of 1 to 4 cycles had dropped the access at every block, so a write
waited for the whole run of frames. The change was reviewed in the same way,
with the access started in every cycle around a pilot block's first and last
sample, gaps of 1 to 8 cycles, both cycle parities, and a core reset in
every state of the access. The review found no port collision, no block
that used a mix of old and new reference, and no partner bin overwritten.
It showed four faults, three of them in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - The interface gives the wait as at most 1,030 cycles without saying
       what the design reaches. Its worst case is 517 cycles from the
       request reaching the estimator to the acknowledge (one-block frames,
       one-cycle gaps, a request 3 cycles before a block's last sample), so
       a check at 1,030 would pass a change that held an access over two
       blocks.
     - low
     - The interface keeps the bound of 1,030 cycles and gives the design's
       own figures, 4 cycles with no pilot block in the way and at most
       517.
     - ``make check-ref-port`` (every access within 517 cycles, 4 with no
       block in the way, and within the bound), and bench run ``collide``
       (each REF access of its one-block frames within 11 ``clk_reg`` plus
       1,030 ``clk_core`` cycles)
   * - 24
     - A REF write whose memory cycle falls in the first cycle of a core
       reset reaches the memory, while its acknowledge is lost in the reset.
       A pilot block after the reset can then use the new word before the
       repeated transfer is acknowledged, against "a write is applied once".
       The fault was there before the change.
     - low
     - The interface's row on a core reset during a transfer says so. The
       repeat writes the same word, so no RTL change.
     - ``make check-ref-port``: a core reset of 1 and 3 cycles starting in
       every cycle of a write and of a read, with no pilot block in the way
       and with the access held by one. A write was used before its
       acknowledge only where the reset began in that acknowledge's cycle,
       and every other bin, partner bins included, kept its value
   * - 25
     - The specification's reset section says that memory contents are
       never read as valid data, but the reference spectrum is kept and
       used after a core reset. The sentence was there before the change.
     - low
     - The sentence now says that the reference keeps its words and is used
       after the reset.
     - Bench run ``core_reset``, whose blocks after each reset are compared
       with the model using the reference written before it
   * - 26
     - The RTL comment on the cycle parity counts the cycle in which a pilot
       read is issued (odd), where the specification counts the memory's
       cycle (even), and the new comment on the access is not in the team's
       form.
     - low
     - Both comments corrected.
     - The netlist freeze list; synthesis gives the same netlist
