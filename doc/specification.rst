Ballarat-MLSE cluster specification
===================================

Ballarat-MLSE is the joint two-lane soft-input sequence detector cluster of the
800G PAM4 retimer DSP. It takes 6-bit soft samples of two crosstalk-coupled
lanes, eight symbol pairs per valid cycle, and returns one hard decision pair
for every pair that entered, in order. The detector is a Viterbi detector whose
trellis is joint over both lanes. A state is the previous symbol pair, so there
are 16 states and 256 branches per step.

The cluster is built in ASAP7 as two levels. The top level ``mlse_cluster``
holds the feed registers, the per-lane deskew, the dealer, the collector, the
AHB-Lite register slave and the clock, reset and test logic. It instantiates
``NUM_ENGINES`` copies (6, set from the first placement within the allowed
6 to 8) of the hardened partition
``mlse_engine``. Each engine holds a branch-metric unit (BMU), an
add-compare-select (ACS) array and a traceback unit with its seven SRAMs.

Ports, registers and the outcome of requests that meet on one resource are
given in the interface specification. This document gives the function, the
rates, the clocking and the physical plan.

Detection
---------

Symbols and samples
~~~~~~~~~~~~~~~~~~~

A PAM4 symbol is a 2-bit value ``d`` from 0 to 3 whose amplitude is
``2d - 3`` (-3, -1, +1, +3). A sample is a 6-bit two's complement integer
(-32 to 31). Each sample may also be blank. A blank sample carries no
information and contributes zero distance.

Channel taps
~~~~~~~~~~~~

Each lane has three taps, each a 6-bit two's complement integer: main ``m``,
post-cursor ``p`` and crosstalk ``x``. The level expected on lane a for the
current symbols ``a`` and ``b`` and the previous symbol ``a'`` of lane a is

.. code-block:: text

   La(a, a', b) = ma * (2a - 3) + pa * (2a' - 3) + xa * (2b - 3)
   Lb(b, b', a) = mb * (2b - 3) + pb * (2b' - 3) + xb * (2a - 3)

The sum is saturated to -64 to 63 before use. Each lane therefore has 64
levels of 7 bits. A sample never leaves -32 to 31, so a level beyond the limit
belongs to a branch that is at least 32 away from every sample, and saturating
it keeps the level tables, distances and path metrics narrow (the unsaturated
sum reaches 288).

Branch metrics
~~~~~~~~~~~~~~

A state is the symbol pair of one step, numbered ``s = 4a + b``. The branch
from state ``(a', b')`` to state ``(a, b)`` has the metric

