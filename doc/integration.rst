Ballarat-MLSE integration notes
===============================

``mlse_cluster`` is one joint two-lane sequence detector cluster of the
retimer's line-side receiver. It takes eight symbol pairs of 6-bit soft samples
per accepted beat on ``clk`` and returns one hard decision pair for each pair
accepted, in order. Its taps and deskew delays are set over AHB-Lite on
``fclk``. The cluster is a hierarchical block of ``NUM_ENGINES`` = 6 hardened
``mlse_engine`` partitions of 124.74 x 198.72 um and the top's own logic, on
one supply. The feed, ``clk``, ``rst_n`` and the scan pins enter on the west
edge and the decisions leave on the east edge, all level with the spine.
AHB-Lite, ``fclk`` and ``frst_n`` are on the south edge.

Figures marked as from the current build come from the final databases and
the sign-off runs of the release build, run record 20, unless they name the
build of run record 25, whose top carries the RTL of ``2bea51b`` and gives
``SIGNOFF PASS`` at both levels. ``make top-outline``, ``make ir-maps``,
``make virus-load`` and ``make clock-drivers`` print them again from whatever
build is present, and ``make doc-figures`` refreshes the maps in this document.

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
     - extracted parasitics, one file per corner (SS, TT, FF)
   * - SDC
     - ``mlse_cluster``, ``mlse_engine``
     - stand-alone constraints for the modes ``func`` and ``shift``
   * - pin table
     - ``mlse_engine``
     - ``mlse_engine_pins.csv``, every signal pin in order along the port
       edge (see Engine pin order)
   * - manifest
     - both
     - ``manifest.txt``, every file with its size in bytes and SHA-256, under
       the commit that built the folder, marked ``-dirty`` where the checkout
       had changes
   * - IR maps
     - ``mlse_cluster``, ``mlse_engine``
     - static drop and rise per rail at the power-virus load, with a summary
       for each level, from the sign-off run (``make ir-maps``)

Sign-off extracts at SS, TT and FF with the one extraction rule set of the
ASAP7 platform, so the three SPEF files of a level hold the same extraction.
The hand-off target stops if the rules gain a second corner.

Each SDC is the project's constraints as the final stage reads them on the
final layout, written out with clocks, uncertainties, derates, port delays
and exceptions as numbers in ps and fF. The port delays keep the reference
register that the final stage chose for the mean clock arrival. In ``func``
the constraints leave ``scan_en`` free, as the final stage does, so the shift
paths are timed at the functional clock too. In ``shift`` the constraints hold
``scan_en`` at 1, and OpenSTA passes no rising edge through a clock gate whose
test enable is held at 1, so the reference is measured with the scan flops'
``SE`` pins held at 1 in its place and the gated registers clocked; in the
hand-off of run record 22 both modes of a level count from the same register. The top's bounds from ``rst_n``
to ``feed_ready`` and from ``frst_n`` to ``hreadyout`` and ``hresp`` run
through the asynchronous set of a reset synchronizer. OpenSTA times them only with
``sta_preset_clear_arcs_enabled`` set, which the top's SDC carries as a
comment, and other timers need their own setting for such arcs.

The netlists contain the fill and tap cells, which have no Liberty view and
link as black boxes. The Liberty views list ``VDD`` and ``VSS`` as input pins
without arcs, and the LEF views give them as supply pins.

The hand-off target reads every view back before it writes the manifest, and
stops on the first failure:

.. list-table::
   :header-rows: 1

   * - view
     - read with
     - passes when
   * - LEF
     - the platform's technology LEF, in OpenROAD
     - the macro is a block, every netlist port is a pin with its direction
       and a shape on a routing layer, and no other pin but ``VDD`` and
       ``VSS`` exists
   * - Liberty
     - the platform's cells, the engine's Liberty at the top and the level's
       netlist, in OpenSTA
     - the netlist links without warning, and every port is a pin with its
       direction at each corner
   * - SDC
     - the netlist, Liberty and SPEF of the folder, in a fresh OpenSTA session
     - no object is unmatched, only SDC commands occur, and the setup WNS at
       SS and the hold WNS at FF equal the final stage's within 1 ps
   * - pin table
     - the engine's LEF
     - the table of Engine pin order agrees row for row

The final stage reports ``func`` alone, with setup at SS and hold at FF. The
``shift`` figures are therefore held to a session of the project's
constraints on the final layout, loaded as the final stage loads it, and hold
at SS is reported but not compared. ``make handoff-bad`` shows each read-back
failing on a broken copy.

The SRAM views of the ASAP7 platform are typical-only. Their timing carries a
10% derate and their power is counted at 2.0 mW for each ``fakeram_256x64`` and
1.0 mW for each smaller macro. Figures that rest on them are estimates.

Placement in the chip
---------------------

Outline
~~~~~~~

The engines stand in two rows of three on either side of a horizontal spine.
The north row is placed in R0 with the engines' port edges down, the south row
in MX with them up. In the current build the die is 417.744 x 419.580 um
(175,277 um²), with 11.664 um between the engines and the west die edge and
11.772 um between the engines and the east die edge.

.. list-table:: Engines, current build (``make top-outline``)
   :header-rows: 1

   * - engines
     - row
     - orientation
     - lower-left corner (um)
   * - ``g_engine[0]`` to ``g_engine[2]``
     - north
     - R0
     - (11.664, 215.730), (146.448, 215.730), (281.232, 215.730)
   * - ``g_engine[3]`` to ``g_engine[5]``
     - south
     - MX
     - (11.664, 5.130), (146.448, 5.130), (281.232, 5.130)

