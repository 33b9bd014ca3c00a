A/B line arbiter: integration notes
===================================

``abarb_top`` is a hard block of 340.848 x 454.140 um that holds six copies of
the hardened partition ``abarb_part`` around a central east-west spine. It
takes the A and B lines and the capture bus on its west edge, gives the merged
stream and the capture bus on its east edge, and has its clocks, resets, scan
and register ring on its south edge. The chip feeds it from bumps over its M9.
The ports and registers are specified on the interface page and the design in
the specification. This page gives what the chip needs to place, supply, clock,
reset, time and test the block.

Every figure names the run that made it. The top's last routed and
signed-off run is top-route-2 (on partition part-route-2). top-route-3 and
top-route-4 (on partition part-route-3) carry the bump array, the top's own
clock tree and the other fixes; top-route-3 stopped in global routing and
top-route-4 in detailed routing. top-route-5, with the middle strip
recentred, is routed with 352 router violations left (detailed routing
stopped after 16 passes) and was signed off without drc and lvs; its
figures stand below where it measured them.

Placement and orientation
-------------------------

The die is 340.848 x 454.140 um (154,793 um2, within the specification's
155,000 um2) with its origin at the lower left corner, and the core is inset by
1.08 um on every side. The partitions stand in two rows
of three. Each copy is 100.224 x 179.550 um, and its pin edge is its own south
edge. The south row is placed MX, which mirrors the copy about its horizontal
centre line, and the north row R0, so every pin edge faces the spine. The
spine runs from y = 189.570 to 264.570 um (75 um).

.. list-table::
   :header-rows: 1

   * - Copy
     - Instance
     - Place
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - P0
     - ``g_part[0].u_part``
     - south row, west
     - MX
     - 10.080, 10.020
     - 110.304, 189.570
   * - P1
     - ``g_part[1].u_part``
     - south row, middle
     - MX
     - 120.384, 10.020
     - 220.608, 189.570
   * - P2
     - ``g_part[2].u_part``
     - south row, east
     - MX
     - 230.544, 10.020
     - 330.768, 189.570
   * - P3
     - ``g_part[3].u_part``
     - north row, east
     - R0
     - 230.544, 264.570
     - 330.768, 444.120
   * - P4
     - ``g_part[4].u_part``
     - north row, middle
     - R0
     - 120.384, 264.570
     - 220.608, 444.120
   * - P5
     - ``g_part[5].u_part``
     - north row, west
     - R0
     - 10.080, 264.570
     - 110.304, 444.120

A point (x, y) of the partition's own frame lands at (x0 + x, y0 + y) in a
north-row copy and at (x0 + x, 189.570 - y) in a south-row copy, where x0 and
y0 are the copy's lower left corner. The plain channels are 10.080 um at the
west and east edges and between P0 and P1, 9.936 um between P1 and P2 (the
columns are rounded to whole sites), and 10.020 um at the south and north
edges. The specification allows 12 um. ``flow/abarb_top/floorplan.tcl`` places
the copies by query from the partition's abstract, and
``flow/abarb_top/config.mk`` sizes the die from it (``PART_COLUMNS`` 3,
``PART_CHANNEL`` 10, ``SPINE_HEIGHT`` 75).

These figures were read from the routed database of top-route-2. The
pin-placed database of top-route-3 has the same die, core and copies.

Pin edges and layers
--------------------

Pins are placed by ``flow/abarb_top/pins.tcl`` within a window for each group,
on M4 and M6 on the west and east edges (``IO_PLACER_H``) and on M5 and M7 on
the south edge (``IO_PLACER_V``), at least two tracks apart. The north edge has
no pins. The block has 2,179 signal pins, counted from the routed database of
top-route-2. The pin placement of top-route-3 gives the same places.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge and window
     - Pins, and their span along the edge (um)
     - Layers
   * - Line A
     - ``line_a_valid``, ``line_a_ready``, ``line_a_data[319:0]``
     - west, level with the spine
     - 322, y 212.50 to 244.33
     - 122 on M4, 200 on M6
   * - Line B
     - ``line_b_valid``, ``line_b_ready``, ``line_b_data[319:0]``
     - west, level with the spine
     - 322, y 206.03 to 243.60
     - 278 on M4, 44 on M6
   * - Capture in
     - ``cap_in_valid``, ``cap_in_data[543:0]``
     - west, level with the north row
     - 545, y 265.62 to 299.92
     - 358 on M4, 187 on M6
   * - Merged stream
     - ``merge_valid``, ``merge_ready``, ``merge_data[319:0]``
     - east, level with the spine
     - 322, y 216.21 to 241.68
     - 122 on M4, 200 on M6
   * - Capture out
     - ``cap_out_valid``, ``cap_out_data[543:0]``
     - east, level with the north row
     - 545, y 265.62 to 298.67
     - 345 on M4, 200 on M6
   * - Clocks and scan inputs
     - ``core_clk``, ``ring_clk``, ``scan_en``, ``scan_in[8:0]``
     - south, within 60 um of the middle
     - 12, x 110.51 to 111.56
     - M5
   * - Resets, ring and scan outputs
     - ``core_rst_n``, ``ring_rst_n``, ``ring_in_*`` (50),
       ``ring_out_*`` (50), ``scan_out[8:0]``
     - south, within 60 um of the middle
     - 111, x 163.34 to 177.42
     - M7

