Engine, first synthesis and placement
=====================================

The first complete engine RTL had 12-bit path metrics, 10-bit levels and 9-bit
distances, with three-input adders in ACS stage 1 and the first-step zeroing of
the path metrics as a select on the stage-1 operands. Synthesis used
Kogge-Stone adders and a delay-oriented ABC script, with LVT cells.

.. code-block:: text

   synth_stat.txt    104483 cells, chip area 11735.8 um2 (mlse_acs 60408, mlse_bmu 30621)
   floorplan.txt     core 134.68 x 216.00 um, utilization 45.9%, scan flops 6358
   gpl_timing.txt    worst slack max -256.64, tns max -182125.77
   place_timing.txt  setup at SS: WNS -110.3 ps, TNS -71358.4 ps
                     hold at FF: WNS -16.5 ps, TNS -1604.4 ps
   place_cells.txt   instances 100874, SLVT 3479 (3.4%)

   Startpoint: u_bmu/out_first$_DFF_P_
   Endpoint: u_acs/g_stage_2[6].metric[2]$_DFF_P_
                                  -110.30   slack (VIOLATED)

Three results decided the next step. The engine was more than three times the
planned 30,000 cells and over the sign-off ceiling of 60,000. Its 6,358 flops
did not fit four scan chains of at most 1,500. The worst paths started at the
first-step flag, which fans out to all 160 path-metric operands of stage 1.

The fixes that followed were put into one RTL change:

- levels saturated to -64 to 63, so levels and distances are 7 bits and path
  metrics 10 bits (modulo 1024), as the specification now states
- the lane-b distance added before the group compare and the lane-a distance
  after it, since lane a is common to the four candidates of a group
- the absolute value's increment passed to the ACS adders as a carry-in
- the first-step zeroing moved to the path-metric register's input at the end
  of stage 2

The result is in the second placement record.
