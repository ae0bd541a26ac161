# Luderick-FDE

Luderick-FDE is the frequency-domain equalizer of one wideband DVB-S2X carrier
in a satellite gateway demodulator. Blocks of 512 T/2 samples (12-bit I/Q)
pass through a 512-point FFT, are multiplied bin by bin with MMSE weights
estimated from pilot blocks, return through a 512-point IFFT, wait in a hold
ring until the pilot phase estimates on both sides are known, and leave
phase-corrected as 16-bit I/Q, one sample per cycle. It is one flat ASAP7
block with 18 SRAM macros, for 1.10 GHz (550 Mbaud), with a later 1.14 GHz
revision by timing ECO and a 1.20 GHz speed grade. At
this commit revisions A, B and C of the current netlist freeze are signed
off: `make signoff` from a clean checkout of commit 97378b2 gave SIGNOFF
PASS with `--release` for all three and every own check passed (run 33).

<img src="runs/fde_layout.png" alt="routed layout, cells coloured by unit, worst setup path" width="640">

## Revisions

Three revisions share one outline, pin placement, power grid and register
map. Revision A is the base at 1.10 GHz, built by the stages in `flow/`.
Revision B reaches 1.14 GHz by a timing ECO (`eco/`) on revision A's routed
database. Revision C, the 1.20 GHz speed grade, is a timing ECO on revision
B's routed database.

**Reference port.** Since commit d11d2e4 a REF access that a pilot block
overtakes keeps the word it has read and completes after that block, so it
waits for one pilot block at most (517 cycles from the request reaching the
estimator), within the interface's bound of 1,030 `clk_core` cycles, also
for runs of one-block frames with gaps of 1 to 4 cycles (`make
check-ref-port`). The layouts of release 1.0 and of revision C before that
commit let such runs hold an access for as long as they went on. The tables
give the figures of run 32 (runs/32-slow-hold.rst), which built the current
netlist freeze (the RTL of commit 9a5188a with the flow of commit a3b36b7)
from the RTL; run 33 (runs/33-release.rst), the release build of commit
97378b2 from a clean checkout, gave the same figures.

**Release 1.0 is commit 4994ce8**, as `make signoff` built both revisions
from a clean checkout of it in run 22 (runs/22-release.rst): SIGNOFF PASS
with `--release` for both sign-off configurations, and every own check of
both revisions and their views passed. Release 1.0 has the reference port
fault. The scripts of its post-route route in passes are kept in
`retired/post_route_passes/`, and run from a checkout of 4994ce8 or 33cc514.

