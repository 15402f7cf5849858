Ballarat-MLSE physical plan
===========================

The cluster is hardened in two levels. ``mlse_engine`` is built once and
placed six times, in two mirrored rows of three on either side of a horizontal
spine that holds the logic of ``mlse_cluster``. All engine ports lie on the
engine edge that faces the spine. The sizes below are derived for
``NUM_ENGINES`` = 6 from the macro sizes of the ASAP7 platform and the
synthesized engine. Measured figures name their run record in ``runs/``.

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

The core is sized so that the synthesized cells and the macros fill 46% of
it, which is how the floorplan tool and sign-off count utilization. Tap, scan
and repair cells are added later and raise it. The aspect is 1:1.6 with the
long side vertical.

.. code-block:: text

   core area = (cell area + 3,721.9 um²) / 0.46
   width     = sqrt(core area / 1.6)
   height    = 1.6 x width

The floorplan script takes the cell area from the synthesized netlist. The
engine has 55,647 cells of 6,953 um² (run record 02_engine_narrow_metrics),
0.125 um² on average, which gives a core area of 23,206 um² and a width of
120.43 um. The width is rounded to the 0.054 um site and the height up to the
2.16 um macro grid, so the core is 120.42 x 194.40 um (23,410 um², aspect
1.61) at 45.6% utilization. A margin of 2.16 um on every side makes the
engine outline 124.74 x 198.72 um. The macros alone fill 16% of the core.

The east macro column holds 159.6 um of macros. Stacked on the 2.16 um grid
from the port edge, it needs a core height of 163 um. At 1:1.6 that least core
reaches 46% with 3,900 um² of cells, far below the 6,953 um² synthesized. The
cell area therefore sets the outline, and the macro columns leave room to
spare.

Macros
~~~~~~

Each macro has all its signal pins on one long side, the west side in its LEF,
on M4. The macros stand in two columns against the long edges of the core,
with their pin sides facing the logic column between them. The east column is
placed in R0 and the west column in MY. Each column is stacked from the port
edge with its macros against the outer core edge. Macro positions along the
column snap to 2.16 um, which keeps the 0.27 um rows and the 0.048 um M4
tracks of the SRAM pins aligned.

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

The window buffer and survivor pair of a column end 119.76 um above the port
edge of the core. The decision memory stands at the far end of the east
column, snapped down to the grid, from 151.20 to 193.20 um above that edge,
which leaves 31.4 um between it and the survivor pair. A window buffer or the decision memory is half as wide as a
survivor macro, and the space in front of it joins the logic column. The port
registers and the window write logic use this space beside the window buffers,
and the traceback uses it beside the decision memory. The far end of the west
column, 74.6 um above the survivor pair, is free for logic as well.

Each macro has a soft placement blockage 5.4 um deep along its pin side. It
keeps global placement out of the pin escapes and leaves room for the hold
buffers that the macro inputs need at the fast corner. Five ``BUFx2`` on each
of the about 75 inputs of a macro take about 2.7 um of depth along a 42 um pin
side, so the channel is twice that. A window buffer has 210 signal pins on its 33.6 um pin side, about
0.16 um apart, and their escapes use M4 and M5 in the channel. Tap cells keep
1.08 um to the sides of each macro and 0.54 um above and below it. Between the
survivor macros and their channels the logic column is 76.2 um wide.

Logic column
~~~~~~~~~~~~

The logic column is ordered by data flow from the port edge:

1. port registers and window write logic, beside the window buffers
2. the BMU with its two level tables (4 x 64 x 7 = 1,792 flops for two
   generations of 64 levels of 7 bits per lane)
3. the ACS array, between the two survivor pairs that it writes on each cycle
4. traceback, beside the decision memory

The survivor write is a 64-bit word per cycle, to the west pair on the cycles
of slot A and to the east pair on those of slot B. Traceback reads the same
macros back. Both cross the ACS region horizontally, where the ACS's own
wiring is densest.

Ports
~~~~~

All 201 engine pins lie on the south edge of the engine, the port edge,
alternately on M3 and M5. They are grouped by interface in the order given in
the integration notes, 0.432 um apart with 2.16 um between the six groups, so
they span 97.2 um centred on the edge, from 13.77 to 110.97 um. The lane a and
lane b groups lie at the two ends, in front of the window buffer of their lane,
and ``clk`` and ``rst_n`` lie near the middle. Each layer carries a pin every
0.864 um, which leaves ample room.

Reserved M6 bands
~~~~~~~~~~~~~~~~~

A third of the M6 tracks over each engine belongs to the buses of the
neighbouring cluster. They are reserved as horizontal bands 4 um high on a
12 um pitch across the whole engine width, the first 8 um from the port edge.
The bands lie at the same offsets in every engine and are kept free of engine
metal by M6 routing blockages. Over the 198.72 um engine this is 16 bands,
64 um in all, the last ending at 192 um.

Each 8 um gap between bands carries four M6 straps of 0.288 um, VDD at 1 and
5 um into the gap and VSS at 3 and 7 um, so each rail has two straps in every
12 um. A strap with its spacing blocks 0.384 um, five or six tracks, so the
four cost about 22.

