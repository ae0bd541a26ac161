# Luderick-FDE

Luderick-FDE is the frequency-domain equalizer of one wideband DVB-S2X carrier
in a satellite gateway demodulator. Blocks of 512 T/2 samples (12-bit I/Q)
pass through a 512-point FFT, are multiplied bin by bin with MMSE weights
estimated from pilot blocks, return through a 512-point IFFT, wait in a hold
ring until the pilot phase estimates on both sides are known, and leave
phase-corrected as 16-bit I/Q, one sample per cycle. It is one flat ASAP7
block with 18 SRAM macros, for 1.10 GHz (550 Mbaud), with a later 1.14 GHz
revision by timing ECO and a 1.20 GHz speed grade. A mend of the channel
estimator's reference port changed the RTL after all three revisions had
been signed off, so the three are being laid out again from the mended RTL
(run 27), and none of them is signed off at this commit.

<img src="runs/fde_layout.png" alt="routed layout, cells coloured by unit, worst setup path" width="640">

## Revisions

Three revisions share one outline, pin placement, power grid and register
map. Revision A is the base at 1.10 GHz, built by the stages in `flow/`.
Revision B reaches 1.14 GHz by a timing ECO (`eco/`) on revision A's routed
database. Revision C, the 1.20 GHz speed grade, is a timing ECO on revision
B's routed database.

**Reference port mend.** Frames of one pilot block with gaps of 1 to 4
cycles between them held a REF access for as long as they went on, against
the interface's bound of 1,030 `clk_core` cycles (about 5,200 cycles for ten
such frames). Commit d11d2e4 mended the channel estimator's reference port:
an access that a pilot block overtakes keeps the word it has read and
completes after the block, so it waits for one pilot block at most (517
cycles at most from the request reaching the estimator). The RTL of commit
9a5188a, which corrects two comments of it and gives the same synthesized
netlist byte for byte, is the new netlist freeze. Each revision needs a new
layout: a new base run and B's and C's rounds on it, each signed off again.
Run 27 (runs/27-mended-base.rst) is that base run. The tables below give
the figures of the layouts before the mend, which carry the fault: revisions
A and B of release 1.0 and revision C of runs 24 and 25.

