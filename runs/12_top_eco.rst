The top's ECO stage with hold chains and rerouting
==================================================

Both levels are those of run record 11 up to the top's detailed routing: the
engine's build, views and sign-off are unchanged, and the top's routed
database ``5_2_route.odb`` of run 11 is the input of every run below. Only the
top's ECO stage and what follows it were run again, at 8 threads, with the
upstream stages pinned (``make -o build/mlse_engine/views.hash -o
build/mlse_engine/6_final.gds -o build/mlse_cluster/5_2_route.odb top-final
THREADS=8``). The ECO stage now inserts delay-cell chains for hold, judged at
FF, TT and SS within the setup slack at SS, and reroutes (physical plan,
Repair after routing). Three builds followed one another in the same folder:
12a with one pass (flow of commit ``102a0fc``), 12b with a second pass that
mends hold and setup alone (``38a03b3``), and 12c, the run of record, with
slews mended by Vt swaps alone (``281fd6c``). The top's route settings changed
only in their ECO entries and comments, so the pinned routed database is the
one that the committed flow makes.

Trials on run 11's routed top
-----------------------------

Each trial ran the ECO stage at 4 threads in a scratch folder, one pass, on a
copy of run 11's routed database, two or three side by side.

.. code-block:: text

   trial                          new cells  nets routed  router end  setup SS   hold FF   clock pins over 60 ps
   clock left alone               320        4,181        35          +26.5 ps   -0.9 ps   340 (104.9 ps)
   leaf copies for clock slew     510        6,228        37          -114.1 ps  -14.1 ps  32 (85.0 ps)
   repeaters on long data nets    322        4,152        35          -186.4 ps  -0.7 ps   333 (102.6 ps)

The first trial became the flow (run 12a below; the make run at 8 threads
printed the same router counts and timing). With leaf copies, the worst
setup path ran from the spine into the collector through an inverter whose
input slew reached 274 ps on a rerouted spine net. The repeaters, spread
between a long net's driver and the centroid of its far sinks, left 100 pins
over the data slew limit against about 55, because the rerouted spine nets
took other detours. A fourth trial, with hold judged to 12 ps, put 727 delay
cells in and sent 8,482 nets to the router; it was stopped before its end to
free the machine, and has no figures.

Run on the engine's routed database in a scratch folder at 6 threads, the ECO
stage of commit ``102a0fc`` and again that of commit ``38a03b3``, whose
``flow/eco.tcl`` is the final one, printed the same lines as the engine's
build and wrote a database whose DEF equals it byte for byte. The engine was
therefore not rebuilt. A make target for the bump check, run without pinning
the engine, started the engine's ECO stage in the build folder; it was
stopped after four minutes, having rewritten only the first pass's guided
database, which was replaced by the same file from the scratch run.

Run 12a: one pass
-----------------

.. code-block:: text

   5_3_eco.log       59 cells to SLVT; 50 drivers near the slew limit, 47 to SLVT; 13 resized and
                     16 far-sink buffers for slew; HB4xp67 delays FF 36.0 ps, TT 49.0 ps, SS 72.8 ps
                     (setup 120.6 ps); 280 endpoints short of hold, 304 delay cells, none short of setup
                     room; 320 new and 13 resized cells, 2,126 neighbours, 4,181 nets routed again
                     router by round 18775 2706 1254 388 208 122 68 53 53 41 41 35 35
                     worst clock pin 104.9 ps at TT, 340 pins over 60 ps; 1,789 s
   final_timing.txt  setup at SS: WNS 26.5 ps, TNS 0.0 ps   hold at FF: WNS -0.9 ps, TNS -0.9 ps

``signoff run signoff/mlse_cluster.toml -j 7 --record`` on this GDS (the
pending rows were those of run 11):