.. list-table:: M6 tracks in each 12 um of engine height
   :header-rows: 1

   * - use
     - tracks
   * - all, at 0.064 um pitch
     - 187
   * - reserved band
     - 62
   * - VDD and VSS straps
     - 22
   * - engine signals
     - 103 (55%)

Horizontal routing over a long distance uses M4 and M6. Their 437 tracks in
each 12 um fall to 353, a loss of 19%. The vertical layers are unaffected, but
a via from M5 to M6 can land only in a gap. Over the ACS array the M6 straps
are no wider than elsewhere, because the array is wire-bound and the survivor
words cross it on the same horizontal layers.

Top
---

Die
~~~

The engines stand 10 um apart in a row and the spine between the rows is
12 um. The west and east margins are 11.664 um, 27 steps of the 0.432 um
engine grid, because they hold the top's feed side and collector, and the
north and south margins are 5 um. For an engine outline of W x H um the die
follows directly.

.. code-block:: text

   die width  = 3 W + 2 x 10 + 2 x 11.664 = 3 W + 43.33
   die height = 2 H + 12 + 2 x 5          = 2 H + 22

An engine of 124.74 x 198.72 um gives 417.55 x 419.44 um. The floorplan script
puts the engines on the 0.432 um grid across and on the 0.27 um rows, which
makes the die 417.74 x 419.58 um (175,277 um², against the die area goal of
183,000 um²), with a spine of 11.88 um, channels of 10.04 um, a west margin of
11.664 um and an east margin of 11.772 um, all within the channel limit of
12 um. The engines cover 148,730 um².

Engine placement
~~~~~~~~~~~~~~~~

Engine ``e`` stands in column ``c = e mod 3``. Engines 0 to 2 form the north row
in R0, with the port edge down. Engines 3 to 5 form the south row in MX, with
the port edge up. Both orientations keep the west-to-east order of the engine
pins.

.. list-table::
   :header-rows: 1

   * - engines
     - row
     - orientation
     - lower-left corner (um)
   * - 0 to 2
     - north
     - R0
     - (11.664 + 134.784 c, 215.73)
   * - 3 to 5
     - south
     - MX
     - (11.664 + 134.784 c, 5.13)

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine runs west to east through the middle of the die. The feed registers,
deskew FIFOs and dealer stand in the west margin, level with the spine and the
feed pins, and the collector in the east margin, next to the ``dec_`` pins. The
AHB-Lite slave stands at the foot of the channel between the second and third
south engines, where the AHB-Lite pins enter, so only the tap and status words
run up the channel to the spine. The dealt beat is registered again beside
each column of engines, and the decision ports of each column's two engines
are registered in the spine between them, so no hop between top and engine is
longer than about 60 um.

.. list-table:: Unit regions
   :header-rows: 1

   * - units
     - region
     - size (um)
   * - ``u_feed``, ``u_deskew``, ``u_dealer``
     - west margin, centred on the spine
     - 10.6 x 280
   * - ``u_collector``
     - east margin, centred on the spine
     - 10.7 x 280
   * - ``u_ahb_regs``
     - foot of the AHB-Lite channel
     - 10.0 x 70

The feed FIFO of 12 beats fills the west region 76% at 280 um. At 240 um it
would be 89% full, too full to legalize, and at 320 um the dealer's cells
spread so far from the spine that its credit paths missed setup.
The global placement script finds the engines' outlines and the channel by
query, makes each region a placement fence for the instances of its units,
places, and then removes the regions. The later stages add buffers that belong
to no unit, and inside a margin they would have no legal row within reach, so
the units keep the places that global placement gave them and legalization
moves them only locally. The placer takes a region as the box round its
boundaries, so every region is a single box.

Over the engines the top routes only on M6 and M7. The engine's abstract
blocks M1 to M5 whole and gives its M6 shapes as they are, so the top can use
the M6 tracks between the reserved bands and the engine's straps, reached
through M7. Within the spine the buses share its M4 and M6 tracks, 247 and
185 in 11.88 um. The busiest point is east of the second column.

.. list-table:: Signals along the spine east of the second column
   :header-rows: 1

   * - bus
     - signals
   * - dealt beat (samples and blank flags)
     - 112
   * - window controls of the third column's two engines
     - 8
   * - tap word with update and table index
     - 38
   * - reset and scan enable
     - 2
   * - ``win_free`` and ``tap_built`` from the third column
     - 4
   * - scan chains of the third column, to the west edge
     - 16
   * - decision words and ``res_valid`` of two columns, ``res_req`` of four
       engines
     - 70
   * - total
     - 250

This is 58% of the 432 M4 and M6 tracks before the top's M6 straps, and the
spine logic needs M2 to M4 for its own wiring. The collector has words in
flight from at most two windows, which never lie on the two engines of one
column, so the two engines of a column share one result register and one set
of decision wires. Without that sharing the decision bus was 136 signals and
the busiest point 316.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - edge
     - layers
   * - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - west, level with the spine
     - M4, M6
   * - ``scan_in``, ``scan_out``
     - 58
     - west, level with the spine
     - M4, M6
   * - ``feed_*``
     - 99
     - west, level with the spine
     - M4, M6
   * - ``dec_*``
     - 34
     - east, level with the spine
     - M4, M6
   * - ``fclk``, ``frst_n``
     - 2
     - south, in the channel between the second and third south engines
     - M3, M5
   * - AHB-Lite
     - 86
     - south, in the same channel
     - M3, M5