**Release 1.0 is commit 4994ce8**, as `make signoff` built both revisions
from a clean checkout of it in run 22 (runs/22-release.rst): SIGNOFF PASS
with `--release` for both sign-off configurations, and every own check of
both revisions and their views passed. Run 22 rebuilt the databases of
runs 20 and 21 bit for bit, so the figures below, which name run 20 (the
base's clean rebuild and netlist freeze, commit fa296c8) or run 21 (ECO
round 1 on run 20's database), are those of release 1.0 too. Earlier runs
are listed in runs/runs.rst. This README's figures of revisions A and B
were written in the commit that added run 22's record, and those of
revision C in the commit that added run 25's record.

### Revision A: base, 1.10 GHz (release 1.0, before the mend)

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks passed, `lock` and `record` compared; every own check passed | run 22 |
| Core clock | 1.10 GHz (909 ps), slow corner, 5% OCV | setup +0.4 ps (slow), +249.1 ps (typical), +296.0 ps (fast), TNS 0 in `func`; `shift` +4,479.4 ps | run 20 |
| Hold | 8 ps uncertainty, 5 ps beyond it at the fast corner | +14.4 ps (slow), +8.7 ps (typical), +6.7 ps (fast), in `func` and `shift` | run 20 |
| Throughput | 1 sample per cycle | 1.0000 (bench run `workload`) | run 20 |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0, bench clock 909 ps, on the RTL and the routed netlist | run 20 |
| Function | every output against the model | 12 bench runs bit for bit, on the RTL and on the routed netlist | run 20 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | run 20 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | run 20 |
| Size | about 50,000 cells (limit 150,000 after synthesis) | 136,934 after synthesis at W = 12; 145,835 routed, without taps and fill | run 20 |
| Outline | 2.5:1, 52% at the floorplan | core 355.05 x 142.02 um (50,424 um2), die 365.85 x 146.34 um (53,538 um2); pinned | run 20 |
| Utilization | | 51.9% at the floorplan, 57.6% routed (58.0% with taps) | run 20 |
| SLVT share | at most 32% of cells | 0.5% (767 of 145,835 cells) | run 20 |
| Clocks | clock-pin slew at most 60 ps; port registers within 30 ps of their mean | latency 411.9 ps, skew 103.6 ps, port skew 18.0 ps (slow, `shift`), clock-pin slew 45.2 ps (typical, sign-off), 52.8 ps worst at the slow corner (own check, every tree pin) | run 20 |
| Macro clock lead | at least 60 ps at the fast corner | 63.7 to 90.8 ps (extracted) | run 20 |
| Static IR drop | 3% per rail | 1.92% (VDD) and 1.85% (VSS) at the workload's 191.8 mW, worst at `u_ifft.u_dl1`; early estimate 2.80% / 2.98% | run 20 |
| Routing | no overflow, no DRC | global route without overflow; detailed route clean; the post-route route rerouted 497 nets in five passes; sign-off routing, DRC and LVS pass | run 20 |
| Rebuild | `make signoff` from a clean checkout | both revisions in 6 h 41 min 26 s wall time (run 22; the base alone 5 h 13 min in run 20), peak 46.0 GB (detailed route); every database bit for bit that of run 20 | runs 20, 22 |

### Revision B: timing ECO, 1.14 GHz (release 1.0, before the mend)

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with `signoff/fde_eco.toml` | SIGNOFF PASS with `--release`, 30 checks passed, `lock` and `record` compared; every own check passed | run 22 |
| Core clock | 1.14 GHz (877 ps), 27.3 ps setup uncertainty, port budgets 40% / 45% | setup +5.0 ps (slow), +229.9 ps (typical), +276.8 ps (fast), TNS 0 in `func` at 877 ps; `shift` +4,479.4 ps | run 21 |
| Hold | 5 ps beyond 8 ps at the fast corner | +14.4 ps (slow), +8.7 ps (typical), +6.7 ps (fast), in `func` and `shift` | run 21 |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0, bench clock 877 ps, on the RTL and the round's netlist | run 21 |
| Instances touched | at most 4% of the frozen netlist's instances | 140 (0.10% of 145,853): 140 Vt swaps, none added, removed or moved; no net rerouted | run 21 |
| SLVT share | at most 32% of cells | 0.6% (907 of 145,835) | run 21 |
| Frozen | logic, ports, pins, outline, clock tree, M8/V8/M9 as the base; macros and grid held | sign-off `frozen` and `equiv` pass; own held check passes (18 macros, 288,114 grid shapes) | run 21 |
| Static IR drop | 3% per rail | 1.97% (VDD) and 1.89% (VSS) at the workload's 196.2 mW | run 21 |
| Hand-off views | both revisions, Liberty within a stated tolerance of flat timing | `make views` wrote both revisions' views and `check-views` passed: 506 Liberty arcs within 0.003 ps of flat timing at each corner (tolerance 2 ps); the check fails on an arc moved by 20 ps | run 21 |

Run 22 (release 1.0) rebuilt round 1 bit for bit from the rebuilt base, so
run 21's figures above are release 1.0's.

### Revision C: timing ECO, 1.20 GHz (signed off before the mend, not released)

Figures from run 23 (runs/23-picture-833.rst), which rebuilt revisions A
and B bit for bit from commit 90a269d and timed B at 833 ps, run 24
(runs/24-c-round1.rst), round 1 of revision C, and run 25
(runs/25-c-signoff.rst), the full sign-off of that round's database, which
wrote `fde-c`'s rows in `runs/signoff.csv`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with `signoff/fde_c.toml` | SIGNOFF PASS, 30 checks passed, `lock` and `record` compared (not yet with `--release`); the first run, with `--record`, wrote the figures; every own check and its views pass | run 25 |
| Core clock | 1.20 GHz (833 ps), 27.3 ps setup uncertainty, port budgets 40% / 45% | setup +5.0 ps (slow), +203.5 ps (typical), +250.4 ps (fast), TNS 0 in `func` at 833 ps; `shift` +4,479.4 ps | run 25 |
| Hold | 5 ps beyond 8 ps at the fast corner, `func` and `shift` | +14.4 ps (slow), +8.7 ps (typical), +6.7 ps (fast) in `func` and `shift` | run 25 |
| Picture at 833 ps | by path class, before any round | revision B fails at 469 endpoints, WNS -39.0 ps, TNS -10,079.8 ps, all register to register; 4,393 logic swaps to SLVT would close every class (+1.0 ps) | run 23 |
| Round 1 | Vt swaps first; hold kept at 6 ps at the fast corner, backed out in `shift` under 6 ps | 1,346 LVT-to-SLVT swaps (1,205 single, 141 on 20 whole paths), no net opened or moved, none backed out; rebuilt bit for bit with this commit's scripts (database, DEF, netlist) | runs 24, 25 |
| Equivalence | proved against revision B's netlist and the RTL | 70 outputs, 20,625 registers (next state, clock, reset) and 2,052 macro inputs proved equal to B's netlist; `rtl` proof passes | run 25 |
| Frozen | logic, ports, pins, pin order, outline, clock tree, M8/V8/M9 as revision B | `frozen` passes: 1,346 cells resized, 0 added, removed or moved, 0 nets rerouted | run 25 |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0, bench clock 833 ps, on the RTL and by gate-level simulation of the final netlist from four initial states | run 25 |
| Instances touched | at most 4% of the frozen netlist's instances over B's and C's rounds (5,834) | 1,486 of 145,853 (1.02%): B's 140 and C's 1,346 swaps (`c-check-held`) | run 24 |
| SLVT share | at most 32% of cells | 1.5% (2,253 of 145,835) | run 24 |
| Power | recorded with its parts | 202.8 mW: 125.1 internal, 11.2 switching, 2.6 leakage, 64.0 stated memory power; 19.4 of it in the clock tree (revision B: 196.2 mW, 118.9 / 10.7 / 2.6 / 64.0, clock 18.5) | run 25 |
| Static IR drop | 3% per rail, shared with the top level | 2.03% (VDD) and 1.95% (VSS), leaving the top level 0.97% and 1.05% (revision B: 1.97% and 1.89%) | run 25 |
| Hand-off views | Liberty within 2 ps of flat timing | `make views-c` and `check-views-c` pass: 506 arcs within 0.003 ps at each corner; the check fails on an arc moved by 20 ps | run 25 |
| Release | `make signoff` from a clean checkout, about 7 hours | not made (release 1.1): in a clean clone of 33cc514 the stages ran 1.1 to 1.7 times as slowly as in run 23, and the session ended after A's and B's SIGNOFF PASS with `--release` and C's round (bit for bit), before C's sign-off run; the reference port mend then changed the RTL | run 26 |

## Status

No revision of this commit's RTL is signed off. The mended RTL passes the
sign-off command's function checks: `signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants` (12 bench runs at 909 ps, 99.8% of lines
and 99.4% of branches, 28 of 30 mutants and 14 of 20 in control caught, the
same eight survivors as below) and `signoff run signoff/fde_c.toml --only
lock,design,bench` at 833 ps, and `make check-ref-port` passes. Run 27, the base's layout from the mended RTL, ran through detailed route (clean) and the post-route edits, but its post-route route ended after its six passes with 8 markers left, so no final database exists at this commit.

