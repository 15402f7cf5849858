Top routed, second pass (cut off before the ECO stage)
=====================================================

The top from the engine views of run 08 through its clock tree, global and
detailed routing, with the flow at commit 516492e and the router's settings
of commit 9c10b82 (twelve rounds). The machine that held the build was
replaced while the ECO stage ran, and its databases, logs and reports went
with it, so this record holds the figures that the stages printed up to
detailed routing and nothing after. The clock tree and global routing stages
ran with the scan pins of the functional constraints at no outside delay; the
nominal 100 ps outside the cluster came after them (commit 0140be4).

Changes against run 07
----------------------

- Hold repair after the tree and at global routing may use the delay cells
  ``HB1xp67`` to ``HB4xp67``.
- Scan chains begin and end on flops of the free tree, not behind a clock
  gate. Grouping each chain's flops by their clock gate was tried and dropped:
  it doubled the chains' wire length estimate (32k to 63k um).

Clock tree
----------

.. code-block:: text

   after the tree and its repair (placement estimates)
   hold endpoints repaired 3,433 with 3,946 delay cells (run 07: 6,078 x2 buffers)
   setup at SS +75.3 ps, hold at FF +4.3 ps
   cell density of the collector's order entries 73% (run 07: 79%)
   cts_balance: free registers at FF mean 253.1 ps; gated registers -40.9 to +42.3 ps of it;
                engine clock pins: middle column -18 ps, outer columns +60 ps of it

Global routing
--------------

.. code-block:: text

   overflow 1,490 after the second round of routing (run 07: 1,608), 727 s
   grt_timing  setup at SS -370.5 ps, hold at FF -28.9 ps (before repair -30.8 and -207.1 ps)
   worst setup path through u_collector/request_pointer[0]: 74.5 fF on a detoured net, 974 ps slew
   32 hold buffers at global routing; 28,794 instances

Detailed routing
----------------

Thirteen passes (the initial one and twelve rounds), 5,039 s at 8 threads:

.. code-block:: text

   violations by pass  18362 7280 6170 3943 3148 2779 2567 2488 2156 1990 1528 1063 803
   left after the last 375 Lef58EolKeepOut, 200 Short, 82 Lef58SpacingEndOfLine, 70 Metal Spacing, others
   722 of the 803 lie in the box x 225 to 250 um, y 200 to 220 um, over the collector's order entries

The router was still falling by a quarter a round when it stopped, so the
ECO stage's own routing pass was set to go on over the rest. The stage was
cut off with the machine, so nothing after detailed routing was measured,
and no sign-off ran on this layout. Run 10 builds both levels again from the
committed flow.