The spine lies between y = 203.850 and 215.730 um and the channels between the
engines of a row are 10.044 um wide. The top's own cells stand only in the
spine, the channels and the margins.

Pins
~~~~

Every signal pin lies on the die edge, about 0.108 um from the next on the
nearest routing track, on alternate layers, with 0.432 um more between groups.
The west and east pins are centred on the spine and the south pins on the
channel between the second and third south engines, through which AHB-Lite
runs up to the spine. Along the west and east edges the ports follow the order
listed from south to north, and along the south edge from west to east, bus
bits from bit 0 upward.

.. list-table:: Signal pins, current build (``make top-outline``)
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - layers
     - span (um)
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[28:0]``,
       ``scan_out[28:0]``, ``feed_valid``, ``feed_ready``, ``feed_start``,
       ``feed_lane_a[47:0]``, ``feed_lane_b[47:0]``
     - 160
     - M4, M6
     - y = 200.988 to 218.576
   * - east
     - ``dec_valid``, ``dec_start``, ``dec_lane_a[15:0]``,
       ``dec_lane_b[15:0]``
     - 34
     - M4, M6
     - y = 207.996 to 211.600
   * - south
     - ``fclk``, ``frst_n``, ``hsel``, ``haddr[4:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - 88
     - M3, M5
     - x = 271.305 to 281.148

The north edge has no pin. The supply pins are the bumps (section Power).

Routing layers
~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and clocks on M4 to M7, and puts nothing
but power on M8 and M9. Over the engines it uses only M7, and M6 where the
engines' abstract leaves it free outside the reserved bands. Sign-off finds no
net above M7 and no supply above M9.

.. list-table:: Layers of the top, signal wire from the sign-off run of the current build (``make top-outline``)
   :header-rows: 1

   * - layer
     - use
     - signal wire (um)
   * - M1
     - rails
     - 0
   * - M2
     - signals, rails
     - 71,866
   * - M3
     - signals, VDD and VSS straps
     - 96,844
   * - M4
     - signals, via pads of the grid
     - 60,818
   * - M5
     - signals
     - 27,361
   * - M6
     - signals outside the reserved bands, VDD and VSS straps
     - 16,150
   * - M7
     - signals, via stacks from M6 to M8
     - 1,190
   * - M8, M9
     - VDD and VSS mesh, bump pins on M9
     - 0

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
two-flop synchronizers. Either clock may run slower than the table, with
``clk`` at least 0.75 times ``fclk``, and either may stop in functional
operation (cluster specification, Clocks and resets). With ``fclk`` stopped
the datapath runs on, and with ``clk`` stopped the registers stay accessible
and an update waits. The port budgets count from the mean clock arrival at
the cluster's registers, which is the insertion delay of the cluster's tree
from its clock port. The chip's clock must therefore reach the port early by
that delay. The timing models carry it, and sign-off holds every port
register within the port skew limit of the mean.

.. list-table:: Insertion delay at the ports, from the sign-off run of the current build (``make top-outline``)
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ns)
     - port skew (ns)
     - port skew limit in ``func`` (ns)
   * - ``clk``
     - SS
     - 0.537
     - 0.038
     - 0.056
   * - ``clk``
     - TT
     - 0.395
     - 0.036
     - 0.056
   * - ``clk``
     - FF
     - 0.316
     - 0.035
     - 0.056
   * - ``fclk``
     - SS
     - 0.106
     - 0.007
     - 0.125
   * - ``fclk``
     - TT
     - 0.076
     - 0.005
     - 0.125
   * - ``fclk``
     - FF
     - 0.059
     - 0.005
     - 0.125

The delays are the same in ``shift``, where the port skew limit is 0.5 ns.
The largest port skew of ``clk`` is at the collector's output registers at the
east end, which see the clock before the mean.

Port budgets
~~~~~~~~~~~~

The budgets are the delay outside the cluster, counted from the mean clock
arrival at the cluster's registers. Every minimum is 0. The constraints drive
each input with ``BUFx4_ASAP7_75t_R`` and load each output with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``feed_valid``, ``feed_start``, ``feed_lane_a``, ``feed_lane_b``
     - ``clk``
     - input 500 ps
     - input 500 ps
   * - ``feed_ready``
     - ``clk``
     - output 500 ps
     - output 500 ps
   * - ``dec_*``
     - ``clk``
     - output 550 ps
     - output 550 ps
   * - ``hsel`` to ``hready``
     - ``fclk``
     - input 1.25 ns
     - input 1.25 ns
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``fclk``
     - output 1.25 ns
     - output 1.25 ns
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - ``clk``
     - 100 ps each way, no function
     - 550 ps each way
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``fclk``
     - 100 ps each way, no function
     - 1.25 ns each way
   * - ``scan_en``
     -
     - held at 0
     - held at 1
   * - ``rst_n``, ``frst_n``
     - asynchronous
     - no budget, bounded inside to one period of its clock
     - as in ``func``

In ``func`` the scan pins carry no function: ``scan_en`` is 0, so no
``scan_in`` pin reaches a register, and ``scan_out`` is not observed. They keep
their clocks there with a nominal 100 ps outside the cluster, so that their
paths are still timed. ``scan_en`` is a constant in both modes, so its own
paths are not timed.

Resets
------

``rst_n`` resets the core domain and ``frst_n`` the fabric domain. Both are
active low and asynchronous. Each asserts at once and is released
synchronously inside the cluster, and each engine takes ``rst_n`` through its
own synchronizer, so the engines leave reset within one cycle of the top.
Either reset must be held low for at least 16 ``fclk`` cycles with both clocks
running, 40 ns at 400 MHz and 160 ns at 100 MHz, which covers the two-stage
synchronizers and one handshake round trip while ``clk`` runs at least 0.75
times as fast as ``fclk`` (interface specification, section Resets). The two may be asserted and released in
either order.