Release 1.0 is commit 4994ce8. `make signoff` from a clean checkout of it,
in the project's folder (run 22, runs/22-release.rst), ran without a stop in
6 h 41 min 26 s and gave, with `--release`:

- revision A, `signoff/fde.toml`: SIGNOFF PASS, 30 checks passed;
- revision B, `signoff/fde_eco.toml`: SIGNOFF PASS, 30 checks passed;

and every own check of both revisions, both revisions' views and their
check passed. Release 1.0 has the reference port fault.

Before the mend, run 25 signed off round 1 of revision C (run 24's database)
with `signoff/fde_c.toml`: SIGNOFF PASS with 30 checks passed, after a first
run with `--record` wrote its figures to `runs/signoff.csv`. Run 23 timed
revision B at 833 ps: 469 endpoints fail by up to 39.0 ps. Round 1 closes
them with 1,346 Vt swaps and no net opened, reaching +5.0 ps of setup at the
slow corner and keeping +6.7 ps of hold at the fast corner in both modes,
with 1.02% of the instances touched over B's and C's rounds. Its
single-swap ranking stalled at 23 endpoints, because it refuses swaps that
load other branches of their driver, and passes that swap a whole path's
cells together cleared them. Release 1.1, the clean build of A, B and C
from commit 33cc514, was not finished (run 26) and is not to be made, since
it carries the fault. `signoff/pending` is empty.

**Netlist freeze.** The base's final routed database and netlist as `make`
builds them from the RTL and flow files of this commit (`build/flow/7_eco.odb`,
`build/flow/7_eco.v`, run 27) are the start of B's round, and B's are the
start of C's. The RTL, the base's SDC (`constraints/fde.sdc`, `func.sdc`,
`shift.sdc`), every file under `flow/` and the Makefile's stages stay as
they are, so that `make` rebuilds that database exactly. Before the mend,
three clean builds from the freeze of commit fa296c8 (runs 18, 20 and 22)
gave the same databases bit for bit up to the post-route edits, and runs 20
and 22 to the end. `signoff/frozen_base.sha256` lists those files' hashes
(rewritten for the mended `rtl/chan_est.sv`), and the own check `make
check-freeze` (also in `make ci`) fails on any change; it was seen to fail on
a copy with one stage script changed (`make check-freeze-fault`).

Before the mend, revision B was ECO round 1 on the frozen base (run 21,
runs/21-eco-round1.rst, rebuilt bit for bit in run 22): 140 LVT-to-SLVT
swaps close 877 ps with +5.0 ps of setup at the slow corner and keep hold at
+6.7 ps at the fast corner, touching 0.10% of the instances with no net
rerouted. Run 21 wrote this configuration's figures to `runs/signoff.csv`;
the base's rows there were written from run 20's database by a sign-off run
with `--record` (runs/20-clean-rebuild.rst). Run 22's release sign-off runs
compared both configurations with those rows.

Open, with their reasons:

- Layout of the mended RTL. Run 27 (runs/27-mended-base.rst) lays out the
  base again from it, at the pinned outline, pins, macro placement and
  power grid. It routed cleanly in detailed route (0 violations, 46.3 GB); the post-route edits (105 cells added, 34 resized) left setup at +12.0 ps and hold at +8.0 ps on the flow's extraction, but the post-route route failed: two passes stopped on pins without access points (DRT-1231) and the check after pass 6 still found 8 markers between moved clock nets and set-aside nets. That is the next work, in the post-route route, before any sign-off. Still to do, in this order: revision A's sign-off
  run with `--record` (its rows in `runs/signoff.csv` are those of the
  layout before the mend), B's round on the new base and C's round on the
  new B (`make eco-rounds`, `make c-rounds`, whose ranking scripts take the
  failing endpoints of the database they start from), their sign-off runs
  with `--record`, latency at each clock, the own checks, the views of the
  three revisions, and the integration notes' figures. Whether the round
  scripts, unchanged, close the new layout is not known yet.
- Release of the mended design: `make signoff` from a clean checkout with
  `--release` at every level has not been run. Release 1.1 of commit 33cc514
  (run 26) was not finished and is not to be made, since it carries the
  reference port fault.
- Wall time of `make signoff`: 6 h 41 min 26 s for A and B in run 22, and
  at run 26's machine speed about 8 h 45 min for A, B and C, more than a
  session. Two sign-off runs side by side filled the machine's 49.5 GB and
  the kernel killed one (run 25), so the recipe (`scripts/release.sh`) runs
  the three sign-off runs one after another, about 48 to 56 minutes each,
  with the rounds of B and C and the own checks and views beside them. It
  has not run from a clean checkout to the end.
- Routing memory: detailed route peaks at 46.3 GB and the post-route
  route's first pass at 38.4 GB (run 27; 46.7 and 42.1 GB in run 23),
  above the 36 GB aimed at, on a machine of 49.5 GB without swap, so nothing
  else may run beside them. Thread count and allocator were ruled out
  (runs/16-rebuild.rst).
- The post-route route takes at most six passes. Its checks find markers
  between clock nets that the router moved as loaded neighbours and nets it
  had set aside, and the router can stop on a pin without an access point
  (DRT-1231) on a net that no pass opened, which hands that net to the next
  pass. Run 27 needed more than six: it failed with 8 markers after pass 6.

## Own checks

`make signoff` runs the three sign-off configurations and every own check
of the three revisions, each as a target of its own (`make -k own-checks
check-views-base`, `make -k eco-checks check-views-eco` and `make -k
c-checks check-views-c`), and fails if any of them does. Results of run 20
(base), run 21 (revision B) and runs 24 and 25 (revision C); run 22
(release 1.0, whose recipe had no revision C) gave the same figures in
every check of A and B:

| Check | Target | Result |
| --- | --- | --- |
| The base's inputs are those of the netlist freeze | `check-freeze` | passes: 76 entries of `signoff/frozen_base.sha256` (added after run 20; run in CI) |
| No unknown control output after reset, four-state Icarus simulation | `check-xstate` | passes (6,000 cycles), run 20 |
| Utilization at the floorplan and after routing | `check-utilization`, `eco-check-utilization` | passes: 51.9% and 57.6%, both revisions |
| Vt mix, SLVT at most 32% of cells | `check-vt-mix`, `eco-check-vt-mix` | passes: 0.5% (767 of 145,835) in run 20, 0.6% (907) in run 21 |
| Clock-pin slew at every tree pin, every corner and mode | `check-clock-slew`, `eco-check-clock-slew` (`func` at 877 ps) | passes: 0 pins over 60 ps, 52.8 ps worst at the slow corner, both revisions |
| Scan shift through all 16 chains on the final netlist | `check-scan-shift`, `eco-check-scan-shift` | passes: 16 chains, longest 1,352 flops, both revisions |
| Early static drop with the specification's macro power | `ir-estimate` | passes: 2.80% (VDD) and 2.98% (VSS) at global route, run 20 |
| Macros and supply grid held, instances touched within 4% | `check-held` | passes: 18 macros and 288,114 grid shapes as in the base; 140 touched (0.10%), run 21 |
| Hand-off views read back, Liberty port arcs against flat timing within 2 ps | `check-views` | passes for both revisions: 506 arcs within 0.003 ps at each corner, run 21 |
| Revision C's own checks: held macros and grid with instances touched over B's and C's rounds, Vt mix, clock-pin slew at 833 ps, scan shift, utilization | `c-checks` | pass: 18 macros and 288,114 grid shapes held, 1,486 touched (1.02%); SLVT 1.5%; 0 pins over 60 ps, 52.8 ps worst; 16 chains, longest 1,352; 57.6% routed (run 24; scan shift again in run 25) |
| Revision C's views | `check-views-c` | passes: 506 arcs within 0.003 ps at each corner, run 25 |

`make check-freeze-fault`, `check-held-fault`, `c-check-held-fault`,
`check-views-shifted-base`, `check-views-shifted-eco` and
`check-views-shifted-c` show those checks failing on a damaged copy
(runs 20, 21, 24 and 25).

`make ci` also runs the floorplan check on the globally placed database, and
`make check-hold-ring` proves the hold ring's read index bound (see
Verification notes).

