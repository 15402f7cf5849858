Both levels rebuilt from the committed flow
===========================================

The machine that held the builds of runs 08 and 09 was replaced, so both
levels were built again from a clean checkout with the flow as committed with
this record: the engine at 6 threads, the top at 8. Every figure below is from
this build.

Engine
------

The engine came out of every stage with the figures of runs 05 and 08: the
ECO stage printed the same lines (worst clock pin 68.3 ps at TT mended to
56.0 ps, 26 hold buffers in the first pass and 19 in the second), and the
final timing report reads the same slack.

.. code-block:: text

   runtime.txt   1_synth 133 s, 3_gpl 758 s, 3_place 222 s, 4_1_cts 81 s, 4_2_cts_repair 269 s,
                 5_1_grt 432 s, 5_2_route 4,053 s, 5_3_eco 5,715 s, 6_final 369 s (6 threads,
                 the top's stages running beside it from global routing on)
   5_2_route.log Number of violations = 0
   final_timing  setup at SS: WNS 12.0 ps, TNS 0.0 ps   hold at FF: WNS 3.9 ps, TNS 0.0 ps

``signoff run signoff/mlse_engine.toml -j 6 --record`` on this engine passes
every check, 2,173 s; the figures it wrote to ``runs/signoff.csv`` equal those
of run 08 to the last digit.

.. code-block:: text

   PASS  lock design size structure equiv placement crossings grid lvs electrical parasitics slack
         corners power routing bench rtl constrained clocks exceptions sdc macros coverage ir gatesim
         drc mutants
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

The top's early views
---------------------

To start the top while the engine's ECO stage ran, the engine's detailed
routing database was extracted (``flow/extract.tcl``) and its views written
from it (``make VIEW_STAGE=5_2_route engine-views``). The top's floorplan took
the abstract of those views, and its stages up to detailed routing read their
Liberty. The engine's final views were written before the top's detailed
routing ended, and the top's sign-off reads them. The final abstract differs
from the early one in 35 lines of M6 obstructions between y = 110 and 124 um
of the engine, where the ECO stage rerouted nets; everything else in it,
pins and size included, is the same. A plain ``make signoff`` builds the top
on the final views only.

Top
---

The top with the committed configuration of run 09 (delay cells for hold,
chains on free-tree flops, twelve router rounds), except that the ECO stage is
off (``eco_enabled 0``): the router's last five rounds took 15 to 27 minutes each
over the collector's order entries, where one worker ran alone at the end, and the ECO
stage's own routing would repeat them. The routed database goes on to fill
and GDS as it is.

.. code-block:: text

   runtime.txt       1_synth 24 s, 2_floorplan 68 s, 3_gpl 192 s, 3_place 165 s, 4_1_cts 62 s,
                     4_1_cts_balance 71 s, 4_2_cts_repair 121 s, 5_1_grt 1,369 s, 5_2_route 10,598 s,
                     6_final 350 s, 6_gds 48 s (8 threads)
   scan_chains.txt   chains 24 to 27 of clk with 1,399 to 1,400 flops, chain 28 of fclk with 176
   4_2_cts_repair    3,254 hold buffers; setup at SS +109.0 ps, hold at FF +6.9 ps (placement estimates)
   cts_balance.txt   free registers at FF mean 224.8 ps; 89 clock gates' registers -12.9 to +60.0 ps of it;
                     engine pins: middle column +8.6 ps, outer columns +87.0 to +87.7 ps of it at FF
   5_1_grt.log       total overflow 1,468 after the second round; before repair setup -357.7 ps,
                     hold -40.2 ps; after repair setup +34.5 ps at SS, hold -8.0 ps at FF
   5_2_route.log     violations by round 17492 6294 6275 3688 2990 2531 2285 2117 1893 1673 1271 807 654
   route_drc.rpt     312 Lef58EolKeepOut, 136 Short, 80 Lef58SpacingEndOfLine, 57 Metal Spacing,
                     39 Recheck, 22 Lef58CutSpacingTable, 8 Cut Short; 531 of the 654 in the box
                     x 225 to 250 um, y 200 to 220 um, over the collector's order entries
   final_timing.txt  setup at SS: WNS -6.8 ps, TNS -10.1 ps   hold at FF: WNS -7.3 ps, TNS -13.3 ps
   final_area.txt    439,758 instances with fill, 27,696 before fill; SLVT 770 (0.2%)

Against run 07 the routed top gains 288 ps of setup and 20 ps of hold, and
leaves 654 router violations against 2,729.

Sign-off of the top
-------------------

``signoff run signoff/mlse_cluster.toml -j 8 --record`` on this GDS, 5,306 s
to the end of the DRC deck. The pending rows that it read were those of run
07; they are replaced with this run's figures.

.. code-block:: text

   PASS  lock design size structure equiv crossings coverage parasitics bench corners grid
         constrained exceptions sdc gatesim power ir rtl mutants levels
   FAIL  macros       lef/mlse_engine: 1 differences from the LEF that the layout was made with: the obstructions on M6
   OPEN  electrical   slew/func/SS: 59 pins over; worst u_spine/res_data[135]$_DFF_P_/D 0.9304 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.0068 ns, u_collector/request_pointer[1] to u_collector/engine_parity[3]; 2 of 12601 endpoints miss
                      hold/func/FF: -0.007269 ns, u_collector/read_select[45] to u_collector/g_order[0].value[17]/SI; 6 of 12595 miss
                      hold/func/SS: -0.001853 ns, u_deskew/history_b[4][35] to u_spine/engine_lane_b[101]/SI; 3 miss
   OPEN  clocks       slew/func/TT: 144.1 ps (at most 60), u_feed/u_fifo.g_entry[3].value[97]/CLK; 742 of 5779 pins over
   OPEN  routing      4 of 28 items passed (cut shorts, cut spacing, end-of-line keep-out on M2 to M6, over the collector)
   OPEN  lvs          shorts: 46 shorts, most among the collector's order-entry clock nets
   OPEN  drc          3 of 9 items passed (M4.S.2: 38, M4.AUX.3: 4, M4.S.1: 4, M5.S.2: 4, V4.S: 4, V6.S: 1), all at x 237 to 248 um, y 205 to 213 um
   OPEN  goals        bench_pairs_per_kcycle: 4500 (at least 5990)
   figures: power_mw=339.12 setup_slack_ns=-0.0068 hold_slack_ns=-0.007269 wire_length_um=2.8015e+05 synth_cells=19207
   SIGNOFF FAIL mlse_cluster (not signed off): 21 passed; failed: macros; open: routing, drc, lvs, slack, clocks, electrical, goals

The macros failure comes from the early views: sign-off compares the engine's
final abstract with the one that the layout was made with. The IR drop
passes with the bumps as sources.

The project's own checks on the rebuilt top and both final netlists:

.. code-block:: text

   make check-targets-cluster
   PASS slvt_share: 39 SLVT of 27696 instances (0.1%), at most 32%
   PASS channels: 4 channels of 10.04 to 10.04 um and a spine of 11.88 um, at most 12 um
   PASS bands: no top-level M6 shape in the 32 bands of 4.0 um over 6 engines, across the die
   FAIL driver_spacing: 14 clock drivers of x8 or more, pairs closer than 20 um: 16, the closest 0.38 um apart (wire3544 and wire3549)
   make scan-shift-cluster
   PASS trace mlse_cluster: 29 chains, 38349 scan flops, longest 1400 (limit 1500)
   PASS simulation mlse_cluster: 0 of 29 chains wrong (limit 0)
   make flat-timing
   FAIL flat func SS setup: WNS -6.8 ps, TNS -10.1 ps, worst across the engine boundary 156.9 ps
   FAIL flat func SS hold:  WNS -1.9 ps, TNS -3.0 ps
   PASS flat func FF setup: WNS 284.8 ps
   FAIL flat func FF hold:  WNS -7.3 ps, TNS -19.2 ps, worst across the engine boundary -6.6 ps
   PASS flat shift SS setup: WNS 41.9 ps;  PASS flat shift FF setup: WNS 284.8 ps
   FAIL flat shift SS hold: WNS -1.9 ps;   FAIL flat shift FF hold: WNS -7.3 ps
   make reset-x-gates
   PASS reset_x: 0 unknown control outputs (limit 0) in 1787 clk and 795 fclk cycles after release
   make check-clock-ir
   PASS clock_ir VDD: drop 10.58 mV (1.51%) at g_engine[2].u_engine/clkbuf_macro_2, top 7.27 mV plus engine 3.30 mV, at most 1.6%
   PASS clock_ir VSS: rise 10.56 mV (1.51%) at g_engine[0].u_engine/clkbuf_macro_4, top 7.13 mV plus engine 3.43 mV, at most 1.6%
   make ir-maps
   mlse_cluster VDD drop 0 to 7.274 mV (1.039% of 0.7 V at TT), mlse_cluster VSS rise 0 to 7.132 mV (1.019%)
   mlse_engine VDD drop 0 to 3.996 mV (0.571%), mlse_engine VSS rise 0 to 4.133 mV (0.590%)

The top's IR maps are ``runs/cluster_ir_vdd.png`` and ``runs/cluster_ir_vss.png``;
the engine's maps are unchanged from run 08. The clock driver spacing failure
at the top is among buffers named ``wire*``, which repair placed on long clock
nets; which nets they drive was not read in this run.
