Cluster placement and the engine count
======================================

The top was synthesized with the engines as black boxes and placed with the
engine views written from the second engine placement. It was placed twice,
first with the planned eight engines and then with the count that the placed
figures give.

.. code-block:: text

   eight engines   die 539.57 x 419.58 um, spine 11.88 um
                   setup at SS: WNS 124.5 ps, hold at FF: WNS -0.3 ps
                   instances 36904, of them 15688 tap cells
   six engines     die 404.78 x 419.58 um, spine 11.88 um
                   setup at SS: WNS 74.5 ps, TNS 0.0 ps
                   hold at FF: WNS 0.4 ps, TNS 0.0 ps
                   instances 32590, of them 12548 tap cells
                   synthesized cells of the top's own logic 19290

.. list-table:: Placed instances of the whole cluster
   :header-rows: 1

   * - ``NUM_ENGINES``
     - engines (62,134 each)
     - top
     - total
     - from 253,000
   * - 8
     - 497,072
     - 36,898
     - 533,970
     - +111%
   * - 7
     - 434,938
     - about 34,700
     - about 469,600
     - +86%
   * - 6
     - 372,804
     - 32,584
     - 405,388
     - +60%

``NUM_ENGINES`` is set to 6, the count that brings the placed total nearest
253,000. The figure for seven engines is interpolated, not placed. Six engines
sustain 4.5 pairs per cycle, within the 4.5 to 6 that the requirements accept,
and the bench's workload run measures 4,500 pairs per 1,000 cycles. The
sign-off goal of 5,990 pairs per 1,000 cycles assumes eight engines, so it
stands as an open item.

The top's instance count is mostly tap cells, because the engines cut the rows
into short pieces and each piece gets taps at both ends. That is left for the
next floorplan change. The top has no power grid yet.
