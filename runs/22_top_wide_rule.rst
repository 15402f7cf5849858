Top: the slew stage's wide rule and the shift budgets
=====================================================

Run record 21 left the top's build of the slew stage failing sign-off on
DRC alone (rule M4.W.3, from the stage's wires of twice the width on M4) and
flat timing missing hold in shift mode at FF by 0.14 ps. This record gives
the cause of the shift miss and its mend in the hand-off constraints, the
slew stage's runs with other width multiples, and the sign-off of the build
that one of them gave. The RTL of both levels and the engine's layout are
those of run record 21.

Shift budgets of the hand-off
-----------------------------

Flat timing reads the top's port budgets from the stand-alone SDC of the
hand-off, which counts them from the register nearest the mean clock arrival.
The shift constraints hold ``scan_en`` at 1, and OpenSTA passes no rising edge
through a clock gate whose test enable is held at 1, so the session that
wrote the shift SDC measured the mean over the ungated registers alone. It
chose ``status_word[13]`` for ``clk``, where ``func`` has
``u_dealer/area_credit[0][0]``, and the port path from ``feed_lane_b[12]`` into
``u_feed/input_lane_b[12]`` read -0.144 ps of hold at FF in that session and
in flat timing. Sign-off measures the mean in its own sessions with the gated
registers clocked: on the same build it read +8.7 ps on that path, counted
from ``u_feed/u_fifo.g_entry[9].value[89]``.

``flow/handoff_sdc.tcl`` now measures the reference in shift with the scan
flops' ``SE`` pins held at 1 in place of the port, and sets the port's case
analysis again before any budget is applied; the written SDC holds the port's.
Read on the same top database (``dbe78e7``, in a scratch folder):

.. list-table::
   :header-rows: 1

   * - level, mode
     - reference before
     - reference after
     - the writing session's hold at FF
   * - top, ``shift``
     - ``status_word[13]``
     - ``u_dealer/area_credit[0][0]``, as in ``func``
     - -0.144 ps before, +5.575 ps after
   * - engine, ``shift``
     - ``u_acs/hold_metric[151]``
     - ``beat_blank_b[0]``, as in ``func``
     - +4.005 ps before and after

The ``fclk`` reference, ``u_update_receive.word[15]``, is unchanged. In the
sign-off below flat timing passes in both modes.

The wide rule
-------------

Where the legalizer keeps a one-sink net's repeater more than 12 um from its
halfway point, the slew stage takes the repeater out and routes the net with
wider wires (physical plan, section Slews as routed). Three nets take the
rule in this build: ``net2824``, ``net8570`` and ``net8500``, whose
repeaters would stand 64.6, 55.0 and 52.3 um from their points. Each run
below read the ECO stage's database of this build and changed only the
width multiples of the rule (``slew_eco_wide`` in
``flow/mlse_cluster_slew.tcl``).

The kit's deck was also run, as a probe of this record and not as a check of
the project, on the 10 um windows that hold an M4 to M7 wire of the three
nets (15 windows, layers M3 to M7 only), and on those that hold an M2 or M3
wire (74 windows, layers M2 to M3 only), with the rules that sign-off counts
as stock left out. The windows follow the routes of the build with
``5fe57c4``'s multiples. On run record 21's trial C the probe found sign-off's
M4.W.3 markers at (271.43, 49.12) and (271.90, 49.12) um among its own; the
windows miss some of trial C's routes, such as sign-off's marker at
(271.71, 27.95) um.

.. list-table::
   :header-rows: 1

   * - width multiples
     - where it ran
     - router
     - deck probe
     - slews as routed
   * - 2 on M2 to M7 (trial C, run record 21)
     - trial copy, 6 threads
     - 0 violations
     - M4.W.3 44 markers, M5.W.3 12
     - worst clock pin 57.1 ps, no data pin over
   * - 2 on M2 and M3, 3 on M4 to M7 (``5fe57c4``)
     - the build folder, by ``make top-slew-eco``, 6 threads, 4,075 s
     - 3 rectangle-only violations on M4, ``net8570`` at (271.38, 31.31) um
     - M4.AUX.3 ("M4 may not bend") 2 markers at (271.39, 31.30) and
       (271.39, 31.32) um; no width marker; M2 and M3 windows clean
     - worst clock pin 57.1 ps, no data pin over; setup +10.1 ps, hold +1.1 ps
   * - 2 on M2 and M3, 1 on M4 to M7 (``c124323``)
     - scratch folder, 6 threads, about 67 minutes
     - 3 rectangle-only violations on M3, ``net8570`` at (272.24, 7.20) um
     - not run
     - worst clock pin 57.1 ps; ``wire8479/A`` 321.06 ps against 320 ps;
       setup +10.1 ps, hold +1.1 ps
   * - 3 on M2 to M7
     - scratch folder, 8 threads, about 53 minutes
     - 3 rectangle-only violations on M4, ``net8570``, at the same place as
       with ``5fe57c4``'s multiples
     - not run
     - worst clock pin 57.1 ps, no data pin over; setup +10.1 ps, hold +1.1 ps

At (271.38, 31.31) um the router joins an M3 piece and an M5 piece of
``net8570`` by an M4 piece 15 nm long, with a V3 and a V4 stacked on it. The
wide wire ends 36 nm past its end points, at x = 271.392 um, and a via's M4
pad reaches 271.405 um, 24 nm high, so their union bends. The kit forbids a
bend on M4 to M7 (M4.AUX.3 to M7.AUX.3), and its technology LEF makes M2 to
M7 rectangle-only, which the router reports and sign-off's routing group
fails. The run with the width widened on M2 and M3 alone made such a bend on
M3. With twice the width on every layer (trial C) no bend was found, but M4
to M7 forbid an even multiple of the minimum width. The committed settings
are ``5fe57c4``'s, which built the layout signed off below. A rule whose own
vias have pads as wide as its wires, or a repeater placed where the rows have
room along the net's routed path, would take the wide rule's bends away; the
stage has neither yet.

Sign-off of the build with three times the width on M4 to M7
------------------------------------------------------------

``make signoff`` at ``dbe78e7`` ran on the build folder after ``make
top-slew-eco`` at ``5fe57c4``, whose flow differs from ``dbe78e7``'s only in
the hand-off SDC script. It reused every stage up to the top's ECO stage, ran the slew
stage's result through the top's final stage, and exited 1:

.. code-block:: text

   final stage, top: setup +10.1 ps at SS, hold +1.1 ps at FF
   step PASS signoff run signoff/mlse_engine.toml -j 6 --record (1840 s)
   SIGNOFF PASS mlse_engine: 28 passed
   make handoff at dbe78e7: manifest of 23 files
   step FAIL signoff run signoff/mlse_cluster.toml -j 8 --record (4023 s)
   SIGNOFF FAIL mlse_cluster (not signed off): 27 passed; failed: routing, drc
     fail routing rules/Rect_Only/M4: 3, net8570 at (271.380, 31.296),
       (271.380, 31.320) and (271.386, 31.308) um
     fail drc rule/M4.AUX.3: 2 of 'M4 may not bend' at (271.39, 31.30) and
       (271.39, 31.32)
     fail drc pending/rule/M4.W.3: nothing fails under the pending row
   step PASS make check-bump-sources, check-targets-cluster, top-outline,
             scan-shift-cluster (29 chains), reset-x, reset-x-gates, order-limit
   step PASS make flat-timing: func and shift, setup +10.1 ps at SS, hold
             +1.1 ps at FF in both modes
   step PASS make check-floorplan, check-targets-engine, scan-shift-engine
   step FAIL make check-clock-ir: VSS 1.70% (11.89 mV at
             g_engine[1].u_engine/clkbuf_macro_4) against 1.6%; VDD 1.52%
   step PASS make ir-maps, clock-drivers, virus-load
   15 of 17 steps pass

The top's figures in that run: setup +10.1 ps at SS, hold +1.1 ps at FF,
clock pin slew 57.1 ps at TT, port skew 52.0 ps against 55.6 ps, power
391.7 mW at TT, static IR 1.179% on VSS, 28,258 placed cells. The power,
the IR and the clock-buffer sum equal those of run record 21; the slew stage
places 13 cells of the top. ``--record`` wrote the top's figures into
``runs/signoff.csv``; they are not committed, since the run failed, and the
file keeps release 1.0's. The pending row for M4.W.3 was removed.

The routed top of this build is ``runs/cluster_22_final.png``, drawn by
``flow/finish.tcl``.