The pins of an edge are 0.108 um apart with alternating layers, centred on the
spine or on the channel. The 160 west pins span 17.6 um, inside the 27.9 um
between the nearest reserved bands of the two rows, and the 88 south pins span
9.8 um of the 10.04 um channel.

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
     - M1 and M2 rails, M3 and M6 straps, M7 via stacks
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
M5 straps are 0.12 um wide, in VDD and VSS pairs on a 5.4 um pitch. The M5
straps reach the macros' M4 supply pins where they cross them. The engine's
supply pins are its M6 straps.

The top's grid is built by pdngen in the floorplan script, which finds the
engines' supply pins and port pins on the placed engines.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - rails of the rows in the spine, channels and margins
   * - M3
     - vertical
     - 0.09
     - VDD and VSS 2.592 um apart, 5.184 um pitch for each rail
   * - M6
     - horizontal
     - 0.288
     - at the heights of the engines' M6 straps in the channels and end
       margins, one more pair below and above the rows, three in the spine
   * - M7
     - vertical
     - 0.032
     - via stacks only
   * - M8
     - horizontal
     - 0.96, 2.0
     - 0.96 over every M6 strap of both levels and seven in the spine, 2.0
       over each reserved band with the rails alternating
   * - M9
     - vertical
     - 2.0
     - VDD and VSS interleaved, 7.143 um (50/7) pitch for each rail

The top's rails rise on M3 rather than M5. A via stack from M2 to M5 puts an
M4 pad on each rail under every strap, and since every bus along the spine
passes every strap, about a third of the spine's M4 tracks would be lost. A via
from M2 to M3 blocks no M4 track, and M3 meets M6 only under the M6 straps.
The engines' M3 port pins lie on a 0.864 um lattice in two phases, because the
pin groups are 2.16 um apart. The M3 straps stand midway between the two phases,
0.216 um from every M3 pin, so each engine pin escapes into the spine on its
own layer.

Across the channels and end margins of a row the top's M6 straps stand at the
heights of the engine's own M6 straps, so they keep to the gaps between the
bands. In the spine M6 stands only within 2 um of the centre line. With the M4
pads of their via stacks, the three spine straps take 22 of the 248 M4 tracks
and 22 of the 186 M6 tracks, which leaves 390 tracks for the 250 bus signals at
the busiest point (64%, against 58% without the grid).

An M7 via stack joins every overlap of an M8 strap with an M6 strap. On the
top's own M6 straps it is a single cut on V6 and on V7 every 1.28 um. On the
engines' supply pins it is a bar cut on V6 and three cuts on V7 in a pad on one
M7 track, every 0.64 um, which takes one M7 track in ten over the engines and
leaves the rest to the top's signals. The drop analysis of OpenROAD, which
sign-off uses, feeds a hardened block's current into the middle of each of its
supply pins, so the stacks near the middle of each engine pin carry most of it.
The M8 straps over the bands carry current sideways between M9 straps.

The M9 straps of the two rails are interleaved, and each bump column stands
over a strap of its rail. With the current fed in at the middle of the engine
pins, M8 must carry it sideways to M9 of its rail. With M9 straps grouped under
the bump columns, an engine whose middle lay 22 um from the columns of a rail
read 14 mV on that rail. Interleaved straps put both rails within 3.6 um of any
point.

While pdngen runs, the port pins on M3 and M6 and the engine outlines on M3 are
obstructions, so that no strap comes within 3 um of a pin on its layer and the
top's metal below M7 stays outside the engines. A placement blockage covers the
rows next to the AHB-Lite pins, whose rails get no M3 strap there.

Bumps lie on a 50 um grid for each rail, with VDD and VSS offset by half a pitch
in both directions. The grid is centred on the die, with 17 columns 25 um apart
from x = 8.872 um and 17 rows 25 um apart from y = 9.79 um, which gives 81 VDD
and 64 VSS bumps (``make top-outline``, run record 18). Each bump has a 16 um
square pad footprint. The top's VDD and VSS pins are the bumps, one pin for
each bump, on the M9 straps of its rail under the pad. The top's sign-off
feeds each rail at the crossings of its M8 and M9 straps under each pad, 702
points for VDD and 768 for VSS (``make bump-sources`` on the floorplan of run
record 18), because a single point source overstates the drop next to it.
flow/bump_sources.tcl writes them from the floorplan database into
signoff/mlse_cluster.bumps.toml, and must be run again whenever the floorplan
changes.

The platform gives M8 and M9 no resistance, which stops OpenROAD's drop
analysis. The floorplan script sets them with set_layer_rc to the extraction
rules' 8.4e-3 and 8.9e-3 kohm/um (0.336 and 0.356 ohm a square), and the
database keeps them for the later stages.

Every cell must lie within 30 um of a tap along both of its wells, and the kit
needs no end caps. The top therefore taps the first, the last and every other
row of each stack of rows, which ties the wells of every rail, with taps no more
than 50 um apart along a row, so that no point of a well lies more than 25 um
from a tap. The top has 3,283 taps, where end caps on every short row had made
12,548.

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

