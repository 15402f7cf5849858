Top: the slew stage's second pass, and the top's layout with the reload mend
============================================================================

Run record 24 left the top with the frozen RTL of ``2bea51b`` in its slew
stage. ``make signoff`` at ``a5ff4da`` went on after that record was written
and ended at 00:32 with the top's sign-off failing. This record gives that
result, the causes, the change to the slew stage, and the new build of the
top from the ECO stage's database onward.

Sign-off of run record 24's top
-------------------------------

.. code-block:: text

   signoff run signoff/mlse_cluster.toml -j 8 --record      (a5ff4da, 2,641 s)
   FAIL  slack     hold/func/FF and hold/shift/FF: -0.005397 ns,
                   u_feed/u_fifo.g_entry[0].value[20]$_DFF_P_/QN to
                   u_feed/u_fifo.g_entry[3].value[20]$_DFF_P_/SI; 5 of 12826 endpoints miss
   FAIL  clocks    port_skew/func/SS/clk: 0.057685 ns (at most 0.05555),
                   core_reset$_DFF_PN1_/CLK at 0.4996, mean 0.5572; 1 of 143 port registers over
   FAIL  routing   rules/Rect_Only/M5: 3, net8788 at 136.848 56.296 um and beside it
   FAIL  drc       rule/M5.AUX.3: 2 of 'M5 may not bend' at (136.85, 56.31) and (136.87, 56.31)
   SIGNOFF FAIL mlse_cluster (not signed off): 25 passed; failed: routing, drc, slack, clocks
   make flat-timing   FAIL flat func FF hold -5.4 ps and flat shift FF hold -5.4 ps;
                      worst across the engine boundary +21.9 ps

Every other group passed, among them electrical, gatesim, lvs, ir, mutants
and goals; the pending rows of run record 22's M4 bend had nothing left
under them. The engine's run in the same ``make signoff`` gave ``SIGNOFF
PASS`` (run record 24).

Causes:

- hold: the ECO stage ended at +6.9 ps at FF. The slew stage then copied and
  moved leaf drivers of the feed FIFO's gated entry clocks, by up to 38.2 um,
  which moved the clock arrival of their registers; on the worst shift path
  between two FIFO entries the final stage read the capture clock 56.6 ps
  after the launch clock at FF (316.97 and 373.58 ps, less 34.86 ps of
  reconvergence pessimism). The stage reported hold and did not mend it.
- net8788 runs from ``wire8789`` at (10.28, 57.38) um down to y = 6.3 to
  7.2 um, east for about 125 um inside the south edge of the engine at
  (11.66, 5.13) to (136.40, 203.85) um, and up the channel to ``wire8788``.
  The search along its path took only points outside the macros, and all
  points near the middle lay 1 to 2 um inside that edge, so the net took the
  wide rule, and its wires made a bend on M5 at (136.85, 56.31) um, beside
  ``wire8788``'s input. The layout at that point was not read further.
- port skew: the clock balance step bounds only port registers clocked late.
  The reset synchronizer's last stage, ``core_reset``, is clocked early;
  the slew stage's own extraction of its input read it 42.2 ps before the
  mean of the clock's 143 port registers at SS, where sign-off read 57.7 ps.

The slew stage's change
-----------------------

``9ff5fcd`` (physical plan, Slews as routed):

- a point of the routed path within 1 um of a macro moves to the nearest
  point 2 um outside it, if that lies within 6 um;
- a port register more than 30 ps before its clock's mean at SS, as the
  stage extracts it, takes a ``BUFx2_ASAP7_75t_R`` ahead of its clock pin;
- a second pass (``flow/slew_hold.tcl``) in a session of its own on the
  routed and extracted first pass mends hold with the ECO stage's settings
  and cells, and routes the new cells.

Build from the ECO stage onward
-------------------------------

The build folder kept every stage of run record 24. ``make signoff`` at the
working tree of ``9ff5fcd`` (the same flow files) began at 03:23; the engine's
stages were reused by their content hashes, and the top began at the slew
stage, at 6 threads.

The first pass: 143 port registers on ``clk`` from -42.2 to +46.5 ps of
their mean of 574.0 ps at SS and 86 on ``fclk`` from -3.3 to +10.9 ps; 34
``clk`` registers more than 30 ps early took a clock buffer (``core_reset``
at 42.2 ps, the collector's ``dec_*`` registers at 31 to 36 ps, the feed's
``input_lane_*`` registers at 37 to 38 ps). The clock edits were those of run
record 24 (worst clock pin 63.0 ps at TT before, 16 pins over 60 ps). Both
repeaters found 8 points: ``u_tap_control/net3081``'s landed 0.1 um from
(77.79, 3.13) um and ``net8788``'s 0.1 um from (74.98, 3.13) um, both under
the south edge of engine 0, so no net took the wide rule. 47 cells placed,
293 neighbours, 671 nets routed; detailed routing ended with 0 violations
after 2,770, 245, 129, 199 and 3 in 48 minutes.