At power-up both clocks are started, both resets are held low for the minimum
length and then released, and the feed waits for ``feed_ready``, or software
for ``STATUS.READY``. ``feed_ready`` rises at most 130 ``clk`` cycles plus
16 ``fclk`` cycles after the later release. In the workload run of the
sign-off of run record 14 it rose 101 ``clk`` cycles (112.7 ns) after release.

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
     - ``hreadyout`` high, a transfer to the slave ends with ERROR and does
       nothing, registers at reset values, datapath running on its last taps
     - transfers complete with OKAY from the first cycle
   * - both
     - both of the above
     - the core waits for the fabric, then loads the registers' reset values

The full behaviour, including an update cut by a fabric reset, is given in the
interface specification, section Resets.

Programming
-----------

After both resets the cluster runs on the registers' reset values (main tap 8
on each lane, no post-cursor, no crosstalk, no deskew). After a core reset
alone it reloads the values that the registers hold when the reload starts,
after the release, so registers written during the reset are loaded, and an
``UPDATE`` written during the reset merges with the reload. Software sets the channel
as follows:

1. Wait for ``STATUS.READY``.
2. Write ``TAP_A``, ``TAP_B`` and ``DESKEW``.
3. Write 1 to ``CTRL.UPDATE``.
4. Wait for ``STATUS.GENERATION`` to change, then read ``UPDATE_WINDOW``.

New taps apply from the window named by ``UPDATE_WINDOW``. New deskew delays
apply from the first stream that starts after the core took the word, which
``UPDATE_BUSY`` reading 0 shows, so the feed is best started, or a new stream
begun with ``feed_start``, after that. Where several updates are requested
back to back, they may merge, and software that must know that the last word
is applied waits for ``UPDATE_BUSY`` to read 0 and then for ``APPLYING`` to
read 0 in a read at least 20 ``fclk`` cycles later (interface specification,
Updates).

Block length and rate
---------------------

A stream of ``M`` pairs is cut into ``ceil((M + 32) / 192)`` windows, and each
window costs an engine slot 512 cycles whatever its length. A continuous
stream runs at 0.75 ``N`` pairs per cycle, 4.5 at ``N`` = 6. A stream of
``192 k - 32`` pairs fills ``k`` windows exactly and runs at ``4.5 - 0.75/k``
pairs per cycle at ``N`` = 6 while the smaller of the two deskew delays is
below 8. With both delays 8 or more, these lengths and up to two lengths
below each (cluster specification, Window cutting) cancel their last window,
which keeps its number. They run at the rate of one window more where
``k + 1`` and ``2 N`` have a common factor, and at the rate of ``k`` windows
where they have none (cluster specification, Rates and latency).

.. list-table::
   :header-rows: 1

   * - windows per stream
     - stream length (pairs)
     - pairs per cycle at N = 6, smaller delay below 8
     - both delays 8 or more
   * - 1
     - 160
     - 3.750
     - 1.875
   * - 2
     - 352
     - 4.125
     - 2.750
   * - 4
     - 736
     - 4.313
     - 4.313
   * - 10
     - 1,888
     - 4.425
     - 4.425
   * - continuous
     -
     - 4.500
     - 4.500

Eight pairs more than such a length cost a whole window more, so a stream of
168 pairs runs at 1.97 pairs per cycle. Streams of 12,656 pairs or more run at
4.425 pairs per cycle or more, within 2% of the continuous rate, while the
smaller delay is below 8. With both delays 8 or more, a length that cancels a
window and runs at the rate of one window more runs slightly lower, 12,832
pairs at 4.423 for example. When blocks of the
equalizer follow each other without a gap, they are best fed as one stream,
and ``feed_start`` is set only where the samples are not contiguous.

The latency limit of 1,200 cycles holds while the offered load stays within
the rate of the stream lengths in use, for streams joined by ``feed_start``
and for streams ended by a flush. A higher load is contention, which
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

.. list-table:: Chains, traced port to port in the final databases of the current build (``make top-outline``)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops
   * - ``4e+3:4e``
     - the four chains of engine ``e``
     - ``clk``
     - 1,357, 1,357, 1,357, 1,358
   * - ``4N+3:4N`` (27:24)
     - the top's four chains
     - ``clk``
     - 1,208, 1,208, 1,208, 1,208
   * - ``4N+4`` (28)
     - the top's chain of the fabric domain
     - ``fclk``
     - 176

A full load or unload takes 1,358 shift cycles, 13.58 us at 100 MHz. All chains
shift together, and the fabric chain shifts for as many cycles as the others.
A pattern is applied as follows:

1. Hold ``rst_n`` and ``frst_n`` high, with their synchronizers released.
2. Stop both clocks low, set ``scan_en`` to 1, and wait at least one shift
   period (10 ns) before the next edge of either clock.
3. Shift with ``clk`` and ``fclk`` at 100 MHz, applying ``scan_in`` and
   sampling ``scan_out`` within the ``shift`` budgets above.
4. Stop both clocks low, set ``scan_en`` to 0, and again wait 10 ns.
5. Capture with ``scan_en`` at 0, pulsing one clock at a time, because paths
   between ``clk`` and ``fclk`` are bounded but not timed as synchronous.
6. Return to step 2, unloading the captured state while the next pattern is
   loaded.