Latency (constant, at most 3,232 cycles at each pilot spacing) and the spread
of the port registers around their mean clock arrival are judged by the
sign-off command itself, through the bench runs `p2` to `p4` with the goals
`bench_max_latency_cycles` and `bench_max_latency_spread_cycles`, and through
its `clocks` check with the goal `port_skew_ns`. The project adds no copy of
those checks. The flow's clock report (`build/flow/7_eco_clock.rpt`) gives
the insertion delay and the port-register figures at each corner.

## Verification notes

The top-level bench has 12 runs, listed with the review findings they cover in
`doc/design_review.rst`. Every run compares each output sample and flag with
the reference model. The latency spread is measured within each pilot spacing,
so the run that changes the spacing reports zero. Its unknown-value checks
cannot fire under Verilator, which is two-state, so `scripts/xstate_sim.sh`
repeats the reset case in Icarus with four states.

Eight mutants of the current draw survive, each argued to change no output
that the bench can reach:

| Mutant | Reason it is unobservable |
| --- | --- |
| `weight_scale` constant in `shift > 0` | Differs only at shift 0, where both paths give the same saturated weight |
| `phase_est` bit 2 of `head_count - 1` | The hold count is at most 4, so that bit is never set |
| FFT delay-line write enable held high (two mutants) | The extra write goes to a word that the next cycle's real write overwrites before any read |
| `eq_mult` bank chip enable loses its reset | Only adds reads during reset, which leave the memory unchanged |
| `phase_est` start-estimate queue entry 3 never written | At most two start estimates are ever outstanding |
| `chan_est` reset term of the clock-gate enable | No flop behind that gate has a reset, and its contents are used only under reset-cleared valid bits |
| `reg_core` write qualifier | Configuration registers reach the core only as writes |

