# Ballarat-MLSE

Ballarat-MLSE is the joint two-lane soft-input sequence detector cluster of an
800G PAM4 retimer DSP, implemented in ASAP7 at 900 MHz. It takes 6-bit soft
samples of two crosstalk-coupled lanes, eight symbol pairs per valid cycle, and
returns one hard decision pair for every pair that entered, in order. The top
level `mlse_cluster` holds the feed registers, per-lane deskew, the window
dealer, the collector and an AHB-Lite register slave, and places six copies of
the hardened 16-state Viterbi engine `mlse_engine`, each with seven SRAMs.

![routed engine, seven SRAMs in two columns](runs/engine_final.png)

The design is **not signed off**. The engine passes every sign-off check
(`SIGNOFF PASS`, run record 11, the same layout and figures as runs 08 and 10).
The top is built on the engine's final views and routed to GDS; its ECO
stage adds delay cells for hold and reroutes, then moves cells on the engine
boundary's hold paths to RVT, and a last stage routes the router's shorted
nets again, after which the top meets setup and hold in sign-off at every
corner and in flat timing of both levels at SS and FF, and its routing, LVS
and DRC checks pass (run record 14). It misses clock slew and data slew on
nets routed round the collector; its sign-off run ends `SIGNOFF OPEN`, with
every miss under a pending row and its figure (run record 14).

![top, routed](runs/cluster_final.png)

## Targets and results

Engine figures come from `signoff run signoff/mlse_engine.toml` on the engine
rebuilt from the committed flow (run record 11; its figures equal those of run
records 08 and 10). Top figures are from run record 14: run 11's routed top,
on the engine's final views, taken through the current ECO and shorts
stages, fill and GDS; the flow's own reports with estimated parasitics up to global routing,
extracted ones after it, and its sign-off run. Bench figures are from the engine's sign-off run. All runs are
listed in [runs/runs.rst](runs/runs.rst).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, engine | 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup +12.0 ps, sign-off, extracted | 11 |
| hold, engine | FF, 8 ps uncertainty | +3.9 ps, sign-off, extracted | 11 |
| core clock, top | as above | setup +17.2 ps at SS after 59 SLVT swaps, 264 hold delay cells and 3 RVT swaps, sign-off, extracted | 14 |
| hold, top | as above | +3.0 ps at FF (met at every corner), sign-off, extracted; flat timing of both levels +0.1 ps at FF; 3,221 hold cells after the tree and 264 in the ECO stage | 14 |
| clock slew | 60 ps at TT (sign-off) | engine 56.0 ps (run 11); top 106.6 ps on 333 of 5,779 pins, sign-off (open) | 14 |
| throughput | 6 pairs per cycle (goal 5,990 per 1,000 cycles) | 4,500 per 1,000 cycles with six engines (open) | bench |
| latency | at most 1,200 cycles at or below the rated load | 1,015 cycles worst (run `slow`), 790 at the rated load | bench |
| engine size | about 30,000 instances, ceiling 60,000 | 55,640 cells synthesized, 63,202 placed cells | 11 |
| top size | about 13,000 instances, ceiling 26,000 | 28,462 instances before fill, 3,283 of them taps | 13 |
| SLVT share | at most 32% of instances | engine 1.0% (run 11), top 0.4% (`make check-targets-*`) | 14 |
| engine outline | about 1.6:1, 46% starting utilization | core 120.42 x 194.40 um (1.61:1), 45.6% | 11 |
| top channels | at most 12 um | spine 11.88 um, channels 10.04 um | 11 |
| static IR, engine share | 0.6% at virus power (3% per rail at 1.25 x virus power, shared) | 0.590% (VSS), estimate: SRAM power as specified | 11 |
| static IR, top share | 1.8% at virus power | VDD 1.039%, VSS 1.019% (`make ir-maps`); clock-buffer drop over both levels 1.51% against 1.6% | 14 |
| scan | chains of one clock, at most 1,500 flops | engine 4 chains of at most 1,358; top 4 clk chains of at most 1,400 and one fclk chain of 176 | 11 |
| coverage | 90% lines and branches | engine 100% and 100%, top 99.83% and 99.57% | 05 |

The engine is twice its estimate because the ACS array alone needs 320 adders
and 240 compare-selects, about 25,000 to 33,000 ASAP7 cells. Six engines then
bring the placed cluster nearest 253,000 instances, and the sustained rate is
4.5 pairs per cycle, inside the 4.5 to 6 that the requirements accept but below
the sign-off goal of 5,990 per 1,000 cycles, which assumes eight engines.

## Status

RTL freeze: commit `3b2374c`. The routed runs of both levels (records 04 to
13) called for no RTL change: the top's misses come from its routing in the
spine, and its sign-off equivalence, bench and gate-level simulation pass.
Any later RTL change needs a reason from a report, a review or a failing test;
the collector's order entries, 64 entries of 23 bits in flops where most of the
top's router violations lie, are the first candidate for one.

Engine figures below are from run record 11 (flow of commit `5b1c30a`; the
engine's flow is unchanged since, and its ECO stage of commit `281fd6c`, and
again a draft of that of commit `77872cd` which differs from it in settings
the engine does not use, was seen to reproduce the engine's ECO database byte
for byte). Top figures are from run record 14: run 13's ECO database (flow of commit
`77872cd`, whose first two ECO passes reproduce run 12's database byte for
byte and whose third pass was run by hand after the make run stopped, run
record 13), then the shorts stage, fill and GDS with the flow of commit
`ad3f605`.