.. code-block:: text

   da = |ya - La(a, a', b)|        0 if the lane a sample is blank
   db = |yb - Lb(b, b', a)|        0 if the lane b sample is blank
   BM = da + db

A distance is at most 95 and a branch metric at most 190.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 10-bit unsigned values in modulo-1024 arithmetic. Before the
first step of a window, every state has path metric 0. At each step, the new
metric of state ``s'`` is the smallest of the 16 candidates
``(PM[s] + BM(s, s')) mod 1024``, and the survivor pointer of ``s'`` is the
predecessor ``s`` of that candidate. Candidates are compared in modulo
arithmetic: ``u`` is less than ``v`` when bit 9 of ``(u - v) mod 1024`` is set.
Among equal candidates the smallest predecessor index wins.

Because every state reaches every state in one step, the spread of the path
metrics after any step is at most the largest branch metric, 190. The spread of
the candidates is then at most 380, below the 512 at which modulo comparison
fails, so 10 bits suffice.

Windows
~~~~~~~

Detection runs on windows of 256 steps that are independent of each other.
Window-relative step ``t`` runs from 0 to 255. After step 255, the best state is
the state with the smallest path metric, compared in the same way, with the
smallest index winning a tie. Traceback starts there:

.. code-block:: text

   s(255) = best state
   s(t-1) = pointer of state s(t) at step t,    for t = 255 down to 33

The decision for window-relative step ``t``, for ``t`` from 32 to 223, is the
state ``s(t)``: its upper two bits are the lane a symbol and its lower two bits
the lane b symbol. Steps 0 to 31 let the path metrics settle and steps 224 to
255 let the survivors merge. Each window therefore decides 192 steps.

Streams
-------

The feed is cut into streams. A stream begins with the first beat accepted
after a core reset, after a flush, or with ``feed_start`` set. It ends at the
beat before the next ``feed_start``, or when ``feed_valid`` has been low for
the flush time of 24 consecutive cycles. Deskew delays and tap generations
never change inside a window, and deskew delays never change inside a stream.

Deskew
~~~~~~

A stream of ``M`` accepted pairs (``M`` is a multiple of 8) with input samples
``a[i]`` and ``b[i]`` becomes a deskewed stream of ``L = M + 32`` steps. With
the lane delays ``Da`` and ``Db`` (0 to 32 symbols each) of the stream, step
``n`` holds

.. code-block:: text

   lane a: a[n - Da]   if 0 <= n - Da < M, otherwise blank
   lane b: b[n - Db]   if 0 <= n - Db < M, otherwise blank

Because the stream runs 32 steps past the last input pair, both samples of
every accepted pair lie inside it, so no sample is left without a partner and
every accepted pair reaches a window. A window whose decided steps all lie past
``M + max(Da, Db)`` still exists and is read, and the collector drops its
decisions. The delays are those of the last update word that the core took before
the stream's first beat was accepted.

Window cutting
~~~~~~~~~~~~~~

Window ``k`` of a stream covers stream steps ``192k - 32`` to ``192k + 223``
and decides steps ``192k`` to ``192k + 191``. Steps below 0 and from ``L`` on
are blank on both lanes. Blank steps give every branch a zero metric, so the
path metrics of window 0 are still equal at step 0, and the decisions of a
window that runs past the end of the stream are those of a traceback from the
best state at its last real step. Window ``k`` exists only when ``192k < L``,
so a stream has ``ceil(L / 192)`` windows. Where the feed stops inside a
window, the dealer fills it with blank beats at one beat per cycle.

The dealer opens window ``k`` on the deskewed beat that holds step
``192k - 32``, and never on a beat that the deskew sends after it has seen the
stream's end. The deskew leads each stream with ``l = min(3, floor(min(Da, Db)
/ 8))`` blank beats, so the beats that hold steps ``M`` to ``M + 8l - 8`` are
formed from the stream's last input beats and are sent before the end is
known. A window opened on one of them is cancelled and produces nothing,
because the stream ends at or before its step ``192k``. That happens exactly
when ``L <= 192k < L + 8l``, whether the stream ends with ``feed_start`` or a
flush, and only for the lengths below.

.. list-table::
   :header-rows: 1

   * - ``min(Da, Db)``
     - lead beats ``l``
     - stream lengths ``M`` that cancel window ``k``
   * - 0 to 7
     - 0
     - none
   * - 8 to 15
     - 1
     - ``192k - 32``
   * - 16 to 23
     - 2
     - ``192k - 40`` and ``192k - 32``
   * - 24 to 32
     - 3
     - ``192k - 48``, ``192k - 40`` and ``192k - 32``

The first window of a stream is never cancelled, and a cancelled window is
always the last of its stream.

Collection
~~~~~~~~~~

Decisions leave in stream order, eight pairs per ``dec_valid`` cycle. The
decision pair for input pair ``i`` of a stream is the lane a decision of step
``i + Da`` and the lane b decision of step ``i + Db``. Exactly ``M`` pairs
leave for each stream, and ``dec_start`` is set with the first beat of each
stream's decisions.

Dealing
~~~~~~~

The dealer numbers the windows it opens from 0 after a core reset, across
streams, and deals window ``g`` to engine ``g mod N`` and to ACS slot
``(g div N) mod 2`` of that engine. Because every window costs one slot exactly
512 cycles, whether it is full or padded, this order always picks the slot that
frees first. Cancelled windows take their number too.

Windows in flight
~~~~~~~~~~~~~~~~~

A window is in flight from the cycle it is opened until it is cancelled or the
collector has taken its last word. The dealer opens a window only while fewer
than ``ORDER_DEPTH = 6 N`` windows are in flight, 36 at N = 6. Under a feed
that is always offered, an engine holds four windows in its window buffers and
up to two more past their ACS, in traceback or waiting for it or for the
collector. With a limit of 64 the sustained workload run peaked at exactly 36
windows in flight, and the rated-load run at 18, so the limit is set at that
peak. It binds only above the rated load, where the window buffers bind as
well.

The collector keeps the order entry of every window that is closed and not
yet being read: the engine, the number of decision words to keep, the first and
last flags, both lane delays and the tap table. The entries wait in a queue of
``ORDER_DEPTH`` entries that is read only at its head. The collector requests
the 24 words of a window from its engine, at most eight at a time for each of
the two newest windows, and words return in the order requested. Words are in
flight for at most two windows, the one the collector is taking and the next
one.

Engine ``e`` stands in column ``e mod ceil(N / 2)``, so each column holds two
engines (one at N = 7). Two windows taken one after the other lie on engines
``g mod N`` and ``(g + 1) mod N``, or ``(g + 2) mod N`` when the window between
them was cancelled, because a cancelled window is always the last of its
stream and the first window of a stream is never cancelled. For N = 6 to 8
these engines never share a column. The two engines of a column therefore
share one result register in the spine, and they never deliver a word in the
same cycle.

Engine operation
----------------

Each engine advances one trellis step per cycle and alternates between its two
ACS slots, so each slot advances one step every two cycles and a window
occupies its slot for 512 cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - rate
   * - window buffer
     - two ``fakeregfile_128x64`` macros, one per lane; a word holds 8 samples
       (bits 47:0) and their blank flags (bits 55:48); four regions of 32 words
     - 1 write per beat, 1 read per 8 cycles
   * - BMU
     - two level tables (generations) of 64 levels per lane in flops, built
       from the taps in 64 cycles; 128 distances per step
     - 1 step per cycle
   * - ACS array
     - 256 adders and sixteen 16-way compare-select trees in two pipeline
       stages, one per slot
     - 1 step per cycle
   * - survivor memory
     - four ``fakeram_256x64``, a ping-pong pair for each slot; one word of
       16 4-bit pointers per step
     - 1 write per cycle
   * - traceback
     - best-state search, then reads from step 255 down to 33 of the finished
       window
     - about 230 cycles per window
   * - decision memory
     - one ``fakeram7_256x32``, eight areas of 32 words; 24 words of eight
       4-bit decisions per window, written in reverse and read forward
     - 1 write per 8 cycles, 1 read per cycle

A window's ACS starts once its region holds 5 beats, the first beat with a
decided step, so a window that is later cancelled never reaches the ACS. A slot
that has no sample for its next step holds its path metrics for that cycle.

The recursion is two register stages. The first holds the best of each group
of four candidates per state, after the adders and two compare levels. The
second holds the new path metric after two further compare levels. The two
slots fill the two stages alternately.

Traceback of a window ends at most about 460 cycles after its ACS ends, even
when it waits for the other slot's traceback, and the next window of the slot
takes 512 cycles before the one after it writes the same survivor macro again.
A survivor macro is therefore never written while traceback still reads it.
An assertion in the engine checks this.

Tap generations
---------------

Each engine holds level tables for two tap generations. The dealer tags each
window with the generation current at its first beat, and the BMU selects the
table of the window that it serves in each cycle. An update is applied as
follows:

1. The core captures the new tap and deskew word from the fabric domain.
2. It waits until no window tagged with the older table is left in any engine
   or in the collector.
3. It sends the taps with ``tap_update`` and the free table's index to every
   engine, and waits until every engine reports ``tap_built``.
4. The next window opened uses the new table. Its number, counted in windows
   that are not cancelled since the core reset, is reported as
   ``UPDATE_WINDOW``.

No window mixes two tap sets, and two slots 256 cycles apart can use different
sets. The deskew delays of a word apply to every stream whose first beat is
accepted after the core took the word (step 1), even where its windows still
use the older table.

Rates and latency
-----------------

The sustained rate is 0.75 N pairs per cycle for a continuous stream, 6.0 at
N = 8 and 4.5 at N = 6. Each stream costs ``ceil((M + 32) / 192)`` windows, so
the rate for streams of ``M`` pairs is ``N * M / (256 * ceil((M + 32) / 192))``.
With ``min(Da, Db)`` below 8 no window is cancelled, and streams of
``192k - 32`` pairs fill their windows exactly and run at ``6 - 1/k`` pairs per
cycle at N = 8, so 5.9 is reached from 1,888 pairs at those lengths and for
every length from about 12,700 pairs. With both delays 8 or more, the lengths
listed in Window cutting cancel a window. With ``K = ceil((M + 32) / 192)``,
they run at ``N * M / (256 * (K + 1))`` where ``K + 1`` and ``2N`` have a
common factor, and at the formula's rate where they have none: 928 pairs at
4.83 and 1,888 pairs at 5.9 at N = 8, for example. The rate holds for streams
ended by ``feed_start`` and by a flush. The dealer sends the next stream's
lead beats during the last pad beats of the old stream's window, so it spends
``24 W + 4`` cycles on a stream of
``W`` windows when the next one waits, less than the ``256 W / N`` cycles of
engine time for N up to 8. The feed FIFO holds 12 beats, which keeps the next
stream's beats while a flush-ended stream's end is still being decided. The equalizer's
block length therefore decides whether ``feed_start`` at every block is
affordable. The latency bound below assumes an offered load within the rate of
the stream length in use.

A cancelled window keeps its number, so the slot it names gets no window on
that turn, and a stream that ends with one takes ``K + 1`` numbers. Only where
``K + 1`` and ``2N`` have a common factor do the cancelled numbers fall on a
subset of the ``2N`` slots, so that the kept windows fall on the others and the
rate is below the formula. For example, streams of 160 pairs with both lane
delays at 32 cancel their second window, so at N = 6 the kept windows fall on
engines 0, 2 and 4 only and the rate is
1.875 pairs per cycle, half of the formula's 3.75. Giving the number back
would keep every engine busy, but the engine alternates its slots over
cancelled windows too, so the next window would wait for a slot that is still
busy, and the latency after every cancelled window would grow by about 200
cycles.

The pair that waits longest is the one whose later lane decision is the first
decided step of a window. Counted from acceptance at the feed register, it
waits for the rest of its window to arrive, the ACS to finish the window
(about 510 cycles after the window opens at full rate), traceback (about 230
cycles), collection and the pipelines (about 60 cycles), and up to 32 symbols
of deskew. At or below the rated load this is about 850 cycles, against the
limit of 1,200.

When the feed is slow, the window's last beat arrives 31 beat gaps after the
pair's beat. Beats up to 24 cycles apart, with 23 cycles of ``feed_valid`` low between
them, stay in one stream, which gives
744 cycles, and about 340 cycles follow the last beat, for about 1,090 in all.
This is why the flush time is 24 cycles. An offered load above 0.75 N pairs per
cycle is contention, under which a window can wait up to 512 cycles for its
slot and the bound does not hold.

Clocks and resets
-----------------

``clk`` (900 MHz) clocks the whole datapath, every engine included. ``fclk``
(400 MHz) clocks only the AHB-Lite slave and its registers and is asynchronous
to ``clk``. Tap and deskew settings cross from ``fclk`` to ``clk`` as one word
with a four-phase request and acknowledge handshake through two-flop
synchronizers. The held word has no reset and is loaded only when a transfer
starts, which is only while request and acknowledge are both low and the core
is out of reset, so a fabric reset during a transfer clears only the request.
Core status crosses the other way in the same manner, and a synchronized
core-in-reset flag is readable, so no AHB transfer waits on the core domain.

Both clocks may run at any frequency up to these, in any ratio with ``clk`` at
least 0.75 times ``fclk``, which the reset length and the status mirror's age
assume (interface specification, Resets and Updates). ``shift`` mode runs both
at 100 MHz. In functional operation either clock may stop. With ``fclk``
stopped after ``feed_ready`` has risen, the datapath runs on with the taps and
delays it holds. With ``clk`` stopped, AHB transfers still complete with no
wait state, the mirrored fields keep their last copy, and a requested update
waits with ``UPDATE_BUSY`` at 1 until ``clk`` runs again. A reset needs both
clocks running.

Every register uses a synchronous reset from its domain's reset synchronizer,
except the crossing words above and the slave's address-phase and
ERROR-response flops, which sample the bus in every cycle, reset included.
The synchronizers assert asynchronously and release synchronously, and they are
the only flops without scan. Each engine has its own synchronizer on its
``rst_n`` pin, driven from the ``rst_n`` port, so the engines leave reset
within one cycle of the top. The behaviour of each reset alone, with its
minimum length, is given in the interface specification.

No two clock buffers or inverters of drive x8 or more stand closer than 20 um,
centre to centre, in either level. Clock drivers switch on every cycle, and
large ones bunched together, most of all beside the SRAM columns that the
virus load reads on every cycle, would put the densest heat and supply
current of the block in one spot. The physical plan gives the drivers that
the rule covers and the check that holds each level's clock tree to it.

Test
----

Every flop except the reset synchronizers is a scan flop, and no chain mixes
``clk`` and ``fclk``. Each engine has four chains, declared as ports in its
RTL. The top takes them straight to its own ``scan_in`` and ``scan_out`` ports
and adds four ``clk`` chains and one ``fclk`` chain of its own, so
``K = 4 N + 5`` and no chain exceeds 1,500 flops. Clock gates are the kit's
ICG behind a wrapper, with the test enable on ``scan_en``. In ``shift`` mode
both clocks run at 100 MHz with ``scan_en`` at 1, and in ``func`` it is 0.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - instances planned
     - cell ceiling in sign-off
   * - ``mlse_engine``
     - 30,000 each
     - 60,000
   * - ``mlse_cluster`` own logic
     - 13,000
     - 26,000
   * - whole cluster
     - 253,000 and 56 SRAMs
     -

The engine places at about 62,000 instances, twice the estimate, because the
ACS array alone holds 320 adders and 240 compare-selects. Six engines bring the
placed cluster nearest 253,000 instances, so ``NUM_ENGINES`` is 6, with 42
SRAMs and a sustained 4.5 pairs per cycle.
