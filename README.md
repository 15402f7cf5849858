# Ballarat-MLSE

Ballarat-MLSE is the joint two-lane soft-input sequence detector cluster of an
800G PAM4 retimer DSP, implemented in ASAP7 at 900 MHz. It takes 6-bit soft
samples of two crosstalk-coupled lanes, eight symbol pairs per valid cycle, and
returns one hard decision pair for every pair that entered, in order. The top
level `mlse_cluster` holds the feed registers, per-lane deskew, the window
dealer, the collector and an AHB-Lite register slave, and places six copies of
the hardened 16-state Viterbi engine `mlse_engine`, each with seven SRAMs.

![top, routed (run record 20): six engines, the feed side in the west margin, the collector in the east margin](runs/cluster_final.png)

## Targets and results

Release 1.0 (`v1.0`, commit `6743d9c`) is signed off at both levels (run
record 20). Since then the top's RTL has been repaired (reload after a core
reset, transfers in a fabric reset, `UPDATE_BUSY` and `APPLYING` in
`STATUS`, `UPDATE_BUSY` across the reload after a core reset, the status
word in a core reset, short and flush-ended streams), and both levels count
virus power over the workload's steady state. The engine of the current
design gives `SIGNOFF PASS` (run record 24); the top's layout of it is not
finished, so **the current design is not signed off**. Figures below are
from run record 20, at release 1.0.

| target | requirement | measured |
|---|---|---|
| core clock, engine | 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup +12.0 ps, extracted |
| hold, engine | FF, 8 ps uncertainty | +3.9 ps |
| core clock, top | as above | setup +69.3 ps at SS, extracted |
| hold, top | as above | +5.9 ps at FF after 2 hold buffers in the ECO stage; flat timing across the engine boundary +17.6 ps at FF |
| clock slew | 60 ps at TT | engine 56.0 ps; top 51.3 ps, none over 60 ps |
| skew at port registers | sign-off's bar, 55.6 ps at SS | top 38.2 ps at SS, 0 of 143 port registers over |
| throughput | at least 4,490 pairs per 1,000 cycles with six engines | 4,500 |
| latency | at most 1,200 cycles at or below the rated load | 1,015 cycles worst (run `slow`), 790 at the rated load |
| engine size | about 30,000 instances, ceiling 60,000 | 55,640 cells synthesized, 63,202 placed cells |
| top size | about 13,000 instances, ceiling 26,000 | 19,086 cells synthesized (sign-off's size check); 27,981 instances before fill, with taps and buffers |
| die area | engine at most 25,000 um², top at most 183,000 um² | 24,788 um² and 175,277 um² |
| SLVT share | at most 32% of instances | engine 1.0%, top 0.1% |
| top channels | at most 12 um | spine 11.88 um, channels 10.04 um, end margins 11.66 and 11.77 um |
| static IR | 0.6% engine, 1.8% top at virus power | engine 0.571% (VDD) and 0.590% (VSS), estimate (SRAM power as specified); top 0.903% and 1.035%; clock buffers over both levels 1.37% and 1.53% against 1.6% |
| scan | chains of one clock, at most 1,500 flops | engine 4 chains of at most 1,358; top 4 clk chains of at most 1,208 and one fclk chain of 176 |
| coverage | 90% lines and branches | whole cluster 99.83% of lines and 99.59% of branches |
| mutants | sign-off's draw | 27 of 30 and 16 of 20 control mutants caught |

## Status

RTL freeze: commit `2bea51b` for the top, `3b2374c` for the engine. Release
1.0 is described in `doc/release_notes.rst`.

Closed:
- both levels `SIGNOFF PASS` at `6743d9c`, built by `make signoff` from an
  empty build folder, which exited 0 with 17 of 17 steps passing
  (run record 20); tagged `v1.0`
- own checks on that build: flat timing of both levels, layout targets, bump
  sources, floorplan and scan targets, top outline, scan shift through all
  33 chains, reset checks on RTL and gates, order limit, clock-buffer IR over
  both levels, IR maps, clock drivers, virus load
- hand-off views of both levels, read back as an integrator would, with the
  stand-alone SDC within 1 ps of the flow's timing (`make handoff`); manifest
  in `runs/20_handoff_manifest.txt`
- CI: 14 of 14 tests in a fresh clone of `6743d9c` with an empty HOME, in 23 minutes;
  14 of 14 again at `0058248`, which changes documents and run records only, in 25 minutes
- the top's repairs since release 1.0, each with a bench check that fails
  with the repair reverted and passes with it; all 12 runs pass, and the
  sign-off's function groups pass on both levels (run record 21)
- the engine's sign-off at the steady-state virus load: `SIGNOFF PASS`,
  63.3 mW and 0.591% static IR against its 0.6% share (run record 21)
- CI: 14 of 14 tests at `5f844a2` (the frozen RTL, with run record 21) in a
  fresh clone with an empty HOME, in 40 minutes beside the top's layout run
- flat timing of both levels in shift mode: the hand-off's shift SDC now
  measures its reference register with the clock gates passing the clock,
  and counts the top's port budgets from the `func` reference; flat timing
  passes in both modes on the build of run record 22, hold +1.1 ps at FF
- the engine's sign-off at `dbe78e7`: `SIGNOFF PASS`, 28 groups (run
  record 22)
