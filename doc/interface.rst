Ballarat-MLSE interface specification
=====================================

This document gives what is seen at the ports and registers of ``mlse_cluster``
and of the hardened partition ``mlse_engine``, fully enough to verify from.
Symbol and sample coding, streams, deskew and windows are defined in the
cluster specification.

Cluster ports
-------------

All ports except ``rst_n`` and ``frst_n`` are synchronous to the clock named in
the table, and all outputs come straight from a register or from a register
gated by the reset synchronizer of their domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``frst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``feed_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``feed_ready``
     - out
     - 1
     - ``clk``
     - the beat offered in this cycle is accepted
   * - ``feed_start``
     - in
     - 1
     - ``clk``
     - with ``feed_valid``, this beat starts a new stream
   * - ``feed_lane_a``
     - in
     - 48
     - ``clk``
     - lane a samples, sample ``i`` (``i`` = 0 earliest) in bits ``6i+5:6i``
   * - ``feed_lane_b``
     - in
     - 48
     - ``clk``
     - lane b samples, same order
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - eight decision pairs are valid
   * - ``dec_start``
     - out
     - 1
     - ``clk``
     - with ``dec_valid``, the first decisions of a stream
   * - ``dec_lane_a``
     - out
     - 16
     - ``clk``
     - lane a decisions, pair ``i`` in bits ``2i+1:2i``
   * - ``dec_lane_b``
     - out
     - 16
     - ``clk``
     - lane b decisions, same order
   * - ``hsel``, ``haddr[4:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``fclk``
     - AHB-Lite subordinate inputs; ``hburst`` and ``hprot`` are not used
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``fclk``
     - AHB-Lite subordinate outputs; ``hresp`` is ERROR only for a transfer
       that meets a fabric reset
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4 N + 5``
     - per chain
     - bits ``4e+3:4e`` are the chains of engine ``e``, bits ``4N+3:4N`` the
       top's ``clk`` chains and bit ``4N+4`` its ``fclk`` chain

Feed
~~~~

A beat is accepted in a cycle where ``feed_valid`` and ``feed_ready`` are both
high. ``feed_ready`` does not depend on ``feed_valid`` in the same cycle, and
the source may hold or withdraw an offered beat. ``feed_start`` is read only on
an accepted beat. The flush time counts cycles with ``feed_valid`` low, so a
source that waits on ``feed_ready`` never causes a flush.

Decisions
~~~~~~~~~

The decision stream has no ready. ``dec_valid`` is high for one cycle for each
eight pairs, and the pairs leave in the order in which they were accepted.

Register map
------------

The slave decodes ``haddr[4:2]``. It is little endian: the byte at
``haddr[1:0] = k`` is carried on ``hwdata[8k+7:8k]`` and ``hrdata[8k+7:8k]``.
Byte and halfword writes change only the addressed bytes. Reads return the
whole word. Unmapped addresses read 0 and ignore writes. Every transfer
completes with OKAY and no wait state, except one whose data phase meets a
fabric reset, which ends with ERROR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - bit 0 ``UPDATE``: writing 1 requests an update; reads 0
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 ``CORE_RESET``, bit 1 ``UPDATE_BUSY``, bit 2 ``READY``,
       bit 3 ``APPLYING``, bits 15:8 ``GENERATION``
   * - 0x08
     - ``TAP_A``
     - RW
     - 0x0000_0008
     - bits 5:0 main, 13:8 post-cursor, 21:16 crosstalk, two's complement
   * - 0x0C
     - ``TAP_B``
     - RW
     - 0x0000_0008
     - as ``TAP_A``, for lane b
   * - 0x10
     - ``DESKEW``
     - RW
     - 0
     - bits 5:0 lane a delay, 13:8 lane b delay; a value above 32 applies as 32
   * - 0x14
     - ``UPDATE_WINDOW``
     - R
     - 0
     - bits 23:0 number of the first window that used the current generation
   * - 0x18
     - ``CONFIG``
     - R
     - constant
     - bits 3:0 ``NUM_ENGINES``, bits 15:8 flush time in cycles (24)

Bits not listed read 0 and ignore writes.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - field
     - meaning
   * - ``CORE_RESET``
     - the core domain is in reset, synchronized into ``fclk``
   * - ``UPDATE_BUSY``
     - an update, or the reload that follows a core reset, has been requested
       and its word is not yet taken by the core. A read whose address phase
       is the data phase of the ``CTRL`` write already returns 1
   * - ``READY``
     - mirrored: the core has its taps. It is 1 from the end of the reload
       after a core reset until the next core reset, whatever ``feed_ready``
       does, except while the mirror is refreshed after a fabric reset. It can
       read 1 up to four ``clk`` cycles before ``feed_ready`` first rises,
       because ``feed_ready`` waits for the core to see that the fabric has
       taken ``READY``
   * - ``APPLYING``
     - mirrored: the core holds a word that waits for windows of the older
       generation to drain or for the tables to be built
   * - ``GENERATION``
     - mirrored: words applied since the core reset, the reload included,
       modulo 256

Mirrored fields, and ``UPDATE_WINDOW``, are copied from the core by a
handshake and are a few cycles old. They read 0 while ``CORE_RESET`` is 1.

Updates
~~~~~~~

Writing ``UPDATE`` sends ``TAP_A``, ``TAP_B`` and ``DESKEW`` to the core as one
word. The transfer takes the values that the registers hold when it starts. It
starts in the cycle after the ``CTRL`` write when no transfer is in progress
and ``CORE_RESET`` is 0, otherwise when the transfer in progress ends or the
core reset is over. An ``UPDATE`` write while
``UPDATE_BUSY`` is 1 either merges with the pending update or requests one more,
so the last values written are always sent. The core applies words
in the order taken, as described in the cluster specification. Software that
needs to know which windows used a word waits for ``GENERATION`` to change and
reads ``UPDATE_WINDOW``.

Because requests may merge, software can't count changes of ``GENERATION``
to learn that its last word is applied. Once ``UPDATE_BUSY`` reads 0, every
word requested has been taken. The mirror is refreshed by a four-phase round
trip of three edges per phase in each clock, 6 ``fclk`` and 6 ``clk`` edges,
and a copy reaches ``STATUS`` up to four ``fclk`` edges after it is made. With
``clk`` at least 0.75 times ``fclk`` (Clocks) that is at most 18 ``fclk``
cycles, so a ``STATUS`` read whose address phase ends 20 or more ``fclk``
cycles after the read that returned ``UPDATE_BUSY`` 0 shows ``APPLYING`` 0 only
once the last word is applied.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a tap or deskew write while an update is pending
     - the write takes effect in the register at once; it goes with the
       pending update if that transfer has not started, otherwise with the next
   * - an ``UPDATE`` write while ``UPDATE_BUSY`` is 1
     - merged with the pending update if its transfer has not started,
       otherwise one more update follows; the order is free, and the last
       values written are sent either way
   * - a new word while the core still holds an unapplied one
     - the core does not acknowledge it until the held word is applied, and
       ``UPDATE_BUSY`` stays 1
   * - window buffer read and write of one word
     - never in one cycle: a word is read only in a cycle after it was written,
       and a region is written again only after its window's ACS has read it
       all
   * - decision memory traceback write against collector read
     - the write is done first and the read one cycle later; words still
       return in order
   * - an ``UPDATE`` pending when a core reset begins, or written during it
     - merged with the reload that follows the release, which carries the
       registers as they stand when its transfer starts; ``GENERATION`` reads
       1 after it. A transfer in flight when the reset begins is withdrawn,
       and its update stays pending unless the core had taken its word
   * - a status read during a core reset
     - completes with no wait state; ``CORE_RESET`` reads 1 and the mirrored
       fields 0
   * - a beat offered in the cycle that ``rst_n`` falls
     - not accepted, because ``feed_ready`` falls with ``rst_n``

Resets
------

Each reset must be held low for at least 16 ``fclk`` cycles (40 ns) with both
clocks running. That covers two ``fclk`` edges of the reset synchronizer and
one four-phase handshake round trip, three edges per phase in each clock, or
6 ``clk`` and 6 ``fclk`` edges, so a request or acknowledge in flight has
settled before the reset ends. This holds while ``clk`` runs at least 0.75
times as fast as ``fclk`` (Clocks).

Core reset alone
~~~~~~~~~~~~~~~~

``feed_ready`` falls asynchronously with ``rst_n``, so no beat is accepted from
the first edge of the reset. From the next ``clk`` edge on, every core register
is cleared: beats, windows and decisions in flight are discarded, a captured
but unapplied word is dropped, and ``dec_valid`` is low. The fabric registers
keep their values and AHB transfers continue with no wait state. The slave
samples ``STATUS`` at the end of a read's address phase, and ``CORE_RESET``
reads 1 in every read whose address phase ends at the third ``fclk`` edge
after ``rst_n`` falls or later, or at the fourth when ``rst_n`` falls close to
an edge. While ``CORE_RESET`` is 1, no update transfer starts, and one in
flight is withdrawn.

After release, the core requests a reload. The fabric sends ``TAP_A``,
``TAP_B`` and ``DESKEW`` as an update, the engines build table 0, and
``feed_ready`` rises, at most 130 ``clk`` cycles plus 16 ``fclk`` cycles after
``rst_n`` rises while the fabric is out of reset. ``GENERATION`` is then 1 and
``UPDATE_WINDOW`` 0. The first stream after release starts at window 0.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hreadyout`` stays high in reset, as AHB-Lite asks of every subordinate, and
the slave never inserts a wait state. A transfer whose data phase meets the
reset ends with a two-cycle ERROR response and is not carried out. That covers
a data phase that the reset cuts, and an address phase that the bus completes
in reset, for example when another subordinate's data phase ends. The
registers return to their reset values. The reset ends at the second ``fclk``
edge after ``frst_n`` rises, or the third when it rises close to an edge, and
a transfer whose data phase begins at that edge or later completes with OKAY,
so an access in the first cycle after the reset works. An interconnect may rely on
``hreadyout`` being low only in the first cycle of an ERROR response, and on
ERROR only for transfers that meet a fabric reset.

``STATUS`` and ``UPDATE_WINDOW`` read 0 after the reset, ``CORE_RESET``
included, until the core-in-reset flag and the mirror are refreshed. A read
whose address phase ends at the fifth ``fclk`` edge after ``frst_n`` rises or
later returns the current flag, and one that ends at the sixth or later the
current mirror, one edge later each when ``frst_n`` rises close to an edge.
Until then ``GENERATION`` and ``READY`` read 0, and ``CORE_RESET`` reads 0
even while ``rst_n`` is low.

The datapath is not affected. An update in transfer is cleared on the fabric
side only: the core either took the word before the reset, and applies it, or
never sees it. The core keeps its taps and delays until software writes new
ones and requests an update.

Both resets
~~~~~~~~~~~

The core waits for the fabric to leave reset, then reloads the registers'
reset values as above. The bound on the rise of ``feed_ready`` counts from the
later of the two releases.

Engine ports
------------

Every engine input is registered at the engine's edge and every output comes
from a register, so each hop between top and engine is a full cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the raw core reset
   * - ``win_valid``
     - in
     - 1
     - a beat for the window being filled
   * - ``win_first``
     - in
     - 1
     - with ``win_valid``, the beat opens a new window
   * - ``win_gen``
     - in
     - 1
     - with ``win_first``, the level table that the window uses
   * - ``win_cancel``
     - in
     - 1
     - without ``win_valid``, cancel the window being filled, which has at most
       4 beats
   * - ``win_lane_a``, ``win_lane_b``
     - in
     - 48
     - samples, as at the feed
   * - ``win_blank_a``, ``win_blank_b``
     - in
     - 8
     - bit ``i`` marks sample ``i`` blank
   * - ``win_free``
     - out
     - 1
     - one-cycle pulse for each window buffer region freed at the end of a
       window's ACS
   * - ``tap_update``
     - in
     - 1
     - one-cycle pulse: build table ``tap_table`` from the tap inputs
   * - ``tap_table``
     - in
     - 1
     - the table to build
   * - ``tap_main_a``, ``tap_post_a``, ``tap_xtalk_a``, ``tap_main_b``,
       ``tap_post_b``, ``tap_xtalk_b``
     - in
     - 6
     - taps, valid with ``tap_update``
   * - ``tap_built``
     - out
     - 1
     - low from the cycle after ``tap_update`` reaches the engine until the
       table is built, 64 cycles later
   * - ``res_req``
     - in
     - 1
     - one-cycle pulse: request the next decision word
   * - ``res_valid``, ``res_data``
     - out
     - 1, 32
     - a decision word, in request order; decision ``j`` of the word in bits
       ``4j+3:4j``, lane a in the upper two
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - scan

A window has exactly 32 beats unless it is cancelled, and an engine has at most
one window being filled. The engine holds four windows in its window buffer.
The top keeps a credit of four buffer regions for each engine, returned by
``win_free`` or by a cancel, and a credit of eight decision areas, returned when
the collector has read a window's 24 words or by a cancel. It opens a window
only with both, and only while fewer than ``6 N`` windows (36) are in flight in
the whole cluster. No two engines of one column (``e`` and ``e + 3``) have
requests outstanding at the same time.

The engine assigns buffer regions and releases them, with ``win_free``, in the
order in which windows were committed, so a cancelled window's region is the
next one used and the credit count always matches a free region.

The engine answers requests with the words of its windows that were not
cancelled, in the order opened, 24 words a window, and serves a window's words
only once its traceback has ended. The top keeps at most eight requests
outstanding at each engine.
