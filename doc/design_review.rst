Ballarat-MLSE design review
===========================

The table lists each fault found by working concrete cases through the plan,
with its severity, the fix now in the specification or the reason for none,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At 6 pairs per cycle the two slots of an engine run 256 cycles apart.
       A single level table switched at one slot's window boundary changes the
       other slot's window halfway through, and a rebuild in place moves the
       levels under both.
     - high
     - Each window carries the tap generation of its first beat. The engine
       keeps tables for the two newest generations and the BMU selects by the
       window's tag. An update waits until the older generation has drained,
       and ``UPDATE_WINDOW`` reports the first window that used it.
     - bench run taps
   * - R2
     - After a core reset alone, ``feed_ready`` rose while taps and deskew were
       still being reloaded, so window 0 was decided with reset taps and the
       lanes paired with the wrong skew. A beat offered in the cycle the reset
       arrived was accepted and lost.
     - high
     - ``feed_ready`` is gated by the reset synchronizer's output, which asserts
       asynchronously, and after release stays low until the reload is done
       and every engine has built its table, within a stated bound.
     - bench run core_reset
   * - R3
     - A read of core status over AHB-Lite with ``rst_n`` held low waited on a
       handshake that the core never answered, and the bus stalled.
     - high
     - Every readable register is in the fabric domain. Core status is
       mirrored into it and ``CORE_RESET`` is readable, so no transfer waits on
       the core.
     - bench runs registers and core_reset
   * - R4
     - A fabric reset while the core captured a tap word reset the held word,
       so the engines could take reset values or a mix of old and new taps.
     - high
     - The held word has no reset and is loaded only while request and
       acknowledge are both low. A fabric reset clears only the request.
     - bench run fabric_reset
   * - R5
     - The all-cell split of 0.6% in the engine and 1.8% at the top lets a
       clock buffer see 1.4% + 0.5% = 1.9% at virus power with both levels
       passing, against 1.6%. Point sources at the bumps read about twice the
       drop of pad-sized sources.
     - high
     - The grid is designed to 0.4% in the engine and 1.2% at the top at each
       clock buffer, and a project script sums both levels. The per-level
       limits stay the all-cell ones. Each rail is fed over each bump's pad
       footprint on M9.
     - signoff ir at both levels, and the clock-buffer drop script, seen to
       fail once on a bad input
   * - R6
     - The window buffer was planned as a single-port macro with a write
       queue, where 32 writes and 4 reads compete in 32 cycles, although the
       kit has ``fakeregfile_128x64`` with separate read and write ports.
     - medium
     - The window buffers are ``fakeregfile_128x64`` with no write queue, and
       the macro columns are restacked.
     - signoff macros on the engine, CI floorplan check of macro masters,
       bench run workload
   * - R7
     - The platform's RAM models OR each write into the old word, and its
       register-file model has pins that differ from its LEF. Survivor macros
       are reused every 32 windows, so a run beyond about 6,000 pairs would
       trace back through corrupted pointers.
     - medium
     - The project models each macro from its Liberty pins and names the
       models in the sign-off configuration.
     - bench run workload (110 windows), signoff macros
   * - R8
     - Window 0 started at step 0, but traceback stops at step 32 of a window,
       so steps 0 to 31 were never decided and steps 192 to 223 came out
       twice.
     - medium
     - The first window of every stream starts at step -32 with four blank
       beats, which give zero branch metrics.
     - bench runs core_reset and both_resets (first 384 decisions), and every
       run from its first output beat
   * - R9
     - A feed pause inside a window holds that window's pairs. A pause of
       about 800 cycles breaks the 1,200-cycle limit without contention, and a
       stream that stops leaves up to 224 pairs in the engines and 32 symbols
       in deskew.
     - medium
     - After a stated idle time the dealer closes the open windows at the last
       step received, and the next beat starts a new stream.
     - bench runs latency and slow
   * - R10
     - The top's cells in the spine had M1 to M6 only, with M7 allowed just
       over the engine pins, so they had no path to the M8 and M9 mesh.
     - medium
     - M7 via stacks join M8 to the top's M6 straps in the spine, channels and
       margins, outside the reserved bands.
     - check_power_grid in the CI flow to global placement, signoff grid and
       ir at the top
   * - R11
     - Cell ceilings of twice the estimates let the cluster pass sign-off at
       313,000 placed cells or more, far from 253,000, and a count at first
       synthesis leaves out scan, repair and tree cells.
     - medium
     - Partly taken. ``NUM_ENGINES`` is set from the engine's count after first
       placement and the placed total is tracked against 253,000. The ceilings
       stay, because synthesis settings alone move the count by half and the
       estimates are not limits.
     - first placement record in runs/, ``all_levels_cells`` from the first
       top run
   * - R12
     - The latency derivation took 450 cycles for the ACS wait where about 510
       is right, and it exempted sustained full-rate input, although at the
       rated load no window waits for its slot.
     - low
     - The derivation gives about 850 cycles, and the limit holds at any
       offered load up to 0.75 ``N`` pairs per cycle.
     - latency figure of bench runs latency (at exactly the rated load), slow
       and streams, whose worst the sign-off goal judges
   * - S1
     - With no block marker on the feed, the symbols on either side of a
       block join were detected as adjacent.
     - high
     - ``feed_start`` starts a new stream.
     - bench run streams
   * - S2
     - A short window after a flush let a slot start a new window on a
       survivor macro that traceback was still reading.
     - high
     - Every window is padded to 256 steps, so a slot spends 512 cycles on each
       window and traceback ends within about 460 cycles of its ACS. An
       assertion in the engine checks it.
     - bench run streams
   * - S3
     - Window numbers restarted after a flush, and each stream began on
       engine 0, slot A, and short bursts lost rate and latency.
     - medium
     - Windows are numbered across streams.
     - bench run streams (bursts of 160 pairs with gaps of 25), with its
       latency figure
   * - S4
     - Deskew left samples with no partner at the start and end of a stream.
     - high
     - A stream of ``M`` pairs becomes ``L = M + 32`` steps with blank samples,
       and the collector realigns the lanes.
     - bench runs deskew and core_reset
   * - S5
     - A flush could close a window that decides nothing, and the collector
       waited for it.
     - high
     - Such a window is cancelled (``win_cancel``), and the order FIFO carries
       the number of decision words to keep.
     - bench run streams (case ``short_leads`` at delays 32 and 24, which
       cancels windows at the lengths the specification lists, and streams of
       168 to 192 pairs), and the deskew run at delays 20, 32 and 15/29
   * - S6
     - A slow feed could exceed the latency limit with no flush.
     - medium
     - The flush time is 24 cycles, derived in the specification.
     - bench run slow (beats 24 cycles apart, 32 symbols of deskew), with its
       latency figure

