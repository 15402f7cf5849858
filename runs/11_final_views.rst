The top on the engine's final views
===================================

The build machine was replaced again, so both levels were built from a clean
checkout: the engine at 6 threads with the flow of commit ``0b67933``, then
the top at 8 on the engine's final views, as ``make signoff`` does, with the
flow of commit ``5b1c30a``. Between the two commits the engine's flow differs
only in how its ECO stage is written: run on the engine's routed database
in a scratch folder at 6 threads, the ECO stage of commit ``5b1c30a`` printed
the same lines and wrote a database whose DEF equals the engine's build byte
for byte. The top's flow differs from
run 10 in its clock tree stage, where the long-net repair keeps x8 and larger
buffers off the leaves and a new stage mends the leaves' clock slew at TT
before routing (physical plan, Top tree and Clock slew), and in its ECO
stage, which now moves the cells of failing setup paths to SLVT and adds no
buffer. Every figure below is from this build.

Engine
------

The engine came out of every stage as in runs 08 and 10, with the machine to
itself until the top started beside its sign-off run.

.. code-block:: text

   runtime.txt   1_synth 53 s, 3_gpl 320 s, 3_place 88 s, 4_1_cts 32 s, 4_2_cts_repair 141 s,
                 5_1_grt 216 s, 5_2_route 2,010 s, 5_3_eco 2,998 s, 6_final 166 s (6 threads)
   5_2_route.log Number of violations = 0
   5_3_eco.log   worst clock pin 68.3 ps at TT mended to 56.0 ps; 26 hold buffers, then 19
   final_timing  setup at SS: WNS 12.0 ps, TNS 0.0 ps   hold at FF: WNS 3.9 ps, TNS 0.0 ps

``signoff run signoff/mlse_engine.toml -j 6 --record`` passes every check; the
figures it wrote to ``runs/signoff.csv`` equal those of runs 08 and 10.

.. code-block:: text

   figures: setup_slack_ns=0.012042 hold_slack_ns=0.003876 power_mw=55.612 wire_length_um=4.252e+05
   SIGNOFF PASS mlse_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own checks on this engine:

.. code-block:: text

   make check-targets-engine
   PASS slvt_share: 683 SLVT of 65941 instances (1.0%), at most 32%
   PASS utilization: 45.6% in build/mlse_engine/2_floorplan.odb, ... target 45% to 47%
   PASS aspect: core 120.42 x 194.40 um ..., height to width 1.61, target 1.5 to 1.7
   PASS driver_spacing: 0 clock drivers of x8 or more, so no pair to measure (at least 20 um)
   make scan-shift-engine
   PASS trace mlse_engine: 4 chains, 5429 scan flops, longest 1358 (limit 1500)
   PASS simulation mlse_engine: 0 of 4 chains wrong (limit 0)

Trials before the top's build
-----------------------------

While the engine routed, the top was taken to global routing three times on
views written from the engine's global routing database
(``make VIEW_STAGE=5_1_grt engine-views``). Their figures steered the clock
changes and are not sign-off figures; the engine's clock latency in those
views was about 50 ps longer than in its final views, so the engines' pins
read 45 to 55 ps later against the top's registers than in the final build.

- Holding every repair buffer of the clock nets to ``BUFx6f`` left the port's
  chain weak: the middle column's engine registers saw the clock 60 ps after
  the top's free registers, against 10 ps with the chain at full size. The
  committed flow keeps the chain's size and swaps the leaves' repair buffers.
- The clock slew stage with a buffer behind each split leaf added 297 buffers
  over four rounds and took hold at FF after global routing from -32 ps to
  -118 ps. Its first version also read stale slews within a round. With a
  copy of the leaf beside it and the slews brought up to date, 70 copies
  brought the pins over 60 ps from 458 to 8.
- A global placement density of 0.45 instead of 0.55 spread the collector's
  cells from y = 159 to 285 um over y = 67 to 318 um, into the channels, and
  put 572 hold cells in the box x 200 to 290 um, y 195 to 225 um against 907.
  The first global routing overflowed more (1,343 against 1,085; 733 against
  648 in that box), so the density stays.
- Padding of one site on each side of the collector's cells in detailed
  placement changed nothing measurable, since global placement already pads
  every cell by one site; it is not in the flow.

Top
---

The top was built on the engine's final views, written from its final
database with its own extraction (``make engine-views``), from synthesis on.

