Release 1.0 build: make signoff from an empty build folder
==========================================================

``make signoff`` ran in the project's checkout at commit ``6743d9c``, with a
build folder that began empty. It built both levels, their views and the
hand-off folder, and ran the sign-off command on each level and every own
check as the target lists them. Thread counts are pinned: engine 6, top 8.
No file of the checkout was edited during the run. The sign-off runs'
``--record`` rewrote ``runs/signoff.csv`` as they ended, and the top's run
ended after the hand-off; the hand-off manifest names the commit without
``-dirty``. ``runs/20_handoff_manifest.txt`` is that
manifest, written by ``make handoff`` in this run and copied unchanged.

Changes since run record 19
---------------------------

The flow and the design are those of run record 19 with one stage fewer:

1. **Shorts stage removed** (commit ``6743d9c``). It copied the ECO stage's
   database unchanged in run records 18 and 19, where the ECO stage's
   routing ended with no violations at either level. The final stage now
   reads the ECO stage's database.
2. **The target's wrapper** (commits ``a0bdf20``, ``c5edcf3``, ``fc11755``).
   It counts only the lines that begin with ``step``, the top's sign-off
   waits for the engine's to end, and the engine's step variable no longer
   hides the checks' path to the engine's sign-off run.

Build
-----

.. code-block:: text

   engine   1_synth 67 s, 2_floorplan 14 s, 3_gpl 405 s, 3_place 117 s, 4_1_cts 32 s,
            4_2_cts_repair 139 s, 5_1_grt 220 s, 5_2_route 1,994 s, 5_3_eco 2,748 s,
            6_final 161 s, 6_gds 11 s, views 48, 34 and 32 s
   top      1_synth 17 s, 2_floorplan 45 s, 3_gpl 189 s, 3_place 112 s, 4_1_cts 27 s,
            4_1_cts_balance 299 s, 4_2_cts_repair 71 s, 5_1_grt 411 s, 5_2_route 1,662 s,
            5_3_eco 1,173 s, 6_final 188 s, 6_gds 22 s, views 35, 25 and 27 s
   hand-off stand-alone SDC 58, 51, 36 and 37 s, then the read-backs

The engine's ``6_final.odb``, ``6_final.def``, ``6_final.v`` and SS Liberty
view are byte for byte equal to run record 19's, and so to run 18's. The
engine ends at setup +12.0 ps at SS and hold +3.9 ps at FF, with its router
at 0 violations after seven rounds.

The top's synthesized netlist, floorplan and global placement equal run
record 19's. Its placed database does not: ``optimize_mirroring`` gave three
of its 23,635 instances another orientation than in run 19
(``u_dealer/beat_lane_a[46]``, ``u_deskew/_2708_`` and
``u_deskew/history_a[2][28]``), with the same positions. The top's later
stages follow from that, so the top of this run differs slightly from run
19's. The top's build therefore does not repeat exactly from one run to the
next at a pinned thread count; this is listed as open.

.. code-block:: text

   top 4_1_cts_balance  port registers over 30 ps after the mean at SS: 10 leaves to BUFx6f;
                        repair buffers above them to BUFx12f: wire4266, wire4267
                        port registers after: SS -38.2 to +33.4 ps, FF -33.4 to +26.7 ps of the mean
   top 5_1_grt          0 overflow; setup at SS +32.1 ps, hold at FF +4.9 ps
                        worst clock pin 52.1 ps at TT, 0 of 5,018 over 60 ps
   top 5_2_route        violations by round 12,095  1,005  496  12  0
   top 5_3_eco          pass 1: 2 hold buffers; passes 2 and 3: nothing to do; router report empty
   top final            setup at SS: WNS 69.3 ps, TNS 0.0 ps   hold at FF: WNS 5.9 ps, TNS 0.0 ps
                        628,226 instances with fill, 339 of them SLVT (0.1%)

Hand-off read-back
------------------

.. list-table:: Stand-alone SDC read back with the hand-off netlist and SPEF, against the flow's final timing
   :header-rows: 1

   * - level and mode
     - setup at SS, read-back / flow
     - hold at FF, read-back / flow
   * - ``mlse_cluster`` func
     - 69.26 / 69.30 ps
     - 5.85 / 5.90 ps
   * - ``mlse_cluster`` shift
     - 238.82 / 238.82 ps
     - 6.69 / 6.69 ps
   * - ``mlse_engine`` func
     - 12.04 / 12.00 ps
     - 3.88 / 3.90 ps
   * - ``mlse_engine`` shift
     - 1,102.09 / 1,102.09 ps
     - 4.01 / 4.00 ps

