Top: UPDATE_BUSY across the reload, and a new build of both levels
==================================================================

After every core reset one ``STATUS`` read returned ``CORE_RESET`` 0 and
``UPDATE_BUSY`` 0 while the reload's word was requested and not yet taken.
The interface specification rules that out (section Register map, table of
``STATUS`` fields: ``UPDATE_BUSY`` is 1 while an update, or the reload that
follows a core reset, has been requested and its word is not yet taken; and
section Updates: once ``UPDATE_BUSY`` reads 0, every word requested has been
taken). This record gives the cause, the mend, the bench check that shows
it, and the build of both levels from an empty build folder that began with
it. The top of that build was not finished in this record: it is not laid out
to the end and not signed off.

Cause and mend
--------------

In ``mlse_update_send`` nothing starts while ``core_in_reset`` is 1, and the
busy bit was ``pending | (req & ~ack_sync)``, which counts the reload only
once ``req`` is set, one ``fclk`` cycle after ``start``. In the ``fclk`` cycle
in which the synchronized core reset flag falls, ``need_taps_sync`` and
``start`` are 1 and ``req`` is still 0, so a read whose address phase ends at
the next edge returned 0x0000_0000. The same gap stands wherever a reload
request is seen and ``start`` waits for ``ack_sync`` to fall.

The bit is now ``pending | (need_taps_sync & ~core_in_reset) |
(req & ~ack_sync)`` (``2bea51b``): a reload counts from the cycle its request
is seen outside the core reset until the core's acknowledge is seen, whether
``start`` fires at once or waits. The core drops ``need_taps`` in the
``clk`` cycle in which it raises ``ack``, and both cross into ``fclk`` in one
synchronizer, so the bit falls when it fell before, or one ``fclk`` cycle
later where the two bits resolve a cycle apart. During the core reset the
bit is unchanged. This is the top's RTL freeze again: ``2bea51b``; the
engine's RTL is unchanged since ``3b2374c``.

The bench check
---------------

The bench now judges every ``STATUS`` read that ends OKAY (verification
plan, Checks in every run, ``UPDATE_BUSY`` from request to take): with no
``CTRL`` write of ``UPDATE`` as 1, no read with ``CORE_RESET`` 1 and no low
``rst_n`` or ``frst_n`` between, a read with ``CORE_RESET`` 0 and
``UPDATE_BUSY`` 0 must not be followed by one with ``UPDATE_BUSY`` 1. Reads up
to the seventh ``fclk`` edge after ``frst_n`` rises are not judged, as in the
check of ``READY``. The ``core_reset`` run ends with eight core resets of 16
to 23 ``fclk`` cycles with no update pending, with ``STATUS`` read in every
``fclk`` cycle from four cycles before the release for 200 reads; each must
show ``UPDATE_BUSY`` 1 before ``READY`` and ``READY`` within the list.

Runs, each built with Verilator as the sign-off command builds the bench, in
a scratch folder unless named:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - before the mend (``76e326f``), 6 engines
     - ``core_reset``
     - fails at power-up (0x0000_0000 at 157.444 ns, then 0x0000_0002 at
       159.944 ns) and in each of the first 7 resets of the new sequence,
       where the bench stops at its limit of 8 errors
   * - before the mend, 8 engines (``NUM_ENGINES`` set to 8 in a copy)
     - ``core_reset``, ``registers``, ``fabric_reset``, ``both_resets``,
       ``workload``
     - all 5 fail; each fails at power-up, ``core_reset`` also in 6 resets
       of the sequence before the limit of 8 errors
   * - with the mend, 6 engines
     - all 12
     - all pass; the eight resets show ``UPDATE_BUSY`` 1 in 3 or 4 reads
       and ``READY`` first 107.650 to 112.025 ns after the release
   * - with the mend, 8 engines (copy as above)
     - ``core_reset``, ``registers``, ``fabric_reset``, ``both_resets``,
       ``workload``
     - all 5 pass
   * - ``make bench-faults`` at ``2bea51b`` (the build folder)
     - 12 runs on the RTL and on each of three faults
     - the RTL passes 12 of 12; ``update_busy_without_reload`` (the line
       before the mend) fails 12 of 12 with the new check's message, and the
       two earlier faults 12 of 12 each with theirs

The commit message of ``2bea51b`` says the check fails "in all eight resets
of the new sequence" before the mend; the run stops at 8 errors, so 7 of the
8 resets at 6 engines, and 6 at 8 engines, were reached and failed. The
runs at 8 engines use a scratch copy of the RTL with the parameter's default
changed; the project's bench builds the default, 6 engines only (verification
plan, Not covered).

Rates of streams that cancel a window
-------------------------------------

