Ballarat-MLSE physical plan
===========================

The cluster is hardened in two levels. ``mlse_engine`` is built once and
placed eight times, in two mirrored rows of four on either side of a horizontal
spine that holds the logic of ``mlse_cluster``. All engine ports lie on the
engine edge that faces the spine. The sizes below are derived for
``NUM_ENGINES`` = 8 from the macro sizes of the ASAP7 platform and the instance
estimates of the specification.

Engine
------

Outline
~~~~~~~

The engine contains seven SRAM macros.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - size (um)
     - count
     - area (um²)
   * - ``fakeregfile_128x64``
     - window buffer, one per lane
     - 8.36 x 33.60
     - 2
     - 561.8
   * - ``fakeram_256x64``
     - survivor memory, a pair per slot
     - 16.72 x 42.00
     - 4
     - 2,809.0
   * - ``fakeram7_256x32``
     - decision memory
     - 8.36 x 42.00
     - 1
     - 351.1
   * - total
     -
     -
     - 7
     - 3,721.9

The core is sized so that standard cells, tap cells and macros fill 46% of it,
which is how the floorplan tool and sign-off count utilization. The aspect is
1:1.6 with the long side vertical.

.. code-block:: none

   core area = (cell area + 3,721.9 um²) / 0.46
   width     = sqrt(core area / 1.6)
   height    = 1.6 x width

The floorplan script takes the cell area from the synthesized netlist. The
planned core of 106 x 169 um (17,914 um²) holds 8,240 um² at 46%, which leaves
4,518 um² for standard cells, or 0.15 um² for each of the 30,000 planned
instances. A scan flop (``SDFHx1``) takes 0.36 um² and a two-input NAND
0.06 um², so this average fits an engine of about 5,000 flops. The macros
alone fill 21% of the core.

The east macro column holds 159.6 um of macros. With the macros 2 um apart and
1 um from the core edges it needs a core height of 167.6 um, hardly less than
the planned 169 um. At 1:1.6 that least core reaches 46% with 4,350 um² of
cells, a little below the planned 4,518 um². A smaller engine therefore keeps
this outline at a utilization below 46%, and only a larger cell area grows the
core.

Macros
~~~~~~

Each macro has all its signal pins on one long side, the west side in its LEF,
on M4. The macros stand in two columns against the long edges of the core,
with their pin sides facing the logic column between them. The east column is
placed in R0 and the west column in MY. Each column is stacked from the port
edge, and each macro stands 1 um from the outer core edge.

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - macros from the port edge
     - macro height (um)
   * - west
     - MY
     - window buffer of lane a, survivor pair of slot A
     - 117.6
   * - east
     - R0
     - window buffer of lane b, survivor pair of slot B, decision memory
     - 159.6

A window buffer or the decision memory is half as wide as a survivor macro, and
the space in front of it joins the logic column. The port registers and the
window write logic use this space beside the window buffers, and the traceback
uses it beside the decision memory. The far end of the west column, about 46 um
above the survivor pair, is free for logic as well.

Each macro keeps a halo of 3 um at its pin side and 1 um on its other sides,
in which no standard cell is placed. A window buffer has 210 signal pins on its
33.6 um pin side, about 0.16 um apart, and the pin-side halo gives their
escapes room on M4 and M5. The hold buffers that the macro inputs need at the
fast corner stand just outside it. Between the two columns and their halos the
logic column is about 65 um wide.

Logic column
~~~~~~~~~~~~

The logic column is ordered by data flow from the port edge:

1. port registers and window write logic, beside the window buffers
2. the BMU with its two level tables (about 2,560 flops for two generations of
   64 levels of 10 bits per lane)
3. the ACS array, between the two survivor pairs that it writes on each cycle
4. traceback, beside the decision memory

The survivor write is a 64-bit word per cycle, to the west pair on the cycles
of slot A and to the east pair on those of slot B. Traceback reads the same
macros back. Both cross the ACS region horizontally, where the ACS's own
wiring is densest.

Ports
~~~~~

All 201 engine pins lie on the south edge of the engine, the port edge, on M3
and M5, grouped by interface in the order given in the integration notes. They
spread along the logic column's stretch of the edge, about 0.3 um apart on
average, which leaves ample room on two layers.

Reserved M6 bands
~~~~~~~~~~~~~~~~~

A third of the M6 tracks over each engine belongs to the buses of the
neighbouring cluster. They are reserved as horizontal bands 4 um high on a
12 um pitch across the whole engine width. The bands lie at the same offsets in
every engine and are kept free of engine metal by M6 routing blockages. Over a
169 um core this is 14 bands, 56 um in all.

