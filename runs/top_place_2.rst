top-place-2: six partitions and the merge chain
===============================================

``make top-place`` at six partitions, with the merge bus built as a chain of
one kept stage a column (``abarb_merge_column``), on the RTL of commit 606591a
less the ``time_stop`` change. The die was 340.85 x 439.56 um, with column
channels of 10.04 um, edge channels of 10.23 um and a 60 um spine. Rows were
kept only where cells go (the spine and the edge channels), which took the
taps and endcaps from 13,144 to 7,680. The picture is ``top_place_2.png``
(partitions grey, merge buffers blue, line inputs and broadcast green, chain
stages and output orange, capture banks purple).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1 (8 partitions)
     - top-place-2 (6 partitions)
   * - Placed cells
     - 38,480
     - 27,553
   * - Taps and endcaps
     - 16,532
     - 7,680
   * - WNS at SS, ideal clocks (ps)
     - +79.1
     - +282.2
   * - Worst hold at SS (ps)
     - +14.9
     - +12.6
   * - Global-route overflow, M2 to M7
     - about 740,000
     - 16,049

The merge chain from a grant flop to the output register arrived at 696 ps
against 1,117 ps required. The global route used adjustments of 0.5 on M2,
0.3 on M3 and 0.25 above, and three congestion iterations::

    M2 4,622   M3 188   M4 4,903   M5 109   M6 6,119   M7 108   total 16,049

The overflow is horizontal, in two places (``top_congestion.png``, overflowing
cells in red): x 60 to 110 um, where the line inputs meet the broadcast
register, and x 140 to 190 um, where the middle capture bank meets the first
chain stage. The capture bus was routed along the spine rather than on M6
over the north row. At about 35 horizontal tracks a micron of spine, the worst
cut needs about 73 um at 85% use, so the spine is now 75 um. The other way,
which keeps 60 um, is to take the capture bus out of the spine; a scratch run
with the capture banks in the edge channels failed detailed placement
(DPL-0036) and was not pursued.

The early sign-off of this database (``signoff run signoff/abarb_top.toml
--early``) gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing in both modes.
