Ballarat-MLSE integration notes
===============================

``mlse_cluster`` is one joint two-lane sequence detector cluster of the
retimer's line-side receiver. It takes eight symbol pairs of 6-bit soft samples
per accepted beat on ``clk`` and returns one hard decision pair for each pair
accepted, in order. Its taps and deskew delays are set over AHB-Lite on
``fclk``. The cluster is a hierarchical block of ``NUM_ENGINES`` = 8 hardened
``mlse_engine`` partitions and the top's own logic, on one supply.

Hand-off views
--------------

The Makefile builds the views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - contents
   * - GDS
     - ``mlse_cluster``, ``mlse_engine``
     - layout, the top with its eight engine instances
   * - LEF
     - ``mlse_cluster``, ``mlse_engine``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``mlse_cluster``, ``mlse_engine``
     - timing model, one file per corner, SS (0.63 V, 100 C) for setup and FF
       for hold
   * - netlist
     - ``mlse_cluster``, ``mlse_engine``
     - routed Verilog netlist, scan chains stitched
   * - SPEF
     - ``mlse_cluster``, ``mlse_engine``
     - extracted parasitics, one file per corner
   * - SDC
     - ``mlse_cluster``, ``mlse_engine``
     - constraints for the modes ``func`` and ``shift``
   * - IR maps
     - ``mlse_cluster``, ``mlse_engine``
     - static drop per rail at the power-virus load, from the sign-off run

The SRAM views of the ASAP7 platform are typical-only. Their timing carries a
10% derate and their power is counted at 2.0 mW for each ``fakeram_256x64`` and
1.0 mW for each smaller macro. Figures that rest on them are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - feed, datapath, engines, decisions
   * - ``fclk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - AHB-Lite slave and registers

The two clocks are asynchronous, and no phase relation between them is needed.
Every crossing is a four-phase request and acknowledge handshake through
two-flop synchronizers. The port budgets count from the mean clock arrival at
the cluster's registers, and the cluster's clock insertion delay is in its
timing model. The constraints drive each port with ``BUFx4_ASAP7_75t_R`` and
load it with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``feed_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``dec_*``
     - ``clk``
     -
     - 550 ps
   * - ``h*``
     - ``fclk``
     - 1.25 ns
     - 1.25 ns

Resets
------

``rst_n`` resets the core domain and ``frst_n`` the fabric domain. Both are
active low and asynchronous. Each asserts at once and is released
synchronously inside the cluster. Either reset must be held low for at least
16 ``fclk`` cycles (40 ns) with both clocks running, and the two may be
released in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - during the reset
     - after release
   * - ``rst_n`` alone
     - ``feed_ready`` low from the falling edge, core state cleared, AHB-Lite
       served with no wait state
     - the core reloads the fabric registers, and ``feed_ready`` rises within
       120 ``clk`` and 8 ``fclk`` cycles
   * - ``frst_n`` alone
     - ``hreadyout`` low, registers at reset values, datapath running on its
       last taps
     - a transfer held on the bus completes in the first cycle
   * - both
     - both of the above
     - the core waits for the fabric, then loads the registers' reset values

The full behaviour, including an update cut by a fabric reset, is given in the
interface specification, section Resets.

Programming
-----------

After both resets the cluster runs on the registers' reset values (main tap 8
on each lane, no post-cursor, no crosstalk, no deskew). After a core reset
alone it reloads the values that the registers hold. Software sets the channel
as follows:

1. Wait for ``STATUS.READY``.
2. Write ``TAP_A``, ``TAP_B`` and ``DESKEW``.
3. Write 1 to ``CTRL.UPDATE``.
4. Wait for ``STATUS.GENERATION`` to change, then read ``UPDATE_WINDOW``.

New taps apply from the window named by ``UPDATE_WINDOW``. New deskew delays
apply from the next stream, so the feed is best started, or a new stream begun
with ``feed_start``, after step 4.

Block length and rate
---------------------