The virus load is the steady state of the testbench's workload. Every engine
keeps both slots busy, the samples swing between the extremes, every beat
inverts every sample bit of the beat before it, and each SRAM counts as
accessed on each cycle. The SRAMs add 4 x 2.0 + 3 x 1.0 = 11 mW per engine,
66 mW for the cluster, to the power of the logic.

The top grid was judged with OpenROAD's analyze_power_grid on the placed
cluster, fed at the bump pins, with sign-off's resistances (0.401 ohm a square
on M8 and M9) at 0.7 V. Each engine drew 71 mW, an estimate of 60 mW of logic
and 11 mW of SRAMs, since the engine's sign-off power was not yet final, and the
top's own cells drew 20 mW, spread over them by cell area. All figures are
estimates on the placement.

.. list-table:: Top's static drop at virus power, estimated
   :header-rows: 1

   * - cells
     - VDD
     - VSS
   * - engine instances at 71 mW
     - 9.1 mV (1.31%)
     - 8.9 mV (1.28%)
   * - engine instances at 55.7 mW
     - 7.2 mV (1.03%)
     - 7.0 mV (1.00%)
   * - the top's own cells
     - 6.9 mV (0.99%)
     - 5.6 mV (0.79%)

An engine's figure is the drop at its supply pins as the analysis models them,
with the engine's whole current fed in at the middle of each pin. It depends on
how far the engine's middle lies from the bump columns of the rail, up to 22 um,
and ranges from 4.4 to 9.1 mV at 71 mW. The engine draws its current along the
whole pin, so the figure is pessimistic, but it is the one that sign-off and
the clock-buffer script read. At 71 mW the engines exceed the top's clock-buffer
target of 1.2% by 0.11%. At 55.7 mW, the power that the engine's own sign-off
run gave on the routed engine, they meet it. The top's own cells meet it with
0.2% to spare, and every cell is well inside the limit of 1.8%.

Virus load as run
~~~~~~~~~~~~~~~~~

Sign-off's power check plays the testbench on each level's final netlist and
takes the activity of the run ``test=workload``, which both sign-off
configurations name as the power run. The run plays the case ``workload``, one
stream of 2,640 beats (21,120 pairs) with one tap set and no deskew, fed as
fast as ``feed_ready`` allows. Within a beat lane a carries -32, 31, -32, ...
and lane b 31, -32, 31, .... The two values are bitwise inverses in 6 bits,
and each beat is the inverse of the one before, so every feed bit toggles at
every accepted beat, and so does every bit of the words that the window
buffers store and the slots fetch. Both samples swing between the extremes on seven steps
of every eight and repeat at the first step of each beat, because a swing on
every step would make every beat the same word.

The activity is counted over the steady state alone, without power-up, the
filling of the window buffers and the drain. The window is the whole rounds of
2N windows over which the run measures its throughput (verification
document, section Figures). The run prints the edges that accepted
the first and the last beat of these rounds as ``FIGURE steady_from_ns`` and
``FIGURE steady_to_ns``, and both configurations give these names as
``power.from_ns`` and ``power.to_ns``, so the window is taken from the same
netlist run whose activity is counted. A round takes exactly 512 cycles when no
slot stands idle, and the run fails if any round of the window takes another
count.

.. list-table:: Workload run at N = 6 and 1.111 ns, bench of run record 23
   :header-rows: 1

   * - span
     - beats
     - time (ns)
     - cycles
   * - whole run
     - 0 to 2,640
     - 0 to 7,252.1
     - 6,527
   * - counted window, five rounds
     - 1,032 to 2,472
     - 1,853.703 to 4,697.863
     - 2,560

The sign-off runs of run records 21 and 22 counted the same five rounds with
the bench of that time, whose power-up took 12 cycles longer, from 1,867.035 ns
to 4,711.195 ns.

In each round the feed accepts 288 beats in 512 cycles, one on each cycle for
about 290 cycles and then none until the window buffers free, so every feed
bit toggles on 56% of the cycles of the window.

.. list-table:: SRAM enables in the engine's activity, share of the window, from ``make virus-load`` on the sign-off runs of run record 21
   :header-rows: 1

   * - macros
     - enable
     - share
   * - survivor memories
     - ``ce_in``, of which writes (``we_in``)
     - 43.7% to 49.9%, writes 20.3% to 29.7%
   * - decision memory
     - ``ce_in``, of which writes
     - 18.8%, writes 9.4%
   * - window buffers, each
     - ``ren_in`` and ``wen_in``
     - 12.5% and 12.5%

Sign-off counts every SRAM as accessed on every cycle, whatever its enables
show. The engine's limits add 2.0 mW for each ``fakeram_256x64`` and 1.0 mW
for each smaller macro, 11.0 mW an engine, to the power that the platform's
Liberty gives the SRAM clock pins on every edge.