Each 8 um gap between bands carries one VDD and one VSS M6 strap, which puts
the M6 straps of each rail on the 12 um band pitch. With straps of the kit's
usual width of 0.288 um, a pair costs about 11 tracks.

.. list-table:: M6 tracks in each 12 um of engine height
   :header-rows: 1

   * - use
     - tracks
   * - all, at 0.064 um pitch
     - 187
   * - reserved band
     - 62
   * - VDD and VSS straps
     - 11
   * - engine signals
     - 114 (61%)

Horizontal routing over a long distance uses M4 and M6. Their 437 tracks in
each 12 um fall to 364, a loss of 17%. The vertical layers are unaffected, but
a via from M5 to M6 can land only in a gap. Over the ACS array the M6 straps
are no wider than elsewhere, because the array is wire-bound and the survivor
words cross it on the same horizontal layers.

Top
---

Die
~~~

The engines stand 10 um apart in a row, the spine between the rows is 12 um,
and the die edge is 5 um from the engines. For an engine outline of W x H um
the die follows directly.

.. code-block:: none

   die width  = 4 W + 3 x 10 + 2 x 5 = 4 W + 40
   die height = 2 H + 12 + 2 x 5     = 2 H + 22

An engine of 106 x 169 um gives a die of 464 x 360 um (167,040 um²). The
engines cover 143,312 um². The top's own cells have the spine (5,568 um²), the
six channels (10,140 um²) and the margins (8,020 um²). Every channel and the
spine are within the channel limit of 12 um.

Engine placement
~~~~~~~~~~~~~~~~

Engine ``e`` stands in column ``c = e mod 4``. Engines 0 to 3 form the north row
in R0, with the port edge down. Engines 4 to 7 form the south row in MX, with
the port edge up. Both orientations keep the west-to-east order of the engine
pins.

.. list-table::
   :header-rows: 1

   * - engines
     - row
     - orientation
     - lower-left corner (um)
   * - 0 to 3
     - north
     - R0
     - (5 + 116 c, 186)
   * - 4 to 7
     - south
     - MX
     - (5 + 116 c, 5)

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine runs west to east through the middle of the die. The feed registers,
deskew FIFOs and dealer sit at its west end and the collector at its east end.
The AHB-Lite slave and the registers sit in the middle, next to the channel
between the second and third south engines, through which the AHB-Lite signals
run up from the south edge. The dealt beat is registered again beside each
column of engines, and each engine's decision port is registered in the spine
within 30 um of its pins, so no hop between top and engine is longer than
about 60 um.

The top routes nothing horizontal over the engines, because the engines take
M1 to M6 there and M7 is vertical. The buses along the spine therefore share
its M4 and M6 tracks, 250 and 187 in 12 um. The busiest point is east of the
third column.

.. list-table:: Signals along the spine east of the third column
   :header-rows: 1

   * - bus
     - signals
   * - dealt beat (samples and blank flags)
     - 112
   * - window controls of the fourth column's two engines
     - 8
   * - tap word with update and table index
     - 38
   * - reset and scan enable
     - 2
   * - ``win_free`` and ``tap_built`` from the fourth column
     - 4
   * - scan chains of the fourth column, to the middle
     - 16
   * - decision words, ``res_valid`` and ``res_req`` of six engines
     - 204
   * - total
     - 384

This is 88% of the M4 and M6 tracks before the top's M6 straps, and the spine
logic needs M2 to M4 for its own wiring. The decision words dominate. The
collector reads at most two windows at a time, and they lie on consecutive
engines, never on the two engines of one column. Those two engines can
therefore share one set of decision wires, which brings the busiest point to
about 280 signals.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - edge
     - layers
   * - ``feed_*``
     - 99
     - west, level with the spine
     - M4, M6
   * - ``dec_*``
     - 34
     - east, level with the spine
     - M4, M6
   * - AHB-Lite
     - 86
     - south, in the channel between the second and third south engines
     - M3, M5
   * - ``clk``, ``fclk``, ``rst_n``, ``frst_n``, ``scan_en``
     - 5
     - south, in the same channel
     - M3, M5
   * - ``scan_in``, ``scan_out``
     - 74
     - north, in the channel between the second and third north engines
     - M3, M5

The clock ports enter at the middle of the south edge, so the clock trees
start at the centre of the spine. The feed and decision pins lie level with
the spine, clear of the reserved bands.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
   * - engine
     - M2 to M6, M6 outside the reserved bands
     - M1 and M2 rails, M5 and M6 straps
   * - top, in spine, channels and margins
     - M2 to M7, M6 outside the reserved bands across the rows
     - M1 and M2 rails, M5 and M6 straps, M7 via stacks
   * - top, over the engines
     - M7
     - M7 via stacks, M8 and M9 mesh