### Revision A: base, 1.10 GHz (mended RTL, run 32)

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults, record not applicable), the run with `--record` that wrote `fde`'s rows in `runs/signoff.csv`; the same with `--release` in run 33 | runs 32, 33 |
| Core clock | 1.10 GHz (909 ps), slow corner, 5% OCV | setup +10.9 ps (slow), +257.4 ps (typical), +323.5 ps (fast), in `func` | run 32 |
| Hold | 8 ps uncertainty, 5 ps beyond it at the fast corner | +6.5 ps (slow), +10.4 ps (typical), +5.8 ps (fast), in `func` and `shift` | run 32 |
| Throughput | 1 sample per cycle | 1.0000 (bench run `workload`) | run 32 |
| Latency | constant, at most 3,232 cycles | at most 3,209 cycles, spread 0, bench clock 909 ps, on the RTL (sign-off's bench runs); sign-off's gate-level runs on the synthesized and the routed netlist pass from four initial states | run 32 |
| Function | every output against the model | 12 bench runs bit for bit on the RTL; `gatesim` passes 24 items | run 32 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | run 32 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | run 32 |
| Size | about 50,000 cells (limit 150,000 after synthesis) | 137,506 after synthesis at W = 12; 127,984 in sign-off's count (buffers and ties aside) | run 32 |
| Outline | 2.5:1, 52% at the floorplan | core 355.05 x 142.02 um (50,424 um2), die 365.85 x 146.34 um (53,538 um2); pinned | run 32 |
| Clocks | clock-pin slew at most 60 ps; port registers within 30 ps of their mean | `clk_core` latency 390.9 ps mean (slow, sign-off), port skew 18.7 ps (slow, sign-off), clock-pin slew 36.1 ps (typical, sign-off); worst tree-pin slew **48.8 ps at the slow corner** (60 ps limit) at `clock_split_30/A`, 0 of 25,394 tree pins over 60 ps at any corner (`check-clock-slew`) | run 32 |
| Macro clock lead | at least 60 ps at the fast corner | 65.2 to 80.5 ps (fast), 90.9 to 120.8 ps (slow), extracted, the flow's clock report of the final database | run 33 |
| Static IR drop | 3% per rail | 1.92% (VDD) and 1.85% (VSS) at the workload's 192.0 mW, worst at `u_ifft.u_dl1.u_mem` | run 32 |
| Routing | no overflow, no DRC | global route without overflow; detailed route clean; the post-route route of the whole block clean (0 violations); sign-off routing, DRC and LVS pass | run 32 |
| Closing | Vt swaps on the routed database | 116 swaps, no logic cell: 98 registers to RVT and 11 leaf clock buffers for the fast corner, 2 registers to RVT and 5 leaf buffers to SLVT for the slow one; setup +10.9 ps; hold -4.0 to +5.8 ps (fast), -0.0 to +6.5 ps (slow) | run 32 |
| Rebuild | `make signoff` from a clean checkout | SIGNOFF PASS with `--release` for A, B and C, every own check and view passed, in 6 h 20 min 59 s from a clean clone of commit 97378b2 | run 33 |

### Revision B: timing ECO, 1.14 GHz (mended RTL, run 32)

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with `signoff/fde_eco.toml` | SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults, record not applicable), the run with `--record` that wrote `fde-eco`'s rows in `runs/signoff.csv`; the same with `--release` in run 33 | runs 32, 33 |
| Core clock | 1.14 GHz (877 ps), 27.3 ps setup uncertainty, port budgets 40% / 45% | setup +5.0 ps (slow), +233.0 ps (typical), +304.3 ps (fast) in `func`; `shift` +4,408.1 ps | run 32 |
| Hold | 5 ps beyond 8 ps at the fast corner | +6.5 ps (slow), +10.4 ps (typical), +5.8 ps (fast), in `func` and `shift` | run 32 |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0, bench clock 877 ps, on the RTL and by gate-level simulation of the final netlist from four initial states (48 runs) | run 32 |
| Round 1 | Vt swaps first; hold kept at 6 ps at both corners at each swapped cell, floors of 5 ps (fast) and 2 ps (slow) in `func_877` | 123 LVT-to-SLVT swaps in six passes; none added, removed or moved, no net rerouted; hold +5.8 ps (fast) and +6.5 ps (slow) | run 32 |
| Equivalence | proved against the synthesized netlist and the RTL | 70 outputs, 20,626 registers (next state, clock, reset) and 2,052 macro inputs proved equal; `rtl` passes | run 32 |
| Frozen | logic, ports, pins, pin order, outline, clock tree, M8/V8/M9 as the base | `frozen` passes | run 32 |
| Instances touched | at most 4% of the frozen netlist's instances | 123 of 145,883 (0.08%), all Vt swaps (`check-held`) | run 32 |
| SLVT share | at most 32% of cells | 0.6% (877 of 145,865; 110 RVT cells) (`eco-check-vt-mix`) | run 32 |
| Power | recorded with its parts | 196.4 mW: 119.0 internal, 10.8 switching, 2.6 leakage, the rest stated memory power; 18.6 of it in the clock tree | run 32 |
| Static IR drop | 3% per rail | 1.96% (VDD), worst at `u_ifft.u_dl1.u_mem` | run 32 |
| Clocks | clock-pin slew at most 60 ps | 36.1 ps at register clock pins (typical, sign-off); worst tree-pin slew 48.8 ps at the slow corner, 0 over 60 ps (`eco-check-clock-slew`) | run 32 |
| Hand-off views | Liberty within 2 ps of flat timing | `make views-eco` and `check-views-eco` pass: 506 arcs within 0.002 ps at each corner; the check fails on an arc moved by 20 ps | run 32 |