.. list-table:: Power at the virus load, TT, from ``make virus-load`` on the sign-off runs of run record 21
   :header-rows: 1

   * - level
     - power
     - parts
   * - ``mlse_engine``
     - 63.32 mW
     - cells, SRAM clock pins and SRAM accesses: 29.54, 22.78 and 11.00 mW
   * - ``mlse_cluster``
     - 391.7 mW
     - six engines and the top's own cells: 379.9 and 11.7 mW

``make virus-load`` reads these figures again from the sign-off runs of
whatever build is present: the run, the window over which each level counted
its activity, its power and the annotated pins from each level's report, the
toggles of the feed pins from the cluster's activity file, the enable shares
from the engine's activity file, the SRAM clock-pin power from the engine's
power list for each instance, the SRAM accesses from the engine's limits, and
the samples from the test case.

Sign-off drop
~~~~~~~~~~~~~

The maps show each level's static drop on VDD and rise on VSS at TT (0.7 V). A
cell takes the largest figure of its supply pins. A macro, or an engine at the
top, takes the figure of its supply-pin node over its whole outline, because
the analysis feeds a hardened block there. The square marks the worst point.
``make ir-maps`` draws the maps with a summary for each level, and ``make
doc-figures`` copies them here.

.. list-table:: Worst static drop at the virus load, from ``make ir-maps`` on the sign-off runs of run record 21
   :header-rows: 1

   * - level
     - rail
     - worst
     - limit
     - worst at a standard cell
   * - engine
     - VDD
     - 0.571% (4.00 mV)
     - 0.6%
     - 0.496% (3.47 mV)
   * - engine
     - VSS
     - 0.591% (4.14 mV)
     - 0.6%
     - 0.520% (3.64 mV)
   * - top
     - VDD
     - 1.028% (7.20 mV)
     - 1.8%
     - 0.933% (6.53 mV)
   * - top
     - VSS
     - 1.179% (8.25 mV)
     - 1.8%
     - 0.850% (5.95 mV)

.. figure:: figures/mlse_engine_ir_vdd.png

   Engine, VDD drop with the activity of the whole workload run, from the sign-off run of run record 20.

.. figure:: figures/mlse_engine_ir_vss.png

   Engine, VSS rise with the activity of the whole workload run, from the sign-off run of run record 20.

.. figure:: figures/mlse_cluster_ir_vdd.png

   Top, VDD drop with the activity of the whole workload run, from the sign-off run of run record 20.

.. figure:: figures/mlse_cluster_ir_vss.png

   Top, VSS rise with the activity of the whole workload run, from the sign-off run of run record 20.

``make check-clock-ir`` adds the top's drop at each engine's supply pins to the
engine's drop at each of its clock buffers and lists the worst clock buffers of
both levels. The leaf buffers that feed the SRAM clock pins stand within 1 um
of the survivor macros' pin sides and carry the engine's largest clock-buffer
drop, and on the engines farthest from the bumps of each rail they give the
largest sum.

.. list-table:: Worst clock buffers over both levels at the virus load, from ``make check-clock-ir`` on the sign-off runs of run record 21
   :header-rows: 1

   * - rail
     - instance
     - engine
     - top
     - sum
     - limit
   * - VDD
     - ``g_engine[0].u_engine/clkbuf_macro_4``
     - 3.47 mV
     - 7.20 mV
     - 10.67 mV (1.52%)
     - 1.6%
   * - VDD, the top's worst
     - ``clkbuf_leaf_49_clk_regs``
     -
     - 6.05 mV
     - 6.05 mV (0.86%)
     - 1.6%
   * - VSS
     - ``g_engine[1].u_engine/clkbuf_macro_4``
     - 3.64 mV
     - 8.25 mV
     - 11.89 mV (1.70%), missed
     - 1.6%
   * - VSS, the top's worst
     - ``clkbuf_leaf_49_clk_regs``
     -
     - 5.76 mV
     - 5.76 mV (0.82%)
     - 1.6%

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

The tree builder would put the SRAM clock pins on a macro tree of their own,
so the clock tree script takes them off the clock net first. Once the register
tree is built, each SRAM clock pin joins the nearest leaf buffer that drives
flops directly, never one behind a clock gate. The tree uses ``BUFx4`` and
``BUFx6f`` only, so it contains no driver to which the spacing rule below
applies. Clock wires are estimated as M5 before routing.

Top tree
~~~~~~~~

The ``clk`` port lies on the west edge level with the spine. The tree builder
builds the register tree from it. The clock gates of the FIFO entries and of
the deskew history are sinks of that tree, and in its insertion-delay mode the
tree builder balances their branches against the free ones with delay
buffers. Without that mode the gated registers were clocked 34 to 116 ps after
the free ones at FF.

