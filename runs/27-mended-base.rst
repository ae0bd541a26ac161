Run 27: the base laid out again from the mended reference port
===============================================================

The channel estimator's reference port was mended (commit d11d2e4): an
access that a pilot block overtakes now keeps the word it has read and
completes after the block, where it was dropped and issued again, which let
frames of one pilot block with short gaps hold it for as long as they went
on. The RTL of every revision changed, so the base is laid out again from
the mended RTL, as the start of new rounds of revisions B and C. This is
that base run: ``make picture`` from synthesis with an empty build folder,
in the project's folder, on the RTL and flow files of commit d11d2e4 (the
synthesis stamp, a hash of every input, equals that of the commit's tree).
Commit 9a5188a then corrected two comments in ``rtl/chan_est.sv``. A
synthesis of the corrected file in a copy of the tree gave a ``1_synth.v``
identical byte for byte, so this run's databases are those that ``make``
builds from the later commits. No RTL, constraint or flow file other than ``chan_est.sv``
changed against run 20's freeze.

What was run
------------

* ``make picture`` at 8 threads, nothing heavy beside detailed route and the
  post-route route. The sign-off command's function checks
  (``--only lock,design,bench,coverage,mutants``) and the reference port's
  unit bench ran beside synthesis, placement and the clock tree.

Result
------

Synthesis gave 137,524 cells (136,934 before the mend). Global route had
no overflow, with setup +9.8 ps and hold +5.1 ps at the slow corner and
+10.0 ps at the fast one. Detailed route ended clean after 27 iterations in
90 min at 46.3 GB. The routed database read setup -0.2 ps and fast-corner
hold +1.3 ps; the post-route edits (94 hold buffers, 10 slew buffers, 34
resized cells) brought them to +12.0 ps and +8.0 ps on the flow's
extraction.

The post-route route failed: ``make`` stopped with an error after its sixth
pass. Pass 1 (273 nets, 38.4 GB) and pass 3 (15 nets) stopped on a pin
without an access point (DRT-1231: ``u_regs.u_core.cfg_uw[57]/SI``,
``u_fft.u_twiddle6.sum_q[26]/SE``), each on a net that no pass had opened,
which went to the next pass. The checks after passes 2, 4 and 6 found 21, 4
and 8 markers, again between clock nets that the router moved as loaded
neighbours and nets it had set aside. No final database, stream or sign-off
run exists from this run. Mending the post-route route is the next work;
its cause is as in runs 18 and 20, which closed in five of the six passes.

Excerpts are in ``27-excerpts.txt``.
