The whole sign-off at the current flow, on the build of run 15
==============================================================

Run 15 ran ``make signoff`` from an empty build folder at commit
``1368548``, before the shorts stage. This run took the same clone, with
run 15's build folder as that run left it, to commit ``11512f4`` and ran
``make signoff`` again. Each stage's hash file holds the content of its
inputs, so the stages whose inputs were unchanged were kept and the rest
ran: the engine's shorts stage (a copy at that level), finishing and
stream-out; the top's shorts stage, finishing, stream-out and its three
views; the hand-off folder; then both sign-off runs and every own check, in
the order the target lists them. Nothing was pinned on the command line.
It began at 08:44 and make exited 0 at 11:04 (2 h 20 min), with every step
passing.

So the target's chain at the current flow, from the ECO databases through
the shorts stage to both sign-off runs and the own checks, has run inside
one ``make signoff``. The stages before it are run 15's, built from an empty
folder at ``1368548``; their scripts and settings are the same at both
commits, which is why the hashes kept them. A run from an empty folder at
the current commit has not been made: from the stage times of runs 14 and
15 it would take about 6 h 45 min.

Stages that ran
---------------

.. code-block:: text

   engine   5_4_shorts 0 s, 6_final 158 s, 6_gds 11 s            (6 threads)
            views: not run, the final database's content being unchanged
   top      5_4_shorts 2,215 s, 6_final 202 s, 6_gds 23 s, views 37, 27 and 29 s   (8 threads)

Against the project's build of run record 14, with ``cmp``:

.. code-block:: text

   engine   5_4_shorts.odb, 6_final.odb, 6_final.def, mlse_engine.lef and the SS Liberty view:
            equal byte for byte
   top      5_4_shorts.odb, 6_final.odb, 6_final.def, 6_final.v, mlse_cluster.lef and the
            SS, TT and FF Liberty views: equal byte for byte
   SPEF     both levels differ in the *DATE line alone
   top      final_timing.txt  setup at SS: WNS 17.2 ps, TNS 0.0 ps   hold at FF: WNS 3.0 ps, TNS 0.0 ps

The top's shorts stage went through the same router rounds as run 14's (432,
187, 104, 72, 50, 50, 10, 5, 0 violations).

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run signoff/mlse_engine.toml -j 8
   SIGNOFF PASS mlse_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/mlse_cluster.toml -j 8
   SIGNOFF OPEN mlse_cluster (not signed off): 26 passed; open: clocks, electrical, goals;
                not applicable: lock, frozen, antenna, rebuilt, faults
     clocks      slew at TT 106.59 ps (at most 60), 333 of 5,779 pins over
     electrical  slew at SS: 47 pins over, worst u_spine/res_data[131] D 0.8742 ns (at most 0.32)
     goals       4,500 pairs per 1,000 cycles (at least 5,990)
   make check-floorplan          PASS
   make check-bump-sources       bump sources are current
   make check-targets-engine     PASS slvt_share 1.0%, utilization 45.6%, aspect 1.61, driver_spacing
   make check-targets-cluster    PASS slvt_share 0.4%, channels 10.04 and 11.88 um, bands, driver spacing 93.47 um
   make check-clock-ir           PASS VDD drop 10.58 mV (1.51%), VSS rise 10.56 mV (1.51%), at most 1.6%
   make ir-maps                  engine 0.571% and 0.590%, top 1.039% and 1.019%
   make scan-shift-engine        PASS 4 of 4 chains
   make scan-shift-cluster       PASS 29 of 29 chains
   make flat-timing              PASS; hold at FF +0.1 ps across the engine boundary, setup at SS +12.0 ps
   make reset-x, reset-x-gates   PASS 0 unknown control outputs
   135 PASS lines and no FAIL line in build/signoff/make_signoff.log

These are run 14's verdicts and figures. As in run 15, the lock group was
not applicable in the clone, because no lock lies beside that folder for
the command to compare with; in the project's own checkout it passes (run
record 14).
