The router's last shorts: a stage of their own after the ECO stage
===================================================================

Both levels are those of run record 13 up to the top's ECO stage: the
engine's build, views and sign-off are unchanged, and the top's
``5_3_eco.odb`` is run 13c's. Run 13 ended with 4 router shorts at the top,
which also made its one LVS short and its two DRC markers. This run adds a
stage after the ECO stage, ``5_4_shorts`` (physical plan, Repair after
routing), that routes each shorted net again on new guides. The build ran
with the upstream stages pinned (``make -o build/mlse_engine/views.hash -o
build/mlse_engine/6_final.gds -o build/mlse_engine/6_final.odb -o
build/mlse_cluster/5_3_eco.odb top-final``), the top at its pinned 8
threads, with the flow of commit ``ad3f605``.

The cause
---------

Read from run 13's final DEF and the engine's abstract:

.. code-block:: text

   u_dealer/net3228   runs on M6 at y 115.408 um across engine 4; between x 196.1 and 200.5 um it
                      climbs to M7 and back three times, and its last M6 jog, at y 116.944 um,
                      lies on the engine's VSS strap (y 116.706 to 116.994 um). The top's via
                      stacks onto the engine's straps stand every 0.64 um on M6 and M7 there,
                      at y 114.85 and 116.85 um, from x 195.856 to 200.976 um
   u_collector/net3329  runs on M4 at y 212.04 to 212.61 um through the spine, across a via
                      patch of the power grid at x 242.5 um, y 211.9 um

Routed again on their own guides in a scratch run (run 13), both nets made
the same shorts at the same places.

Trials
------

Each took the two nets off run 13c's ECO database, had the global router
guide them again with the capacity of the shorted layer taken away round
each marker, and routed them from the routed wires of every other net.

.. code-block:: text

   trial, 6 threads, by hand   M6 x 193.0 to 203.5, y 112 to 120 um; M4 x 240.5 to 244.5, y 210.5 to 213.5 um
                               router by round 187 104 72 50 50 10 5 0; the session then stopped on
                               writing its report into a folder that did not exist, so it left no
                               database
   stage, halo 4 um (7d81552)  router by round 412 151 124 94 42; its fourth round ran 52 minutes on
                               one thread and the fifth had run 25 more when the run was stopped
   stage, halo 2 um (ad3f605)  both nets get guides equal, guide for guide, to the hand trial's

With a 4 um halo the collector's net lost M4 over 8 um of the spine, where
the router's rounds already go slowest.

Run 14: the stage with a 2 um halo (run of record)
--------------------------------------------------

.. code-block:: text

   5_4_shorts.log    shorts: 4 violations after the ECO stage, 2 signal nets in shorts
                     shorts: no M4 capacity for the router in 240.482 209.92 244.528 213.929
                     shorts: no M6 capacity for the router in 197.861 114.928 202.491 118.96
                     router by round 432 187 104 72 50 50 10 5 0 (35 minutes)
                     check_antennas: 0 net and 0 pin violations
                     shorts: round 1 ends at 0 violations against 4
   runtime           5_4_shorts 2,259 s, 6_final 168 s, 6_gds 23 s (8 threads)
   final_timing.txt  setup at SS: WNS 17.2 ps, TNS 0.0 ps   hold at FF: WNS 3.0 ps, TNS 0.0 ps
   6_final.v         equal to run 13's byte for byte: the stage moves wires only

The engine's chain now passes its ECO database through the new stage
unchanged (``short_rounds 0``). Its finishing stage ran again, since its
script now reads the new stage's database, and wrote a database and DEF
equal to run 11's byte for byte, and a GDS that ``strmcmp`` finds equal to
run 11's; that GDS differs in its time stamps alone. The engine's sign-off
run (run 11) names the GDS it judged by its hash, so the judged file was put
back in the build folder, and the top's stream-out was run again on it.

The rerouted dealer net is longer, and its sink ``u_dealer/_4354_/A`` is
over the slew limit at SS (0.794 ns against 0.32). Three pins in the
collector whose nets the router moved are over it as well (``_08594_/A``,
``_08609_/A``, ``_08709_/B``): 47 pins at SS against run 13's 44, with the
same worst pin.

