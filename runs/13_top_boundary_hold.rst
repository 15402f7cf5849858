Hold at the engine boundary: a third ECO pass by RVT swaps
===========================================================

Both levels are those of run record 12 up to the top's ECO stage: the
engine's build, views and sign-off are unchanged, and the top's routed
database ``5_2_route.odb`` of run 11 is the input. Run 12's final databases
met hold in sign-off, which times the engines through their views, but flat
timing of both levels missed hold at FF by 2.6 ps on one boundary endpoint.
This run adds a third pass to the top's ECO stage for the boundary paths
(physical plan, Repair after routing). The build ran with the upstream stages
pinned, at 8 threads (``make -o build/mlse_engine/views.hash -o
build/mlse_engine/6_final.gds -o build/mlse_cluster/5_2_route.odb top-final
THREADS=8``), with the flow of commit ``77872cd``.

The view against flat timing
----------------------------

On run 12's final databases, an OpenSTA session with the engine's FF view,
the top's netlist and SPEF and the top's SDC listed the hold slack of every
endpoint within 30 ps. The 20 boundary endpoints nearest to hold in the flat
run read, in ps:

.. code-block:: text

   endpoint                         flat    view   view - flat
   u_spine/res_valid[1] D           -2.62   4.33   6.95
   u_spine/res_data[51] D            2.03   4.33   2.30
   u_spine/res_data[61] D            2.50   6.26   3.76
   u_spine/win_free[4] D             2.84   9.00   6.16
   u_spine/res_data[44] D            3.65   8.85   5.20
   ...
   u_spine/res_data[158] D          16.84  21.27   4.43
   over the 20: view - flat from 0.69 to 6.95 ps, mean 4.33 ps

All 20 run from an engine's result port into the spine. The ECO stage's
margin of 4 ps covers the mean but not the worst, so boundary paths are
judged with 12 ps.

Run 13a: the margin in every pass, with delay cells
---------------------------------------------------

With ``eco_hold_block_margin 12`` in both passes (flow not committed; the
same code as commit ``77872cd`` without the pass limits):

.. code-block:: text

   pass 1   33 paths at the block margin; 257 endpoints short of hold, 258 delay cells,
            1,605 neighbours, 3,258 nets routed again; router by round
            15667 1960 1229 608 362 297 157 141 90 59 35 27 20 (run 12: 13 at the end)
            after pass 1: setup +36.6 ps, hold -7.0 ps at FF
   pass 2   14 endpoints, 14 delay cells, 266 nets; router by round 1884 399 268 196 151 124
            109 101 91, then the tenth round ran on one thread for over 20 minutes without
            a line of output, and the run was stopped

Run 13b: delay cells in a third pass
------------------------------------

A scratch run of the third pass alone, at 8 threads, on run 12's final ECO
database with delay cells for the boundary: 12 paths at the block margin, 15
endpoints, 15 delay cells, 114 neighbours, 260 nets routed again. The
router's first attempt stopped on a pin without access
(``u_collector/g_order[36].value[2]`` D); the second, which also routed that
cell's nets, clock leaf among them, went 5096 1239 921 652 568 484 475 459
440 394 by round and was stopped.

Run 13c: RVT swaps in a third pass (run of record)
--------------------------------------------------

Passes 1 and 2 ran in the make build and printed the same lines and router
counts as run 12c; the database of pass 2 equals run 12c's ``5_3_eco.odb``
byte for byte. The flow file was edited while the make run was in its
second pass. That session started the third pass, which ended, and then
stopped on text that the file does not hold (``invalid command name
"Name]]}"``), so make deleted the third pass's output. The third
pass was then run again by hand in the build folder, as the second pass
starts it (``ECO_PASS=3``, 8 threads, the committed flow), and its database
equals that of a scratch run of the same pass byte for byte. The stage's hash
was written for the committed inputs, and ``make ... top-final`` then ran
the final stage and the stream-out alone.

.. code-block:: text

   pass 3   12 paths at the block margin of 12 ps; 15 endpoints short of their margin;
            hold round 0: 3 cells to RVT, none undone for setup; round 1: no cell left
            to move; 14 endpoints still short of their margin; no cell added, nothing routed
   final_timing.txt  setup at SS: WNS 17.5 ps, TNS 0.0 ps   hold at FF: WNS 2.5 ps, TNS 0.0 ps

Most boundary endpoints are fed straight from the engine's output buffer,
with no top-level cell to move, so 14 of the 15 stay under the 12 ps margin
as the view reads them; the margin is a target for this pass, not a check.
The wires are run 12's, so the router's four shorts, the clock slew and the
data slew are unchanged.