The ``clk`` pins of the six engines are taken off the clock net while the
tree is built. As sinks reached early by their insertion delay, they made the
tree builder delay the top's registers instead (112 delay buffers and 449 ps
of skew, run record 06_cluster_tree). As plain sinks, they left the engines'
registers 195 ps behind the top's at FF. Once the tree is built, the engine
pins get a trunk of their own, a ``BUFx6f`` in the middle of the spine fed from
the port's net. Each engine pin keeps the buffer that the tree builder put
beside it, and that buffer is fed from the trunk in the middle column and
through a chain of repeaters no more than 40 um apart in each outer column.
The long nets of the port and the trunk are then buffered. Unbuffered, the
root's input had 290 ps of slew, and a single trunk wire of 135 um read about
150 ps slower from the global routes than its estimate from the placement.
The same repair also buffers long leaves behind the clock gates of the FIFO
entries and of ``fclk``. It takes buffers of any size: run record 10_rebuild
found 16 pairs of x8 and larger clock drivers closer than the clock-driver
spacing rule, the closest 0.38 um apart, and in the builds of run record
11_final_views the repair put 12 to 14 such buffers on leaves, three of them
within 1 um of each other on the gated leaves of one dealer FIFO, against two
on the port's chain.
The buffers that chain from the port towards the root buffer and the trunk
keep their size, since the engines' early clock needs them strong, and they
stand a wire length apart; the stage stops if two of them of x8 or more stand
closer than 20 um. Every other repair buffer of x8 or more takes ``BUFx6f``,
the tree's largest buffer.

Sign-off holds the registers on port paths within 5% of the period, 55.6 ps,
of the mean clock arrival of the top's registers at every corner. The feed and
deskew registers in the west margin hang on leaves about 200 um from the root,
below two repair buffers of the long net towards the margin. In run record 18
they saw the clock 57.7 ps after the mean at SS, and the collector's output
registers at the east end 34.7 ps before it at FF. The stage therefore finds
the port registers by query, from the timing paths of every port but the
clock and the resets. Where one stands more than 30 ps after the mean at SS on
the placement's estimates, its leaf takes ``BUFx6f``. The repair buffers above
that leaf take ``BUFx12f``, each only if no other clock driver of x8 or more
stands within 20 um of it. The 30 ps leaves room for the 5 ps that routing
added to the placement's figure in run record 18. On run record 18's
placement the stage resized 10 leaves and two repair buffers. The port
registers then lay 38.2 ps before to 33.4 ps after the mean at SS, against
38.2 ps before to 57.6 ps after without the resizing. The stage's balance
report gives the spread before and after.

The engines' registers then see the clock about 56 ps before the top's free
registers at FF in the middle column and 8 to 9 ps before them in the outer
ones, which are 135 um of repeated wire further from the trunk (run record 18).
The hold requirement of an engine input is its internal latency less its input
path, about 97 ps at FF, so the top's launch meets it without buffers in every
column. The figures of each run are in the clock tree stage's balance report.

Hold repair after the tree may use the slow-flavour delay cells ``HB1xp67``
to ``HB4xp67``, which the platform's list of barred cells takes with the other
``xp`` cells; setup repair never sees them. Most hold repairs are on shift
paths between neighbouring flops on different leaves, and one delay cell
replaces two or three x2 buffers there. With plain buffers, 6,078 of them
raised the cell density next to the collector's order entries from 61% after
the tree to 79%, where the detailed router left most of its violations (run
record 07_cluster_routed); with delay cells it is 3,946 cells and 73% (run
record 09_cluster_second_pass).

The ``fclk`` tree is small and local. It enters with the AHB-Lite pins and
drives the slave, the registers and the fabric side of the synchronizers in
the spine above that channel.

Clock slew
~~~~~~~~~~

Sign-off holds every register clock pin to 60 ps at TT, a corner that the
tree builder does not load and a bound that it does not aim at. The top's leaf
clusters are limited to 16 sinks within 24 um, twice the spine's height, and
its clock nets take twice the default spacing on M4 to M7 from global routing
on. After the balancing, the top's leaves are mended at TT in a stage of their
own (``flow/clock_slew.tcl``), judged on a global routing made again in each
round, because the placement's estimates read the leaves as straight wires on
M5: on run 14's placement they put 13 pins over 60 ps where global routing put
316 and sign-off 333 (run record 17). The driver of a pin over 55 ps
takes the tree's next buffer, and a leaf buffer already at ``BUFx6f`` gets a
copy beside it, fed from the same net, which takes the half of its sinks away
from it along the longer side of their box, in up to three rounds. The margin
of 5 ps is for routing. A copy rather than a buffer behind the leaf keeps the
number of buffers between each register and the root: in a trial on early
engine views with the buffer behind the leaf, cascaded over the rounds, hold
at FF after global routing fell from -32 ps to -118 ps (run record
11_final_views). No driver grows beyond ``BUFx6f``, so the
spacing rule stays out of reach. The engines' ``clk`` pins on the trunk are
left as they are, since the trunk sets when the engines' registers see the
clock. The routed engine mends its own clock pins in its ECO stage.

Clock driver spacing
~~~~~~~~~~~~~~~~~~~~

Two clock buffers or inverters of drive x8 or more (``BUFx8`` to ``BUFx24``,
``INVx8`` to ``INVx13``, ``CKINVDCx8`` to ``CKINVDCx20``) must be at least
20 um apart, centre to centre, within each level and across the two levels in
the die. A clock driver switches on every cycle, so it heats itself and its
neighbours more than a data cell of its size, and two large drivers side by
side add their heat in one spot. Next to an SRAM column, which the virus load
accesses on every cycle, they also add their current to that of the SRAMs at
one point of the grid, where the clock-buffer drop is already the tightest
target of the power plan. For the thermal coupling of neighbouring drivers
and of neighbouring blocks see *3D Thermal Analysis for SOI and its impact on
Circuit Performance*, sections 3 and 4, and *Full Chip Thermal Simulation*,
section 4.

