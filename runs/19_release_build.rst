Release build: both levels signed off from an empty build folder
=================================================================

``make signoff`` ran in the project's checkout at commit ``56e70c4``, with a
build folder that began empty. The two changes since run record 18 are listed
below. The run built both levels, their views and the hand-off folder, and ran
the sign-off command on each level and every own check as the target lists
them. Thread counts are pinned: engine 6, top 8.

Changes since run record 18
---------------------------

1. **Port registers in the clock balance step** (``flow/clock_balance.tcl``,
   commit ``ddc187a``). Run 18's sign-off missed the port-register skew at
   SS: 57.7 ps against 55.6 ps, on two deskew FIFO flops in the west margin.
   Those leaves hang 200 um from the root, two repair buffers down the long
   net towards the margin, and the repair buffers had been swapped to x6.
   The step now finds the port registers by query, from the timing paths of
   every port but the clock and the resets. Where one stands more than 30 ps
   after the mean at SS on the placement's estimates, its leaf takes
   ``BUFx6f``. The repair buffers above that leaf take ``BUFx12f``, each only
   where no other clock driver of x8 or more stands within 20 um.
2. **Flat timing's port reference** (``checks/flat_timing.tcl``, commit
   ``56e70c4``). The flat session measured the mean clock arrival over every
   register, the engines' included. Every port budget of the top then moved,
   and feed-input hold failed at -16.1 ps at FF. Now the budgets count from
   the register that the top's own timing chose, named in its stand-alone
   SDC. The parasitics are read once, after the SDC. ``scan_en`` in shift
   takes the budgets of ``scan_in[0]``, where it had taken 0 ps from the
   ideal edge (-226.0 ps at SS). On run 18's netlists every session then
   passes: func hold at FF +4.0 ps, across the engine boundary +18.8 ps.
   ``make flat-timing-bad`` now also fails without the stand-alone SDC.

   Without the sign-off command's measurement between the two SPEF reads,
   reading the parasitics twice put the engines' internal setup at
   -255.2 ps. That is why they are now read once.

The clock balance change was judged on global routing before this build, in
a scratch checkout from run 18's placement:

.. code-block:: text

   port registers at SS before: -39.2 to +57.6 ps of the mean   after: -38.2 to +33.4 ps
   port registers at FF before: -33.5 to +33.3 ps               after: -33.4 to +26.7 ps
   resized: 10 leaves to BUFx6f, wire4266 and wire4267 to BUFx12f (57.74 um apart)
   global routing: 0 overflow, setup +32.1 ps, hold +3.6 ps (run 18: +32.4 and +6.2 ps)

Build
-----

.. code-block:: text

   engine   1_synth 56 s, 2_floorplan 10 s, 3_gpl 370 s, 3_place 98 s, 4_1_cts 36 s,
            4_2_cts_repair 163 s, 5_1_grt 210 s, 5_2_route 1,804 s, 5_3_eco 2,512 s,
            5_4_shorts 0 s, 6_final 134 s, 6_gds 10 s, then views
   top      1_synth 12 s, 2_floorplan 33 s, 3_gpl 152 s, 3_place 95 s, 4_1_cts 25 s,
            4_1_cts_balance 291 s, 4_2_cts_repair 71 s, 5_1_grt 313 s, 5_2_route 1,611 s,
            5_3_eco 1,192 s, 5_4_shorts 0 s, 6_final 182 s, 6_gds 20 s, then views
   hand-off stand-alone SDC 60, 60, 39 and 35 s, then the read-backs

The engine's ``6_final.odb``, ``6_final.def``, ``6_final.v``, LEF and SS, TT
and FF Liberty views are byte-for-byte equal to run 18's. Its SPEF differs
only in its date line, and its GDS only in the date stamps of the library
record and the 152 structure records. The top's synthesized netlist equals run
18's. Its placed database does not, so the top below is this run's own.

