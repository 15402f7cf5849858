The whole sign-off in one go from a clean checkout
==================================================

``make signoff`` ran in a fresh clone of commit ``1368548``, with a build
folder of its own that began empty and nothing else built beforehand. That
commit pins each level's thread count in the Makefile (engine 6, top 8),
the counts that built the layouts on record. It does not yet have the
shorts stage of run record 14, so its top is run 13's design. The run began
at 02:10 and built both levels, their views and the hand-off folder, then
ran the sign-off command on each level and the project's own checks, one
after another, as the target lists them.

Build
-----

.. code-block:: text

   engine   1_synth 67 s, 2_floorplan 12 s, 3_gpl 340 s, 3_place 105 s, 4_1_cts 33 s,
            4_2_cts_repair 160 s, 5_1_grt 242 s, 5_2_route 2,230 s, 5_3_eco 3,114 s,
            6_final 176 s, 6_gds 16 s, views 64, 38 and 41 s            (6 threads, ends 04:01)
   top      1_synth 23 s, 2_floorplan 40 s, 3_gpl 125 s, 3_place 122 s, 4_1_cts 33 s,
            4_1_cts_balance 72 s, 4_2_cts_repair 81 s, 5_1_grt 1,354 s, 5_2_route 4,566 s,
            5_3_eco 3,947 s, 6_final 145 s, 6_gds 19 s, views 34, 22 and 21 s  (8 threads, ends 06:57)

Against the databases on record, with ``cmp``:

.. code-block:: text

   engine   6_final.odb, 6_final.def, 6_final.v, mlse_engine.lef and the SS, TT and FF Liberty
            views equal run 11's byte for byte
   top      1_synth.v and 5_2_route.odb equal run 11's; 5_3_eco.odb, 6_final.odb and 6_final.def
            equal run 13's byte for byte
   top      final_timing.txt  setup at SS: WNS 17.5 ps, TNS 0.0 ps   hold at FF: WNS 2.5 ps

So the make run's ECO stage, all three passes in one session chain, wrote
the database that run 13 made with its third pass run by hand.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run signoff/mlse_engine.toml -j 8
   SIGNOFF PASS mlse_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/mlse_cluster.toml -j 8
   SIGNOFF OPEN mlse_cluster (not signed off): 23 passed; open: routing, drc, lvs, clocks, electrical, goals;
                not applicable: lock, frozen, antenna, rebuilt, faults
   make check-floorplan          PASS (engine floorplan and scan targets, 4 chains traced port to port)
   make check-bump-sources       bump sources are current
   make check-targets-engine     PASS slvt_share 1.0%, utilization 45.6%, aspect 1.61, driver_spacing
   make check-targets-cluster    PASS slvt_share 0.4%, channels 10.04 and 11.88 um, bands, driver spacing 93.47 um
   make check-clock-ir           PASS VDD drop 10.58 mV (1.51%), VSS rise 10.56 mV (1.51%), at most 1.6%
   make ir-maps                  engine 0.571% and 0.590%, top 1.039% and 1.019%
   make scan-shift-engine        PASS 4 of 4 chains
   make scan-shift-cluster       PASS 29 of 29 chains
   make flat-timing              PASS; hold at FF +0.2 ps across the engine boundary, setup at SS +12.0 ps
   make reset-x, reset-x-gates   PASS 0 unknown control outputs
   every step PASS; the make run exited 0 at 08:19, 6 h 9 min after it began

The lock group was not applicable in the clone, because no lock lies beside
that folder for the command to compare with. In the project's own checkout,
sign-off's lock group passes (run record 14). The top's open groups are run
13's, each under the pending rows of commit ``1368548``.

The shorts stage of run record 14, and the finishing, stream-out, views and
sign-off that follow it, were run through their own make targets and have
not been run inside a clean ``make signoff``.
