Runs
====

Figures at the SS corner for setup and FF for hold. Runs 01 to 03 have ideal
clocks and no extracted parasitics. Run 04 and later are routed, with
propagated clocks and parasitics extracted by OpenRCX.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - 01_engine_first_placement
     - engine
     - placement
     - -110.3
     - -71,358
     - -16.5
     - not routed
     - not routed
     - core 134.68 x 216.00 um, 100,874 instances
   * - 02_engine_narrow_metrics
     - engine
     - placement
     - +5.1
     - 0
     - -16.7
     - not routed
     - not routed
     - core 120.42 x 194.40 um, 62,134 instances
   * - 03_cluster_engine_count (8 engines)
     - top
     - placement
     - +124.5
     - 0
     - -0.3
     - not routed
     - not routed
     - die 539.57 x 419.58 um, 36,904 instances
   * - 03_cluster_engine_count (6 engines)
     - top
     - placement
     - +74.5
     - 0
     - +0.4
     - not routed
     - not routed
     - die 404.78 x 419.58 um, 32,590 instances
   * - 04_engine_routed (first route)
     - engine
     - GDS
     - +5.7
     - 0
     - +2.4
     - 0
     - 0 in the flow; sign-off router check and deck failed (see 05)
     - core 120.42 x 194.40 um, 66,567 instances without fill
   * - 05_engine_signoff
     - engine
     - GDS, sign-off run
     - +13.7
     - 0
     - +1.1
     - 0
     - 0 (router check and deck)
     - 66,567 instances without fill, 55.6 mW, IR 0.590%
   * - 06_cluster_tree
     - top
     - clock tree; global routing stopped
     - -26.7
     - -96.7
     - +6.8
     - 39,455 (M2, M4 and M6)
     - not routed
     - 34,779 instances, 3,283 of them taps
   * - 07_cluster_routed
     - top
     - GDS, first pass; sign-off run not ended
     - -295.2
     - -7,316
     - -26.8
     - 1,608 after global routing
     - 2,729 router violations
     - 437,083 instances with fill
   * - 08_engine_eco_signoff
     - engine
     - GDS, sign-off run passes
     - +12.0
     - 0
     - +3.9
     - 0
     - 0 (router check and deck)
     - 63,202 placed cells, 55.6 mW, IR 0.590%
   * - 09_cluster_second_pass
     - top
     - detailed routing; cut off in the ECO stage
     - -370.5 (global routing)
     - not kept
     - -28.9 (global routing)
     - 1,490 after global routing
     - 803 router violations
     - 28,794 instances after global routing
   * - 10_rebuild (engine)
     - engine
     - GDS, sign-off run passes
     - +12.0
     - 0
     - +3.9
     - 0
     - 0 (router check and deck)
     - 63,202 placed cells, 55.6 mW, IR 0.590%
   * - 10_rebuild (top)
     - top
     - GDS; ECO stage off
     - -6.8
     - -10.1
     - -7.3
     - 1,468 after global routing
     - 654 router violations
     - 27,696 instances, 439,758 with fill
   * - 11_final_views (engine)
     - engine
     - GDS, sign-off run passes
     - +12.0
     - 0
     - +3.9
     - 0
     - 0 (router check and deck)
     - 63,202 placed cells, 55.6 mW, IR 0.590%
   * - 11_final_views (top)
     - top
     - GDS on the engine's final views; ECO with setup swaps alone
     - +37.4
     - 0
     - -25.8
     - 1,527 after global routing
     - 249 router violations
     - 28,198 instances, 438,450 with fill
   * - 12_top_eco (top)
     - top
     - GDS; run 11's routed top through the ECO stage with hold chains, two passes
     - +17.5
     - 0
     - +2.5
     - 1,527 after global routing (run 11)
     - 4 router shorts
     - 28,462 instances, 437,827 with fill
   * - 13_top_boundary_hold (top)
     - top
     - GDS; run 12's two ECO passes and a third that moves boundary hold paths to RVT; flat hold met
     - +17.5
     - 0
     - +2.5 (flat +0.2)
     - 1,527 after global routing (run 11)
     - 4 router shorts (run 12's wires)
     - 28,462 instances, 437,827 with fill
   * - 14_top_shorts (top)
     - top
     - GDS; run 13's ECO database through a shorts stage that routes the shorted nets again on new guides
     - +17.2
     - 0
     - +3.0 (flat +0.1)
     - 1,527 after global routing (run 11)
     - 0 router violations
     - 28,462 instances, 437,827 with fill
   * - 15_clean_make_signoff (both)
     - both
     - ``make signoff`` from a clean checkout of commit 1368548: both levels rebuilt equal to runs 11 and 13, both sign-off runs and every own check
     - +17.5
     - 0
     - +2.5 (flat +0.2)
     - 1,527 after global routing
     - 4 router shorts (run 13's design)
     - 28,462 instances, 437,827 with fill
   * - 16_make_signoff_current (both)
     - both
     - ``make signoff`` at commit 11512f4 on run 15's build folder: the shorts stage and every step after it ran inside the target, equal to run 14
     - +17.2
     - 0
     - +3.0 (flat +0.1)
     - 1,527 after global routing
     - 0 router violations
     - 28,462 instances, 437,827 with fill
   * - 17_top_clock_slew_trial (top, not adopted)
     - top
     - detailed routing; a scratch trial that judges the clock-slew step on a global routing and repairs once more before a third global routing
     - -7.1 (routed, before the ECO stage)
     - not read
     - not read
     - 1,970 after global routing
     - 658 router violations (run 11: 249); 197 after the ECO stage's first pass (run 12: 13)
     - not read
   * - 18_top_spine_redesign
     - top
     - GDS and sign-off; order queue of 36 entries, shared column result registers, unit regions, clock rule on M4 to M7, engine pins on buffers of their own
     - +65.2
     - 0
     - +4.7
     - 0 after both global routings
     - 0 router violations, no shorts
     - 27,993 instances, 628,216 with fill; die 417.74 x 419.58 um
   * - 19_release_build (both)
     - both
     - ``make signoff`` from an empty build folder at commit 56e70c4: port registers bounded in the clock balance step, flat timing's port reference from the top's own timing; both levels ``SIGNOFF PASS``, every own check passes, 3 h 49 min
     - +69.4
     - 0
     - +4.6 (flat +4.0, boundary +17.7)
     - 0 after both global routings
     - 0 router violations, no shorts
     - 27,988 instances, 628,200 with fill; die 417.74 x 419.58 um
   * - 20_release_1_0 (both)
     - both
     - ``make signoff`` from an empty build folder at commit 6743d9c, the shorts stage removed: both levels ``SIGNOFF PASS``, every own check passes, the target exits 0 in 4 h 17 min; tagged v1.0
     - +69.3
     - 0
     - +5.9 (flat +4.0, boundary +17.6)
     - 0 after both global routings
     - 0 router violations
     - 27,981 instances, 628,226 with fill; die 417.74 x 419.58 um
   * - 21_top_repairs (both)
     - both
     - engine signed off at the steady-state virus load (``SIGNOFF PASS``, 63.3 mW, IR 0.591%); the top's repaired RTL laid out at ``bbaefcc`` after five attempts that stopped at placement, scan stitching or global routing: ``SIGNOFF FAIL`` on clock slew at TT (71.0 ps, 22 pins) and data slew (45 pins); top 391.7 mW, IR 1.028% and 1.179%; clock-buffer sum 1.70% on VSS against 1.6%; trials of a slew stage after the ECO stage
     - engine +12.0, top +10.1
     - 0
     - engine +3.9, top +4.1 (flat +4.0)
     - 0 after both global routings
     - 0 router violations
     - engine as release 1.0; top die 417.74 x 419.58 um, 4,473 um² of its own cells
   * - 22_top_wide_rule (both)
     - both
     - the hand-off's shift budgets count from the ``func`` reference, and flat timing passes in both modes; the slew stage's wide rule at three times the width on M4 to M7: ``make signoff`` at dbe78e7, engine ``SIGNOFF PASS``, top ``SIGNOFF FAIL`` on one bend at a via of ``net8570`` (3 rectangle-only router violations on M4, 2 markers of M4.AUX.3), 27 groups passing; clock-buffer sum 1.70% on VSS against 1.6%
     - engine +12.0, top +10.1
     - 0
     - engine +3.9, top +1.1 (flat +1.1)
     - 0 after both global routings
     - top 3 router violations (rectangle-only, M4)
     - engine as release 1.0; top die 417.74 x 419.58 um, 28,258 placed cells
   * - 23_bench_faults (function)
     - both
     - bench only, no layout: every ``STATUS`` read after ``feed_ready`` first rises after a core reset must show ``READY``; ``make bench-faults`` catches both one-line faults in 12 of 12 runs each; function groups of both levels pass at 77eb0bd
     - as run 22
     - as run 22
     - as run 22
     - as run 22
     - as run 22
     - as run 22
   * - 24_update_busy_reload (both)
     - both
     - ``UPDATE_BUSY`` counts the reload from the end of the core reset (top RTL freeze ``2bea51b``), with a bench check that fails before the mend; the slew stage searches the routed path for a repeater's place; build of both levels from empty at a5ff4da: engine ``SIGNOFF PASS``; top through the ECO stage, slew stage under way, not signed off
     - engine +12.0; top +19.1 after the ECO stage
     - 0
     - engine +3.9; top +6.9 after the ECO stage
     - 0
     - engine 0; top 0 router violations after the ECO stage
     - engine as release 1.0; top not finished
   * - 25_top_slew_hold (both)
     - both
     - the slew stage takes points just outside a macro's edge, buffers the clock of port registers clocked early, and mends hold in a second pass (``9ff5fcd``); ``make signoff`` resumed at the top's slew stage: engine ``SIGNOFF PASS``, top ``SIGNOFF PASS`` (29 groups); clock-buffer sum 1.70% on VSS against 1.6%
     - engine +12.0, top +6.0
     - 0
     - engine +3.9, top +3.9 (flat +3.9)
     - 0 after both global routings
     - 0 router violations, drc passes
     - engine as release 1.0; top die 417.74 x 419.58 um, 4,504 um² of its own cells