.. code-block:: text

   top 4_1_cts_balance  port registers over 30 ps after the mean at SS: 10 leaves, 10 of them to BUFx6f;
                        repair buffers above them to BUFx12f: wire4266, wire4267
                        port registers after: SS -38.2 to +33.4 ps, FF -33.4 to +26.7 ps of the mean
   top 5_1_grt          0 overflow; setup at SS +32.1 ps, hold at FF +3.6 ps
                        worst clock pin 52.1 ps at TT, 0 of 5,018 over 60 ps
   top 5_2_route        violations by round 12,479  897  500  26  1  1  0
   top 5_3_eco          pass 1: 8 hold buffers; passes 2 and 3: nothing to do
   top 5_4_shorts       nothing to do, 0 s
   top final            setup at SS: WNS 69.4 ps, TNS 0.0 ps   hold at FF: WNS 4.6 ps, TNS 0.0 ps
                        628,200 instances with fill, 339 of them SLVT (0.1%)

The shorts stage was kept for this build and did nothing, as in run 18. It
has done nothing in two builds, but it stays in the flow, and its removal is
listed as open.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run signoff/mlse_engine.toml -j 6 --record                980 s
   SIGNOFF PASS mlse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/mlse_cluster.toml -j 8 --record               2,530 s
   SIGNOFF PASS mlse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make -o build/mlse_engine/3_place.odb check-floorplan            PASS   5 s
   make check-targets-engine                                        PASS   5 s
   make scan-shift-engine         4 of 4 chains                     PASS   128 s
   make check-bump-sources        bump sources are current          PASS   2 s
   make check-targets-cluster     channels 10.04 and 11.88 um, 3 drivers of x8 or more,
                                  the closest 57.74 um apart        PASS   10 s
   make top-outline                                                 PASS   10 s
   make scan-shift-cluster        29 of 29 chains                   PASS   510 s
   make flat-timing               func SS setup +12.0, hold +11.3; func FF hold +4.0,
                                  across the engine boundary +17.7 ps; shift SS setup
                                  +213.3, hold +11.3; shift FF hold +4.0 ps   PASS   287 s
   make reset-x, reset-x-gates                                      PASS   6 and 294 s
   make order-limit                                                 PASS   69 s
   make check-clock-ir            VDD 1.37%, VSS 1.53%, at most 1.6%  PASS   10 s
   make ir-maps                   top 0.903% and 1.035%, engine 0.571% and 0.590%  PASS   18 s
   make clock-drivers             3 drivers of x8 or more at the top, closest 57.74 um  PASS   11 s
   make virus-load                339.07 mW, 100% of pins annotated  PASS   4 s

Both sign-off runs judged commit ``56e70c4`` with ``signoff/pending`` empty.
The lock group passed at both levels, and the top's levels group passed
against the engine's run.

.. list-table:: The top's figures against run record 18
   :header-rows: 1

   * - figure
     - run 18
     - this build
   * - port skew of ``clk`` at SS, sign-off
     - 57.7 ps (``u_deskew/s2_newer_b[0]``, late), 2 of 143 over 55.6 ps
     - 37.7 ps (``u_collector/dec_lane_a[15]``, early), 0 of 143 over
   * - port skew of ``clk`` at FF, sign-off
     - 34.7 ps
     - 35.3 ps
   * - setup at SS, sign-off
     - +65.2 ps
     - +69.4 ps
   * - hold at FF, sign-off
     - +4.7 ps
     - +4.6 ps
   * - worst clock pin at TT
     - 52.6 ps
     - 52.1 ps
   * - detailed routing, ECO
     - 1,679 s and 2,943 s, 7 hold cells
     - 1,611 s and 1,192 s, 8 hold buffers
   * - flat timing
     - fails at the ports (-16.1 ps func FF hold, -226.0 ps shift SS hold)
     - passes every session: func FF hold +4.0 ps, across the engine boundary +17.7 ps at FF

Run time
--------