The project's own checks on 13c's final databases:

.. code-block:: text

   make flat-timing
   PASS flat func SS setup: WNS 12.0 ps;  PASS flat func SS hold: WNS 10.2 ps, across the engine boundary 14.2 ps
   PASS flat func FF setup: WNS 282.9 ps; PASS flat func FF hold: WNS 0.2 ps, across the engine boundary 0.2 ps
   PASS flat shift SS setup: WNS 90.5 ps; PASS flat shift SS hold: WNS 10.2 ps
   PASS flat shift FF setup: WNS 282.9 ps; PASS flat shift FF hold: WNS 0.2 ps
   PASS flat timing: setup and hold met in func and shift at SS and FF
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
   make ... build/mlse_cluster/views/mlse_cluster_SS.lib, then _TT, then _FF, one make run and one
   session a corner: the top's LEF and Liberty written from this run's layout (43, 31 and 30 s)

The engine's ECO stage with the flow of this run's first scratch version
(the block margin without its pass limits) was run on the engine's routed
database in a scratch folder at 6 threads. It printed the engine build's
lines, with one more line a pass (0 paths at the block margin of 4 ps), and
wrote a database whose DEF equals the engine's byte for byte. The committed
flow differs from that version in the pass limits, which the engine does
not set, and the route logs' names; it was not run on the engine.

Sign-off of the top
-------------------

``signoff run signoff/mlse_cluster.toml -j 8 --record`` on 13c's GDS, 50
minutes, with the pending rows of run 12 brought to this run (the figures
are run 12's, since the wires are):

.. code-block:: text

   PASS  lock design size structure equiv placement crossings bench parasitics slack corners coverage
         grid constrained gatesim exceptions sdc power macros ir rtl mutants levels
   OPEN  electrical   slew/func/SS: 44 pins over; worst u_spine/res_data[131]$_DFF_P_/D 0.8742 ns (at most 0.32)
                      slew/func/TT: 40 pins over; slew/func/FF: 38 pins over; the same in shift mode
   OPEN  clocks       slew/func/TT: 106.58 ps (at most 60), u_collector/g_order[48].value[19]; 331 of 5779 pins over
   OPEN  routing      4 of 7 items passed: Short/M4 1 (VSS and u_collector/net3329 at 242.505 211.924 um),
                      Short/M6 3 (VSS and u_dealer/net3228 at 200.176 116.944 um), 2 shorts
   OPEN  lvs          shorts: 1 short, VSS to u_collector/net3329 to u_dealer/net3228
   OPEN  drc          rule/M4.AUX.3: 2 of 'M4 may not bend' at (242.48, 211.92), (242.53, 211.92)
   OPEN  goals        bench_pairs_per_kcycle: 4500 (at least 5990)
   figures: setup_slack_ns=0.017454 hold_slack_ns=0.00255 wire_length_um=2.8805e+05 cell_area_um2=4038
   SIGNOFF OPEN mlse_cluster (not signed off): 23 passed; open: routing, drc, lvs, clocks, electrical, goals

No group fails: every miss lies under a pending row with its figure. The
slack group passes at SS, TT and FF in both modes, and flat timing of both
levels now agrees. The recorded figures equal run 12's, so
``runs/signoff.csv`` is unchanged, and so is the layout picture
(``runs/cluster_final.png``); the VSS IR map was drawn again from this run
with the same figures.

The clock slew misses were traced on run 12's final databases, which have
this run's wires: an OpenSTA session at TT listed the drivers of the clock
pins over 60 ps, 337 pins on 53 drivers, all ``BUFx6f``: 38 leaves of the
collector's order entries, 7 of the dealer's FIFO entries, 3 buffers of the
engines' clock trunk and 5 repeaters named ``wire*``. An order entry's 23
registers hang on two leaves of up to 13 sinks each; the worst leaf,
``clknet_1_1__leaf_u_collector/g_order[48].entry_clk``, spans 46 um from
y = 185 to 231 um and is routed on M2 and M3. The global routes of the first
twelve such leaves lie mostly on M2 (11 to 46 guides a net) and M3 (13 to
38), with at most 14 on M4, while the trees' upper nets, such as
``clknet_0_u_collector/g_order[48].entry_clk``, keep to the clock layers
M4 to M7 that the top sets, apart from their pin stacks. The tree was mended
before routing on estimates at M5's resistance, which the leaves do not
get.
