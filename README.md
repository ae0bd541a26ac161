# Luderick-FDE

Luderick-FDE is the frequency-domain equalizer of one wideband DVB-S2X carrier
in a satellite gateway demodulator. Blocks of 512 T/2 samples (12-bit I/Q)
pass through a 512-point FFT, are multiplied bin by bin with MMSE weights
estimated from pilot blocks, return through a 512-point IFFT, wait in a hold
ring until the pilot phase estimates on both sides are known, and leave
phase-corrected as 16-bit I/Q, one sample per cycle. It is one flat ASAP7
block with 18 SRAM macros, for 1.10 GHz (550 Mbaud), with a later 1.14 GHz
revision by timing ECO.

![routed layout](runs/fde_layout.png)

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock | 1.10 GHz (909 ps), slow corner, 5% OCV | Sign-off on the routed design: setup +0.12 ps, TNS 0 in `func`; `shift` met | runs/11-routed.rst |
| Hold | 8 ps uncertainty | Sign-off: fails, -3.1 ps (slow), -13.0 ps (typical), -19.0 ps (fast, 74 endpoints, -0.233 ns in all) in `func` and `shift` | runs/11-routed.rst |
| Raised clock | 1.14 GHz (877 ps) by ECO | Not started | |
| Throughput | 1 sample per cycle | 1.0000 (bench run `workload`) | sign-off bench |
| Latency | constant, at most 3,232 cycles | 2,185 / 2,697 / 3,209 cycles at P = 2 / 3 / 4, spread 0 | sign-off bench |
| Function | every output against the model | 11 bench runs bit for bit, on the RTL and on the routed netlist | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 14 of 20 | sign-off mutants |
| Size | about 50,000 cells (limit 150,000 after synthesis) | 137,257 after synthesis at W = 12; 146,475 routed, without taps and fill | runs/03-hierarchical-mapping.rst, runs/11-routed.rst |
| Outline | 2.5:1, 52% at the floorplan | core 355.05 x 142.02 um (50,424 um2), die 365.85 x 146.34 um (53,538 um2), 52.0%; pinned | runs/09-pin-access.rst |
| Utilization | | 57.6% routed (58.0% with taps) | runs/11-routed.rst |
| SLVT share | at most 32% of cells | 0.4% routed | runs/11-routed.rst |
| Clock-pin slew | at most 60 ps at the slow corner | Fails: 110.1 ps worst at the slow corner, 34 pins over (extracted); 64.9 ps at typical in sign-off | runs/10-clock-slew.rst, runs/11-routed.rst |
| Port register skew | within 30 ps of the mean | 13.5 ps in sign-off; 9.4 ps slow and 7.7 ps fast in the flow's report | runs/11-routed.rst |
| Macro clock lead | at least 60 ps at the fast corner | 56.4 to 89.9 ps (extracted); one macro under 60 | runs/11-routed.rst |
| Static IR drop | 3% per rail | Fails: 3.32% (VDD) and 3.09% (VSS) at the workload's 190.8 mW, worst at the delay-line macros | runs/11-routed.rst |
| Routing | no overflow, no DRC | Global route without overflow; detailed route with no violation after 27 iterations; sign-off routing, DRC and LVS pass | runs/11-routed.rst |

The routed figures and the sign-off run come from commit 297c143, in
the run named. The placement, clock-tree and global-route figures of runs 04
to 08 come from commits 8091c33 and 9f426b1.

Figures that depend on the memories rest on the kit's abstract, typical-only
SRAM models and are estimates.

## Status

The block is not signed off. The design was taken from RTL to GDS and the
whole sign-off command was run on it. The verdict is SIGNOFF FAIL: 23 checks
pass, among them DRC, LVS, routing, gate-level simulation, crossings and
power, `rtl` and `ir` fail, and `slack`, `clocks` and `electrical` are open.
The RTL is frozen: no report, review finding or failing test calls for a
change, and from here on an RTL change needs one of those as its reason. The
outline is pinned at 526 rows. Open, in the order they will be taken:

- Hold after routing misses by up to 19.0 ps at the fast corner, and the
  `scan_mode` port net, which repair skipped because it is held by case
  analysis, breaks the slew limit. The timing ECO stage (`make eco`,
  `flow/eco.tcl`) repairs both on the routed database with extracted
  parasitics (16 slew buffers, 34 Vt swaps and 208 hold buffers), but its
  detailed route stopped with 3.8 million violations and a segmentation
  fault (run 12), so no repaired database exists yet.
