Engine with 10-bit path metrics
===============================

The same flow on the RTL with saturated 7-bit levels, 10-bit path metrics, the
split ACS additions and the first-step zeroing at the end of stage 2.

.. code-block:: text

   synth_stat.txt    55647 cells, chip area 6953.0 um2
   floorplan.txt     core 120.42 x 194.40 um, die 124.74 x 198.72 um
                     synthesized cells 6953 um2, macros 3722 um2, utilization 45.6%
                     scan flops 5429
   place_timing.txt  setup at SS: WNS 5.1 ps, TNS 0.0 ps
                     hold at FF: WNS -16.7 ps, TNS -1804.0 ps
   place_cells.txt   instances 62134, SLVT 2 (0.0%), of them 2732 tap cells

   Startpoint: u_acs/path_metric[51]$_SDFF_PP0_
   Endpoint: u_acs/group_metric[257]$_DFF_P_
                                     5.12   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - cells after synthesis
     - 104,483
     - 55,647
   * - flops
     - 6,358
     - 5,429 scan and 2 synchronizer
   * - instances after placement
     - 100,874
     - 62,134
   * - setup WNS at SS
     - -110.3 ps
     - +5.1 ps
   * - hold WNS at FF
     - -16.5 ps
     - -16.7 ps

Setup is met at placement with ideal clocks, so the engine is within 5% of the
period. The ten worst paths all run through ACS stage 1, from a path-metric
register through the lane-b addition and two compare levels, with 5 to 15 ps
to spare. Hold is not repaired at placement, because it belongs after the clock
tree. Scan fits four chains of at most 1,358 flops.

The engine is still about twice the planned 30,000 instances. The ACS array
alone maps to about 25,000 to 33,000 cells, because a 10-bit adder takes about
40 cells and a compare-select about 50 in this kit, which has no two-input
multiplexer cell, and the array holds 320 adders and 240 compare-selects. The
plan's estimate cannot be met with this arithmetic. The engine count that
follows from these figures is in the cluster placement record.

Not checked in this run: the clock tree, routing and extracted timing.