The vectoring CORDIC's priority tree gave one more survivor (`found[172]`
stuck at 0, where bit 40 of the start estimate's magnitude enters the first
level of the weight unit's tree). It shows only for a start estimate whose
leading magnitude bit is 40, with bit 39 clear in both components. The bench
run `fade` produces one: its frame opens in a deep fade and recovers at the
second pilot, with an averaging shift of 7 and reference words at a gain of 8,
so that pilot's start estimate is about 1.08 x 2^40. That run now catches the
mutant.

The hold ring reads its captured words with a three-bit index over five
entries, and synthesis ties the reads of entries 5 to 7 to zero (Yosys reports
them as undriven). The index is the write slot (0 to 4) plus 4 - P plus one
bit, reduced once by 5, so it stays at most 4 while P is 2 to 4, which the
register file enforces. A SymbiYosys proof over the hold ring alone
(`make check-hold-ring`, part of `make ci`) shows this for every input
sequence, with P free to change in any cycle within 2 to 4 and the macros'
read data left free. From the first reset on, the slot of every read is at
most 4, and the word index is at most 4 from its second load after the reset,
since that register has no reset of its own. A counterexample, or no answer
within 600 seconds, fails the target. The check cannot stand in the bench,
because the bench may not reach inside the design.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification (with floorplan and clocking), interface, integration notes, design review |
| `model/` | Bit-accurate reference model in Python, with its own tests |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models |
| `tb/`, `tests/` | Top-level testbench, its generated cases, unit benches, four-state and scan benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, placement, scan, clock tree and routing stages |
| `scripts/` | Checks of what the sign-off command does not measure |
| `eco/` | Timing ECO rounds for 1.14 GHz (revision B) and 1.20 GHz (revision C), their reports and their own checks |
| `retired/` | Scripts that made earlier layouts and that the current flow no longer runs, each with the commits at which they run |
| `views/` | Hand-off views of the three revisions |
| `signoff/` | Sign-off configurations of the three revisions, locked limits and open items |
| `runs/` | Run table, run records and report excerpts |