The project's own checks on run 14's final databases:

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
   make flat-timing
   PASS flat func SS setup: WNS 12.0 ps;  PASS flat func SS hold: WNS 10.2 ps, across the engine boundary 14.9 ps
   PASS flat func FF setup: WNS 282.9 ps; PASS flat func FF hold: WNS 0.1 ps, across the engine boundary 0.1 ps
   PASS flat shift SS setup: WNS 89.0 ps; PASS flat shift SS hold: WNS 10.2 ps
   PASS flat shift FF setup: WNS 282.9 ps; PASS flat shift FF hold: WNS 0.1 ps
   PASS flat timing: setup and hold met in func and shift at SS and FF

Sign-off of the top
-------------------

Run 14a, ``signoff run signoff/mlse_cluster.toml -j 6 --record`` on run 14's
GDS with run 13's pending rows, 60 minutes:

.. code-block:: text

   PASS  lock design size structure equiv placement bench parasitics grid slack crossings corners
         constrained exceptions sdc macros gatesim power coverage ir rtl mutants
   FAIL  routing   pending/*: nothing fails under the pending row mlse_cluster:routing:*: remove the row
   FAIL  lvs       pending/*: nothing fails under the pending row mlse_cluster:lvs:*: remove the row
   FAIL  drc       pending/*: nothing fails under the pending row mlse_cluster:drc:*: remove the row
   FAIL  levels    mlse_engine: no run of its own has judged this GDS (the engine GDS with new time stamps)
   OPEN  electrical  slew/func/SS: 47 pins over; worst u_spine/res_data[131]$_DFF_P_/D 0.8742 ns (at most 0.32)
                     slew/func/TT: 40 pins over; slew/func/FF: 39 pins over; the same in shift mode
   OPEN  clocks    slew/func/TT: 106.59 ps (at most 60), u_collector/g_order[48].value[19]; 333 of 5779 pins over
   OPEN  goals     bench_pairs_per_kcycle: 4500 (at least 5990)
   SIGNOFF FAIL

The routing, LVS and DRC rows were removed, the electrical and clock rows
brought to this run, the engine's judged GDS put back, and the run made
again (run 14b):

.. code-block:: text

   PASS  lock design size structure equiv placement bench parasitics grid slack crossings corners
         constrained exceptions sdc macros gatesim routing power lvs rtl ir mutants drc levels coverage
   OPEN  electrical  slew/func/SS: 47 pins over; worst u_spine/res_data[131]$_DFF_P_/D 0.8742 ns (at most 0.32)
                     slew/func/TT: 40 pins over; slew/func/FF: 39 pins over; the same in shift mode
   OPEN  clocks    slew/func/TT: 106.59 ps (at most 60), u_collector/g_order[48].value[19]; 333 of 5779 pins over
   OPEN  goals     bench_pairs_per_kcycle: 4500 (at least 5990)
   SIGNOFF OPEN mlse_cluster (not signed off): 26 passed; open: clocks, electrical, goals (61 minutes)
   figures: setup_slack_ns=0.017202 hold_slack_ns=0.003027 wire_length_um=2.881e+05 power_mw=339.186

Run 14b is the one written to ``runs/signoff.csv``; run 14a's figures were
written there first and replaced by it.

After run 14b, on its folder:

.. code-block:: text

   make check-clock-ir
   PASS clock_ir VDD: drop 10.58 mV (1.51%) at g_engine[2].u_engine/clkbuf_macro_2, at most 1.6%
   PASS clock_ir VSS: rise 10.56 mV (1.51%) at g_engine[0].u_engine/clkbuf_macro_4, at most 1.6%
   make ir-maps
   mlse_cluster VDD drop 0 to 7.274 mV (1.039% of 0.7 V at TT), mlse_cluster VSS rise 0 to 7.133 mV (1.019%)
   make ... build/mlse_cluster/views/mlse_cluster_SS.lib, then _TT, then _FF, one make run and one
   session a corner: the top's LEF and Liberty written from this run's layout (34, 24 and 25 s);
   make ... handoff
