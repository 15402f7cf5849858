# Ballarat-MLSE

Ballarat-MLSE is the joint two-lane soft-input sequence detector cluster of an
800G PAM4 retimer DSP, implemented in ASAP7 at 900 MHz. It takes 6-bit soft
samples of two crosstalk-coupled lanes, eight symbol pairs per valid cycle, and
returns one hard decision pair for every pair that entered, in order. The top
level `mlse_cluster` holds the feed registers, per-lane deskew, the window
dealer, the collector and an AHB-Lite register slave, and places six copies of
the hardened 16-state Viterbi engine `mlse_engine`, each with seven SRAMs.

![placed cluster, six engines about the spine](runs/cluster_place.png)

The design is **not signed off**. It has been taken through placement at both
levels. Clock trees, routing, GDS and a full sign-off run are the next work.

## Targets and results

Figures come from commit `d656662`. Bench figures are from
`signoff run signoff/mlse_cluster.toml --only lock,design,bench`; layout figures
are from the runs named, recorded in [runs/runs.rst](runs/runs.rst).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | engine WNS +5.1 ps, top +74.5 ps, at placement with ideal clocks | 02, 03 |
| hold | FF, 8 ps uncertainty | engine -16.7 ps before hold repair, top +0.4 ps | 02, 03 |
| throughput | 6 pairs per cycle (goal 5,990 per 1,000 cycles) | 4,500 per 1,000 cycles with six engines (open) | bench workload |
| latency | at most 1,200 cycles at or below the rated load | 1,015 cycles worst (run `slow`), 790 at the rated load | bench |
| engine size | about 30,000 instances, ceiling 60,000 | 55,647 cells synthesized, 62,134 instances placed | 02 |
| top size | about 13,000 instances, ceiling 26,000 | 19,290 cells synthesized, 32,590 placed (12,548 taps) | 03 |
| cluster | about 253,000 instances and 56 SRAMs | 405,388 instances and 42 SRAMs | 03 |
| SLVT share | at most 32% of instances | 0.0% in both levels at placement | 02, 03 |
| engine outline | about 1.6:1, 46% starting utilization | core 120.42 x 194.40 um (1.61:1), 45.6% | 02 |
| top channels | at most 12 um | spine 11.88 um, channels 10 um | 03 |
| layers | engines M1-M6, top M1-M7, M8-M9 power | set in the flow, not yet routed | |
| static IR | 3% per rail at 1.25 x virus power | not run | |
| scan | chains of one clock, at most 1,500 flops | engine 5,429 scan flops for four chains, not yet stitched | 02 |

The engine is twice its estimate because the ACS array alone needs 320 adders
and 240 compare-selects, about 25,000 to 33,000 ASAP7 cells. Six engines then
bring the placed cluster nearest 253,000 instances, and the sustained rate is
4.5 pairs per cycle, inside the 4.5 to 6 that the requirements accept but below
the sign-off goal of 5,990 per 1,000 cycles, which assumes eight engines.

## Status

Closed at this commit:
- specification, interface, review table, physical plan and integration notes in `doc/`
- bit-exact reference model in `model/` with its unit tests, and the test cases that it writes in `tests/cases/`
- full RTL in `rtl/`, with the macro models in `tb/macros/`
- self-checking testbench `tb/mlse_tb.sv`: all eleven runs pass on the RTL at both levels
- mutants: 26 of 30 and 15 of 20 in control logic at the top, and the engine's draw passes; the survivors are listed in `doc/verification.rst`
- synthesis, floorplan and placement of both levels, with the floorplan and scan check

Open:
- throughput goal (4,500 against 5,990), listed in `signoff/pending`
- hold repair, scan stitching, clock trees, routing, the top power grid, GDS and the full sign-off run
- the top's tap cells, which are 12,548 of its 32,590 placed instances
- coverage, which is turned on in CI at RTL freeze

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `bash .ci/run`. It runs the model's tests, checks that the
cases are current, runs `signoff` on both levels for the lock, the design
description, the bench and mutants, places the engine, runs the early sign-off
on the placed engine and on the top's netlist, and checks the floorplan and
scan targets, including a run on a deliberately turned macro that must fail. In a fresh clone it took about 21 minutes.

| make target | what it builds |
|---|---|
| `engine-synth`, `engine-floorplan`, `engine-gpl`, `engine-place`, `engine-views` | engine stages and its abstract views |
| `top-synth`, `top-floorplan`, `top-place` | top stages, with the engines as hardened blocks |
| `check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed engine |
| `cases`, `check-cases` | regenerate the test cases, or check they are current |

Every stage writes its database, logs and reports under `build/`, and reruns
only when the content of its inputs changes.