.. code-block:: text

   PASS  lock design size structure equiv bench grid placement parasitics crossings corners macros
         power coverage gatesim constrained exceptions sdc ir rtl mutants levels
   FAIL  drc          pending/*: nothing fails under the pending row mlse_cluster:drc:*: remove the row
   OPEN  electrical   slew/func/SS: 58 pins over; worst slew_eco_0/A 1.183 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.000949 ns, u_deskew/history_b[4][46] to u_deskew/s2_older_b[46]; 1 of 12595
   OPEN  clocks       slew/func/TT: 104.94 ps (at most 60); 334 of 5779 pins over
   OPEN  routing      4 of 7 items passed: Short/M6 32, Metal_Spacing/M2 1
   OPEN  lvs          shorts: 2 shorts, VDD and VSS each to long spine nets
   OPEN  goals        bench_pairs_per_kcycle: 4500 (at least 5990)
   figures: setup_slack_ns=0.026481 hold_slack_ns=-0.000949 wire_length_um=2.9253e+05
   SIGNOFF FAIL mlse_cluster (not signed off): 22 passed; failed: drc; open: routing, lvs, slack, clocks, electrical, goals

``make flat-timing`` on this build:

.. code-block:: text

   PASS flat func SS setup: WNS 12.0 ps;  PASS flat func SS hold: WNS 9.2 ps, across the engine boundary 17.3 ps
   PASS flat func FF setup: WNS 281.6 ps; FAIL flat func FF hold: WNS -0.9 ps, TNS -0.9 ps, across the boundary 0.3 ps
   shift mode: the same hold figures; setup SS 52.9 ps

The hold misses at the engine boundary are gone in both the block view and
the flat run; one shift-path endpoint in the deskew, which the rerouting
moved, is 0.9 ps short. The 32 M6 shorts lie over the engines at x = 200,
246 and 331 um, on spine nets 130 to 160 um long whose drivers or sinks the
slew repair changed: rerouted, they cross an engine on M7 and drop onto its
M6 supply straps.

Run 12b: a second pass
----------------------

.. code-block:: text

   5_3_eco.log       pass 1 as in 12a; pass 2: 0 cells to SLVT, 12 endpoints short of hold, 12 delay
                     cells, 79 neighbours, 210 nets routed again; router by round
                     1508 234 150 102 55 37 37 34 34 34 34 34; worst clock pin 108.4 ps at TT, 344 pins
   final_timing.txt  setup at SS: WNS 3.9 ps, TNS 0.0 ps   hold at FF: WNS 4.2 ps, TNS 0.0 ps

Sign-off probes with ``--only`` (no sign-off) on this build: the slack group
passed every item, setup and hold at SS, TT and FF in both modes (setup
+3.9 ps, hold +4.2 ps), and failed only on its stale pending row; electrical
58 pins over at SS (worst ``slew_eco_0/A`` 1.184 ns), clocks 108.4 ps on 338
pins, routing 32 M6 shorts and 8 short markers, LVS 2 shorts. All 34 router
violations were shorts with the engines' M6 supply straps at x = 200, 246 and
331 um, on spine nets 130 to 160 um long that the slew repair had changed.
A full sign-off run on 12b was started and stopped after 16 minutes in favour
of 12c, so 12b has no sign-off record.

Run 12c: slews by Vt swaps alone
--------------------------------

.. code-block:: text

   5_3_eco.log       pass 1: 59 cells to SLVT; 50 drivers near the slew limit, 47 to SLVT; no resized
                     cell and no slew buffer; 246 endpoints short of hold, 246 delay cells, none short
                     of setup room; 1,554 neighbours, 3,157 nets routed again; router by round
                     14120 2231 1304 619 339 221 126 92 52 32 32 17 13; setup +21.8 ps, hold +0.9 ps
                     pass 2: 18 endpoints short of hold, 18 delay cells, 143 neighbours, 347 nets;
                     router by round 1239 85 53 37 37 11 11 10 8 5 5 4 4
                     worst clock pin 106.6 ps at TT, 337 pins over 60 ps; 44 pins over the slew
                     limit in the stage's report, worst u_spine/res_data[131] D 874 ps
                     4,654 s, beside the engine's ECO check and a sign-off probe
   eco_drc.rpt       4 shorts: 3 on M6 between u_dealer/net3228 and engine 4's VSS strap at
                     x 200 um, y 117 um; 1 on M4 between u_collector/net3329 and VSS at x 242 um, y 212 um
   final_timing.txt  setup at SS: WNS 17.5 ps, TNS 0.0 ps   hold at FF: WNS 2.5 ps, TNS 0.0 ps
   final_area.txt    437,827 instances with fill

Sign-off of the top
-------------------

``signoff run signoff/mlse_cluster.toml -j 8 --record`` on 12c's GDS, 53
minutes, with the pending rows that 12c's own reports called for (the rows
for slack and DRC of run 11 removed):

.. code-block:: text

   PASS  lock design size structure equiv crossings grid parasitics slack corners bench placement
         constrained exceptions sdc power macros gatesim coverage ir rtl mutants levels
   OPEN  electrical   slew/func/SS: 44 pins over; worst u_spine/res_data[131]$_DFF_P_/D 0.8742 ns (at most 0.32)
                      slew/func/TT: 40 pins over; slew/func/FF: 38 pins over
   OPEN  clocks       slew/func/TT: 106.58 ps (at most 60), u_collector/g_order[48].value[19]; 331 of 5779 pins over
   OPEN  routing      4 of 7 items passed: Short/M4 1 (VSS and u_collector/net3329 at 242.505 211.924 um),
                      Short/M6 3 (VSS and u_dealer/net3228 at 200.176 116.944 um), 2 shorts
   OPEN  lvs          shorts: 1 short, VSS to u_collector/net3329 to u_dealer/net3228
   FAIL  drc          rule/M4.AUX.3: 2 of 'M4 may not bend' at (242.48, 211.92); no pending row
   OPEN  goals        bench_pairs_per_kcycle: 4500 (at least 5990)
   figures: setup_slack_ns=0.017454 hold_slack_ns=0.00255 wire_length_um=2.8805e+05 cell_area_um2=4038
   SIGNOFF FAIL mlse_cluster (not signed off): 23 passed; failed: drc; open: routing, lvs, clocks, electrical, goals

The slack group passes for the first time at the top: setup and hold at SS,
TT and FF in both modes. DRC fails on two markers of one rule at the router's
M4 short, which had no pending row; a row with this figure was added after
the run, and the run was not repeated with it.

The project's own checks on 12c's final databases:

.. code-block:: text

   make check-targets-cluster
   PASS slvt_share: 115 SLVT of 28462 instances (0.4%), at most 32%
   PASS channels: 4 channels of 10.04 to 10.04 um and a spine of 11.88 um, at most 12 um
   PASS bands: no top-level M6 shape in the 32 bands of 4.0 um over 6 engines, across the die
   PASS driver_spacing: 2 clock drivers of x8 or more, pairs closer than 20 um: 0, the closest 93.47 um apart
   make scan-shift-cluster
   PASS simulation mlse_cluster: 0 of 29 chains wrong (limit 0)
   PASS scan shift mlse_cluster: 29 of 29 chains shift as traced
   make reset-x-gates
   PASS reset_x: 0 unknown control outputs (limit 0) in 1787 clk and 795 fclk cycles after release
   make check-bump-sources
   bump sources are current
   make check-clock-ir
   PASS clock_ir VDD: drop 10.58 mV (1.51%) at g_engine[2].u_engine/clkbuf_macro_2, at most 1.6%
   PASS clock_ir VSS: rise 10.56 mV (1.51%) at g_engine[0].u_engine/clkbuf_macro_4, at most 1.6%
   make ir-maps
   mlse_cluster VDD drop 0 to 7.274 mV (1.039% of 0.7 V at TT), mlse_cluster VSS rise 0 to 7.133 mV (1.019%)
   make flat-timing
   PASS flat func SS setup: WNS 12.0 ps;  PASS flat func SS hold: WNS 10.2 ps, across the engine boundary 14.2 ps
   PASS flat func FF setup: WNS 282.9 ps; FAIL flat func FF hold: WNS -2.6 ps, TNS -2.6 ps, across the boundary -2.6 ps
   PASS flat shift SS setup: WNS 90.2 ps; PASS flat shift SS hold: WNS 10.2 ps
   PASS flat shift FF setup: WNS 282.9 ps; FAIL flat shift FF hold: WNS -2.6 ps

Flat timing misses hold at FF on one endpoint, from engine 1's ``res_valid``
into ``u_spine/res_valid[1]``, by 2.6 ps, where sign-off's view of the engine
as a block reads it met: the flat run finds boundary paths about 5 ps
shorter, more than the ECO stage's 4 ps margin. The IR maps equal run 11's,
since the grid and the load are unchanged; they were drawn again from this
run (``runs/cluster_ir_vdd.png``, ``runs/cluster_ir_vss.png``), and the
layout picture is 12c's (``runs/cluster_final.png``).

Against run 11 the top now meets setup and hold, and its router violations
fell from 249 to 4, its LVS shorts from 33 to 1, and its pins over the data
slew limit from 77 to 44. Clock slew is unchanged, since the ECO stage leaves
the top's clock pins alone.
