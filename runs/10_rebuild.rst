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

``signoff run signoff/mlse_cluster.toml -j 8 --record`` on this GDS had not
ended when this record was first written; its result follows in this record.