``core_clk`` enters at x = 110.51 um, at the foot of the channel between P0
and P1, where the top's clock trunk starts. A pin is a minimum-width stub at
the die edge, 24 nm wide and 84 nm deep on M4 and M5 and 32 nm wide and 69 nm
deep on M6 and M7. The exact places are in the block's LEF.

Bumps and supply current
------------------------

The block's supply pins are the bumps of the chip, in an array over the whole
die. VDD and VSS alternate in a checkerboard, and a row of bumps passes over
the middle row of each partition row, where the partitions' current comes up.
The grid below them is described on the power grid and bumps page, and the
pitch is derived there (Bump pitch). ``flow/abarb_top/pdn.tcl`` builds the
array by query from the copies' places. The figures below are from the
floorplan of top-route-3, the first run with the array.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 36.768 um in x (a third of the column pitch) and 42.425 um in y (a
       sixth of the distance between the two rows' middle rows)
   * - Columns
     - 9, at x = 23.42 um and every 36.768 um up to 317.57 um
   * - Rows
     - 11, at y = 14.95 um and every 42.425 um up to 439.19 um
   * - Count
     - 99: 49 VDD and 50 VSS. The bump at (23.42, 14.95) um is VSS.
   * - Pad
     - 16 x 16 um, centred on its row and column, above M9
   * - Pin
     - one block pin a bump, with a 2.0 x 16 um box on each M9 strap of its
       net under the pad: 2 or 3 a bump, 114 boxes for VDD and 111 for VSS

The sign-off of top-route-2 drew 295.7 mW in the workload run (mode ``func``,
typical corner), of which the six partitions took 271.1 mW (45.18 mW each, the
figure of the partition's own sign-off of part-route-2) and the top's own
cells 24.6 mW. At 0.7 V that is 422 mA a rail, so a bump carries 8.6 mA on
average and about 11.2 mA over a partition, where the current density is
3.59 A/mm2 against 2.73 A/mm2 over the whole block.

The static drop limit of 3% a rail is shared as 1% for the partition and 2%
for the top. A scratch run on the top-route-2 database with this grid and
these bumps in place of the old supply pins read 1.31% on VDD and 1.49% on
VSS. The sign-off of top-route-2 itself was fed from 8 M9 straps and read
12.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Workload power
     - 299.4 mW at TT
     - top-route-5 sign-off
   * - Static drop, VDD and VSS, fed at the bumps
     - 1.33% (9.3 mV) and 1.56% (10.9 mV)
     - top-route-5 sign-off

M6 and M7 over the partitions
-----------------------------

The partition routes and supplies itself on M1 to M5. Its LEF obstructs M1 to
M5 over its whole outline and nothing above, and its supply pins are its M5
straps. M6 and M7 over the partitions belong to the top, and M8 and M9 carry
only the top's grid. The block as a whole uses every layer up to M9, so chip
signals must not cross it.

The top uses M6 and M7 over the partitions for two things:

* Supply straps, which join the partitions' M5 pins from M6. Over every copy
  a VDD and VSS pair of M6 straps (0.544 um wide, 0.096 um apart) repeats
  every 5.4 um, with one pair straddling the copy's middle row, and M7 straps
  (0.544 um, 0.192 um apart) repeat every 5.4 um. In the floorplan of
  top-route-3 they cover 19.6% of M6 and 20.3% of M7 over each copy. That
  leaves about 2,250 of the 2,805 M6 tracks (64 nm pitch, east-west) and
  about 1,250 of the 1,566 M7 tracks (64 nm pitch, north-south) across a copy.
  In top-route-2, with its older grid, the straps covered about 5% of each.
  top-route-3's global route overflowed on M6 in the spine, so top-route-4
  keeps one M6 pair every 10.8 um over the copies (about half the M6 of
  top-route-3) and 0.288 um M6 straps outside them.
* Signal wires. The plan puts the capture bus (545 nets) on M6 over the north
  row, and the south pins reach the spine over P1. The router decides the
  rest. In top-route-2 the top's signal wire over each copy was:

.. list-table::
   :header-rows: 1

   * - Copy
     - M6 (um)
     - M7 (um)
   * - P0
     - 980
     - 349
   * - P1
     - 769
     - 10,355
   * - P2
     - 513
     - 58
   * - P3
     - 432
     - 1,354
   * - P4
     - 408
     - 664
   * - P5
     - 1,209
     - 1,351

The long M7 over P1 is 121 nets that run across its full height, from the
south edge channel, where the south pins and their buffers stand, to the
spine.

The partition's sign-off extraction sees nothing above M5, so the coupling of
its M5 wires to the top's M6 is not in its own timing. We therefore time the
partition with a grounded wire on every M6 track over the whole die. That cover
takes half of the layer's area, more than the top's straps (19.6%) and signal
wires, the capture bus included, take together. The method and its figures are
under Coupling from the top's M6 in Parasitics and stage margins. On the final
database of part-route-2 that cover leaves setup at SS at +2.3 ps and takes
hold at FF to -1.1 ps at one endpoint (a scan input in the release queue),
which is open. The top's actual M6 of top-route-2 over P5, the copy with the
most, cost 0.5 ps of setup and 0.1 ps of hold. M7 and switching neighbours are
not modelled.

Clock arrival and insertion delay
---------------------------------

Each partition has its own tree behind its ``core_clk`` and ``ring_clk`` pins.
Its Liberty view gives that tree's mean insertion delay as a clock tree path,
and the top's tree is balanced so that the partitions' registers and the top's
own registers see the same edge (the clock tree page). The port budgets below
count from the mean clock arrival at the block's registers, and sign-off holds
every port register within 5% of the period of that mean, 58.8 ps for
``core_clk`` in mode ``func``. For the chip's own tree, the block's
``core_clk`` pin is therefore a sink whose insertion delay is the top's mean
register arrival in the table below, and the chip's registers on the port
paths should be balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Partition ``core_clk`` insertion delay in its views
     - 288.0 ps
     - 223.7 ps
     - 188.1 ps
     - part-route-2
   * - Partition ``ring_clk`` insertion delay in its views
     - 44.5 ps
     - 34.0 ps
     - 28.3 ps
     - part-route-2
   * - Partition ``core_clk`` insertion delay in the views that top-route-3
       and top-route-4 read, written from part-route-3
     - 243.9 ps
     - 189.1 ps
     - 159.0 ps
     - part-route-3
   * - Top ``core_clk`` mean register arrival (stock tree)
     - 634.5 ps
     - 500.6 ps
     - 426.8 ps
     - top-route-2 sign-off
   * - Top ``core_clk`` port skew (limit 58.8 ps)
     - 83.1 ps
     - 89.2 ps
     - 92.4 ps
     - top-route-2 sign-off
   * - Top ``ring_clk`` mean register arrival
     - 309.1 ps
     - 247.2 ps
     - 212.6 ps
     - top-route-2 sign-off
   * - Top ``ring_clk`` port skew (limit 500 ps)
     - 158.9 ps
     - 140.2 ps
     - 129.6 ps
     - top-route-2 sign-off
   * - Top ``core_clk`` mean register arrival and port skew, own tree,
       placement estimates
     - 590.1 ps and 11.4 ps
     - not measured
     - not measured
     - scratch run on the top-route-2 placement
   * - Top ``core_clk`` mean register arrival (own tree)
     - 565.2 ps
     - 440.5 ps
     - 370.6 ps
     - top-route-5 sign-off
   * - Top ``core_clk`` port skew (own tree, limit 58.8 ps)
     - 40.2 ps
     - 33.1 ps
     - 29.6 ps
     - top-route-5 sign-off
   * - Top ``ring_clk`` mean register arrival and port skew (limit 500 ps)
     - 330.0 ps and 211.9 ps
     - 263.4 ps and 175.1 ps
     - 227.4 ps and 155.5 ps
     - top-route-5 sign-off

In top-route-2 the stock tree left 10 of the 2,688 ``core_clk`` port registers
over the limit, the worst being the line A input's write pointer at 717.6 ps
at SS against the mean of 634.5 ps. top-route-5 is the first routed run
with the top's own tree (``cts.tcl``) to reach sign-off: no port register
over the limit, 40.2 ps at SS. The tree balances against the insertion delay
of the views it reads. In shift mode the limit is 5% of 10 ns, 500 ps.

Port budgets
------------

The budgets are the external delays that the block's constraints assume
(``func.sdc`` and ``shift.sdc`` of the top), held to the specification's by
sign-off. They count from the mean clock arrival at the registers of the
port's clock. Every minimum delay is 0, inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs load 10 fF. In mode ``shift`` both clocks
run at 10 ns and ``scan_en`` is held at 1, and the functional ports keep their
functional budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - ``func`` input
     - ``func`` output
     - ``shift`` input
     - ``shift`` output
   * - Line A and line B (``line_*_valid``, ``line_*_data`` in,
       ``line_*_ready`` out)
     - ``core_clk``
     - 530 ps
     - 530 ps
     - 530 ps
     - 530 ps
   * - Merged stream (``merge_ready`` in, ``merge_valid``, ``merge_data``
       out)
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 470 ps
     - 470 ps
   * - Capture in (``cap_in_valid``, ``cap_in_data``)
     - ``core_clk``
     - 590 ps
     -
     - 590 ps
     -
   * - Capture out (``cap_out_valid``, ``cap_out_data``)
     - ``core_clk``
     -
     - 590 ps
     -
     - 590 ps
   * - Register ring (``ring_in_valid``, ``ring_in_data``,
       ``ring_out_ready`` in, ``ring_in_ready``, ``ring_out_valid``,
       ``ring_out_data`` out)
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns
   * - Scan, chains 0 to 7 (``scan_in[7:0]``, ``scan_en`` in,
       ``scan_out[7:0]`` out)
     - ``core_clk``
     - 352.8 ps (``scan_en`` held at 0)
     - 352.8 ps
     - 3.0 ns (``scan_en`` held at 1)
     - 3.0 ns
   * - Scan, chain 8 (``scan_in[8]`` in, ``scan_out[8]`` out)
     - ``ring_clk``
     - 352.8 ps
     - 352.8 ps
     - 3.0 ns
     - 3.0 ns
   * - Resets (``core_rst_n``, ``ring_rst_n``)
     - none
     - 1,176 ps from the pin to its synchronizer, no hold check
     -
     - 1,176 ps, no hold check
     -

The scan budgets are 30% of the core period at each end (the project's own,
since the specification sets none). The resets enter two-flop synchronizers
and are bounded rather than timed.

As an example, ``merge_data`` has an output budget of 470 ps, so the block's
own path from its output register to the pin must fit in 1,176 - 470 - 35 =
671 ps at SS, counted from the mean arrival, and the book builder gets 470 ps
from the pin to its register, which must be clocked at that same mean
arrival. ``merge_ready`` may come from the book builder's logic within its
470 ps, because it only drives the enables of the output register and its
skid entry.

Resets
------

Both resets are active low and asynchronous. Each enters an
``abarb_reset_sync`` beside the south pins, a two-flop synchronizer followed
by a delay line, so that the top's logic and the partitions' deepest reset
stage (``PART_RST_STAGES``, 2) enter and leave reset on the same edge. Every
other reset in the block is synchronous. The two resets are independent and
may be asserted and released at any time, but both clocks must run while
either is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time at the pin
     - What it must cover
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 8 cycles from the pin to the deepest partition flop, and 8 for
       stages that the floorplan may add
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - 9 cycles (12 with ``core_clk`` at 100 MHz) for the ring reset to reach
       every node and for each node's acknowledge to settle across both
       clocks

The cycle counts are derived in the specification (Resets, Minimum lengths).
A reset of one domain alone clears that domain and the handshakes that cross
from it, and nothing else (the interface page, Resets):

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect at the ports
   * - ``core_rst_n``
     - Every record in the block, every unit's state, the partitions'
       ``TIMEOUT`` and ``PRESCALE``, node 0's ``SCRATCH`` and all counters are
       cleared, so software must write ``TIMEOUT`` and ``PRESCALE`` again. ``line_a_ready`` and
       ``line_b_ready`` fall one edge before the line inputs enter reset and
       rise only after the partitions' input FIFOs have left it, about 8
       ``core_clk`` cycles after the release. ``merge_valid`` is low from the
       edge on which the output register enters reset. The capture bus keeps
       flowing and the ring keeps answering: a frame for a partition in
       reset waits in its node and is executed afterwards.
   * - ``ring_rst_n``
     - Frames inside the ring are lost. ``ring_in_ready`` and
       ``ring_out_valid`` are low until the ring has left reset. The core
       side of each node's handshake is cleared through its own synchronizer,
       and the core registers, counters and traffic keep going. A read and
       clear whose frame is lost may still have cleared its counter, and a
       lost frame executes, if at all, before ``ring_in_ready`` rises again.

The capture pipe has no reset at all, so the MAC cluster must drive
``cap_in_valid`` from power-up, and ``cap_out_valid`` is known three
``core_clk`` edges later.

Scan
----

Test is full scan with nine chains at the top: chains 0 to 7 on ``core_clk``
and chain 8 on ``ring_clk``, from ``scan_in[n]`` to ``scan_out[n]``. The top
stitches its own flops and the partitions' chains into them after global
placement, in the order that the placement gives. Each partition has four
``core_clk`` chains and one ``ring_clk`` chain:

.. list-table::
   :header-rows: 1

   * - Partition chain
     - Clock
     - Flops
   * - 0
     - ``core_clk``
     - 1,475
   * - 1
     - ``core_clk``
     - 1,223
   * - 2
     - ``core_clk``
     - 1,444
   * - 3
     - ``core_clk``
     - 1,391
   * - 4
     - ``ring_clk``
     - 54

These lengths are the same in part-route-2 and in part-route-3, whose views
top-route-3 and top-route-4 read. Every scan flop is an ``SDFHx1_ASAP7_75t_L``, which has only a QN
output, so the chains invert at every flop. A bit comes out of ``scan_out``
inverted once per flop of its chain, that is inverted when the chain's length
is odd and true when it is even. The top's chains in top-route-2, from scan
input to scan output, were:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in`` (top flops, partition chains as P copy.chain)
     - Flops
     - Inversions
     - At ``scan_out``
   * - 0
     - ``core_clk``
     - 1,331 top, P0.3, P0.2, P0.1, 24 top
     - 5,413
     - 5,413
     - inverted
   * - 1
     - ``core_clk``
     - 970 top, P0.0, 47 top, P5.0, 344 top, P1.0
     - 5,786
     - 5,786
     - true
   * - 2
     - ``core_clk``
     - 1,456 top, P4.3, P3.3, P2.3
     - 5,629
     - 5,629
     - inverted
   * - 3
     - ``core_clk``
     - 592 top, P5.3, P5.2, P5.1, 868 top
     - 5,518
     - 5,518
     - true
   * - 4
     - ``core_clk``
     - 1,480 top, P4.0, P4.1, P4.2
     - 5,622
     - 5,622
     - true
   * - 5
     - ``core_clk``
     - 890 top, P1.3, P1.2, P1.1, 620 top
     - 5,568
     - 5,568
     - true
   * - 6
     - ``core_clk``
     - P2.0, P2.1, P2.2, 1,190 top
     - 5,332
     - 5,332
     - true
   * - 7
     - ``core_clk``
     - 1,185 top, P3.0, P3.1, P3.2, 544 top
     - 5,871
     - 5,871
     - inverted
   * - 8
     - ``ring_clk``
     - 50 top, P0.4, 109 top, P5.4, P1.4, P4.4, P3.4, P2.4
     - 483
     - 483
     - inverted

That is 11,700 top flops and 45,222 in all. ``make scan-shift`` passed all nine
chains on the top-route-2 netlists (and the partition's five on its own).
Top-route-3 stitched its chains after its own placement to within 25 flops of
these: 5,406, 5,772, 5,654, 5,517, 5,622, 5,570, 5,332, 5,872 and 489, with
chain 8 visiting P4 before P1. Since the polarity at ``scan_out`` follows the
length, chains 0, 2, 3 and 7 change polarity between the two runs, so test
patterns must be generated from the chain report of the final database
(``scan_chains.json``, written by the flow beside it).

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The
longest chain takes 5,872 shift cycles, 58.7 us a load. ``scan_en`` is also the
test enable of every clock gate.

Limits of the partition's abstract
----------------------------------

The top reads each partition through its LEF and Liberty views. Those views
are written from the routed partition with its own extraction, one corner in
each session, because ``write_timing_model`` with several corners loaded gives
every view the slow corner's clock-to-output. The kit has one set of
extraction rules, so the one SPEF serves every corner and the corners differ
only in their Liberty. The views have these known limits:

* ``write_timing_model`` writes one table per output arc, from the late path
  only. The hand-off therefore adds an early view at each corner,
  ``abarb_part_<corner>_early.lib``: the same cell, pins, areas, clock pins
  and input checks, with each clocked output's delay tables moved to the
  earliest arrival at the pin's own load (without derates, as the late view
  is written) and its transition tables scaled by the early to late slew.
  A top reads the late view and then the early one for early paths only,
  for example ``read_liberty -corner slow abarb_part_slow.lib`` followed by
  ``read_liberty -corner slow -min abarb_part_slow_early.lib``; OpenSTA then
  takes every hold path through the partition from the early view (tried on
  a small netlist: a 50 ps shift of the early view moved only the min
  arrival). Against flat timing of part-route-3's routed partition
  (``make abstract-check`` on the views of the last ``make handoff``),
  every arc agrees within 0.8 ps at SS and 0.3 ps at FF (4,038 arcs at
  each corner, none beyond the check's 5 ps), once the output tables come
  from flat timing (next item). The early view is not yet read by the
  top's own flow; the earlier figures below are those of the single view.
* ``write_timing_model`` builds a clocked output's delay table from the
  arrival at the pin's own capacitance plus the driving cell's own delay
  slope, and its transition table from the driving cell's slew, so the wire
  from the driver to the pin is left out as soon as the top adds a load.
  With the SDC's 10 fF, output setup read up to 16.1 ps (SS) and 20.4 ps
  (FF) earlier than flat timing (worst ``out_data[254]``, whose pin sees a
  207 ps slew where the table gave 127 ps), and 384 and 521 of the 4,038
  arcs differed by more than 5 ps. ``scripts/part_view_outputs.tcl``, run
  in the same session after ``write_timing_model``, times the partition
  again at each load of each output's table (its extraction read again
  after each load) and writes the delay and transition tables from flat
  timing; a view whose value at the pin's own capacitance differs from flat
  timing by more than 0.5 ps is refused (bad case ``make -f mk/handoff.mk
  abstract-check-case-outputs``). top-route-6 was built with the views
  written before this step; the next top run reads the new ones.
* With the single late view, against flat timing of the routed part-route-2
  partition (``make abstract-check``), output hold read about 20 ps kinder
  (median 21.4 ps at SS, worst 28.5 ps at SS and 17.4 ps at FF), and on
  part-route-3 up to 35.3 ps (SS) and 17.2 ps (FF) kinder. The top's
  flow repairs against the views with the partitions' early arcs 7% faster
  and late arcs 4% slower, on top of the 5% variation derate. Sign-off's
  modes do not carry that extra derate.
* The kit's SRAM and register-file models (``fakeram_256x128``,
  ``fakeregfile_64x64``) have a typical view only. The same view is read at
  SS and FF, with twice the cells' derate (10%). Every figure that passes
  through a macro, and every view of the partition, is an estimate for that
  reason.
* The partition is timed without the top's M6 above it except in the
  coupling run described under M6 and M7 over the partitions.

Because of the first limit, flat timing of the whole hierarchy
(``make timing-flat``, the top's netlist and SPEF with the six partitions'
netlists and SPEF) is the judge for every path between a partition and the
top, and sign-off's figures on those paths through the views are estimates.
The port budgets are one constraint in both readings. The SDC counts them
from the register that ``at_mean_arrival`` puts nearest the mean clock
arrival, which over the flat design would include the partitions' registers
and so choose another register (on top-route-7 a partition register at SS,
with line input hold 7.7 ps worse at SS and 3.2 ps kinder at FF than
sign-off on the same paths). Each flat session therefore first reads the
top's final database with the partition's Liberty view of its corner, the
top's SPEF and the SDC in openroad, as sign-off does (openroad's database
is what lets ``at_mean_arrival`` leave the partitions out as hardened
blocks), keeps the register chosen for each clock, and then reads a copy
of the SDC in which each ``[at_mean_arrival CLOCK]`` names that register.
The session fails if the SDC holds other calls than one for each of
``core_clk`` and ``ring_clk``, if a clock has no register, or if the flat
netlist lacks it (bad case ``no_mean_arrival`` of ``make -f mk/timing.mk
timing-flat-cases``). In mode ``func`` flat timing then differs from
sign-off only where the partition's abstract misreads a path. In mode
``shift`` ``scan_en`` is held high. The kit's clock gates (``ICG*`` in the
SEQ Liberty files) carry, beside an unconditional ``CLK`` to ``GCLK`` arc,
two falling arcs with a ``when`` condition (``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``); where ``ENA`` or ``SE`` is held at 1, OpenSTA keeps the
conditional arc that holds and disables the unconditional one, so no rising
edge passes the gate. With the kit's files the hierarchical reading found
a rising ``core_clk`` edge at 214 top registers and a ``ring_clk`` edge at
69, left the others untimed and chose other reference registers than
sign-off, which reads the clock gates without that condition. Both
readings therefore read run-time copies of the kit's SEQ files that
``mk/timing.mk`` writes under its output folder with
``scripts/icg_liberty.py``: the 20 ``when`` lines of the ten clock gates'
``CLK`` to ``GCLK`` arcs are removed from each file and every table is
kept. The make stops if a kit file is missing or if another number of
lines would be removed (bad case ``icg_when_gone``: the copy run on a file
without those lines). On the release run's final files (top-route-7's
netlist, database and SPEF, part-route-4's netlist and SPEF, and the
partition's slow and fast views), the hierarchical reading in ``shift``
then finds a rising edge at 12,727 ``core_clk`` and 165 ``ring_clk`` top
registers, and both modes take sign-off's reference registers:
``u_broadcast.g_column[0].a_data[190]$_DFF_P_`` (SS) and
``u_merge.g_buffer[4].u_buffer.g_entry[1].stored[131]$_DFF_P_`` (FF) for
``core_clk``, ``u_ring_reset.part_rst[0]$_DFF_P_`` (SS) and
``u_ring_reset.part_rst[5]$_DFF_P_`` (FF) for ``ring_clk``. Flat timing in
``shift`` then reads the same hold misses as in ``func``, among them the
input ``line_b_data[294]`` into ``u_line_b`` at -9.7 ps (SS) and -18.0 ps
(FF), as sign-off reads them; setup passes with 496.7 ps (SS) and 809.4 ps
(FF) of slack. Mode ``func`` reads the same figures with either Liberty.
On top-route-2 flat timing missed on paths from the partitions' outputs into
the merge (setup into the grant registers, hold into the merge buffers), where
the views read about 60 ps less hold miss.

