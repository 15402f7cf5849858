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
(`SIGNOFF PASS`, run record 10, the same layout and figures as run 08). The top
is routed to GDS with router violations left over the collector's order
entries, and misses setup, hold and clock slew (run record 10).

![top, routed](runs/cluster_final.png)

## Targets and results

Engine figures come from `signoff run signoff/mlse_engine.toml` on the engine
rebuilt from the committed flow (run record 10; its figures equal those of run
record 08). Top figures are from the same rebuild: the flow's own reports with
estimated parasitics up to global routing, extracted ones after it, and its
sign-off run. Bench figures are from the engine's sign-off run. All runs are
listed in [runs/runs.rst](runs/runs.rst).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, engine | 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup +12.0 ps, sign-off, extracted | 10 |
| hold, engine | FF, 8 ps uncertainty | +3.9 ps, sign-off, extracted | 10 |
| core clock, top | as above | setup -6.8 ps at SS, sign-off and flat timing, extracted | 10 |
| hold, top | as above | -7.3 ps at FF after 3,255 hold cells, sign-off, extracted | 10 |
| clock slew | 60 ps at TT (sign-off) | engine 56.0 ps; top 144.1 ps on 742 of 5,779 pins (open) | 10 |
| throughput | 6 pairs per cycle (goal 5,990 per 1,000 cycles) | 4,500 per 1,000 cycles with six engines (open) | bench |
| latency | at most 1,200 cycles at or below the rated load | 1,015 cycles worst (run `slow`), 790 at the rated load | bench |
| engine size | about 30,000 instances, ceiling 60,000 | 55,640 cells synthesized, 63,202 placed cells | 10 |
| top size | about 13,000 instances, ceiling 26,000 | 27,696 instances before fill, 3,283 of them taps | 10 |
| SLVT share | at most 32% of instances | engine 1.0%, top 0.1% (`make check-targets-*`) | 10 |
| engine outline | about 1.6:1, 46% starting utilization | core 120.42 x 194.40 um (1.61:1), 45.6% | 10 |
| top channels | at most 12 um | spine 11.88 um, channels 10.04 um | 06 |
| static IR, engine share | 0.6% at virus power (3% per rail at 1.25 x virus power, shared) | 0.590% (VSS), estimate: SRAM power as specified | 10 |
| static IR, top share | 1.8% at virus power | VDD 1.039%, VSS 1.019% (`make ir-maps`); clock-buffer drop over both levels 1.51% against 1.6% | 10 |
| scan | chains of one clock, at most 1,500 flops | engine 4 chains of at most 1,358; top 4 clk chains of at most 1,400 and one fclk chain of 176 | 10 |
| coverage | 90% lines and branches | engine 100% and 100%, top 99.83% and 99.57% | 05 |

The engine is twice its estimate because the ACS array alone needs 320 adders
and 240 compare-selects, about 25,000 to 33,000 ASAP7 cells. Six engines then
bring the placed cluster nearest 253,000 instances, and the sustained rate is
4.5 pairs per cycle, inside the 4.5 to 6 that the requirements accept but below
the sign-off goal of 5,990 per 1,000 cycles, which assumes eight engines.

## Status

RTL freeze: commit `3b2374c`. The routed runs of both levels (records 04 to
10) called for no RTL change: the top's misses come from its routing in the
spine, and its sign-off equivalence, bench and gate-level simulation pass.
Any later RTL change needs a reason from a report, a review or a failing test;
the collector's order entries, 64 entries of 23 bits in flops where most of the
top's router violations lie, are the first candidate for one.

Closed:
- specification, interface, review table, physical plan and integration notes in `doc/`
- bit-exact reference model in `model/` with its unit tests, and the test cases in `tests/cases/`
- full RTL in `rtl/`, the macro models in `tb/macros/`, and the self-checking testbench `tb/mlse_tb.sv` (eleven runs, all pass at both levels)
- coverage at both levels above 90%, mutants above their bars, both in CI
- engine: scan stitching, clock tree, routing, ECO, fill, GDS and views; its sign-off run passes every check (run 10, the layout of run 08)
- top: scan stitching, power grid with bumps, clock tree with the engines on a trunk of their own, global and detailed routing, fill, GDS and Liberty views (run 10)
- own checks, each seen to fail on a bad input: floorplan and scan targets, layout targets (SLVT, utilization, aspect, channels, reserved bands, clock driver spacing), clock-buffer IR over both levels, IR maps, scan shift simulation, flat timing, four-state reset check

Open, with their figures in `signoff/pending` where sign-off judges them:
- top detailed routing: 654 violations after twelve rounds (312 end-of-line keep-out, 136 shorts), 531 of them over the collector's order entries; the top's ECO stage is off until routing is clean (run 10)
- top timing, extracted, flow's report: setup -6.8 ps at SS, hold -7.3 ps at FF (run 10)
- top clock driver spacing: 16 pairs of clock drivers of x8 or more closer than 20 um, the closest 0.38 um apart, among the buffers of the clock port's net and the engines' trunk (`make check-targets-cluster`, run 10)
- throughput goal, 4,500 against 5,990
- flat timing in shift mode holds the scan flops' SE pins rather than the port, because OpenSTA passes no edge through a clock gate whose test enable is held at 1
- the top's sign-off run (run 10): macros fails (the layout was made with the engine's abstract from before its ECO stage, which differs in M6 obstructions), and routing, DRC, LVS (46 shorts), slack, clock slew (144.1 ps at TT against 60) and data slew (0.93 ns against 0.32) are open; 21 groups pass, IR drop among them
- flat timing of the cluster (run 10): setup -6.8 ps at SS, hold -7.3 ps at FF in both modes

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
it took about 21 minutes before coverage was added.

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