The second pass, extracted afresh: setup +6.0 ps at SS (``core_reset`` to the
collector's ``area_return[2]``, which had 29.9 ps before ``core_reset``'s clock buffer) and hold
-5.5 ps at FF (the feed FIFO's shift path of run record 24). 25 endpoints
within their margin took one ``HB4xp67_ASAP7_75t_R`` each, the only hold
cell with an instance to measure (37.5 ps at FF, 117.0 ps setup cost at SS),
each within its setup room. 25 cells placed, 232 neighbours, 511 nets
routed; detailed routing left 1,921, 136 and 55 violations after three
rounds; its fourth round took 38 minutes, 36 of them between 60% and 80%,
at about one thread (39 minutes of processor time), and ended with 0
violations; routing took 76 minutes. The stage took 8,189 s in all.

Final stage: setup +6.0 ps at SS, hold +3.9 ps at FF, 205 s. Views and
hand-off followed; the hand-off's stand-alone SDC read func setup 6.02 ps
against 6.00 ps and hold 3.93 ps against 3.90 ps. Its manifest is
``runs/25_handoff_manifest.txt``; it names ``9ff5fcd-dirty``, since the tree
then also held this record's later changes to ``signoff/pending`` and
``runs/signoff.csv``, which no stage reads.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run signoff/mlse_engine.toml -j 6 --record      (1,591 s)
   SIGNOFF PASS mlse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/mlse_cluster.toml -j 8 --record     (3,156 s)
   SIGNOFF PASS mlse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top figures from that run: setup +6.0 ps at SS (``core_reset`` to
``u_collector/area_return[2]``), hold +3.9 ps at FF
(``u_feed/input_delay_b[1]`` to the feed FIFO), worst clock pin 54.8 ps at
TT with none over 60 ps, port-register skew 47.0 ps at SS against 55.6 ps
(``u_collector/dec_lane_b[3]``, 0 of 143 over), static IR 1.028% (VDD) and
1.179% (VSS) against 1.8%, 391.6 mW at TT, 20,424 cells against 39,000,
throughput 4,500 pairs per 1,000 cycles, worst latency 1,015 cycles, die
175,277 um². The deck ran on 353 of the die's 1,764 windows. The two pending
rows of run record 22's bend were removed before the top's run.

.. code-block:: text

   make check-floorplan, check-targets-engine, scan-shift-engine   PASS (engine, 4 of 4 chains)
   make check-bump-sources, check-targets-cluster, top-outline     PASS
   make scan-shift-cluster      PASS, 29 of 29 chains shift as traced, longest 1,436
   make flat-timing             PASS, func and shift at SS and FF; hold +3.9 ps at FF,
                                across the engine boundary +21.8 ps
   make reset-x, reset-x-gates  PASS, 0 unknown control outputs
   make order-limit             PASS, workload peak 36 of 36, 0 cycles held by the limit alone
   make check-clock-ir          FAIL VDD 10.67 mV (1.52%), VSS 11.90 mV (1.70%) at
                                g_engine[1].u_engine/clkbuf_macro_4, at most 1.6% (pending row)
   make ir-maps, clock-drivers, virus-load                         PASS
   make signoff                 16 of 17 steps pass; exits 2 on check-clock-ir

The clock-buffer sum is unchanged from run records 21, 22 and 24: the top's
share at that buffer (8.25 mV) and the engine's (3.64 mV) are those of the
same grid and bumps. Its two rows stay in ``signoff/pending``.

A weakness of the stage's reports
---------------------------------

After its routing, each pass reads the new extraction into the session that
already holds the extraction of its input, and the reports it then writes
are not those of the new wires. In the first pass's log ``wire8788/A`` read
423.22 ps against 320 ps, the value of the input's extraction, and
``u_tap_control/wire8676/A`` 540.88 ps; a fresh session on the first pass's
routed database and its extraction read ``wire8788/A`` at 107.8 ps and no
pin over its ``max_transition``. The second pass and the final stage read
their extraction in fresh sessions, so the hold that the second pass mends
and the final stage's figures are those of the wires. The first pass's
``slew_eco_1`` reports and the second pass's ``slew_eco`` reports (setup,
hold, clock and data slews as routed) are of the mixed parasitics and are
not used in this record. The ECO stage reads its passes' extractions the
same way; its last pass only swaps cell flavours, which keeps every wire.

The second pass repeats the ECO stage's measure of a hold cell's delay and
its choice of a chain (``flow/eco.tcl`` and ``flow/slew_hold.tcl``), as the
first pass repeats its block that places and routes changed cells. Merging
them changes the ECO stage's script, and with it the ECO stage of both
levels, so it waits for the next rebuild of the engine.

CI
--

``bash .ci/run`` in a fresh clone of ``9ff5fcd`` with an empty HOME passed
16 of 16 tests in 2,161 s, beside the slew stage's routing.