``scan_en`` must change only while both clocks are stopped, because it is a
constant in the constraints of both modes and its delay across the die is not
timed.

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
bits run from bit 0 upward. Pins are about 0.432 um apart, alternately on M3
and M5, with 2.16 um between groups. The lane a samples lie at the west end,
in front of the lane a window buffer, and the lane b samples at the east end.
The order is the same in both rows, since R0 and MX keep west and east.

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

Every signal pin of the engine's final LEF is listed below with the position
of its centre along the port edge, measured from the engine's west edge. The
supply pins are the M6 straps and are not listed. The hand-off folder holds
the same table as ``mlse_engine_pins.csv``, and ``make check-pin-order``
compares the table below with the LEF.

.. list-table:: Engine pins from west to east
   :header-rows: 1

   * - order
     - pin
     - direction
     - layer
     - position (um)
     - interface
   * - 1
     - ``win_lane_a[0]``
     - input
     - M3
     - 13.761
     - window
   * - 2
     - ``win_lane_a[1]``
     - input
     - M5
     - 14.220
     - window
   * - 3
     - ``win_lane_a[2]``
     - input
     - M3
     - 14.625
     - window
   * - 4
     - ``win_lane_a[3]``
     - input
     - M5
     - 15.084
     - window
   * - 5
     - ``win_lane_a[4]``
     - input
     - M3
     - 15.489
     - window
   * - 6
     - ``win_lane_a[5]``
     - input
     - M5
     - 15.948
     - window
   * - 7
     - ``win_lane_a[6]``
     - input
     - M3
     - 16.353
     - window
   * - 8
     - ``win_lane_a[7]``
     - input
     - M5
     - 16.812
     - window
   * - 9
     - ``win_lane_a[8]``
     - input
     - M3
     - 17.217
     - window
   * - 10
     - ``win_lane_a[9]``
     - input
     - M5
     - 17.676
     - window
   * - 11
     - ``win_lane_a[10]``
     - input
     - M3
     - 18.081
     - window
   * - 12
     - ``win_lane_a[11]``
     - input
     - M5
     - 18.540
     - window
   * - 13
     - ``win_lane_a[12]``
     - input
     - M3
     - 18.945
     - window
   * - 14
     - ``win_lane_a[13]``
     - input
     - M5
     - 19.404
     - window
   * - 15
     - ``win_lane_a[14]``
     - input
     - M3
     - 19.809
     - window
   * - 16
     - ``win_lane_a[15]``
     - input
     - M5
     - 20.268
     - window
   * - 17
     - ``win_lane_a[16]``
     - input
     - M3
     - 20.673
     - window
   * - 18
     - ``win_lane_a[17]``
     - input
     - M5
     - 21.132
     - window
   * - 19
     - ``win_lane_a[18]``
     - input
     - M3
     - 21.537
     - window
   * - 20
     - ``win_lane_a[19]``
     - input
     - M5
     - 21.996
     - window
   * - 21
     - ``win_lane_a[20]``
     - input
     - M3
     - 22.401
     - window
   * - 22
     - ``win_lane_a[21]``
     - input
     - M5
     - 22.860
     - window
   * - 23
     - ``win_lane_a[22]``
     - input
     - M3
     - 23.265
     - window
   * - 24
     - ``win_lane_a[23]``
     - input
     - M5
     - 23.724
     - window
   * - 25
     - ``win_lane_a[24]``
     - input
     - M3
     - 24.129
     - window
   * - 26
     - ``win_lane_a[25]``
     - input
     - M5
     - 24.588
     - window
   * - 27
     - ``win_lane_a[26]``
     - input
     - M3
     - 24.993
     - window
   * - 28
     - ``win_lane_a[27]``
     - input
     - M5
     - 25.452
     - window
   * - 29
     - ``win_lane_a[28]``
     - input
     - M3
     - 25.857
     - window
   * - 30
     - ``win_lane_a[29]``
     - input
     - M5
     - 26.316
     - window
   * - 31
     - ``win_lane_a[30]``
     - input
     - M3
     - 26.721
     - window
   * - 32
     - ``win_lane_a[31]``
     - input
     - M5
     - 27.180
     - window
   * - 33
     - ``win_lane_a[32]``
     - input
     - M3
     - 27.585
     - window
   * - 34
     - ``win_lane_a[33]``
     - input
     - M5
     - 28.044
     - window
   * - 35
     - ``win_lane_a[34]``
     - input
     - M3
     - 28.449
     - window
   * - 36
     - ``win_lane_a[35]``
     - input
     - M5
     - 28.908
     - window
   * - 37
     - ``win_lane_a[36]``
     - input
     - M3
     - 29.313
     - window
   * - 38
     - ``win_lane_a[37]``
     - input
     - M5
     - 29.772
     - window
   * - 39
     - ``win_lane_a[38]``
     - input
     - M3
     - 30.177
     - window
   * - 40
     - ``win_lane_a[39]``
     - input
     - M5
     - 30.636
     - window
   * - 41
     - ``win_lane_a[40]``
     - input
     - M3
     - 31.041
     - window
   * - 42
     - ``win_lane_a[41]``
     - input
     - M5
     - 31.500
     - window
   * - 43
     - ``win_lane_a[42]``
     - input
     - M3
     - 31.905
     - window
   * - 44
     - ``win_lane_a[43]``
     - input
     - M5
     - 32.364
     - window
   * - 45
     - ``win_lane_a[44]``
     - input
     - M3
     - 32.769
     - window
   * - 46
     - ``win_lane_a[45]``
     - input
     - M5
     - 33.228
     - window
   * - 47
     - ``win_lane_a[46]``
     - input
     - M3
     - 33.633
     - window
   * - 48
     - ``win_lane_a[47]``
     - input
     - M5
     - 34.092
     - window
   * - 49
     - ``win_blank_a[0]``
     - input
     - M3
     - 34.497
     - window
   * - 50
     - ``win_blank_a[1]``
     - input
     - M5
     - 34.956
     - window
   * - 51
     - ``win_blank_a[2]``
     - input
     - M3
     - 35.361
     - window
   * - 52
     - ``win_blank_a[3]``
     - input
     - M5
     - 35.820
     - window
   * - 53
     - ``win_blank_a[4]``
     - input
     - M3
     - 36.225
     - window
   * - 54
     - ``win_blank_a[5]``
     - input
     - M5
     - 36.684
     - window
   * - 55
     - ``win_blank_a[6]``
     - input
     - M3
     - 37.089
     - window
   * - 56
     - ``win_blank_a[7]``
     - input
     - M5
     - 37.548
     - window
   * - 57
     - ``win_valid``
     - input
     - M3
     - 40.113
     - window
   * - 58
     - ``win_first``
     - input
     - M5
     - 40.572
     - window
   * - 59
     - ``win_gen``
     - input
     - M3
     - 40.977
     - window
   * - 60
     - ``win_cancel``
     - input
     - M5
     - 41.436
     - window
   * - 61
     - ``win_free``
     - output
     - M3
     - 41.841
     - window
   * - 62
     - ``tap_update``
     - input
     - M5
     - 44.460
     - taps
   * - 63
     - ``tap_table``
     - input
     - M3
     - 44.865
     - taps
   * - 64
     - ``tap_main_a[0]``
     - input
     - M5
     - 45.324
     - taps
   * - 65
     - ``tap_main_a[1]``
     - input
     - M3
     - 45.729
     - taps
   * - 66
     - ``tap_main_a[2]``
     - input
     - M5
     - 46.188
     - taps
   * - 67
     - ``tap_main_a[3]``
     - input
     - M3
     - 46.593
     - taps
   * - 68
     - ``tap_main_a[4]``
     - input
     - M5
     - 47.052
     - taps
   * - 69
     - ``tap_main_a[5]``
     - input
     - M3
     - 47.457
     - taps
   * - 70
     - ``tap_post_a[0]``
     - input
     - M5
     - 47.916
     - taps
   * - 71
     - ``tap_post_a[1]``
     - input
     - M3
     - 48.321
     - taps
   * - 72
     - ``tap_post_a[2]``
     - input
     - M5
     - 48.780
     - taps
   * - 73
     - ``tap_post_a[3]``
     - input
     - M3
     - 49.185
     - taps
   * - 74
     - ``tap_post_a[4]``
     - input
     - M5
     - 49.644
     - taps
   * - 75
     - ``tap_post_a[5]``
     - input
     - M3
     - 50.049
     - taps
   * - 76
     - ``tap_xtalk_a[0]``
     - input
     - M5
     - 50.508
     - taps
   * - 77
     - ``tap_xtalk_a[1]``
     - input
     - M3
     - 50.913
     - taps
   * - 78
     - ``tap_xtalk_a[2]``
     - input
     - M5
     - 51.372
     - taps
   * - 79
     - ``tap_xtalk_a[3]``
     - input
     - M3
     - 51.777
     - taps
   * - 80
     - ``tap_xtalk_a[4]``
     - input
     - M5
     - 52.236
     - taps
   * - 81
     - ``tap_xtalk_a[5]``
     - input
     - M3
     - 52.641
     - taps
   * - 82
     - ``tap_main_b[0]``
     - input
     - M5
     - 53.100
     - taps
   * - 83
     - ``tap_main_b[1]``
     - input
     - M3
     - 53.505
     - taps
   * - 84
     - ``tap_main_b[2]``
     - input
     - M5
     - 53.964
     - taps
   * - 85
     - ``tap_main_b[3]``
     - input
     - M3
     - 54.369
     - taps
   * - 86
     - ``tap_main_b[4]``
     - input
     - M5
     - 54.828
     - taps
   * - 87
     - ``tap_main_b[5]``
     - input
     - M3
     - 55.233
     - taps
   * - 88
     - ``tap_post_b[0]``
     - input
     - M5
     - 55.692
     - taps
   * - 89
     - ``tap_post_b[1]``
     - input
     - M3
     - 56.097
     - taps
   * - 90
     - ``tap_post_b[2]``
     - input
     - M5
     - 56.556
     - taps
   * - 91
     - ``tap_post_b[3]``
     - input
     - M3
     - 56.961
     - taps
   * - 92
     - ``tap_post_b[4]``
     - input
     - M5
     - 57.420
     - taps
   * - 93
     - ``tap_post_b[5]``
     - input
     - M3
     - 57.825
     - taps
   * - 94
     - ``tap_xtalk_b[0]``
     - input
     - M5
     - 58.284
     - taps
   * - 95
     - ``tap_xtalk_b[1]``
     - input
     - M3
     - 58.689
     - taps
   * - 96
     - ``tap_xtalk_b[2]``
     - input
     - M5
     - 59.148
     - taps
   * - 97
     - ``tap_xtalk_b[3]``
     - input
     - M3
     - 59.553
     - taps
   * - 98
     - ``tap_xtalk_b[4]``
     - input
     - M5
     - 60.012
     - taps
   * - 99
     - ``tap_xtalk_b[5]``
     - input
     - M3
     - 60.417
     - taps
   * - 100
     - ``tap_built``
     - output
     - M5
     - 60.876
     - taps
   * - 101
     - ``clk``
     - input
     - M3
     - 63.441
     - clock and reset
   * - 102
     - ``rst_n``
     - input
     - M5
     - 63.900
     - clock and reset
   * - 103
     - ``scan_en``
     - input
     - M3
     - 64.305
     - scan
   * - 104
     - ``scan_in[0]``
     - input
     - M5
     - 64.764
     - scan
   * - 105
     - ``scan_in[1]``
     - input
     - M3
     - 65.169
     - scan
   * - 106
     - ``scan_in[2]``
     - input
     - M5
     - 65.628
     - scan
   * - 107
     - ``scan_in[3]``
     - input
     - M3
     - 66.033
     - scan
   * - 108
     - ``scan_out[0]``
     - output
     - M5
     - 66.492
     - scan
   * - 109
     - ``scan_out[1]``
     - output
     - M3
     - 66.897
     - scan
   * - 110
     - ``scan_out[2]``
     - output
     - M5
     - 67.356
     - scan
   * - 111
     - ``scan_out[3]``
     - output
     - M3
     - 67.761
     - scan
   * - 112
     - ``res_req``
     - input
     - M5
     - 70.380
     - results
   * - 113
     - ``res_valid``
     - output
     - M3
     - 70.785
     - results
   * - 114
     - ``res_data[0]``
     - output
     - M5
     - 71.244
     - results
   * - 115
     - ``res_data[1]``
     - output
     - M3
     - 71.649
     - results
   * - 116
     - ``res_data[2]``
     - output
     - M5
     - 72.108
     - results
   * - 117
     - ``res_data[3]``
     - output
     - M3
     - 72.513
     - results
   * - 118
     - ``res_data[4]``
     - output
     - M5
     - 72.972
     - results
   * - 119
     - ``res_data[5]``
     - output
     - M3
     - 73.377
     - results
   * - 120
     - ``res_data[6]``
     - output
     - M5
     - 73.836
     - results
   * - 121
     - ``res_data[7]``
     - output
     - M3
     - 74.241
     - results
   * - 122
     - ``res_data[8]``
     - output
     - M5
     - 74.700
     - results
   * - 123
     - ``res_data[9]``
     - output
     - M3
     - 75.105
     - results
   * - 124
     - ``res_data[10]``
     - output
     - M5
     - 75.564
     - results
   * - 125
     - ``res_data[11]``
     - output
     - M3
     - 75.969
     - results
   * - 126
     - ``res_data[12]``
     - output
     - M5
     - 76.428
     - results
   * - 127
     - ``res_data[13]``
     - output
     - M3
     - 76.833
     - results
   * - 128
     - ``res_data[14]``
     - output
     - M5
     - 77.292
     - results
   * - 129
     - ``res_data[15]``
     - output
     - M3
     - 77.697
     - results
   * - 130
     - ``res_data[16]``
     - output
     - M5
     - 78.156
     - results
   * - 131
     - ``res_data[17]``
     - output
     - M3
     - 78.561
     - results
   * - 132
     - ``res_data[18]``
     - output
     - M5
     - 79.020
     - results
   * - 133
     - ``res_data[19]``
     - output
     - M3
     - 79.425
     - results
   * - 134
     - ``res_data[20]``
     - output
     - M5
     - 79.884
     - results
   * - 135
     - ``res_data[21]``
     - output
     - M3
     - 80.289
     - results
   * - 136
     - ``res_data[22]``
     - output
     - M5
     - 80.748
     - results
   * - 137
     - ``res_data[23]``
     - output
     - M3
     - 81.153
     - results
   * - 138
     - ``res_data[24]``
     - output
     - M5
     - 81.612
     - results
   * - 139
     - ``res_data[25]``
     - output
     - M3
     - 82.017
     - results
   * - 140
     - ``res_data[26]``
     - output
     - M5
     - 82.476
     - results
   * - 141
     - ``res_data[27]``
     - output
     - M3
     - 82.881
     - results
   * - 142
     - ``res_data[28]``
     - output
     - M5
     - 83.340
     - results
   * - 143
     - ``res_data[29]``
     - output
     - M3
     - 83.745
     - results
   * - 144
     - ``res_data[30]``
     - output
     - M5
     - 84.204
     - results
   * - 145
     - ``res_data[31]``
     - output
     - M3
     - 84.609
     - results
   * - 146
     - ``win_blank_b[0]``
     - input
     - M5
     - 87.228
     - window
   * - 147
     - ``win_blank_b[1]``
     - input
     - M3
     - 87.633
     - window
   * - 148
     - ``win_blank_b[2]``
     - input
     - M5
     - 88.092
     - window
   * - 149
     - ``win_blank_b[3]``
     - input
     - M3
     - 88.497
     - window
   * - 150
     - ``win_blank_b[4]``
     - input
     - M5
     - 88.956
     - window
   * - 151
     - ``win_blank_b[5]``
     - input
     - M3
     - 89.361
     - window
   * - 152
     - ``win_blank_b[6]``
     - input
     - M5
     - 89.820
     - window
   * - 153
     - ``win_blank_b[7]``
     - input
     - M3
     - 90.225
     - window
   * - 154
     - ``win_lane_b[0]``
     - input
     - M5
     - 90.684
     - window
   * - 155
     - ``win_lane_b[1]``
     - input
     - M3
     - 91.089
     - window
   * - 156
     - ``win_lane_b[2]``
     - input
     - M5
     - 91.548
     - window
   * - 157
     - ``win_lane_b[3]``
     - input
     - M3
     - 91.953
     - window
   * - 158
     - ``win_lane_b[4]``
     - input
     - M5
     - 92.412
     - window
   * - 159
     - ``win_lane_b[5]``
     - input
     - M3
     - 92.817
     - window
   * - 160
     - ``win_lane_b[6]``
     - input
     - M5
     - 93.276
     - window
   * - 161
     - ``win_lane_b[7]``
     - input
     - M3
     - 93.681
     - window
   * - 162
     - ``win_lane_b[8]``
     - input
     - M5
     - 94.140
     - window
   * - 163
     - ``win_lane_b[9]``
     - input
     - M3
     - 94.545
     - window
   * - 164
     - ``win_lane_b[10]``
     - input
     - M5
     - 95.004
     - window
   * - 165
     - ``win_lane_b[11]``
     - input
     - M3
     - 95.409
     - window
   * - 166
     - ``win_lane_b[12]``
     - input
     - M5
     - 95.868
     - window
   * - 167
     - ``win_lane_b[13]``
     - input
     - M3
     - 96.273
     - window
   * - 168
     - ``win_lane_b[14]``
     - input
     - M5
     - 96.732
     - window
   * - 169
     - ``win_lane_b[15]``
     - input
     - M3
     - 97.137
     - window
   * - 170
     - ``win_lane_b[16]``
     - input
     - M5
     - 97.596
     - window
   * - 171
     - ``win_lane_b[17]``
     - input
     - M3
     - 98.001
     - window
   * - 172
     - ``win_lane_b[18]``
     - input
     - M5
     - 98.460
     - window
   * - 173
     - ``win_lane_b[19]``
     - input
     - M3
     - 98.865
     - window
   * - 174
     - ``win_lane_b[20]``
     - input
     - M5
     - 99.324
     - window
   * - 175
     - ``win_lane_b[21]``
     - input
     - M3
     - 99.729
     - window
   * - 176
     - ``win_lane_b[22]``
     - input
     - M5
     - 100.188
     - window
   * - 177
     - ``win_lane_b[23]``
     - input
     - M3
     - 100.593
     - window
   * - 178
     - ``win_lane_b[24]``
     - input
     - M5
     - 101.052
     - window
   * - 179
     - ``win_lane_b[25]``
     - input
     - M3
     - 101.457
     - window
   * - 180
     - ``win_lane_b[26]``
     - input
     - M5
     - 101.916
     - window
   * - 181
     - ``win_lane_b[27]``
     - input
     - M3
     - 102.321
     - window
   * - 182
     - ``win_lane_b[28]``
     - input
     - M5
     - 102.780
     - window
   * - 183
     - ``win_lane_b[29]``
     - input
     - M3
     - 103.185
     - window
   * - 184
     - ``win_lane_b[30]``
     - input
     - M5
     - 103.644
     - window
   * - 185
     - ``win_lane_b[31]``
     - input
     - M3
     - 104.049
     - window
   * - 186
     - ``win_lane_b[32]``
     - input
     - M5
     - 104.508
     - window
   * - 187
     - ``win_lane_b[33]``
     - input
     - M3
     - 104.913
     - window
   * - 188
     - ``win_lane_b[34]``
     - input
     - M5
     - 105.372
     - window
   * - 189
     - ``win_lane_b[35]``
     - input
     - M3
     - 105.777
     - window
   * - 190
     - ``win_lane_b[36]``
     - input
     - M5
     - 106.236
     - window
   * - 191
     - ``win_lane_b[37]``
     - input
     - M3
     - 106.641
     - window
   * - 192
     - ``win_lane_b[38]``
     - input
     - M5
     - 107.100
     - window
   * - 193
     - ``win_lane_b[39]``
     - input
     - M3
     - 107.505
     - window
   * - 194
     - ``win_lane_b[40]``
     - input
     - M5
     - 107.964
     - window
   * - 195
     - ``win_lane_b[41]``
     - input
     - M3
     - 108.369
     - window
   * - 196
     - ``win_lane_b[42]``
     - input
     - M5
     - 108.828
     - window
   * - 197
     - ``win_lane_b[43]``
     - input
     - M3
     - 109.233
     - window
   * - 198
     - ``win_lane_b[44]``
     - input
     - M5
     - 109.692
     - window
   * - 199
     - ``win_lane_b[45]``
     - input
     - M3
     - 110.097
     - window
   * - 200
     - ``win_lane_b[46]``
     - input
     - M5
     - 110.556
     - window
   * - 201
     - ``win_lane_b[47]``
     - input
     - M3
     - 110.961
     - window