The clock trees keep the rule by construction. Both levels build their trees
from ``BUFx4`` and ``BUFx6f`` with a ``BUFx6f`` root, and no clock gate is
larger than ``ICGx1``. Only the repair of the top's port chain towards the
trunk keeps larger buffers, and that stage stops if two of them of x8 or more
stand closer than 20 um. ``make check-targets-engine`` and ``make
check-targets-cluster`` hold each level's routed tree to the rule.

``make clock-drivers`` reports the drivers of x6 or more, the largest that the
trees build, against the SRAM columns: in the engine against its seven macros,
and at the top against the SRAMs of every engine as placed in the die, since
the top's drivers stand outside the engines and face the columns across the
engine edges. For each driver it gives the gap to the nearest SRAM, the
nearest other driver and the drop at each level, and it judges the rule
within each level and over both levels together. It fails on a copy of the
engine's list in which two ``BUFx6f`` are grown to ``BUFx12f`` and moved 1.5 um
apart beside the east column (``make clock-drivers-bad``).

.. list-table:: Clock drivers of x6 or more, from ``make clock-drivers`` on the build of run record 20
   :header-rows: 1

   * - level
     - drivers
     - within 10 um of an SRAM
     - nearest SRAM
     - x8 or more
   * - engine
     - 46 ``BUFx6f``
     - none
     - 10.82 um
     - none
   * - top
     - 386 ``BUFx6f``, 3 ``BUFx12f``
     - 266
     - 2.83 um
     - 3: one on the port's chain, two repair buffers above the west
       margin's port-register leaves, 57.74 um apart

In the engine the drivers keep at least 10.82 um from the SRAMs, and their
drop in the engine is at most 1.19 mV. At the top most of the drivers stand in
the west and east margins, with the units placed there, and those above an
engine's port edge are about 3 um from the window buffers at the ends of its
columns. In run record 18 the densest group was 58 ``BUFx6f`` within 10 um of survivor memory 2
of ``g_engine[2]``, in the east margin on the leaves of the gated entry clocks
of the collector's response FIFOs, with up to 32 within 5 um of one of them.
The next was 39 within 10 um of the lane a window buffer of ``g_engine[3]``, in
the west margin on the leaves of the dealer's FIFO entries and the deskew
history. The rule does not cover x6. In run record 20 the drivers' drop at
the top is at most 3.45 mV (0.49%), at ``wire4266``. Spreading them is open.

Repair after routing
--------------------

Each level ends its routing with a scripted ECO stage (``flow/eco.tcl``) on
the routed database, with the routed wires extracted and all three corners
loaded. In order, it moves the cells of failing setup paths at SS to SLVT,
whose cells keep the LVT footprints and pins, so the wires stand; it mends
data slew (SLVT drivers, then the next drive strength, then a buffer for the
far sinks of a net whose slew comes from its wire); it mends clock slew at TT
where the level asks for it; and it puts delay cells in front of the
endpoints short of hold. The new and resized cells are placed with every
other cell locked, and their nets and those of their neighbours within 1 um
are routed again. A level's settings are in its ``flow/*_route.tcl``.

Hold after routing moves at the top. From global routing to extraction the
routed clock nets set the spine's capture clock later, and hold at the
engine boundary and on shift paths into the spine moved by 20 to 30 ps (run
record 11_final_views). The top's ECO stage therefore judges hold at FF, TT
and SS, and gives each endpoint within 4 ps of it the shortest chain of up
to three ``HB4xp67`` delay cells that meets every corner and leaves the
endpoint 15 ps of setup slack at SS. The cell's delays are read from the
instances already in the database (36 ps at FF, 49 ps at TT and 73 ps at SS
in run record 12_top_eco). The rerouting moves hold again by a few
picoseconds, so the top runs the stage twice; the second pass mends hold and
setup alone and leaves the slews as the first made them.

The top's clock pins are left as they are in the ECO stage. In trials on the
routed database of run record 11_final_views, splitting a leaf behind itself
took setup at SS to -170 ps, and a copy of the leaf beside it to -114 ps,
against +26.5 ps with the clock untouched; each moved the spine's clocks
against the engines'. The top also mends data slew by Vt swaps alone. A
buffer for the far sinks of a long spine net sends the net back through the
router, which, with the spine full, took eight such nets over the engines on
M7, where they made 32 shorts with the engines' M6 supply straps; with swaps
alone the rerouting ended at 4 violations against 34, and fewer pins were
over the slew limit, 44 against 58. Repeaters spread between the driver and
the sinks fared worse still, with setup at -186 ps (run record 12_top_eco).

