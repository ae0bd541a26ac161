# Luderick-FDE

Luderick-FDE is the frequency-domain equalizer of one wideband DVB-S2X carrier
in a satellite gateway demodulator. Blocks of 512 T/2 samples (12-bit I/Q)
pass through a 512-point FFT, are multiplied bin by bin with MMSE weights
estimated from pilot blocks, return through a 512-point IFFT, wait in a hold
ring until the pilot phase estimates on both sides are known, and leave
phase-corrected as 16-bit I/Q, one sample per cycle. It is one flat ASAP7
block with 18 SRAM macros, for 1.10 GHz (550 Mbaud), with a later 1.14 GHz
revision by timing ECO.

<img src="runs/fde_layout.png" alt="routed layout, cells coloured by unit, worst setup path" width="640">

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock | 1.10 GHz (909 ps), slow corner, 5% OCV | Sign-off after the post-route repair: setup +10.9 ps (slow), +250.2 ps (typical), +298.0 ps (fast), TNS 0 in `func`; `shift` +4,557 ps | runs/17-post-route-check.rst |
| Hold | 8 ps uncertainty | Sign-off after the post-route repair: +12.9 ps (slow), +9.4 ps (typical), +6.9 ps (fast), in `func` and `shift` | runs/17-post-route-check.rst |
| Raised clock | 1.14 GHz (877 ps) by ECO | In development, not signed off: on run 18's database (90 endpoints failing, WNS -31.5 ps at 877 ps) round 1 closes setup with 140 Vt swaps (0.10% of instances, 0.6% SLVT, no reroute): setup +5.0 ps slow, hold +6.7 ps fast; its sign-off fails only `record` | runs/18-clean-rebuild.rst, runs/19-eco-round1.rst |
| Throughput | 1 sample per cycle | 1.0000 (bench run `workload`) | sign-off bench |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0 | sign-off bench |
| Function | every output against the model | 12 bench runs bit for bit, on the RTL and on the routed netlist (run 16) | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 (run 16) | sign-off mutants |
| Size | about 50,000 cells (limit 150,000 after synthesis) | 136,934 after synthesis at W = 12; 145,895 routed after the post-route repair, without taps and fill | runs/17-post-route-check.rst |
| Outline | 2.5:1, 52% at the floorplan | core 355.05 x 142.02 um (50,424 um2), die 365.85 x 146.34 um (53,538 um2), 52.0%; pinned | runs/09-pin-access.rst |
| Utilization | | 51.9% at the floorplan, 57.6% routed (58.0% with taps) | runs/17-post-route-check.rst |
| SLVT share | at most 32% of cells | 0.5% routed (773 of 145,895 cells) | runs/17-post-route-check.rst |
| Clock-pin slew | at most 60 ps at the slow corner | 57.2 ps worst at the slow corner (own check, every tree pin), 46.0 ps at typical (sign-off, clock pins) | runs/17-post-route-check.rst |
| Port register skew | within 30 ps of the mean | 18.5 ps in sign-off (slow, `shift`), 12.1 ps in `func` (slow) | runs/17-post-route-check.rst |
| Macro clock lead | at least 60 ps at the fast corner | 64.1 to 87.7 ps (extracted) | runs/14-eco.rst |
| Static IR drop | 3% per rail | 1.92% (VDD) and 1.85% (VSS) at the workload's 191.8 mW, worst at `u_ifft.u_dl1` (run 16's grid) | runs/17-post-route-check.rst |
| Routing | no overflow, no DRC | Global route without overflow; the post-route route rerouted 683 nets in three passes, its own check clean; sign-off routing, DRC and LVS pass | runs/17-post-route-check.rst |

The routed figures of run 14 come from the design built by the flow files of
commit 29233d0 (run 13's routed database of commit 1aedb6e, then the timing
ECO), and its sign-off runs from the configuration of commit c222215. Those
of run 13 come from commit 1aedb6e, those of run 11 from commit 297c143,
and the placement, clock-tree and global-route figures of runs 04 to 08 from
commits 8091c33 and 9f426b1.

Run 16's figures come from the flow files of commit 4bf8443 and the sign-off
configuration of commit c222215. Run 17's come from run 16's routed base and
post-route edits, routed again by the post-route route of commits bf862c7
and 78f315e (run 17's record says which pass ran with which), and the same
sign-off configuration; its early drop estimate from a clean build of commit
1778bc8 up to global route. Run 18's come from the flow files of commit
55d2e8e up to the post-route route's second pass, then passes 3 and 4 by the
post-route route of commit 953f498, and the sign-off configuration of commit
55d2e8e. Run 19's come from round 1, its stream and the ECO configuration of
commit 32875f1, on run 18's database. Figures that depend on the memories rest on the kit's
abstract, typical-only SRAM models and are estimates.

## Status

The signed-off design is still that of run 17: run 16's base (delay lines
facing their own butterflies, flow files of commit 4bf8443) with its
post-route edits routed again by the post-route route of commits bf862c7
and 78f315e, signed off at 1.10 GHz with SIGNOFF PASS, 29 checks passed
(sign-off configuration of commit c222215; runs/17-post-route-check.rst).
It keeps run 16's power grid, so the current flow files do not build it
exactly, and the netlist is not frozen yet.