Reserved M6 bands
-----------------

A third of the M6 tracks over each engine is reserved for the buses of the
neighbouring cluster. The bands are horizontal, 4 um high on a 12 um pitch,
and lie at the same offsets in every engine of a row, the first 8 um from
the engine's port edge, 16 bands over each engine. They continue across
the channels and the end margins of each row, so a bus can cross the whole die
in them. The cluster puts no metal in the bands. The spine between the rows is
not reserved, and the feed and decision pins lie level with it.

The bands are M6 routing blockages of the top's database, each across the
whole die from x = 0 to the die width, and the engine's abstract blocks the
same bands over each engine. Their heights follow from the engine's band
settings and the row positions alone, so the wider end margins of run record
18 left them where they were and only lengthened them to the new die width.

.. list-table:: Reserved M6 bands, current build, each from x = 0 to 417.744 um (``make top-outline``)
   :header-rows: 1

   * - row
     - bands
     - band ``k`` (k = 0 to 15) spans y (um)
     - lowest and highest band (um)
   * - south
     - 16
     - 11.85 + 12k to 15.85 + 12k
     - 11.85 to 15.85, 191.85 to 195.85
   * - north
     - 16
     - 223.73 + 12k to 227.73 + 12k
     - 223.73 to 227.73, 403.73 to 407.73