- CI: 14 of 14 tests at `dbe78e7` in a fresh clone with an empty HOME, in
  34 minutes beside the slew stage's run, and again at `21ab374` (with run
  record 22 and the pending rows) in 31 minutes
- the bench judges every `STATUS` read after `feed_ready` first rises
  after a core reset, which must show `READY`; `make bench-faults` shows it
  catching two one-line faults that let `feed_ready` rise before the fabric
  has taken `READY`, each in 12 of 12 runs, which passed every test before
  (run record 23). The bench's power-up is 12 cycles shorter, so the
  steady-state power window moved; the power and IR figures of run records
  21 and 22 were counted over the old window
- CI: 16 of 16 tests at `77eb0bd` (the bench's check and `make
  bench-faults`) in a fresh clone with an empty HOME, in 29 minutes, and
  again at `b4da0be` (run record 23) in 31 minutes
- `UPDATE_BUSY` reads 1 from the end of a core reset until the reload's
  word is taken (`2bea51b`, the top's RTL freeze); the bench judges every
  `STATUS` read for a 0 followed by a 1 with no `UPDATE` write or reset
  between, and reads `STATUS` in every `fclk` cycle through eight more core
  resets. Before the mend the check fails at power-up in every run, and
  `make bench-faults` plays the old line as a third fault: 12 of 12 runs
  fail; with the mend all 12 runs pass (run record 24)
- the cluster specification (Rates and latency) and the integration notes
  (Block length and rate) give a stream length that cancels a window the rate
  of one window more only where `K + 1` and `2N` have a common factor
- the engine rebuilt from an empty build folder: `SIGNOFF PASS`, 28 groups,
  setup +12.0 ps, hold +3.9 ps, 63.32 mW, static IR 0.591%, its netlist
  byte for byte that of release 1.0; its own checks pass (run record 24)
- CI: 16 of 16 tests at `a5ff4da` in a fresh clone with an empty HOME, in
  32 minutes

Open:
- the top's layout with the frozen RTL of `2bea51b`: `make signoff` at
  `a5ff4da` built the engine and took the top through detailed routing (0
  violations) and the ECO stage (setup +19.1 ps at SS, hold +6.9 ps at FF,
  extracted). Its slew stage placed one repeater by the search along the
  routed path and gave `net8788` the wide rule, and was routing when run
  record 24 was written; the final stage, the hand-off and the sign-off of
  both levels on this top have not run, so the top is not signed off. The
  figures of run record 22 below are of the top before the mend
- the top of run record 22 is not signed off. `make signoff` at `dbe78e7` (run record 22)
  ran on the build whose slew stage (`flow/slew_eco.tcl`, `make
  top-slew-eco`) widened three one-sink nets to twice the minimum width on
  M2 and M3 and three times it on M4 to M7. The engine gives `SIGNOFF PASS`;
  the top passes 27 groups, clocks and electrical among them, with setup
  +10.1 ps at SS, hold +1.1 ps at FF and the worst clock pin at 57.1 ps, and
  gives `SIGNOFF FAIL` on one bend where a widened wire of `net8570` meets a
  via's pad: 3 rectangle-only violations of the router on M4 and 2 markers of
  M4.AUX.3 ("M4 may not bend"), both now rows of `signoff/pending`. Runs of
  the stage with the width widened on M2 and M3 alone, or three times on
  every layer, left such a bend too (run record 22). The stage now tries
  such a repeater at points of the net's routed path before it takes the
  wide rule (`a5ff4da`); in the top's build of run record 24 it placed one
  of two such repeaters and found no point for the other
- the clock-buffer drop over both levels at the steady-state virus load:
  1.52% on VDD and 1.70% on VSS against 1.6% (`make check-clock-ir`, run
  records 21 and 22); VSS misses at engines 1 and 4, and meeting it needs a
  change of the top's grid or bump plan. The top's static IR there is 1.028%
  and 1.179% against 1.8%, its power 391.7 mW
- the hand-off of the repaired design: `make handoff` ran at `dbe78e7` on
  the build above, which is not signed off, so it is not released
- the rows of `signoff/pending`: the bend of the slew stage's wide rule
  (routing and DRC), the clock-buffer sum on VSS and the engine's share of it
- the top's build does not repeat exactly: its detailed placement mirrored 3
  of 23,635 instances otherwise than in run record 19, so its later stages
  differ slightly (run record 20)
- clock drivers of x6 stand in groups of up to 58 within 10 um of an SRAM
  (physical plan, section Clocks); the engine's share of the clock-buffer
  drop is 0.50% and 0.52% against its own target of 0.4%
- the limits in `doc/release_notes.rst`, section Known limits and listed
  misses, and in `doc/integration.rst`, section Open items

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `bash .ci/run`. It runs the model's tests, checks that the
cases are current, runs `signoff` on both levels for the lock, the design
description, the bench, mutants and coverage, runs the bench on one-line
faults that it must catch, the four-state reset check and the order-limit
probe (which also holds the throughput goal), each with its bad-input twin, places the engine, runs the early sign-off on the placed
engine and on the top's netlist, and checks the floorplan and scan targets,
including a run on a deliberately turned macro that must fail. The goals of
the sign-off configuration need the layout's die area, so CI leaves that group
to the sign-off runs. In a fresh clone of commit `a5ff4da`, with an empty HOME,
its 16 tests passed in 32 minutes.

| make target | what it builds |
|---|---|
| `engine-synth` to `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | engine stages, to the GDS |
| `engine-views` | the engine's LEF and Liberty for each corner, one corner a session, from its final layout (`VIEW_STAGE=3_place` for a quick start of the top) |
| `top-synth` to `top-place`, `top-cts`, `top-grt`, `top-route`, `top-slew-eco`, `top-final` | top stages, with the engines as hardened blocks; `top-slew-eco` mends slews on the routed top |
| `handoff`, `handoff-bad` | GDS, LEF, Liberty and SPEF (SS, TT, FF), netlist, stand-alone SDC of both modes, engine pin table and manifest in `build/handoff`, each view read back; the twin breaks each view once |
| `signoff` | everything above from a clean checkout, the sign-off command on both levels and every own check; takes hours |
| `check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed engine, chains traced port to port |
| `check-targets-engine`, `check-targets-cluster`, `check-clock-ir`, `ir-maps`, `clock-drivers`, `virus-load`, `top-outline` | own layout checks, IR maps and hand-off figures, each check with a `-bad` twin |
| `scan-shift-engine`, `scan-shift-cluster`, `scan-shift-bad`, `flat-timing`, `flat-timing-bad` | own netlist checks |
| `reset-x`, `reset-x-bad`, `reset-x-gates`, `coverage` | four-state reset check on RTL and netlists, coverage by the sign-off command |
| `bench-faults`, `bench-faults-bad` | the bench on copies of the RTL with listed one-line faults, each of which a run must catch, and on the RTL as it stands |
| `order-limit`, `order-limit-bad` | the bench with a probe of the windows in flight and the column rule |
| `bump-sources`, `check-bump-sources` | the top's bump feed points for sign-off, from its floorplan |
| `cases`, `check-cases` | regenerate the test cases, or check they are current |

Every stage writes its database, logs and reports under `build/`, and reruns
only when the content of its inputs changes.
