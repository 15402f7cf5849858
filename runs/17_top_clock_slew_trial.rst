Trial: the top's clock slew judged on a global routing
======================================================

A trial in a scratch checkout, not adopted: the committed flow is unchanged,
and the top of record stays run 14's. Its aim is the two slew misses that
keep the top's sign-off open (run record 14): clock slew, 106.6 ps at TT
against 60 on 333 of 5,779 pins, and data slew, 47 pins over 0.32 ns at SS.

The cause looked at
-------------------

The clock-slew step after the tree (``flow/clock_slew.tcl``) mends leaves
to 55 ps at TT on the placement's estimates, which read every clock wire as
a straight wire with M5's resistance. The global router routes the leaf
nets as signals, and in the collector they lie on M2 and M3 round the
congestion. On run 11's databases (those of run 14 up to the ECO stage),
read with the TT libraries in a session of their own:

.. code-block:: text

   4_cts.odb, placement estimates, clock wires as M5, M3 or M2
                 worst 116.3 to 116.4 ps (an engine's clk pin, on the trunk), 19 or 20 of 5,785 pins over 60 ps
   5_1_grt.odb, placement estimates    worst 117.1 ps, 13 pins over 60 ps
   5_1_grt.odb, global-route estimates worst 122.8 ps, 316 pins over 60 ps
   sign-off, extracted (run 14)        worst 106.6 ps, 333 of 5,779 pins over 60 ps

The global route's estimates see what extraction sees; the placement's do
not, whichever layer they take.

What the trial changed
----------------------

Applied to commit ``11512f4`` (now ``a10f2e5``, whose flow is the same):

- ``flow/clock_slew.tcl``: a level that sets ``clock_slew_routed`` routes
  the whole design globally at the start of each of the step's rounds, with
  the level's layer adjustments and its bounded congestion rounds, and
  reads the slews on the global route's estimates. The mending itself is
  unchanged: the tree's next buffer, or a copy of the leaf for the far half
  of its sinks.
- ``flow/global_route.tcl``: a level that sets ``global_slew_rounds``
  repairs design rules, setup and hold once more on the second routing's
  estimates, and routes a third time.
- ``flow/mlse_cluster_route.tcl``: ``set clock_slew_routed 1`` and
  ``set global_slew_rounds 1``.

Three variants were taken to global routing first, from the same placement
(run 14's ``3_place.odb``) and the same tree:

.. code-block:: text

   variant              second repair        clock pins over 60 at TT   data slew pins    setup SS   hold FF   overflow
                        in the grt stage     (worst)                    over at SS        WNS (ps)   WNS (ps)  by routing
   run 11 (of record)   none                 316 (122.8 ps)             68 (989.5 ps)     -57.4      -21.1     1,322  1,527
   clock only           none                 28 (135.4 ps)              115               -249.3     -69.1     1,796  1,949
   clock, slew repair   design rules         16 (129.3 ps)              21 (935.5 ps)     -107.9     -27.7     1,796  1,949  2,005
   clock, full repair   design rules,        27 (176.0 ps)              22                -28.5      -15.5     1,796  1,949  1,970
                        setup, hold

All figures are at the end of the global-route stage, on its own
estimates. The clock step's rounds on the global route ran:

.. code-block:: text

   round 0   worst 164.2 ps, 690 of 5,785 pins over 60 ps, 91 drivers to mend
   round 1   worst 125.2 ps, 105 over, 28 drivers
   round 2   worst 160.3 ps, 44 over, 16 drivers
   round 3   worst 116.5 ps, 19 over, no driver it can mend

Mending the leaves alone moves their clocks: with the clock step alone,
setup after the stage fell to -249.3 ps. On the worst path of the slew-repair
variant, ``u_collector/b_end`` to ``u_collector/area_return[3]``, the
capture flop's clock came 23.5 ps earlier than in run 11 (476.7 against
500.2 ps at SS) and the launch flop's leaf, ``clkbuf_leaf_82_clk_regs``, took
110 ps through 24 sinks. With setup and hold repaired again before the third
routing, the stage ends better than run 11 on setup, hold, data slew and
clock slew, with 29% more overflow.

The 27 pins still over 60 ps after the full-repair variant hang on 12
drivers: three of the engines' trunk buffers, which the step leaves alone
by design, and nine tree buffers that drive 2 to 13 sinks each, the worst
``clkbuf_4_4_0_u_dealer/u_fifo.g_entry[2].entry_clk`` at 176.0 ps over two
sinks. The step copies only leaves with four sinks or more.

Run 17: the full-repair variant, from synthesis
-----------------------------------------------

``make -o build/mlse_engine/views.hash -o build/mlse_engine/6_final.gds -o
build/mlse_engine/6_final.odb top-route`` in the scratch checkout, on the
engine of record, the top at its pinned 8 threads. Synthesis to placement
equal to run 14's ``3_place.odb`` byte for byte; the tree and the
global-route stage equal to the variant's above byte for byte (that variant
ran its global-route stage at 4 threads).

.. code-block:: text

   4_1_cts 35 s, 4_1_cts_balance 1,147 s (with the four global routings), 4_2_cts_repair 60 s,
   5_1_grt 1,865 s
   5_2_route 5,221 s: router by round 18,848  7,007  6,209  3,865  3,392  2,953  2,685  2,484
                      2,174  1,981  1,565  917  658 violations; 0 antenna violations
   run 11's router by round 17,438  6,808  6,310  3,926  3,122  2,833  2,486  2,321
                      2,041  1,760  1,023  480  249 (4,566 s)

Both routed databases extracted as the ECO stage extracts them, and read in
sessions of their own, the clock at TT and the data at SS:

.. code-block:: text

                              clock pins over 60 at TT   data slew pins over     setup at SS   router
                              (worst)                    0.32 ns at SS           WNS (ps)      violations
   run 11, 5_2_route.odb      341 of 5,785 (103.2 ps)    77                      -107.9        249
   run 17, 5_2_route.odb      38 of 5,785 (117.4 ps)     51                      -7.1          658

The same reading of run 14's final database with its SPEF gives the
sign-off figures (106.6 ps, 47 data pins at SS, setup +17.2 ps), so the
two rows compare as sign-off would.

Verdict
-------

On the routed databases the trial has a ninth of the clock pins over the
limit, fewer data-slew pins and 100 ps more setup slack going into the ECO
stage, but the detailed router ends with 2.6 times the violations: 616 of
its 658 lie in one 40 um square over the collector's order entries (x 240
to 280 um, y 200 to 240 um), against 177 of run 11's 249 (the routers'
reports, counted by the corner of each marker). Its worst clock pin is worse than run 11's: tree buffers with two
or three far sinks, which the step does not copy.

The ECO stage was started on it and stopped in its second pass, unfinished,
when the work had to be put down. Its first pass added 38 hold cells and
rerouted 711 nets; the router went 8,807  2,134  1,628  1,189  882  710  690
609  550  479  354  251  197 by round, against run 12's first pass, which
rerouted 3,157 nets and ended at 13 (14,120 in its first round). After that
pass the stage read 117.9 ps as the worst clock pin at TT, with 41 pins over
60 ps, and moved 26 cells to SLVT for setup. Whether the later passes clear
the rest is not known. Not adopted. Next, in this order: the same step with copies for tree
buffers of fewer than four sinks; the placement's cell padding in the
collector, so that the copies and repair cells find room; then the full
stage chain through the ECO stage and sign-off, started at the beginning of
a working session.

The trial's change, as a patch to the flow of commit ``a10f2e5``:

.. code-block:: diff

   diff --git a/flow/clock_slew.tcl b/flow/clock_slew.tcl
   index 2831f6b..f1f992c 100644
   --- a/flow/clock_slew.tcl
   +++ b/flow/clock_slew.tcl
   @@ -27,8 +27,22 @@ set target $clock_slew_preroute
    set report [open $build/reports/clock_slew.txt w]
    set index 0
    set rounds 3
   +# a level that sets clock_slew_routed judges the slews on a global routing
   +# of the whole design, made again each round: clock leaves are routed as
   +# signals, on M2 and M3 round the congestion, and the placement's estimates
   +# read them as straight wires on M5
   +if {[info exists clock_slew_routed] && $clock_slew_routed} {
   +  foreach {layer adjustment} $layer_adjustments {
   +    set_global_routing_layer_adjustment $layer $adjustment
   +  }
   +}
    for {set round 0} {$round <= $rounds} {incr round} {
   -  estimate_parasitics -placement
   +  if {[info exists clock_slew_routed] && $clock_slew_routed} {
   +    global_route -congestion_iterations $global_route_rounds -allow_congestion
   +    estimate_parasitics -global_routing
   +  } else {
   +    estimate_parasitics -placement
   +  }
      # the pins' slews are read from the timing graph, which is brought up to
      # date with the round's changes first
      sta::find_delays
   diff --git a/flow/global_route.tcl b/flow/global_route.tcl
   index 7b8ff21..8ea242c 100644
   --- a/flow/global_route.tcl
   +++ b/flow/global_route.tcl
   @@ -26,6 +26,21 @@ detailed_placement
    check_placement -verbose
    global_route -congestion_iterations $rounds -congestion_report_file $build/reports/grt_congestion_repair.rpt \
      -verbose {*}$route_args
   +# the second routing sends some of the repaired nets round the congestion
   +# again; a level that sets global_slew_rounds mends their slews on it and
   +# routes again, that many times
   +if {[info exists global_slew_rounds]} {
   +  for {set round 1} {$round <= $global_slew_rounds} {incr round} {
   +    estimate_parasitics -global_routing
   +    repair_design
   +    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
   +    with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
   +    detailed_placement
   +    check_placement -verbose
   +    global_route -congestion_iterations $rounds \
   +      -congestion_report_file $build/reports/grt_congestion_slew_$round.rpt -verbose {*}$route_args
   +  }
   +}
    # the routes are read before antenna repair, after which a routing with
    # congestion left has none to estimate from (EST-0005)
    estimate_parasitics -global_routing
   diff --git a/flow/mlse_cluster_route.tcl b/flow/mlse_cluster_route.tcl
   index 82593a6..cf409f1 100644
   --- a/flow/mlse_cluster_route.tcl
   +++ b/flow/mlse_cluster_route.tcl
   @@ -27,6 +27,7 @@ set clock_trunk_step 40
    # 5,779 over it, and the placement's estimates after the tree already put 465
    # over. Before routing, leaves are mended to 45 ps at TT on those estimates
    set clock_slew_preroute 55
   +set clock_slew_routed 1

    # repair after the tree, with the engine's setup margin. Hold repair may use
    # the slow-flavour delay cells: in the first routed pass 6,078 hold buffers,
   @@ -47,6 +48,7 @@ set layer_adjustments {M2 0.2 M3 0.15 M4 0.05 M5 0.1 M6 0.05 M7 0.05}
    # runs a bounded number of rounds and leaves the rest to the detailed router
    set global_router_args {-allow_congestion}
    set global_route_rounds 15
   +set global_slew_rounds 1

    # detailed routing. In the first routed pass the spine's congestion left about
    # 3,000 violations after eight rounds, falling by 4% a round. With the hold