Between the highest band of the south row and the lowest of the north row,
from y = 195.85 to 223.73 um, lie the engines' port edges, the spine and the
west and east pins, none of them reserved.

Power
-----

Supply
~~~~~~

The cluster has one supply, VDD and VSS, with no power domains. It is 0.63 V
at SS, 0.7 V at TT, where power and drop are judged, and 0.77 V at FF. It is
fed from bumps through an M8 and M9 mesh. The IR limit of 3% per rail at 1.25
times the power-virus power is counted from the bumps, so the drop in the
package and the bumps is outside it. At the virus power the limit is 2.4%,
shared as 0.6% inside the engine and 1.8% at the top, and 1.6% at every clock
buffer, summed over both levels.

Bumps
~~~~~

Bumps lie on a 50 um grid for each rail, VDD and VSS offset by half a pitch in
both directions, with the grid centred on the die. Each bump has a 16 um
square pad footprint on M9, and the top's VDD and VSS pins are the bumps, one
pin for each. The floorplan script derives the grid from the die, and
``make bump-sources`` lists sign-off's feed points under each pad, so both
follow the floorplan. The grid has 17 columns and 17 rows, which gives 81 VDD
and 64 VSS bumps.

.. list-table:: Bump map, current build (``make top-outline``)
   :header-rows: 1

   * - rail
     - bumps
     - columns at x (um)
     - rows at y (um)
   * - VDD
     - 81
     - 9, from 8.872 to 408.872 every 50
     - 9, from 9.790 to 409.790 every 50
   * - VSS
     - 64
     - 8, from 33.872 to 383.872 every 50
     - 8, from 34.790 to 384.790 every 50