Every LEF and Liberty view read back with every port a pin, and the engine's
pin table agrees with the integration notes (201 pins on the south edge).
The manifest lists 23 files at commit ``6743d9c``.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run signoff/mlse_engine.toml -j 6 --record                1,071 s
   SIGNOFF PASS mlse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/mlse_cluster.toml -j 8 --record               3,033 s
   SIGNOFF PASS mlse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make -o build/mlse_engine/3_place.odb check-floorplan            PASS   6 s
   make check-targets-engine                                        PASS   5 s
   make scan-shift-engine         4 of 4 chains                     PASS   168 s
   make check-bump-sources        bump sources are current          PASS   2 s
   make check-targets-cluster     3 SLVT of 27,981 instances; 3 drivers of x8 or more,
                                  the closest 57.74 um apart        PASS   12 s
   make top-outline                                                 PASS   9 s
   make scan-shift-cluster        29 of 29 chains                   PASS   705 s
   make flat-timing               func SS setup +12.0, hold +13.7; func FF hold +4.0,
                                  across the engine boundary +17.6 ps; shift SS setup
                                  +212.5, hold +13.7; shift FF hold +4.0 ps   PASS   394 s
   make reset-x, reset-x-gates                                      PASS   8 and 366 s
   make order-limit               peak 36 of 36 entries, 4,500 pairs per 1,000 cycles  PASS   104 s
   make check-clock-ir            VDD 1.37%, VSS 1.53%, at most 1.6%  PASS   16 s
   make ir-maps                   top 0.903% and 1.035%, engine 0.571% and 0.590%  PASS   32 s
   make clock-drivers             3 drivers of x8 or more at the top, closest 57.74 um  PASS   14 s
   make virus-load                339.1 mW, 100% of 86,079 pins annotated  PASS   7 s
   make signoff exit 0

Both sign-off runs judged commit ``6743d9c`` with ``signoff/pending`` empty.
Every group of the top's run passed, lock, levels and goals among them; the
top's levels group found the engine's run of this build.

.. list-table:: The top's figures against run record 19
   :header-rows: 1

   * - figure
     - run 19
     - this build
   * - setup at SS, sign-off
     - +69.4 ps
     - +69.3 ps
   * - hold at FF, sign-off
     - +4.6 ps
     - +5.9 ps
   * - port skew of ``clk`` at SS and FF, sign-off
     - 37.7 and 35.3 ps, 0 of 143 over 55.6 ps
     - 38.2 and 35.2 ps (``u_collector/dec_lane_a[15]``, early), 0 of 143 over
   * - worst clock pin at TT
     - 52.1 ps
     - 51.3 ps
   * - clock insertion at SS, TT and FF
     - 539, 397 and 318 ps
     - 537, 395 and 316 ps
   * - signal wire
     - 274,200 um
     - 274,228 um
   * - ECO stage
     - 8 hold buffers
     - 2 hold buffers
   * - instances before fill
     - 27,988
     - 27,981
   * - flat timing, hold at FF across the engine boundary
     - +17.7 ps
     - +17.6 ps
   * - IR at the virus load, clock-buffer drop
     - top 0.903% and 1.035%; clock buffers 1.37% and 1.53%
     - the same to the figures given; the top's worst cell 3.45 mV (VDD) and 4.19 mV (VSS), against 3.46 and 4.21 mV

Run time
--------

The run began at 05:08:17 and ended at 09:25:13, 15,416 s or 4 h 17 min,
inside the 5-hour bound, and ``make signoff`` exited 0 with 17 of 17 steps
passing. The engine was built, with its views, by 06:48. The top's build, its
views and the hand-off folder took until 08:06, the top's sign-off run
3,033 s, and the own checks of the top and of both levels about 20 minutes.
The engine's sign-off run and own checks, 1,250 s in all, ran beside the
top's build.

The run took 28 minutes longer than run 19's. CI ran in a separate clone
beside the engine's build from 05:09 to 05:32, and the engine's ECO stage
took 2,748 s against 2,512 s. The top's global routing took 411 s against
313 s with the same number of the router's iterations, and the top's
sign-off run 3,033 s against 2,530 s; its last group, DRC, ended at 3,024 s
against 2,524 s. The machine was not otherwise loaded after 05:32; the
cause of the longer times was not looked into.

Release
-------

Commit ``6743d9c`` is tagged ``v1.0``. CI passed 14 of 14 tests at that
commit, in a fresh clone with an empty HOME, in 23 minutes (05:09 to 05:32,
beside the engine's build). The commits after it change only run records
and documents.
At commit ``0058248``, which adds this record and the documents' new
figures, CI passed 14 of 14 tests again in a fresh clone with an empty HOME,
in 25 minutes.
