Engine ECO and sign-off pass
============================

The routed engine of run 05 (its detailed-routing database, unchanged) through
the ECO stage as committed with this record, then fill, GDS, the views for each
corner, one corner a session, and a full run of
``signoff run signoff/mlse_engine.toml``.

ECO stage
---------

Run 05 left clock slew of 68.3 ps at TT on 62 clock pins behind the
level-table clock gates, and four data pins in the ACS array at up to
326.9 ps at SS. The ECO stage now loads the TT corner as well, upsizes the
leaf buffers whose pins come within 3 ps of the clock-slew limit, moves the
far sinks of a slow data net to a new buffer, and runs a second pass in a
session of its own for the hold that the rerouting moved.

.. code-block:: text

   5_3_eco.log, first pass
   eco: 150 cells to SLVT
   eco: slew_eco_0 (BUFx4_ASAP7_75t_SL) takes 13 far sinks of u_acs/net11707
   eco: clock round 0, worst clock pin 68.3 ps at TT, 5 drivers of pins over 57.0 ps
   eco: clock round 1, worst clock pin 56.0 ps at TT, 0 drivers of pins over 57.0 ps
   eco: 26 hold buffers
   eco: 27 new and 5 resized cells, 223 neighbours, 485 nets to route
   5_3_eco.log, second pass
   eco: 19 hold buffers
   eco: 19 new and 0 resized cells, 169 neighbours, 335 nets to route
   runtime: 5_3_eco 3,010 s at 6 threads, 6_final 139 s

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed   slew/func/SS: worst u_acs/place11789/A 0.2854 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed   slew/func/TT: 56.036 ps (at most 60); port skew 21.3 ps at SS
   PASS  slack        42 of 42 items passed   setup/func/SS +12.0 ps, hold/func/TT +8.4 ps, hold/func/SS +13.7 ps
   PASS  ir           2 of 2 items passed     VDD 0.571%, VSS 0.590% (at most 0.6)
   PASS  routing, drc, lvs, equiv, rtl, bench, gatesim, coverage, mutants, power and the rest
   SIGNOFF PASS mlse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures: 63,202 placed cells, 7,975 um² of cells, 55.6 mW, 425,200 um of wire,
setup +12.0 ps at SS, hold +3.9 ps (worst corner), SLVT 0.8% of instances with
fill. The SRAM power rests on the macros' Liberty, so the power and IR figures
are estimates. The pending rows for the engine's clock and data slew are
removed, and the run's figures are recorded in ``runs/signoff.csv``.

The engine's views from this layout feed the top of run 09.