.. code-block:: text

   runtime.txt       1_synth 21 s, 2_floorplan 45 s, 3_gpl 138 s, 3_place 115 s, 4_1_cts 33 s,
                     4_1_cts_balance 67 s, 4_2_cts_repair 79 s, 5_1_grt 1,202 s, 5_2_route 4,719 s,
                     5_3_eco 93 s, 6_final 170 s, 6_gds 25 s (8 threads)
   scan_chains.txt   chains 24 to 27 of clk with 1,399 to 1,400 flops, chain 28 of fclk with 176
   cts_balance.txt   clock net repair: 2 buffers from the port, 2 of them x8 or more; 12 leaf repair
                     buffers of x8 or more swapped to BUFx6f_ASAP7_75t_L
                     free registers at FF mean 224.8 ps; engine pins: middle column +10.2 ps,
                     outer columns +88.7 to +89.3 ps of it at FF
   clock_slew.txt    round 0: 389 of 5785 pins over 60 ps at TT (worst 129.2 ps), 45 drivers to mend
                     round 3: 11 of 5785 pins over 60 ps (worst 117.1 ps, on the engines' trunk);
                     56 leaf copies and 2 resized drivers
   4_2_cts_repair    3,221 hold buffers; setup at SS +100.4 ps, hold at FF +6.7 ps (placement estimates)
   5_1_grt.log       total overflow 1,322, then 1,527 after the second routing; before repair
                     setup -347.1 ps, hold -67.6 ps; after repair setup -57.4 ps at SS on the
                     collector's 64-way read of its order entries, hold -21.1 ps at FF (the
                     repair stopped with RSZ-0064 after 8 hold buffers)
   5_2_route.log     violations by round 17438 6808 6310 3926 3122 2833 2486 2321 2041 1760 1023 480 249
   route_drc.rpt     100 Lef58EolKeepOut, 68 Short, 28 Lef58SpacingEndOfLine, 24 Metal Spacing,
                     18 Recheck, 7 Lef58CutSpacingTable, 4 Cut Short; 239 of the 249 in the box
                     x 200 to 290 um, y 195 to 225 um, over the collector's order entries
   5_3_eco.log       59 cells to SLVT; setup at SS -107.9 ps before, +37.4 ps after; hold at FF
                     -25.8 ps, TNS -1,106.8 ps; worst clock pin 103.2 ps at TT, 341 pins over 60 ps
   final_timing.txt  setup at SS: WNS 37.4 ps, TNS 0.0 ps   hold at FF: WNS -25.8 ps, TNS -1,106.8 ps
   final_area.txt    438,450 instances with fill

Against run 10 the routed top leaves 249 router violations against 654,
passes setup (+37.4 ps against -6.8 ps) and has 341 clock pins over 60 ps at
TT against 742, but misses hold by more (-25.8 ps against -7.3 ps): hold
repair after global routing inserted 8 buffers and stopped with hold at
-21.1 ps, where run 10's reached -8.0 ps. The densest 5 um bin after the tree,
x 235 to 240 um, y 210 to 215 um in the spine, holds 110 cells at 90% of its
area, 62 of them the collector's.

A trial of the full ECO stage on this routed top (``eco_routing 1``, one pass,
4 threads, in a scratch folder while the sign-off run went on) added 200 hold
buffers and 85 other new cells and resized 14 for data and clock slews, and
routed 3,816 nets again with their neighbours. Its router ended at 29 violations (by round
20974 2783 1382 384 198 115 69 44 44 34 34 29 29) and left 45 clock pins over
60 ps at TT, but the rerouted database read setup -170.1 ps at SS and hold
-71.1 ps at FF from its extraction, against +37.4 ps and -25.8 ps before. The
ECO's clock mending puts a buffer behind a split leaf, and one pass leaves
what the rerouting moved unmended. The trial is not in the flow, and the top
keeps the setup swaps alone.

Sign-off of the top
-------------------

``signoff run signoff/mlse_cluster.toml -j 8 --record`` on this GDS, 51 minutes.
The pending rows that it read were those of run 10.

