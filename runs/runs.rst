Runs
====

Slack is taken at the slow corner in function mode, with 5% OCV, ideal clocks
and placement parasitics. Cell area counts standard cells without taps. Hold,
overflow and DRC are filled in once the clock tree and routing exist. From
the clock tree on, clocks are propagated and the parasitics are those of the
stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - W = 12, synthesis buffers kept
     - electrical repair
     - -957
     - -444.3
     -
     -
     -
     - 17,104
     - placement_first.rst
   * - W = 12, synthesis buffers rebuilt
     - electrical repair, legalized
     - -708
     - -190.2
     - -14.5
     -
     -
     - 16,927
     - placement_first.rst
   * - W = 12, CORDIC with logarithmic shifter
     - global placement
     - -982
     - -329.5
     -
     -
     -
     - 17,909
     - none (synthesis buffers kept, before repair)
   * - W = 12, CORDIC with logarithmic shifter
     - setup repair, LVT pass (stopped reading at iteration 910)
     - -42
     - -3.3
     -
     -
     -
     -
     - placement_first.rst
   * - W = 12, retimed RTL, modules mapped one by one
     - placement with setup repair (floorplan check failed)
     - +20
     - 0.0
     - -14.5
     -
     -
     - 19,066
     - 04-placement.rst
   * - Same, south hold ring slots facing east
     - placement with setup repair
     - +19
     - 0.0
     - -14.5
     -
     -
     - 19,061
     - 04-placement.rst
   * - Same, scan, clock tree with macro branches
     - clock tree, repaired (clock-pin slew check fails)
     - +17
     - 0.0
     - +8.6
     -
     -
     - 20,547
     - 05-clock-tree.rst
   * - Same
     - global route, repaired
     - +9
     - 0.0
     - +5.5
     - 0
     -
     - 20,633
     - 06-global-route.rst
   * - Same
     - detailed route, stopped by DRT-0255 in the first optimization iteration
     -
     -
     -
     - 0
     -
     - 20,633
     - 07-detail-route.rst
   * - Rows kept out of pin fronts, ties in front of pins
     - detailed route, stopped by DRT-0255 at the same pins
     - +9
     - 0.0
     - +2.7
     - 0
     -
     -
     - 09-pin-access.rst
   * - Macros on their pin tracks, repeater trunk and fanout 12 in the tree
     - global route, repaired
     - +8.5
     - 0.0
     - +2.1
     - 0
     -
     -
     - 11-routed.rst
   * - Same
     - detailed route, fill, sign-off on extracted parasitics
     - +0.1
     - 0.0
     - -19.0
     - 0
     - 57 (sign-off)
     - 20,824
     - 11-routed.rst
   * - Same, timing ECO on extracted parasitics
     - ECO repair, detailed route stopped (segmentation fault)
     -
     -
     -
     -
     - 3,787,576 after the first pass
     -
     - 12-eco.rst
   * - Register names kept, M8 at 7.2 um, north macros flipped, clock nets repaired after a first global route
     - global route, repaired
     - +9.3
     - 0.0
     - +3.3
     - 0
     -
     -
     - 13-rebuilt.rst
   * - Same
     - detailed route, fill, sign-off on extracted parasitics
     - +1.1
     - 0.0
     - -2.7
     - 0
     - 0
     - 20,775
     - 13-rebuilt.rst
   * - Timing ECO on the routed database: two clock pins moved to a driver copy, 85 cells added, every net routed again
     - detailed route, fill, sign-off on extracted parasitics
     - +9.0
     - 0.0
     - +3.2
     - 0
     - 0
     - 20,781
     - 14-eco.rst
   * - Run 14's routed database timed at 877 ps (sign-off parasitics); sizing and Vt swaps alone close it with 148 instances changed
     - timing only
     - -23.0
     - -0.9
     - +3.2
     -
     -
     -
     - 15-raised-clock.rst
   * - Rebuild with delay lines facing their butterflies; post-route repair routes only the 587 nets it touched
     - detailed route, post-route repair, fill, sign-off on extracted parasitics
     - +11.3
     - 0.0
     - +8.0
     - 0
     - 57 (sign-off)
     - 20,824
     - 16-rebuild.rst
   * - Run 16's post-route edits routed again with routed nets within 10 um loaded and a rule check after each pass
     - post-route route, fill, sign-off on extracted parasitics
     - +10.9
     - 0.0
     - +6.9
     - 0
     - 0 (sign-off, after pass 3)
     - 20,824
     - 17-post-route-check.rst
   * - First rebuild from a clean checkout: stopped in the post-route route's pass 3 (3 h 31 min); stage completed by hand with the changed route (passes 3 and 4, no marker)
     - clean rebuild to post-route pass 3; completion and sign-off by hand
     - +0.5
     - 0.0
     - +6.7
     - 0
     - 0 (sign-off)
     - 20,820
     - 18-clean-rebuild.rst
   * - Timing ECO round 1 at 877 ps on run 18's database (development): 140 Vt swaps ranked by endpoints repaired, no reroute
     - ECO round, sign-off on extracted parasitics (fails only record)
     - +5.0
     - 0.0
     - +6.7
     - 0
     - 0 (sign-off)
     - 20,820
     - 19-eco-round1.rst
   * - Rebuild from a clean checkout of commit fa296c8 by ``make signoff`` in 5 h 13 min: SIGNOFF PASS, every own check passed; the frozen base
     - full flow, post-route route (five passes), sign-off on extracted parasitics
     - +0.4
     - 0.0
     - +6.7
     - 0
     - 0 (sign-off)
     - 20,820
     - 20-clean-rebuild.rst
   * - Timing ECO round 1 at 877 ps on the frozen base: 140 Vt swaps, no reroute; SIGNOFF PASS with the ECO configuration, figures recorded
     - ECO round, sign-off on extracted parasitics
     - +5.0
     - 0.0
     - +6.7
     - 0
     - 0 (sign-off)
     - 20,820
     - 21-eco-round1.rst
   * - Release 1.0: ``make signoff`` from a clean checkout of commit 4994ce8 builds both revisions in 6 h 41 min, bit for bit as runs 20 and 21; SIGNOFF PASS with ``--release`` for both configurations, every own check and both revisions' views passed
     - full flow, post-route route, ECO round 1, both sign-off runs with ``--release``
     - +0.4 (909 ps), +5.0 (877 ps)
     - 0.0
     - +6.7
     - 0
     - 0 (sign-off)
     - 20,820
     - 22-release.rst
   * - Revisions A and B rebuilt bit for bit in 4 h 12 min and B timed at 833 ps for revision C: 469 endpoints fail; 4,393 logic swaps to SLVT would close them with +1.0 ps; the first try of C's Vt round stalls at -10.1 ps after 1,207 swaps
     - B's routed database at 833 ps on the flow's extraction, no sign-off run
     - -39.0 (833 ps)
     - -10.08
     - +6.7
     - 0
     -
     - 20,820
     - 23-picture-833.rst
   * - Revision C, round 1 at 833 ps on revision B's database: 1,346 LVT-to-SLVT swaps (1,205 single, 141 on 20 whole paths), no net opened; own checks pass, 1.02% of instances touched over B and C; sign-off ``slack`` alone passes, full sign-off not run
     - ECO round, round's report and sign-off ``slack`` on extracted parasitics
     - +5.0 (833 ps)
     - 0.0
     - +6.7
     - 0
     -
     - 20,820
     - 24-c-round1.rst
   * - Revision C signed off at 833 ps (SIGNOFF PASS, 30 checks, figures recorded); revision B's sign-off again for its power parts (SIGNOFF PASS, record compared); C's views written and checked; two sign-off runs side by side filled the machine and one was killed, so the release recipe runs them one at a time
     - sign-off on extracted parasitics
     - +5.0 (833 ps)
     - 0.0
     - +6.7
     - 0
     - 0
     - 20,820
     - 25-c-signoff.rst
   * - Release 1.1, first sitting: ``make signoff`` in a clean clone of commit 33cc514; every stage 1.1 to 1.7 times as slow as in run 23; revision A and B's and C's rounds bit for bit as runs 20 to 25, A's and B's sign-off runs SIGNOFF PASS with ``--release``; C's sign-off run and the own checks not finished in the session, and the release was not resumed (the machine was replaced and run 27 changed the RTL)
     - full flow, post-route route, B's and C's rounds, A's sign-off with ``--release``
     - +0.4 (909 ps)
     - 0.0
     - +6.7
     - 0
     - 0 (sign-off)
     - 20,820
     - 26-release.rst
   * - Base laid out again from the mended reference port (RTL of commit d11d2e4): detailed route clean; the post-route route failed after six passes with 8 markers left
     - post-route route, failed
     - +12.0 (909 ps, after the edits)
     - 0.0
     - +8.0
     - 0
     - 8 markers
     -
     - 27-mended-base.rst
   * - Mended RTL laid out to sign-off: post-route route of the whole block from its guides (clean), closing Vt swaps (one logic cell to SLVT, ten registers to RVT), revision A SIGNOFF PASS with ``--record``; B's round 1 (115 swaps) and C's round 1 (1,187 swaps) built
     - revision A signed off; B's and C's rounds
     - +10.5 (909 ps)
     - 0.0
     - +6.0
     - 0
     - 0 (sign-off)
     - 20,854
     - 28-mended-layout.rst
   * - Revisions B and C of the mended RTL signed off (SIGNOFF PASS with ``--record``, 29 checks each); own checks of the three revisions pass except the clock-tree slew check (16 pin-corners over 60 ps, worst 82.5 ps); views of the three revisions written and read back; the post-route edits, closing swaps and both rounds rebuilt byte for byte in a fresh checkout
     - revisions B and C signed off
     - +5.0 (877 ps), +5.0 (833 ps)
     - 0.0
     - +6.0
     - 0
     - 0 (sign-off)
     - 20,854
     - 29-b-c-signoff.rst
   * - Clock repeaters after routing, first try (commit 4daa418): four repeaters for nine slow tree loads, post-route route clean (0 violations, 5,108 s); the closing swaps stopped at 4.0 ps of fast hold, under their 5.0 ps floor
     - closing swaps, failed
     - +10.9 (909 ps, closing swaps)
     - 0.0
     - +4.0
     - 0
     - 0 (post-route route)
     -
     - 30-repeater-try.rst
   * - The flow of commit fd61681 (clock repeaters after routing, leaf buffer swaps) built from the RTL on a new machine: detailed route clean (2 h 55 min), post-route edits as in run 30; stopped in the post-route route when the session's time ran out
     - post-route route, stopped
     - -0.2 (909 ps, routed database)
     -
     - +1.3 (fast, routed database)
     - 0
     - 0 (detailed route)
     -
     - 31-repeater-build.rst
   * - The flow of commit a3b36b7 (closing swaps repair and check hold at both corners) built from the RTL: the same layout as run 31 up to the closing swaps, which found -0.0 ps of slow-corner hold on a memory read path and kept 116 swaps (98 registers and 11 leaf buffers at the fast corner, 2 registers and 5 leaf buffers at the slow one); clock-tree slew checks pass in all three revisions (worst 48.8 ps); revisions A, B and C SIGNOFF PASS with ``--record`` (C's round after a mend of its shift back-out, commit 2d18905); own checks and views pass
     - revisions A, B and C signed off
     - +10.9 (909 ps), +5.0 (877 ps), +4.5 (833 ps)
     - 0.0
     - +5.8 (fast), +6.5 (slow)
     - 0
     - 0 (sign-off)
     - 20,855
     - 32-slow-hold.rst
   * - Release build: ``make signoff`` from a clean clone of commit 97378b2 in 6 h 20 min 59 s; the same layout, rounds and figures as run 32; revisions A, B and C SIGNOFF PASS with ``--release`` (30 checks each, ``record`` 19 of 19); every own check and view of the three passes
     - revisions A, B and C signed off with ``--release``
     - +10.9 (909 ps), +5.0 (877 ps), +4.5 (833 ps)
     - 0.0
     - +5.8 (fast), +6.5 (slow)
     - 0
     - 0 (sign-off)
     - 20,855
     - 33-release.rst