A stream of ``M`` pairs is cut into ``ceil((M + 32) / 192)`` windows, and each
window costs an engine slot 512 cycles whatever its length. A continuous
stream runs at 0.75 ``N`` pairs per cycle, 6.0 at ``N`` = 8. A stream of
``192 k - 32`` pairs fills ``k`` windows exactly and runs at ``6 - 1/k`` pairs
per cycle at ``N`` = 8.

.. list-table::
   :header-rows: 1

   * - windows per stream
     - stream length (pairs)
     - pairs per cycle at N = 8
   * - 1
     - 160
     - 5.00
   * - 2
     - 352
     - 5.50
   * - 4
     - 736
     - 5.75
   * - 10
     - 1,888
     - 5.90
   * - continuous
     -
     - 6.00

Eight pairs more than such a length cost a whole window more, so a stream of
168 pairs runs at 2.6 pairs per cycle. Streams of 12,656 pairs or more run at
5.9 pairs per cycle or more, whatever their length. When blocks of the
equalizer follow each other without a gap, they are best fed as one stream,
and ``feed_start`` is set only where the samples are not contiguous.

The latency limit of 1,200 cycles holds while the offered load stays within
the rate of the stream lengths in use. A higher load is contention, which
``feed_ready`` holds back. Idle gaps of 24 cycles or more end a stream.

Scan
----

Every flop except those of the reset synchronizers is on a scan chain, and no
chain mixes ``clk`` and ``fclk``. There are ``K = 4 N + 5`` chains, 37 at
``N`` = 8.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
   * - ``4e+3:4e``
     - the four chains of engine ``e``
     - ``clk``
   * - ``4N+3:4N``
     - the top's four chains
     - ``clk``
   * - ``4N+4``
     - the top's chain of the fabric domain
     - ``fclk``

No chain exceeds 1,500 flops, which allows at most 6,000 scan flops in an
engine. ``scan_en`` is 1 in ``shift`` and 0 in ``func``, and it is also the
test enable of all clock gates. Both clocks shift at 100 MHz. The reset
synchronizers are not on the chains, so ``rst_n`` and ``frst_n`` are held high
during test.

Engine pin order
----------------

The engine pin order is the order in which the floorplan script places the
pins on the engine's south edge, the port edge, from west to east. The pins
are grouped by interface, and bus bits run from bit 0 upward. The order is the
same in both rows, since R0 and MX keep west and east.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - window
     - ``win_valid``, ``win_first``, ``win_gen``, ``win_cancel``,
       ``win_lane_a``, ``win_blank_a``, ``win_lane_b``, ``win_blank_b``,
       ``win_free``
     - 117
   * - taps
     - ``tap_update``, ``tap_table``, ``tap_main_a``, ``tap_post_a``,
       ``tap_xtalk_a``, ``tap_main_b``, ``tap_post_b``, ``tap_xtalk_b``,
       ``tap_built``
     - 39
   * - decisions
     - ``res_req``, ``res_valid``, ``res_data``
     - 34
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9

Reserved M6 bands
-----------------

A third of the M6 tracks over each engine is reserved for the buses of the
neighbouring cluster. The bands are horizontal, 4 um high on a 12 um pitch,
and lie at the same offsets in every engine of a row. They continue across
the channels and the end margins of each row, so a bus can cross the whole die
in them. The cluster puts no metal in the bands. The spine between the rows is
not reserved, and the feed and decision pins lie level with it.

Power
-----

The cluster has one supply, VDD and VSS, with no power domains. It is fed from
bumps on a 50 um grid for each rail, VDD and VSS offset by half a pitch in both
directions, through an M8 and M9 mesh. Sign-off feeds each rail over each
bump's pad footprint on M9. The IR limit of 3% per rail at 1.25 times the
power-virus power is counted from the bumps, so the drop in the package and the
bumps is outside it. The IR maps give the drop at the virus load, at which
each engine keeps both slots busy with maximal-toggle samples and each SRAM is
accessed on each cycle.