.. code-block:: text

   PASS  lock design size structure equiv crossings bench grid parasitics placement corners
         gatesim coverage constrained exceptions sdc power ir rtl mutants levels
   FAIL  macros       pending/*: nothing fails under the pending row mlse_cluster:macros:*: remove the row
                      (the engine's LEF, Liberty and model agree with the layout; its lef item passes)
   OPEN  electrical   slew/func/SS: 77 pins over; worst u_spine/engine_tap_value[11]$_DFF_P_/D 0.8666 ns (at most 0.32)
   OPEN  slack        hold/func/SS: -0.026483 ns, g_engine[4].u_engine/res_data[10] to u_spine/res_data[42]; 15 of 12595 miss
                      hold/func/TT: -0.021572 ns; 35 miss   hold/func/FF: -0.025765 ns; 117 miss; setup passes
   OPEN  clocks       slew/func/TT: 103.24 ps (at most 60), u_collector/g_order[45].value[19]; 335 of 5779 pins over
   OPEN  routing      4 of 21 items passed (cut shorts, cut spacing, end-of-line keep-out, over the collector)
   OPEN  lvs          shorts: 33 shorts, most among the collector's nets and order-entry clock nets
   OPEN  drc          3 of 6 items passed (M4.S.2: 14, M4.S.1: 4, M4.AUX.3: 2), at x 237 to 279 um, y 207 to 212 um
   OPEN  goals        bench_pairs_per_kcycle: 4500 (at least 5990)
   figures: power_mw=339.18 setup_slack_ns=0.037401 hold_slack_ns=-0.026483 wire_length_um=2.8566e+05 synth_cells=19207
   SIGNOFF FAIL mlse_cluster (not signed off): 21 passed; failed: macros; open: routing, drc, lvs, slack, clocks, electrical, goals

Built on the final views, the top's layout agrees with the engine's abstract,
so the macros failure of run 10 is gone and only its pending row was left.
The row was removed and the other rows were given this run's figures.

The project's own checks on the top and both final netlists:

.. code-block:: text

   make check-targets-cluster
   PASS slvt_share: 68 SLVT of 28198 instances (0.2%), at most 32%
   PASS channels: 4 channels of 10.04 to 10.04 um and a spine of 11.88 um, at most 12 um
   PASS bands: no top-level M6 shape in the 32 bands of 4.0 um over 6 engines, across the die
   PASS driver_spacing: 2 clock drivers of x8 or more, pairs closer than 20 um: 0, the closest 93.47 um apart (wire3543 and wire3542)
   make check-bump-sources
   bump sources are current
   make scan-shift-cluster
   PASS trace mlse_cluster: 29 chains, 38349 scan flops, longest 1400 (limit 1500)
   PASS simulation mlse_cluster: 0 of 29 chains wrong (limit 0)
   make reset-x-gates
   PASS reset_x: 0 unknown control outputs (limit 0) in 1787 clk and 795 fclk cycles after release
   make check-clock-ir
   PASS clock_ir VDD: drop 10.58 mV (1.51%) at g_engine[2].u_engine/clkbuf_macro_2, top 7.27 mV plus engine 3.30 mV, at most 1.6%
   PASS clock_ir VSS: rise 10.56 mV (1.51%) at g_engine[0].u_engine/clkbuf_macro_4, top 7.13 mV plus engine 3.43 mV, at most 1.6%
   make ir-maps
   mlse_cluster VDD drop 0 to 7.274 mV (1.039% of 0.7 V at TT), mlse_cluster VSS rise 0 to 7.133 mV (1.019%)
   mlse_engine VDD drop 0 to 3.996 mV (0.571%), mlse_engine VSS rise 0 to 4.133 mV (0.590%)
   make flat-timing
   PASS flat func SS setup: WNS 12.0 ps, worst across the engine boundary 147.4 ps
   FAIL flat func SS hold:  WNS -37.2 ps, TNS -121.4 ps, worst across the engine boundary -37.2 ps
   PASS flat func FF setup: WNS 276.4 ps
   FAIL flat func FF hold:  WNS -31.6 ps, TNS -607.4 ps, worst across the engine boundary -31.6 ps
   PASS flat shift SS setup: WNS 124.1 ps;  PASS flat shift FF setup: WNS 276.4 ps
   FAIL flat shift SS hold: WNS -37.2 ps;   FAIL flat shift FF hold: WNS -31.6 ps, TNS -617.9 ps

The clock-driver spacing rule now holds at the top. The top's hold misses lie
across the engine boundary, from the engines' ``res_data`` outputs into the
spine's capture registers; the flat run finds them 6 to 11 ps deeper than
sign-off's view of the engine as a block. The top's IR maps are committed
again from this run (``runs/cluster_ir_vdd.png``, ``runs/cluster_ir_vss.png``).

With the rows updated, the same command was run again on the same layout
(45 minutes; a first attempt beside other runs was stopped when the machine
ran out of memory). Every miss is now under a pending row:

.. code-block:: text

   PASS  macros       7 of 7 items passed
   OPEN  electrical slack clocks routing lvs drc goals (figures as above)
   SIGNOFF OPEN mlse_cluster (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, goals
