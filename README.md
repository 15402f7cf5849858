# Ballarat-MLSE

Ballarat-MLSE is the joint two-lane soft-input sequence detector cluster of an
800G PAM4 retimer DSP, implemented in ASAP7 at 900 MHz. It takes 6-bit soft
samples of two crosstalk-coupled lanes, eight symbol pairs per valid cycle, and
returns one hard decision pair for every pair that entered, in order. The top
level `mlse_cluster` holds the feed registers, per-lane deskew, the window
dealer, the collector and an AHB-Lite register slave, and places six copies of
the hardened 16-state Viterbi engine `mlse_engine`, each with seven SRAMs.

![top, routed (run record 25): six engines, the feed side in the west margin, the collector in the east margin](runs/cluster_final.png)

## Targets and results

Release 1.0 (`v1.0`, commit `6743d9c`) is signed off at both levels (run
record 20). Since then the top's RTL has been repaired (reload after a core
reset, transfers in a fabric reset, `UPDATE_BUSY` and `APPLYING` in
`STATUS`, `UPDATE_BUSY` across the reload after a core reset, the status
word in a core reset, short and flush-ended streams), and both levels count
virus power over the workload's steady state. The current design, top RTL
`2bea51b` and engine RTL `3b2374c`, laid out with the flow of `9ff5fcd`,
gives `SIGNOFF PASS` at both levels (run record 25); it is not tagged as a
release. Figures below are from run record 25.

| target | requirement | measured |
|---|---|---|
| core clock, engine | 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup +12.0 ps, extracted |
| hold, engine | FF, 8 ps uncertainty | +3.9 ps |
| core clock, top | as above | setup +6.0 ps at SS, extracted (`core_reset` to the collector) |
| hold, top | as above | +3.9 ps at FF after the slew stage's 25 hold cells; flat timing +3.9 ps, across the engine boundary +21.8 ps at FF |
| clock slew | 60 ps at TT | engine 56.0 ps; top 54.8 ps, none over 60 ps |
| skew at port registers | sign-off's bar, 55.6 ps at SS | top 47.0 ps at SS, 0 of 143 port registers over |
| throughput | at least 4,490 pairs per 1,000 cycles with six engines | 4,500 |
| latency | at most 1,200 cycles at or below the rated load | 1,015 cycles worst (run `slow`), 789 at the rated load |
| engine size | about 30,000 instances, ceiling 60,000 | 55,640 cells synthesized, 63,202 placed cells |
| top size | about 13,000 instances, ceiling 26,000 | 20,424 cells by sign-off's size check, buffers and ties aside; 21,606 synthesized |
| die area | engine at most 25,000 um², top at most 183,000 um² | 24,788 um² and 175,277 um² |
| SLVT share | at most 32% of instances | engine 1.0%, top 0.1% |
| top channels | at most 12 um | spine 11.88 um, channels 10.04 um |
| static IR | 0.6% engine, 1.8% top at virus power | engine 0.571% (VDD) and 0.591% (VSS), estimate (SRAM power as specified); top 1.028% and 1.179% at 391.6 mW; clock buffers over both levels 1.52% (VDD) and 1.70% (VSS) against 1.6% |
| scan | chains of one clock, at most 1,500 flops | engine 4 chains of at most 1,358; top 29 chains of at most 1,436, all shifting as traced |
| coverage | 90% lines and branches | whole cluster 99.83% of lines and 99.39% of branches |
| mutants | sign-off's draw | 27 of 30 and 17 of 20 control mutants caught |

## Status

RTL freeze: commit `2bea51b` for the top, `3b2374c` for the engine. Release
1.0 is described in `doc/release_notes.rst`.

The layout of run record 25 needs no ECO script or metal patch outside the
flow. The slew stage's wide rule for a slow net, which made the bends of run
records 22 and 24, stays in `flow/slew_eco.tcl` as the stage's fallback;
this layout does not use it. At `a5ff4da` the stage, run by `make
top-slew-eco`, gives `net8788` that rule; at `9ff5fcd` no net takes it.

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

- the top's layout with the frozen RTL of `2bea51b`: `make signoff` (flow
  of `9ff5fcd`) resumed the build of run record 24 at the top's slew stage,
  whose new second pass mends the hold that its clock edits move, whose
  search along a routed path now takes points just outside a macro's edge,
  and which buffers the clock of port registers clocked early. Both levels
  give `SIGNOFF PASS` (engine 28 groups, top 29 groups, nothing pending for
  them) and every own check of the target passes but the clock-buffer sum
  (run record 25); hand-off manifest in `runs/25_handoff_manifest.txt`
- CI: 16 of 16 tests at `9ff5fcd` in a fresh clone with an empty HOME, in
  36 minutes beside the slew stage's routing

Open:
- the clock-buffer drop over both levels at the steady-state virus load:
  1.52% on VDD and 1.70% on VSS against 1.6% (`make check-clock-ir`, run record 25); VSS
  misses at engine 1, and meeting it needs a change of the top's grid or
  bump plan. A row of `signoff/pending`
- the engine's share of the clock-buffer drop is 0.50% and 0.52% against
  its own target of 0.4%; clock drivers of x6 stand in groups of up to 58
  within 10 um of an SRAM (physical plan, section Clocks). A row of
  `signoff/pending`
- the signed-off design of run record 25 is not tagged as a release; the
  hand-off of release 1.0 stays `runs/20_handoff_manifest.txt`
- the slew stage's reports after its own routing read the new extraction
  into a session that already holds its input's, and do not show the new
  wires (run record 25); the second pass and the final stage read their
  extraction in fresh sessions
- the top's build does not repeat exactly: its detailed placement mirrored 3
  of 23,635 instances otherwise than in run record 19, so its later stages
  differ slightly (run record 20); its detailed router stalled on about one
  thread for 36 to 45 minutes in runs 24 and 25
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
to the sign-off runs. In a fresh clone of commit `9ff5fcd`, with an empty HOME,
its 16 tests passed in 36 minutes.

| make target | what it builds |
|---|---|
| `engine-synth` to `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | engine stages, to the GDS |
| `engine-views` | the engine's LEF and Liberty for each corner, one corner a session, from its final layout (`VIEW_STAGE=3_place` for a quick start of the top) |
| `top-synth` to `top-place`, `top-cts`, `top-grt`, `top-route`, `top-slew-eco`, `top-final` | top stages, with the engines as hardened blocks; `top-slew-eco` mends slews and early port registers' clocks on the routed top, then the hold that it moved |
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