### Revision C: timing ECO, 1.20 GHz (mended RTL, run 32, not released)

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with `signoff/fde_c.toml` | SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults, record not applicable), the run with `--record` that wrote `fde-c`'s rows in `runs/signoff.csv`; the same with `--release` in run 33 | runs 32, 33 |
| Core clock | 1.20 GHz (833 ps), 27.3 ps setup uncertainty, port budgets 40% / 45% | setup +4.5 ps (slow), +196.9 ps (typical), +277.9 ps (fast) in `func`; `shift` +4,408.1 ps | run 32 |
| Hold | 5 ps beyond 8 ps at the fast corner, `func` and `shift` | +6.5 ps (slow), +10.4 ps (typical), +5.8 ps (fast) | run 32 |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0, bench clock 833 ps, on the RTL and by gate-level simulation of the final netlist from four initial states (48 runs) | run 32 |
| Round 1 | Vt swaps first; hold kept at 6 ps at both corners at each swapped cell, backed out in `shift` under 6 ps at either corner; floors of 5 ps (fast) and 2 ps (slow) | 1,248 LVT-to-SLVT swaps of logic cells, no register swap, none backed out; none added, removed or moved, no net rerouted; setup 0.5 ps short of the round's 5 ps margin (+4.5 ps) | run 32 |
| Equivalence | proved against the synthesized netlist and the RTL | `equiv` and `rtl` pass | run 32 |
| Frozen | logic, ports, pins, pin order, outline, clock tree, M8/V8/M9 as revision B | `frozen` passes | run 32 |
| Instances touched | at most 4% over B's and C's rounds | 1,371 of 145,883 (0.94%): B's 123 and C's 1,248 swaps (`c-check-held`) | run 32 |
| SLVT share | at most 32% of cells | 1.5% (2,125 of 145,865) (`c-check-vt-mix`) | run 32 |
| Power | recorded with its parts | 203.0 mW: 125.2 internal, 11.2 switching, 2.6 leakage, the rest stated memory power; 19.5 of it in the clock tree | run 32 |
| Static IR drop | 3% per rail, shared with the top level | 2.03% (VDD) and 1.95% (VSS), worst at `u_ifft.u_dl1.u_mem`, leaving the top level 0.97% and 1.05% | run 32 |
| Clocks | clock-pin slew at most 60 ps | 36.1 ps at register clock pins (typical, sign-off); worst tree-pin slew 48.8 ps at the slow corner, 0 over 60 ps (`c-check-clock-slew`) | run 32 |
| Hand-off views | Liberty within 2 ps of flat timing | `make views-c` and `check-views-c` pass; the check fails on an arc moved by 20 ps | run 32 |

The figures of release 1.0's revision B and of revision C before the mend
are in the records of runs 21, 22, 24 and 25.

## Status

Signed off at this commit: `make signoff` from a clean clone of commit
97378b2 (run 33, runs/33-release.rst) built the current netlist freeze from
the RTL and gave SIGNOFF PASS with `--release` (30 checks each, `record`
19 of 19) for revision A (`signoff/fde.toml`), revision B (`fde_eco.toml`)
and revision C (`fde_c.toml`), and every own check and view check of the
three passed, the clock-tree slew checks included (worst 48.8 ps at the slow
corner). Later commits change documents and run records only. `make
check-ref-port` passes (run 32), and `signoff/pending` is empty.

**Netlist freeze.** The base's final routed database and netlist as `make`
builds them from the RTL and flow files of this commit (`build/flow/7_eco.odb`,
`build/flow/7_eco.v`) are the start of B's round, and B's are the
start of C's. The RTL, the base's SDC (`constraints/fde.sdc`, `func.sdc`,
`shift.sdc`), every file under `flow/`, `eco/common.tcl` (which the closing
swaps source) and the Makefile's stages stay as they are, so that `make`
rebuilds that database. `signoff/frozen_base.sha256` lists those files'
hashes (76 entries, written for the flow of commit a3b36b7), and the own
check `make check-freeze` (also in `make ci`) fails on any change; it was
seen to fail on a copy with one stage script changed (`make
check-freeze-fault`). In run 29, `make` in a fresh checkout redid the
post-route edits, the closing swaps and B's and C's rounds from the
committed scripts, and wrote the same databases and netlists as run 28,
byte for byte (the streams were written again and not compared record by
record). Run 32 built the current freeze from the RTL in an empty build
folder (the stages up to the post-route route were started at commit
881f355, whose files for them are the same); run 33 built it again by
`make signoff` from a clean checkout, with the same figures.

Open, with their reasons:

- Routing memory: detailed route peaks at 46.8 GB and the post-route route,
  which routes the whole block, at 45.9 GB (run 33), above the
  36 GB aimed at, on a machine of 49.5 GB without swap, so nothing else may
  run beside them. Thread count and allocator were ruled out
  (runs/16-rebuild.rst).