The top's boundary paths are timed at the top through the engine's timing
view, and flat timing of both levels reads them shorter. On the final
databases of run record 12_top_eco, flat timing at FF read the 20 nearest
boundary paths 0.7 to 7.0 ps shorter than the view did, 4.3 ps on average,
and one of them, engine 1's ``res_valid`` into the spine, missed hold by
2.6 ps. A third pass of the ECO stage therefore judges each path that starts
or ends on an engine with a hold margin of 12 ps, 8 ps more than the rest,
and mends it by moving the combinational cells on the path, from the
endpoint back, to RVT, which keeps their footprints, pins and wires; a swap
that leaves less than 15 ps of setup slack at SS through the cell is undone.
The pass routes nothing. Most boundary paths have no top-level cell between
the engine's output and the spine's register, so the pass cannot meet the
12 ps on them; in run record 13_top_boundary_hold it moved 3 cells, and flat
hold at FF went from -2.6 to +0.2 ps. Delay cells at the boundary, with the
rerouting they need, were tried in the same run and left the router with 20
and then hundreds of violations.

The ECO stage's rerouting left the top with 4 shorts in run record 13: three
on M6, where a dealer net crossing engine 4 stepped onto one of the engine's
VSS straps between the top's via stacks onto it, and one on M4 against a via
patch of the power grid in the spine. A stage of its own after the ECO stage
routed each shorted net again on guides with no capacity on the shorted
layer near the marker (run record 14). Since the spine's redesign the ECO
stage's routing ends with no violations at either level, and that stage had
nothing to repair in run records 18 and 19; it is removed. The engine's
final stage reads the ECO stage's database, and the top's that of the slew
stage below. A routing violation left by the ECO
stage now stands until sign-off's own check reports it.

Slews as routed
~~~~~~~~~~~~~~~

The top's clock tree meets the clock-pin target on a global routing, and its
data slews are mended on the same estimates. Detailed routing and extraction
read some nets slower, mostly where they run on M2 and M3. In run record 21
the ECO stage left 22 clock pins over 60 ps at TT, worst 71.0 ps, all on
leaves of the feed FIFO's gated entry clocks, and 45 data pins over the
320 ps ``max_transition``, on five nets; sign-off read the same figures from
its own extraction. A stage of the top's own after the ECO stage
(``flow/slew_eco.tcl``, with its settings in ``flow/mlse_cluster_slew.tcl``)
mends them on the routed and extracted database:

- a leaf clock driver with a register clock pin over 57 ps at TT (the ECO
  stage's 5% margin under 60 ps) gives its sinks, where they stand in two groups more
  than 12 um apart, the group away from it to a copy of itself fed from its
  own input net, so that no register gets a buffer more on its way from the
  root; a driver or copy more than 12 um from the middle of its sinks moves
  there;
- a data net with a pin within 5% of its ``max_transition`` at any corner
  gets a ``BUFx4`` halfway along it if it has one or two sinks, or in the
  middle of the group of sinks away from its driver if it has more. Where a
  macro or full rows keep the halfway buffer more than 12 um from its point,
  it is tried at up to eight points of the net's routed path, at least
  4 um apart, whose distance from the driver along the wire lies within a
  quarter of the path's length of its middle, nearest the middle first, each
  legalized with every other cell locked, and stays at the first where it
  lands within 12 um. A point within 1 um of a macro is moved to the nearest
  point 2 um outside it, if that lies within 6 um: a wire of the top can
  run inside an engine's outline along its edge, as net8788 does for 125 um
  along the south edge of an engine, 1 to 2 um inside it. Where the buffer
  lands farther than 12 um from each point, it is taken out and the net is
  routed with wider wires instead: twice the minimum width on M2 and M3,
  which halves their resistance, and three times it on M4 to M7, where the
  kit forbids a width that is an even multiple of the minimum (M4.W.3 to
  M7.W.3). The kit also forbids a bend on M4 to M7 (M4.AUX.3 to M7.AUX.3),
  and a via whose pad reaches past the end of a wide wire makes one: the
  builds of run records 22 and 24 each have one such bend, on the one net
  that took the wide rule;
- a register on a port path whose clock arrives more than 30 ps before the
  mean of its clock's port registers at SS, as the stage extracts it, gets a
  ``BUFx2`` ahead of its clock pin. Sign-off holds these registers to 5% of
  the period about their mean; in run record 24 it read the reset
  synchronizer's last stage 57.7 ps before the mean, where the stage's own
  extraction of its input had read 42.2 ps, so the stage's bound lies about
  15 ps inside sign-off's.

No other cell moves or changes. The new and moved cells are legalized with
every other cell locked, and their nets and those of their neighbours within
1 um are routed again, as in the ECO stage. Moving and copying leaves changes
the clock arrival of their registers, and with it hold on the paths between
them: in run record 24 hold at FF fell from +6.9 ps to -14.5 ps on shift
paths inside the feed FIFO. A second pass (``flow/slew_hold.tcl``), in a
session of its own on the routed and extracted first pass, gives each
endpoint within 4 ps of hold at FF, TT or SS (12 ps where the path starts or
ends on an engine) the shortest chain of the top's hold cells, up to three,
that meets every corner within its setup slack at SS less 15 ps, the ECO
stage's settings, and routes the new cells and their neighbours' nets again.
The ECO stage's own hold passes are not run again, since they name their new
cells by pass. The stage repeats the ECO stage's block that places and
routes the changed cells; merging the two changes the ECO stage's script,
and with it the ECO stage of both levels, so it waits for the next rebuild
of the engine.