The run began at 22:00:44 and its last step ended at 01:49:45, 13,741 s or
3 h 49 min, inside the 5-hour bound. The engine was built by 23:31. The top's
build, its views and the hand-off folder took until about 00:47, the top's
sign-off run 2,530 s, and the own checks of the top and of both levels
together about 22 minutes. The engine's sign-off run and own checks, 1,118 s
in all, ran beside the top's build.

All 17 steps passed, but the target exited 2. It counted every line of the
step logs that begins with PASS or FAIL, and the steps print such lines of
their own: it found 147 where it expected 17. Commit ``a0bdf20`` prefixes each
step's result line with ``step`` and counts only those. The 17 step lines of
this run, counted the corrected way, are 17 of 17 with no failure.

The hand-off folder's manifest of this run names the commit as
``56e70c4...-dirty``. While the hand-off ran, the checkout held an
uncommitted edit to the physical plan, which no stage or check reads.

The target run again on this build
----------------------------------

With the corrected step count (commit ``a0bdf20``), ``make signoff`` ran
again at commit ``f104238`` on this run's build folder. Every stage found its
inputs unchanged and rebuilt nothing, and the hand-off folder came out with
files byte-for-byte equal to this run's. The hand-off took about 3 minutes
here, not about 75, so the top's sign-off began 3 minutes after the engine's
had started. An engine run empties its folder first, so the top's levels
group found no engine run:

.. code-block:: text

   step PASS signoff run signoff/mlse_engine.toml -j 6 --record     1,019 s
   SIGNOFF PASS mlse_engine: 28 passed
   step FAIL signoff run signoff/mlse_cluster.toml -j 8 --record    2,557 s
   SIGNOFF FAIL mlse_cluster (not signed off): 28 passed; failed: levels
        fail mlse_engine: no run of its own has judged this GDS
   step PASS make check-floorplan, check-targets-engine, scan-shift-engine
   step PASS make check-bump-sources, check-targets-cluster, top-outline

The run was stopped after those steps. The top's sign-off of that run wrote
a power of 5.40 mW, the top's own cells alone, into ``runs/signoff.csv``; that change
was not kept. Commit ``c5edcf3`` makes the top's sign-off wait until the
engine's has ended.

At commit ``c5edcf3`` the target ran once more on this build folder, with
nothing rebuilt. The hand-off folder's manifest, made at that clean commit,
is ``runs/19_handoff_manifest.txt``. Its file lines equal those of this run's
manifest, whose commit line read ``56e70c4...-dirty``.

.. code-block:: text

   step PASS signoff run signoff/mlse_engine.toml -j 6 --record     1,170 s
   SIGNOFF PASS mlse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   step PASS signoff run signoff/mlse_cluster.toml -j 8 --record    2,691 s
   SIGNOFF PASS mlse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   step PASS make check-floorplan, check-targets-engine, scan-shift-engine
   step PASS make check-bump-sources, check-targets-cluster, top-outline,
             scan-shift-cluster, flat-timing, reset-x, reset-x-gates, order-limit
   step FAIL make check-clock-ir, ir-maps, clock-drivers, virus-load
        FAIL virus_load: not read, no readable signoff run signoff/mlse_engine.toml -j 6 --record/report.json
   make signoff exit 2

The four checks over both levels failed because ``c5edcf3`` named the
engine's sign-off step ``ENGINE_SIGNOFF``, the variable through which those
checks find the engine's sign-off run. Commit ``fc11755`` renames the step.
Run by hand at ``fc11755`` on the same sign-off runs, ``make check-clock-ir
ir-maps clock-drivers virus-load`` passes: VDD 1.37% and VSS 1.53% at the
clock buffers, 3 drivers of x8 or more at least 57.74 um apart. The target
at ``fc11755`` has not run.

The target at ``6743d9c``, with the shorts stage removed, ran from an empty
build folder and exited 0 (run record 20).