## Use

The test command, which CI runs, is `make ci`: the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the hold
ring proof, the netlist freeze check (and its fault), the flow through
global placement, an early sign-off run on the placed database and the
floorplan check. The stages are `make synth`,
`floorplan`, `pdn`, `global_place`, `place`, `scan`, `cts`, `clock_nets`
(repair of slow tree nets after a first global route), `global_route`,
`route` (detailed route, fill and the extracted timing report), `eco` (the
post-route repair: edits with extracted parasitics and an incremental global
route of the nets they changed, then one detailed route of the whole block
from its route guides, which fails on any violation or unrouted net left,
and fill), `gds` and `picture`, each saving its database under `build/flow/` and rerun only when
the content of its inputs changes. Every stage appends its wall time and peak
memory to `build/flow/stage_times.txt`. The sign-off command and the own
checks read the post-route database (`build/flow/7_eco`).
`make signoff` builds the three revisions from RTL to GDS and signs them off
(`scripts/release.sh`): the base's stages, then the three sign-off runs
one at a time, each with `--release` and as soon as the one before has
ended and its database is written (`signoff/fde.toml`, `fde_eco.toml`,
`fde_c.toml`). Beside them, one `make` at a time with at most two jobs,
run B's round and stream from the base's routed database, C's round and
stream from B's, and then the own checks and views of A, B and C. No
route runs beside any sign-off run. The recipe samples the machine's
memory in use and each sign-off run's process tree every 10 s
(`scripts/memory_log.py`, `build/release/memory.txt`). Measured peaks, in
GB of 10^6 kB on a machine of 49.5 GB (48,327 MiB) without swap: detailed
route 46.7 GB and the post-route route's first pass 42.1 GB (largest
process, run 23); one sign-off run alone 28.9 GB on the machine, with its
largest process at 19.0 to 22.4 GB (runs 21 and 25); two sign-off runs
side by side 49.5 GB, the whole machine, when the kernel killed one of
them (run 25). Run 22
built A and B with the recipe of release 1.0 in 6 h 41 min 26 s, the
stages up to global route taking 55 min 49 s, detailed route 88 min 17 s,
the post-route stage 2 h 35 min and the two sign-off runs with B's round
and then the own checks and views 1 h 28 min. Run 23 built A to its
post-route database and B's round and stream in 4 h 12 min, stages that
took about 5 h 25 min in run 22 (runs/23-picture-833.rst).
`make signoff-eco` signs off revision B alone and `make signoff-c`
revision C alone.

