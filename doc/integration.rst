Ballarat-MLSE integration notes
===============================

``mlse_cluster`` is one joint two-lane sequence detector cluster of the
retimer's line-side receiver. It takes eight symbol pairs of 6-bit soft samples
per accepted beat on ``clk`` and returns one hard decision pair for each pair
accepted, in order. Its taps and deskew delays are set over AHB-Lite on
``fclk``. The cluster is a hierarchical block of ``NUM_ENGINES`` = 6 hardened
``mlse_engine`` partitions and the top's own logic, on one supply. The die is
404.78 x 419.58 um (run record 03_cluster_engine_count) and the engine
124.74 x 198.72 um (run record 02_engine_narrow_metrics). The feed, ``clk``,
``rst_n`` and the scan pins enter on the west edge and the decisions leave on
the east edge, all level with the spine. AHB-Lite, ``fclk`` and ``frst_n`` are
on the south edge. The physical plan gives the pin positions.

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
     - layout, the top with its six engine instances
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
   * - ``scan_in``, ``scan_out``, in ``shift``
     - ``clk``; ``fclk`` for the last chain
     - 550 ps; 1.25 ns
     - 550 ps; 1.25 ns
   * - ``scan_in``, ``scan_out``, in ``func``
     - as in ``shift``
     - 100 ps
     - 100 ps

In ``func`` the scan pins carry no function: ``scan_en`` is 0, so no
``scan_in`` pin reaches a register, and ``scan_out`` is not observed. They keep
their clocks there with a nominal 100 ps outside the cluster, so that their
paths are still timed, and take their budgets in ``shift``, where they are
used.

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
       130 ``clk`` and 16 ``fclk`` cycles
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
stream runs at 0.75 ``N`` pairs per cycle, 4.5 at ``N`` = 6. A stream of
``192 k - 32`` pairs fills ``k`` windows exactly and runs at ``4.5 - 0.75/k``
pairs per cycle at ``N`` = 6.

.. list-table::
   :header-rows: 1

   * - windows per stream
     - stream length (pairs)
     - pairs per cycle at N = 6
   * - 1
     - 160
     - 3.750
   * - 2
     - 352
     - 4.125
   * - 4
     - 736
     - 4.313
   * - 10
     - 1,888
     - 4.425
   * - continuous
     -
     - 4.500

Eight pairs more than such a length cost a whole window more, so a stream of
168 pairs runs at 1.97 pairs per cycle. Streams of 12,656 pairs or more run at
4.425 pairs per cycle or more, within 2% of the continuous rate, whatever their
length. When blocks of the
equalizer follow each other without a gap, they are best fed as one stream,
and ``feed_start`` is set only where the samples are not contiguous.

The latency limit of 1,200 cycles holds while the offered load stays within
the rate of the stream lengths in use. A higher load is contention, which
``feed_ready`` holds back. Idle gaps of 24 cycles or more end a stream.

Scan
----

Every flop except those of the reset synchronizers is on a scan chain, and no
chain mixes ``clk`` and ``fclk``. There are ``K = 4 N + 5`` chains, 29 at
``N`` = 6.

The chains are stitched by location after global placement. The flops of one
clock are split into as many strips across the port edge as that clock has
chains. Each chain runs away from the scan pins in one half of its strip, in
rows of 2.16 um taken alternately in each direction, and comes back in the
other half, so that both of its ends lie near the pins. The first and last
places of each top chain go to the flops of the free clock tree nearest them,
because the scan pins' budgets count from that tree's mean arrival and a gated
branch may stand off it. Every scan flop
(``SDFH``) has only an inverting output, so each stage inverts. A chain never
ends on the first stage of a synchronizer. Each ``scan_in`` pin has its own
buffer, and each ``scan_out`` pin is driven through the buffer that carried
its tie-off before stitching.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
   * - ``4e+3:4e``
     - the four chains of engine ``e``
     - ``clk``
   * - ``4N+3:4N`` (27:24)
     - the top's four chains
     - ``clk``
   * - ``4N+4`` (28)
     - the top's chain of the fabric domain
     - ``fclk``

No chain exceeds 1,500 flops, which allows at most 6,000 scan flops in an
engine. The engine has 5,429, at most 1,358 in a chain (run record
02_engine_narrow_metrics). ``scan_en`` is 1 in ``shift`` and 0 in ``func``, and it is also the
test enable of all clock gates. Both clocks shift at 100 MHz. The reset
synchronizers are not on the chains, so ``rst_n`` and ``frst_n`` are held high
during test.

Engine pin order
----------------

The engine pin order is the order in which the floorplan script places the
pins on the engine's south edge, the port edge, from west to east. The pins
are grouped by interface, the ports of a group in the order listed, and bus
bits run from bit 0 upward. Pins are 0.432 um apart, alternately on M3 and M5,
with 2.16 um between groups. The lane a samples lie at the west end, in front
of the lane a window buffer, and the lane b samples at the east end. The order
is the same in both rows, since R0 and MX keep west and east.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
   * - lane a
     - ``win_lane_a``, ``win_blank_a``
     - 56
   * - window control
     - ``win_valid``, ``win_first``, ``win_gen``, ``win_cancel``, ``win_free``
     - 5
   * - taps
     - ``tap_update``, ``tap_table``, ``tap_main_a``, ``tap_post_a``,
       ``tap_xtalk_a``, ``tap_main_b``, ``tap_post_b``, ``tap_xtalk_b``,
       ``tap_built``
     - 39
   * - clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
   * - decisions
     - ``res_req``, ``res_valid``, ``res_data``
     - 34
   * - lane b
     - ``win_blank_b``, ``win_lane_b``
     - 56

Reserved M6 bands
-----------------

A third of the M6 tracks over each engine is reserved for the buses of the
neighbouring cluster. The bands are horizontal, 4 um high on a 12 um pitch,
and lie at the same offsets in every engine of a row, the first 8 um from
the engine's port edge, 16 bands over each engine. They continue across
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