Top-level change after the routed runs
--------------------------------------

The routed runs of the top put the router's violations, the worst clock pins
and the worst timing paths over the collector's window-order storage (64
entries behind a clock gate each, read through two 64-way multiplexers) in the
middle of the spine. The change sizes that storage from the windows in flight,
reads it only at its head, lets the two engines of a column share one result
register, and places the top's units in regions by their ports. It was given,
with the requirements, the specification and the physical plan alone, to a
reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - A cancelled window keeps its number. Streams of 160 pairs with both
       lane delays at 32 cancel their second window, so at N = 6 the kept
       windows fall on engines 0, 2 and 4 only, and the rate is 1.875 pairs
       per cycle against the formula's 3.75.
     - high
     - Not taken. Giving the number back was tried: the engine alternates its
       slots over cancelled windows too, so the next window waited for a busy
       slot, and the worst latency of the deskew and core_reset runs rose from
       809 and 806 to 1,025 and 991 cycles. The specification now states the
       lower rate for such streams.
     - bench runs deskew and core_reset with and without the change
       (latency figures); the rate case is derived and not run
   * - T2
     - If the request side read the engine from the queue's head after the
       head side had taken the entry, requests 9 to 24 of a window would go
       to the next window's engine.
     - medium
     - Each side copies the fields it needs when it starts a window. An
       assertion checks that the head side takes a window only when the
       request side holds it or takes it in the same cycle.
     - assertions in the collector, every bench run
   * - T3
     - A push and a pop in one cycle would write the new entry one place past
       the end of the queue.
     - medium
     - A push writes at the count less the pop. An assertion checks that the
       queue is never pushed while full.
     - every bench run, in which pushes and pops meet
   * - T4
     - Buffering long nets before routing would remove the only data-slew
       repair after routing, though the router detours nets past their
       estimates.
     - medium
     - The ECO stage keeps its Vt swaps after routing.
     - routed runs of the top, electrical check of sign-off
   * - T5
     - With ``res_req`` kept for each engine, the spine carries 250 signals at
       its busiest point, not 248.
     - low
     - The physical plan gives 250.
     - physical plan
   * - T6
     - End margins of 12.2 and 12.3 um would exceed the channel limit of
       12 um.
     - low
     - The west margin is 11.664 um (27 steps of the engine grid) and the east
       margin 11.772 um.
     - floorplan log of the top
   * - T7
     - The derivation of six windows per engine left out a window waiting
       for traceback and gave no bound on windows waiting for collection.
     - low
     - The limit is stated as the measured peak of the sustained run and is
       enforced by the dealer, so no derivation is relied on.
     - ``make order-limit`` (peak 36 of 36 in the workload run)
   * - T8
     - With the old peak equal to the new limit, a check that the limit is
       reached would not show whether the limit holds the dealer or costs
       throughput.
     - low
     - The order-limit check counts the cycles in which the limit alone holds
       the dealer. There are none in any run: at the limit the dealer is
       within a window, and when it next asks to open one the window buffers
       hold it first. The workload run measures 4,500 pairs per 1,000 cycles
       with the limit.
     - ``make order-limit``, bench run workload
   * - T9
     - A queue clock gate opened only by a push or a pop would never clock
       the queue during reset.
     - low
     - The queue's entries have no reset and are read only when the count,
       which has one, says they are valid.
     - reset-x check