Virus power
~~~~~~~~~~~

The virus load is the steady state of the testbench's workload run, which
sign-off's power check plays on the final netlists. In it every engine keeps
both slots busy, both lanes swing between -32 and 31, every beat inverts every
sample bit of the one before, and every SRAM is counted as accessed on every
cycle. The physical plan, section Power, describes the run and its window in
full. The power is that of TT at 0.7 V, from the sign-off runs of the build
of run record 25, signed off at both levels (``make virus-load``). VDD and
VSS carry the same current.

.. list-table::
   :header-rows: 1

   * - rail
     - power at the virus load
     - current
     - current at 1.25 times the virus load
     - worst static drop, top and engine
   * - VDD
     - 391.6 mW
     - 559.4 mA
     - 699.3 mA
     - 1.028% and 0.571%
   * - VSS
     - 391.6 mW
     - 559.4 mA
     - 699.3 mA
     - 1.179% and 0.591%

The six engines draw 379.9 mW, 63.3 mW each with 33.8 mW of it counted for
the SRAMs, and the top's own cells 11.7 mW. On average a VDD bump carries
6.9 mA and a VSS bump 8.7 mA. The largest drop at a clock buffer, summed over
both levels, is 1.52% on VDD and 1.70% on VSS against 1.6%
(``make check-clock-ir``): VSS misses it at engine 1.