Coupling at the partitions' pins. ``read_spef -path`` grounds a coupling
capacitance only on an end that lies on the net being read, and under
``-path`` a port's node is the partition copy's pin, whose net is the top's
net outside, so every coupling capacitance with an end on a port node was
lost, while the partition's own reading (its sign-off, its views and the
abstract check) grounds it on the port. part-route-5's extraction puts the
long last segment of an output wire on its port node: ``out_data[203]``
carries 17.87 fF, 15.4 fF of it coupling to ``out_data[100]`` and
``out_data[207]`` at the port, and flat timing of top-route-12 saw 6.3 fF on
the whole net, the top's part included. Its hold miss of -11.9 ps at SS
(``u_drain.out_data[203]`` into the merge's buffers) came from that: with the
coupling counted the same endpoint reads +23.9 ps and the worst hold at SS
+19.5 ps (a run of the session on top-route-12's files). Since then each
session reads every partition SPEF from a copy in which each coupling line
with an end on a port of its own net is a grounded capacitance on the ends
that lie on that net (2,113 lines, 189.4 fF in part-route-5's file), and
it fails if any boundary net of any copy carries another capacitance than
the two files give it: the top's ``*D_NET`` total of its net plus each
copy's inner total on that net, within 1% and 0.02 fF (6,072 boundary nets
on top-route-12; bad case ``heavier_boundary_net``: the total of the first
boundary net, an input, raised by 10 fF in one copy's file). Every flat figure of earlier runs in
this document and in ``runs/`` was read without that coupling: hold on
paths out of and into the partitions reads too pessimistic there, and
setup on them too kind. With it, ``make timing`` in top-route-13's ``make
signoff`` run (``runs/top_route_13.rst``) read flat timing met in both
modes: setup +26.8 ps (SS) and +292.8 ps (FF) in ``func``, +475.6 and
+786.4 ps in ``shift``; hold +19.5 ps at SS (a drain output into the
merge's buffers) and +0.6 ps at FF (inside the partitions) in both.

.. list-table::
   :header-rows: 1

   * - Flat timing, mode ``func``
     - top-route-2
     - top-route-6
     - top-route-7 (release)
     - top-route-8
   * - Setup at SS
     - -37.0 ps (4 endpoints)
     - +8.4 ps (inside the partitions)
     - +8.4 ps (inside the partitions)
     - +8.4 ps (inside the partitions)
   * - Hold at SS
     - -64.1 ps (1,454 endpoints)
     - +7.8 ps (partition 4's outputs into its merge buffer)
     - -17.4 ps (2 endpoints, ``line_b_data[294]`` into line B; -9.7 ps
       with the port budgets of the hierarchical reading)
     - +8.2 ps (inside the partitions)
   * - Hold at FF
     - -33.9 ps
     - +1.5 ps (inside the partitions)
     - -20.5 ps (10 endpoints, the ring head's port into its node)
     - +1.5 ps (inside the partitions)

The top-route-8 column comes from ``make timing`` inside its ``make
signoff`` run, with the reference registers of the hierarchical reading
and the clock gates' copies described above; mode ``shift`` reads the same
hold figures there, and setup +496.7 ps at SS.

Hand-off views
--------------

``make handoff`` writes both levels' views from their final databases. The
top is handed over as GDS (with the six partition copies merged in), a LEF
abstract, a Verilog netlist, SPEF and an SDC for each of ``func`` and
``shift``. The partition comes with its GDS, LEF, netlist, SPEF, Liberty at
the slow, typical and fast corners, SDC for both modes and its chain report.
The partition also comes with an early Liberty view at each corner (see
Limits of the partition's abstract), and the top with its chain report. The
top has no Liberty model of its own. The chip times it from its netlist and
SPEF, with the partition's views or, for the paths between a partition and
the top, with the partitions' netlists and SPEF as flat timing does.

``make handoff`` ran inside top-route-10's ``make signoff`` run
(``runs/top_route_10.rst``) and built every view from part-route-4 and
top-route-10. top-route-10 is routed with no violation and passes drc, lvs,
setup and hold, but misses the slew limit on one pin (0.3224 ns against
0.32 ns), so its views are not for tape-out. ``make handoff`` ran again
inside top-route-13's run (``runs/top_route_13.rst``), whose two levels
sign-off passes: it wrote the top's files from top-route-13 and kept the
partition's, built from part-route-5 in top-route-12's run. That run reused
builds in a scratch clone by their content stamps. Release 2.0
(``runs/release_2_0.rst``), ``make signoff`` from a clean checkout of
commit d965dad, built both levels again from synthesis with the same
databases byte for byte on the machine that had built them, and ran
``make handoff`` on them. On another machine of the same kind the top's
layout came out different (``runs/rebuild_intel_1.rst``).

Release 2.1 (ECO 1)
-------------------

Release 2.1 repairs two defects of the partition and changes nothing that
software sees in the register map:

* A saturated overflow mark no longer outlives its count. Once the other line
  has delivered every overflowed number, a later loss on one line is held and
  filled as usual, where release 2.0 could pass the next record with a gap
  report and drop the other line's copy that arrived in time (interface
  page, Ordering rules).
* A single unit that both lines keep busy takes one record every second
  cycle, 1,000 in 2,000 cycles, where release 2.0 took 992 to 993, because the
  timeout scanner's visit of that unit took one of its record slots
  (specification, Timeout scanner and gap time).

The change is made as an ECO on release 2.0's routed partition database
(``make part-eco1``, ``flow/abarb_part/eco1.tcl``). The partition's ports,
pins, pin order and outline do not change, and the ECO routes only inside the
extent of release 2.0's shapes, which release 2.0's LEF obstructs on M1 to M5.
The top's netlist, placement, clock tree and wires therefore stay those of
top-route-13.
An integrator swaps these partition views for release 2.1:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1
   * - GDS, Verilog netlist, SPEF
     - new (``build/eco1/part``)
   * - Liberty at each corner, and the early views
     - new, written from the ECO database (``make part-eco1-views``)
   * - LEF
     - release 2.0's, which the top's layout was made with and which the
       top's sign-off reads. ``make part-eco1-views`` compares the LEF
       written from the ECO's database with it: the same pins, size and
       properties, and each obstruction within release 2.0's
   * - Chain report
     - core chain 2 is 11 flops longer (1,444 to 1,455), and its inversion
       parity changes with the odd count
   * - The top's GDS and chain report
     - written again by ``make top-eco1`` with the new partition GDS and the
       longer segments; the top's netlist is unchanged

Release 2.1 is part-eco1-7 and top-eco1-2 at commit ae93cf1. The partition
reads SIGNOFF PASS (setup +12.2 ps at SS, hold +5.2 ps at FF) and the top
SIGNOFF OPEN: 29 checks pass, and the frozen check stays open on a ``tool:``
row, since it stops on a final database equal to its start, with ``make
top-eco1-unchanged`` in its place. The project's own checks pass on both
ECO databases (scan shift through all nine chains, flat timing with setup
+14.6 ps at SS and hold +3.0 ps at FF, the hand-off views and their abstract
check). ``make signoff`` has not been run from a clean checkout on this
release. The runs are in ``runs/part_eco1_2.rst`` to
``runs/part_eco1_7.rst`` and ``runs/top_eco1_2.rst``.