Closed:
- specification, interface, review table, physical plan and integration notes in `doc/`
- bit-exact reference model in `model/` with its unit tests, and the test cases in `tests/cases/`
- full RTL in `rtl/`, the macro models in `tb/macros/`, and the self-checking testbench `tb/mlse_tb.sv` (eleven runs, all pass at both levels)
- coverage at both levels above 90%, mutants above their bars, both in CI
- engine: scan stitching, clock tree, routing, ECO, fill, GDS and views; its sign-off run passes every check (run 11, the layout of runs 08 and 10)
- top: built on the engine's final views, so its layout agrees with the engine's abstract (sign-off's macros items pass); scan stitching, power grid with bumps, clock tree with the engines on a trunk of their own and leaves mended for clock slew before routing, global and detailed routing, fill and GDS (run 11); an ECO stage in two passes with setup swaps, Vt swaps for slew and delay-cell chains for hold judged at every corner, rerouted (run 12), and a third pass that moves the engine boundary's hold paths to RVT and routes nothing (run 13); a shorts stage that routes the router's last shorted nets again on new guides, after which the router ends at 0 violations and sign-off's routing, LVS and DRC checks pass (run 14); LEF and Liberty views for SS, TT and FF, one session a corner, from run 14's layout
- top timing: setup and hold met at SS, TT and FF in both modes, extracted (run 14)
- flat timing of both levels, from each level's final netlist and SPEF: setup and hold met at SS and FF in `func` and `shift` (setup +12.0 ps inside an engine, hold +0.1 ps at FF across the engine boundary, run 14)
- the top's sign-off run ends `SIGNOFF OPEN`: 26 groups pass, and every miss lies under a pending row with its figure (run 14b)
- clock-driver spacing at both levels: 0 drivers of x8 or more in the engine, 2 at the top, 93.47 um apart (`make check-targets-*`, run 11)
- own checks, each seen to fail on a bad input: floorplan and scan targets, layout targets (SLVT, utilization, aspect, channels, reserved bands, clock driver spacing), clock-buffer IR over both levels, IR maps, scan shift simulation, flat timing, four-state reset check

Open, with their figures in `signoff/pending` where sign-off judges them:
- top clock slew: 106.6 ps at TT on 333 of 5,779 pins against 60 ps, on the leaves of the collector's gated order-entry clocks, which span up to 46 um and lie on M2 and M3; data slew: 47 pins over 0.32 ns at SS, worst 0.87 ns (sign-off), on spine nets 130 to 160 um long routed round the collector, and on the dealer net that the shorts stage led round engine 4 (run 14). A trial that judges the clock-slew step on a global routing and repairs once more before a third global routing left 38 clock pins over 60 ps and 51 data pins over 0.32 ns on its routed database, against run 11's 341 and 77, but its detailed router ended at 658 violations against 249, and 197 were left after the ECO stage's first pass against 13; it was not adopted (run record 17)
- throughput goal, 4,500 against 5,990
- the boundary's hold margin: 14 of 15 endpoints stay under the ECO stage's 12 ps target at the engine boundary as the engine's view reads them, since no top-level cell lies on their paths; flat timing meets hold there by 0.1 ps (run 14)
- flat timing in shift mode holds the scan flops' SE pins rather than the port, because OpenSTA passes no edge through a clock gate whose test enable is held at 1
- `make signoff` from a clean checkout: it ran from an empty build folder at commit `1368548`, before the shorts stage, rebuilding the engine equal byte for byte to run 11 and the top equal to run 13, with every step passing, in 6 h 9 min (run record 15). At commit `11512f4` it ran again on that run's build folder: the stages whose inputs were unchanged were kept, and the shorts stage, finishing, stream-out, views, hand-off, both sign-off runs and every own check ran inside the target and passed, equal byte for byte to run 14, in 2 h 20 min (run record 16). A run from an empty folder at the current flow has not been made; from the stage times on record it takes about 6 h 45 min

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `bash .ci/run`. It runs the model's tests, checks that the
cases are current, runs `signoff` on both levels for the lock, the design
description, the bench, mutants and coverage, runs the four-state reset check
and its bad-input twin, places the engine, runs the early sign-off on the placed
engine and on the top's netlist, and checks the floorplan and scan targets,
including a run on a deliberately turned macro that must fail. In a fresh clone
of commit `adb40b9`, with an empty HOME, its 12 tests passed in 22 minutes.

| make target | what it builds |
|---|---|
| `engine-synth` to `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | engine stages, to the GDS |
| `engine-views` | the engine's LEF and Liberty for each corner, one corner a session, from its final layout (`VIEW_STAGE=3_place` for a quick start of the top) |
| `top-synth` to `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top stages, with the engines as hardened blocks |
| `handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in `build/handoff` |
| `signoff` | everything above from a clean checkout, the sign-off command on both levels and every own check; takes hours |
| `check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed engine, chains traced port to port |
| `check-targets-engine`, `check-targets-cluster`, `check-clock-ir`, `ir-maps` | own layout checks and IR maps, each with a `-bad` twin |
| `scan-shift-engine`, `scan-shift-cluster`, `scan-shift-bad`, `flat-timing`, `flat-timing-bad` | own netlist checks |
| `reset-x`, `reset-x-bad`, `reset-x-gates`, `coverage` | four-state reset check on RTL and netlists, coverage by the sign-off command |
| `bump-sources`, `check-bump-sources` | the top's bump feed points for sign-off, from its floorplan |
| `cases`, `check-cases` | regenerate the test cases, or check they are current |

Every stage writes its database, logs and reports under `build/`, and reruns
only when the content of its inputs changes.