IR maps
~~~~~~~

The maps give the top's static drop on VDD and rise on VSS, from a sign-off run
(``make ir-maps``). An engine takes
the figure of its supply-pin node over its whole outline, since the analysis
feeds a hardened block there, and the square marks the worst point. The
engine's own maps are in the physical plan, section Power.

.. figure:: figures/mlse_cluster_ir_vdd.png

   VDD drop of the top with the activity of the whole workload run, from the
   sign-off run of run record 20: worst 6.32 mV (0.90%) at the supply pins of
   ``g_engine[0]``.

.. figure:: figures/mlse_cluster_ir_vss.png

   VSS rise of the top with the activity of the whole workload run, from the
   sign-off run of run record 20: worst 7.25 mV (1.04%) at the supply pins of
   ``g_engine[1]``.

Open items
----------

Both levels are signed off: the release build of run record 20 gives
``SIGNOFF PASS`` for ``mlse_engine`` and ``mlse_cluster`` at commit
``6743d9c``, tagged ``v1.0``, with nothing pending. The current design, top
RTL ``2bea51b``, gives ``SIGNOFF PASS`` at both levels too (run record 25):
top setup +6.0 ps at SS, hold +3.9 ps at FF, worst clock pin 54.8 ps,
port-register skew 47.0 ps at SS; its hand-off manifest is
``runs/25_handoff_manifest.txt``. It is not tagged. The items below are
limits that the integrator should know.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - SRAM models
     - typical-only views, so SRAM timing and power are estimates
   * - virus load
     - power, static drop and the clock-buffer sum at the steady-state virus
       load with a toggling feed are those of run record 25; the
       clock-buffer sum on VSS, 1.70%, misses its 1.6%
   * - clock buffers beside the SRAMs
     - the engine's share of the clock-buffer drop is 0.50% and 0.52% against its
       design target of 0.4%, and up to 58 ``BUFx6f`` of the top
       stand within 10 um of one engine's survivor memory (physical plan,
       section Clocks)
   * - ``scan_en``
     - sign-off holds it constant in each mode. Flat timing in ``shift`` times
       it to the clock gates' test enables, with the budgets of
       ``scan_in[0]``, but holds the scan flops' SE pins at 1, so its delay to
       them, and the 10 ns before a clock edge in the scan protocol, are not
       verified by a timing run