- The clock tree misses the 60 ps clock-pin slew limit in the `u_est` gated
  tree, whose root drives its third level directly (110.1 ps at the slow
  corner, 64.9 ps at typical in sign-off). The tree of run 10 removes that
  class and met 60 ps at every pin on the earlier floorplan. On the current
  floorplan it leaves the macro clock pins at up to 127 ps after global
  route, because their branch end buffers cannot be placed in front of the
  pins in a row-free channel, so it is not yet in the flow.
- The static drop is 3.32% on VDD and 3.09% on VSS at the workload's power,
  over the 3% limit, with its peak at the delay-line macros. The memory grid
  has to be made denser over and around the macros.
- The sign-off command's register match of the routed netlist against the RTL
  (`rtl`) fails on 3,599 registers, mostly the address and enable registers
  of the FFT and IFFT delay lines, while gate-level simulation of every bench
  run and the netlist equivalence pass. The cause has not been analysed.
- The hand-off views (LEF, Liberty, SPEF) and the 1.14 GHz ECO.

signoff/pending lists every open sign-off item with its reason.

## Own checks

`make signoff` runs the sign-off command and then every own check, each as a
target of its own (`make -k own-checks`), and fails if either does:

| Check | Target | Result on the routed design |
| --- | --- | --- |
| No unknown control output after reset, four-state Icarus simulation | `check-xstate` | passes (6,000 cycles) |
| Utilization at the floorplan and after routing | `check-utilization` | passes: 52.0% and 57.6% |
| Vt mix, SLVT at most 32% of cells | `check-vt-mix` | passes: 0.4% |
| Clock-pin slew at every tree pin, every corner and mode | `check-clock-slew` | fails: 34 pins over 60 ps at the slow corner, 110.1 ps worst, in the `u_est` gated tree |
| Scan shift through all 16 chains on the final netlist | `check-scan-shift` | passes: 16 chains, longest 1,336 flops |
| Early static drop with the specification's macro power | `ir-estimate` | fails: 3.57% and 3.75% at 571 mW from default activity (run 08) |

Latency (constant, at most 3,232 cycles at each pilot spacing) and the spread
of the port registers around their mean clock arrival are judged by the
sign-off command itself, through the bench runs `p2` to `p4` with the goals
`bench_max_latency_cycles` and `bench_max_latency_spread_cycles`, and through
its `clocks` check with the goal `port_skew_ns`. The project adds no copy of
those checks. The flow's clock report (`build/flow/6_final_clock.rpt`) gives
the insertion delay and the port-register figures at each corner.

## Verification notes

The top-level bench has 11 runs, listed with the review findings they cover in
`doc/design_review.rst`. Every run compares each output sample and flag with
the reference model. The latency spread is measured within each pilot spacing,
so the run that changes the spacing reports zero. Its unknown-value checks
cannot fire under Verilator, which is two-state, so `scripts/xstate_sim.sh`
repeats the reset case in Icarus with four states.

Nine mutants of the current draw survive. Eight were argued to change no
output that the bench can reach:

| Mutant | Reason it is unobservable |
| --- | --- |
| `weight_scale` constant in `shift > 0` | Differs only at shift 0, where both paths give the same saturated weight |
| `phase_est` bit 2 of `head_count - 1` | The hold count is at most 4, so that bit is never set |
| FFT delay-line write enable held high (two mutants) | The extra write goes to a word that the next cycle's real write overwrites before any read |
| `eq_mult` bank chip enable loses its reset | Only adds reads during reset, which leave the memory unchanged |
| `phase_est` start-estimate queue entry 3 never written | At most two start estimates are ever outstanding |
| `chan_est` reset term of the clock-gate enable | No flop behind that gate has a reset, and its contents are used only under reset-cleared valid bits |
| `reg_core` write qualifier | Configuration registers reach the core only as writes |

The vectoring CORDIC's priority tree adds one more survivor in the latest
draw (`found[172]` stuck at 0), which has not been analysed yet.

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
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table, run records and report excerpts |

## Use

The test command, which CI runs, is `make ci`: the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
through global placement, an early sign-off run on the placed database and the
floorplan check. The stages are `make synth`, `floorplan`, `pdn`,
`global_place`, `place`, `scan`, `cts`, `global_route`, `route` (detailed
route, fill and the extracted timing report) and `gds`, each saving its
database under `build/flow/` and rerun only when the content of its inputs
changes. `make eco` runs the timing ECO on the routed database.
`make signoff` builds the whole design from RTL to GDS and runs the sign-off
command and the project's own checks. Detailed routing takes about 75 minutes
at 8 threads and needs about 45 GB of memory.

Tools needed: the `signoff` sign-off command, OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and Python 3 with NumPy and pytest.