The cluster specification (Rates and latency) and the integration notes
(Block length and rate) gave every stream length that cancels a window the
rate of one window more. A stream of ``K`` windows that cancels one takes
``K + 1`` window numbers, and number ``g`` goes to engine ``g mod N`` and slot
``(g div N) mod 2``. Where ``K + 1`` and ``2N`` have no common factor the
cancelled numbers fall evenly on all ``2N`` slots, and the rate is the
formula's ``N M / (256 K)``. Both documents now state the condition
(``f36bd8c``); the integration notes' column for both delays 8 or more reads
4.313 for 736 pairs and 4.425 for 1,888 pairs at N = 6 (was 3.450 and
4.023). These figures were computed from the window count and the dealing
order; no simulation was run for that change.

The slew stage's search along the path
--------------------------------------

In run record 22 three one-sink nets of the top took the slew stage's wide
rule because their halfway points fell on engines, 52 to 65 um from where
the legalizer put the repeater, and the wide rule made the bend that failed
the top's sign-off. The stage now tries such a repeater at up to eight
points of the net's routed path before it falls back to the wide rule
(``a5ff4da``; physical plan, Slews as routed). The path is read from the
routed wire with the database's wire decoder, its points joined into a graph
and measured from the driver along the wire; the points lie outside the
macros, at least 4 um apart, within a quarter of the path's length of its
middle, and are tried nearest the middle first, each legalized with every
other cell locked.

Before the top's build reached it, it was tried in a scratch copy of the
stage on the engine's routed database of this build, with the four longest
one- and two-sink nets in place of the slew list and every repeater sent to
the search: each found 8 points and landed within 0.4 um of the first. The
stage then stopped at global routing, since the engine's route settings do
not give the top's router rounds; the stage's later steps are unchanged from
run record 22. The top's run of the stage is given below.

Build from an empty folder
--------------------------

The build folder did not survive from run record 22, so ``make engine-final
engine-views`` began from empty at 17:10 at ``76e326f`` (the engine's inputs
are the same at every later commit of this record), and ``make signoff``
followed at 19:07 at ``a5ff4da``.

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - engine
     - synthesis to views in 7,051 s at 6 threads (detailed routing 2,395 s,
       ECO stage 3,440 s); the netlist is byte for byte the one of run
       records 20 to 22. Setup +12.0 ps at SS, hold +3.9 ps at FF.
       ``SIGNOFF PASS mlse_engine``: 28 groups passed, in 1,255 s; 63.32 mW,
       static IR 0.571% (VDD) and 0.591% (VSS), clock slew 56.0 ps, counted
       over the new power window, 1,853.70 to 4,697.86 ns. ``make
       check-floorplan``, ``check-targets-engine`` and ``scan-shift-engine``
       pass
   * - top
     - synthesis 18 s, floorplan to clock-tree repair 717 s; after the
       tree's repair setup +32.8 ps at SS and hold +6.6 ps at FF. Global
       routing with 0 overflow, 1,891 s, most of it in repair; after it setup
       -21.2 ps at SS (``rst_n`` to ``status_word[1]``) and hold -34.1 ps at
       FF (scan inputs of ``u_collector/order_count``, whose clock arrives
       103 ps after that of the launching ``g_order`` registers). Detailed
       routing left 14,243, 1,746, 1,122 and 100 violations after its first
       four rounds; its fifth round (the router's fourth guides-tiles
       iteration) ran on one thread at 10% for about 45 minutes, then went
       on, and routing ended with 0 violations in 6,140 s. Extracted before
       the ECO stage: setup +19.1 ps at SS, hold -4.4 ps at FF. The ECO stage
       added 12 hold buffers, routed again to 0 violations (one retry for 2
       pins without access) and ended with setup +19.1 ps and hold +6.9 ps,
       in 3,295 s

Global routing had left both setup and hold further from met than the 10 ps
at which the project starts detailed routing (run record 21); extraction and
the ECO stage met both.

The top's slew stage then began. Before it the worst clock pin read 63.0 ps
at TT, 16 pins over 60 ps; it copied or moved leaf drivers of the feed and
dealer FIFOs' entry clocks, and two signal nets were within 5% of their
``max_transition``. For ``u_tap_control/net3081`` the halfway repeater would
have stood 64.3 um from its point; the search found 4 points of the routed
path and the repeater landed 0.3 um from the first. For ``net8788`` the
repeater would have stood 52.8 um from its point and the search found no
point of the path within a quarter of its length of the middle outside the
macros, so the net took the wide rule, as in run record 22. Read afterwards
on the ECO stage's database in a scratch session: the net runs from
``wire8789`` at (10.28, 57.38) um down to y = 6.3 to 7.2 um, east on M2 and
M3 for about 128 um inside the outline of the engine at (11.66, 5.13) to
(136.40, 203.85) um, and up the channel at x = 138.6 to 141.5 um to
``wire8788`` at (137.52, 56.30) um, 240.5 um in all. Every point within a
quarter of the length of its middle lies inside that outline; the points
outside it lie within 50 um of either end. The stage was routing when this record was
written; the final stage, the hand-off and both levels' sign-off of this top
have not run, and whether ``net8788``'s wide wires make a bend is not known.

CI
--

``bash .ci/run`` in a fresh clone of ``a5ff4da`` with an empty HOME passed
16 of 16 tests in 1,934 s, beside the engine's ECO stage.