M8 and M9 carry only power. The reserved bands continue across the channels
and the end margins of each row, so the neighbouring cluster's buses can cross
the whole die, and the top keeps them free with M6 routing blockages. The spine
is not reserved.

Power
-----

Grid
~~~~

The cluster has one supply, VDD and VSS.

The engine grid has M1 and M2 rails along the rows, M5 vertical straps across
the core and the macros, and the M6 straps in the gaps between the bands. The
M5 straps reach the macros' M4 supply pins where they cross them. The engine's
supply pins are its M6 straps.

The top adds M5 and M6 straps in the spine, channels and margins. Across the
channels of a row its M6 straps keep to the gaps of that row's bands. M8
horizontal straps lie over the M6 straps of both levels, and an M7 via stack
joins them at every overlap, over the engines and in the spine, channels and
margins alike. Since the M6 straps keep to the gaps, so do the via stacks.
M9 vertical straps run under each column of bumps of their rail.

Bumps lie on a 50 um grid for each rail, with VDD and VSS offset by half a pitch
in both directions. A 464 x 360 um die holds nine or ten columns and seven or
eight rows of each rail, depending on the grid's origin. The top's sign-off
feeds each rail over each bump's pad footprint on M9, because a single point
source overstates the drop next to it.

IR drop
~~~~~~~

Static drop scales with current, so the limit of 3% per rail at 1.25 times the
power-virus power is 2.4% at virus power. The drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - cells
     - limit at virus power
     - engine
     - top
   * - all cells
     - 2.4%
     - 0.6%
     - 1.8%
   * - clock buffers
     - 1.6%
     - 0.4%
     - 1.2%

The all-cell shares are the sign-off limits of each level. The clock-buffer
limit of 2% at 1.25 times virus power is 1.6% at virus power, summed over both
levels. It is the grid's real design target, because clock buffers stand
everywhere and the all-cell shares alone would allow 0.6% + 1.8% = 2.4% at a
clock buffer. The clock-buffer targets of 0.4% and 1.2% use the whole 1.6%. A
project script adds, for each engine instance, the largest top drop over that
engine's supply pins to the engine's drop at each of its clock buffers, and
checks the sum. Clock buffers of the top see the top drop alone.

The virus load is the testbench's workload. Every engine keeps both slots busy,
the samples toggle between extremes on each step, and each SRAM counts as
accessed on each cycle. The SRAMs add 4 x 2.0 + 3 x 1.0 = 11 mW per engine,
88 mW for the cluster, to the power of the logic.

Clocks
------

Engine tree
~~~~~~~~~~~

One tree from the ``clk`` pin drives all flops, the clock gates of the level
tables and the clock pins of all seven SRAMs, both clocks of each window buffer
included. The SRAM clock pins are sinks of the register tree and are balanced
with the flops, with no separate macro tree. Every SRAM input is launched by a
flop and each SRAM output is captured by one. A separate tree would only add
skew on both sides.

Top tree
~~~~~~~~

The ``clk`` tree starts at the middle of the south edge, runs up the middle
channel to the spine and along it. Its sinks are the top's registers and the
``clk`` pins of the eight engines. Each engine pin is reached earlier than the
top's registers by the engine's insertion delay, the clock latency from its
pin to its registers that the engine's timing model reports. The registers on
both sides of each hop between top and engine then see the same clock arrival.
The flat timing run of the cluster, with all engine netlists and
parasitics, checks the result.

The ``fclk`` tree is small and local. It drives the AHB-Lite slave, the
registers and the fabric side of the synchronizers in the middle of the spine.

Clock driver spacing
~~~~~~~~~~~~~~~~~~~~

Two clock buffers or inverters of drive x8 or more (``BUFx8`` to ``BUFx24``,
``INVx8`` to ``INVx13``, ``CKINVDCx8`` to ``CKINVDCx20``) must be at least
20 um apart, centre to centre, in both levels. Clock drivers switch on each
cycle, and two large ones side by side next to an SRAM column, which the virus
load accesses on each cycle, put the densest heat and current of the block in
one spot. A project script reads each level's placed clock tree and fails on
any closer pair. For background on self-heating of clustered drivers see
*3D Thermal Analysis for SOI and its impact on Circuit Performance*,
sections 3 and 4, and *Full Chip Thermal Simulation*, section 4.