`make raised` times the final database at the raised clock (877 ps) by path
class (`scripts/raised_clock.tcl`), and `make c-picture` times revision B's
database at 833 ps by path class, with the reach of Vt swaps on each class.

The timing ECO for 1.14 GHz starts from the frozen base's final database
(`build/flow/7_eco`) and writes each round under `build/eco/`:
`make eco-rounds` runs the rounds (round 1, `eco/round1.tcl`, swaps the
threshold voltage of cells on failing paths, ranked by the failing endpoints
each swap repairs), `make eco-gds` streams the last round, and `eco-checks`
runs the ECO's own checks (macros and supply grid held, instances touched
within 4%, Vt mix, clock-pin slew, scan shift, utilization).
Revision C's rounds start from revision B's database and write under
`build/eco_c/`: `make c-rounds` (round 1, `eco/c_round1.tcl`, swaps the
threshold voltage of logic cells on failing paths at 833 ps one by one,
ranked by the endpoints each repairs, then of a whole path's cells together
where single swaps no longer gain, then of registers, and backs out in
`shift` mode every change on a fast-corner hold path under 6 ps),
`make c-gds`, and `c-checks` for the same own checks, with
instances touched counted over B's and C's rounds together.
`make views` writes the views of the three revisions under
`build/views/` (GDS, LEF abstract, Liberty at the slow, typical and fast
corners, netlists with and without physical cells, SPEF per corner, SDC per
mode), and `make check-views` reads them back and compares the Liberty's port
arcs with flat timing of the routed database within 2 ps at each corner.

Tools needed: the `signoff` sign-off command, OpenROAD, Yosys (with
`read_slang`), SymbiYosys, Verilator, Icarus Verilog, KLayout, GNU time, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Python 3 with
NumPy and pytest.