- The post-route route moves the routes of about 40% of the nets (59,728 of
  146,689 in run 28), so the slack of the edits is not kept; the closing
  swaps make up for it, and a round that moved pins would need the same
  route and swaps.
- The base's timing reports are rebuilt by file date, and every SPEF they
  write carries the time in its `*DATE` line. In a fresh checkout, whose
  scripts are all newer than the build folder, `make` therefore redoes the
  post-route edits (7 min) and the closing swaps (6 min) with the same
  result. Those rules lie under the freeze and stay. The rounds' stamps of
  B and C leave the date line out, so their rounds are not redone for it.

## Own checks

`make signoff` runs the three sign-off configurations and every own check
of the three revisions, each as a target of its own (`make -k own-checks
check-views-base`, `make -k eco-checks check-views-eco` and `make -k
c-checks check-views-c`), and fails if any of them does. Results on the
databases of run 32 (run 32):

| Check | Target | Result |
| --- | --- | --- |
| The base's inputs are those of the netlist freeze | `check-freeze` | passes: 76 entries of `signoff/frozen_base.sha256` (run in CI) |
| No unknown control output after reset, four-state Icarus simulation | `check-xstate` | passes (6,000 cycles) |
| Utilization at the floorplan and after routing | `check-utilization`, `eco-check-utilization`, `c-check-utilization` | passes: 52.1% at the floorplan, 57.7% routed (58.1% with taps) in all three revisions |
| Vt mix, SLVT at most 32% of cells | `check-vt-mix`, `eco-check-vt-mix`, `c-check-vt-mix` | passes: 0.5% (754 of 145,865), 0.6% (877) and 1.5% (2,125), with 110 RVT cells in each |
| Clock-pin slew at every tree pin, every corner and mode | `check-clock-slew`, `eco-check-clock-slew` (`func` at 877 ps), `c-check-clock-slew` (833 ps) | passes in all three: 0 of 25,394 tree pins over 60 ps, worst 48.8 ps at `clock_split_30/A` (slow) |
| Scan shift through all 16 chains on the final netlist | `check-scan-shift`, `eco-check-scan-shift`, `c-check-scan-shift` | passes: 16 chains, longest 1,352 flops, in all three |
| Early static drop with the specification's macro power | `ir-estimate` | passes: 2.58% (VDD) and 2.90% (VSS) at global route |
| The post-route route stops on a net without route guides | `check-route-guard-fault` | passes: on a copy of the edits' database with the guides of one net removed, `flow/eco_route.py` stops before destroying any wire |
| Macros and supply grid held, instances touched within 4% | `check-held`, `c-check-held` | passes: 18 macros and 288,114 grid shapes as in the base; 123 touched (0.08%) by B, 1,371 (0.94%) by B and C |
| Hand-off views read back, Liberty port arcs against flat timing within 2 ps | `check-views-base`, `check-views-eco`, `check-views-c` | passes for all three: 506 arcs within 0.002 ps at each corner, each corner's Liberty written in a session of its own |

`check-views-shifted-base`, `check-views-shifted-eco` and
`check-views-shifted-c` show the view check failing on a damaged copy (run
32); `make check-freeze-fault`, `check-held-fault` and
`c-check-held-fault` did so in run 29, and the closing swaps' hold floor
check failed on the clock-net stage's database (commit a3b36b7).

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
post-route repair: edits with extracted parasitics, which move every
clock-tree load over 50 ps at the slow corner to a repeater of its own and
then repair slew, capacitance, setup and hold, and an incremental global
route of the nets they changed, then one detailed route of the whole block
from its route guides, which fails on any violation or unrouted net left,
and fill, then closing Vt swaps timed on that database's extraction (logic
cells to SLVT, registers to RVT, leaf clock buffers one flavour slower at a
launching register or faster at a capturing one), which fail below 0 ps of
setup or, in either mode, under 5 ps of hold at the fast corner or 2 ps at
the slow one), `gds` and `picture`, each saving its database under `build/flow/` and rerun only when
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
route 46.3 GB and the post-route route 46.2 GB (largest process, runs 27
and 28); one sign-off run alone 28.9 GB on the machine, with its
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
`shift` mode every change on a hold path under 6 ps at either corner),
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