The first rebuild from a clean checkout (run 18, `make signoff` at commit
55d2e8e; runs/18-clean-rebuild.rst) stopped after 3 h 31 min in the third
pass of the post-route route. Its first two passes each ended with rule
markers between clock nets that the router had moved and nets it had set
aside, and taking up both nets of each marker spread the passes instead of
closing them. Its third pass then stopped on a scan-enable pin without an
access point (DRT-1231). The post-route route now takes up only the other net
where a marker involves a moved net that no pass opened, and hands the nets of
pins without access to the next pass. Run by hand on the attempt's saved
database, it closed the stage in two more passes with no marker (5 and 6
nets). Signed off by hand from there
(configuration of commit 55d2e8e), the completed base passes with 29 checks:
setup +0.5 ps at the slow corner, hold +6.7 ps at the fast corner, drop
1.92% (VDD) and 1.85% (VSS) on the current power grid, 492 nets rerouted.
The post-route stage's routes took about 10 ps of setup headroom, so at
877 ps this base fails at 90 endpoints by up to 31.5 ps. Round 1 of the
timing ECO closed them on this database with 140 Vt swaps and no reroute
(run 19, runs/19-eco-round1.rst).

The RTL is frozen, and no report has called for a change. signoff/pending
is empty. Open, in the order they will be taken:

- The full rebuild by `make signoff` from a clean checkout, now with the
  changed post-route route (second attempt), its wall time, and the netlist
  freeze that follows it.
- Detailed routing peaks at 46.7 GB (run 18) and the post-route route's
  first pass at 41.8 GB, above the 36 GB aimed at. The router's memory
  follows the windows that hold any net it has loaded (runs/16-rebuild.rst,
  runs/17-post-route-check.rst); thread count and allocator were ruled out.
- The 1.14 GHz ECO on the frozen base, the hand-off views, the integration
  notes and the release. Their scripts are in place and were run on the
  databases of runs 17 and 18 (see Use), but nothing of the ECO is signed
  off: its rounds start from the frozen base, which does not exist yet.

## Own checks

`make signoff` runs the sign-off command and then every own check, each as a
target of its own (`make -k own-checks`), and fails if either does:

| Check | Target | Result on the design of run 17 (run 16's cells) |
| --- | --- | --- |
| No unknown control output after reset, four-state Icarus simulation | `check-xstate` | passes (6,000 cycles) |
| Utilization at the floorplan and after routing | `check-utilization` | passes: 51.9% and 57.6% |
| Vt mix, SLVT at most 32% of cells | `check-vt-mix` | passes: 0.5% (773 of 145,895 cells) |
| Clock-pin slew at every tree pin, every corner and mode | `check-clock-slew` | passes: 0 pins over 60 ps in both modes, 57.2 ps worst at the slow corner |
| Scan shift through all 16 chains on the final netlist | `check-scan-shift` | passes: 16 chains, longest 1,352 flops |
| Early static drop with the specification's macro power | `ir-estimate` | passes on the power grid of commit 1778bc8 (clean build up to global route, run 17): 2.80% (VDD) and 2.98% (VSS) from default activity, worst at groups of XNOR2x2 cells; run 16's grid read 3.36% on VDD under the estimator's accumulator macros |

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
| `eco/` | Timing ECO rounds for 1.14 GHz, their report and their own check |
| `views/` | Hand-off views of both revisions |
| `signoff/` | Sign-off configurations of both revisions, locked limits and open items |
| `runs/` | Run table, run records and report excerpts |

## Use

The test command, which CI runs, is `make ci`: the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the hold
ring proof, the flow through global placement, an early sign-off run on the
placed database and the floorplan check. The stages are `make synth`,
`floorplan`, `pdn`, `global_place`, `place`, `scan`, `cts`, `clock_nets`
(repair of slow tree nets after a first global route), `global_route`,
`route` (detailed route, fill and the extracted timing report), `eco` (the
post-route repair: edits with extracted parasitics, then a route of only the
nets whose pins changed, in passes, with the routed nets within 10 um loaded
and the rest set aside, each clean pass followed by a rule check of its new
routes against every other net), `gds` and `picture`, each saving its database under `build/flow/` and rerun only when
the content of its inputs changes. Every stage appends its wall time and peak
memory to `build/flow/stage_times.txt`. The sign-off command and the own
checks read the post-route database (`build/flow/7_eco`).
`make signoff` builds the whole design from RTL to GDS and runs the sign-off
command and the project's own checks. At 8 threads the stages up to global
route take about 55 minutes under 4 GB, detailed routing 72 minutes at a
46.7 GB peak, and the post-route repair 1 to 1.5 hours at a 42 GB peak
(edits 5 minutes; passes of 33, 17 and 15 minutes at 41.8, 24.3 and
20.2 GB, each clean pass followed by a check of 8 to 10 minutes at 6.9 GB,
run 18), so the machine needs 48 GB of memory or some swap.

`make raised` times the final database at the raised clock (877 ps) by path
class (`scripts/raised_clock.tcl`).

The timing ECO for 1.14 GHz starts from the base's final database
(`build/flow/7_eco`) and writes each round under `build/eco/`:
`make eco-rounds` runs the rounds (round 1, `eco/round1.tcl`, swaps the
threshold voltage of cells on failing paths, ranked by the failing endpoints
each swap repairs), `make signoff-eco` streams the last round, runs the sign-off
command with `signoff/fde_eco.toml` and the ECO's own checks (`eco-checks`:
macros and supply grid held, instances touched within 4%, Vt mix, clock-pin
slew, scan shift, utilization) and checks both revisions' hand-off views.
`make views` writes the views of the base and of the ECO under
`build/views/` (GDS, LEF abstract, Liberty at the slow, typical and fast
corners, netlists with and without physical cells, SPEF per corner, SDC per
mode), and `make check-views` reads them back and compares the Liberty's port
arcs with flat timing of the routed database within 2 ps at each corner.
`make check-held-fault` and `make check-views-shifted-base` show those two
checks failing on a damaged copy.

Tools needed: the `signoff` sign-off command, OpenROAD, Yosys (with
`read_slang`), SymbiYosys, Verilator, Icarus Verilog, KLayout, GNU time, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Python 3 with
NumPy and pytest.
