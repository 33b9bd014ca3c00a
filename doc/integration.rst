A/B line arbiter: integration notes
===================================

``abarb_top`` is a hard block of about 341 x 440 um (estimate, not yet
placed at this size) with six partitions and 768 units. It takes the A and B
lines and the capture bus on its west edge, gives the merged stream and the
capture bus on its east edge, and has its clocks, resets, scan and register
ring on its south edge. The ports and registers are specified on
the interface page, and the design on the specification page. This page lists
what the chip must provide and what it gets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``core_clk``
     - 850 MHz (1.176 ns) in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - 100 MHz in both modes, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - active low and asynchronous, each held low for at least 16 cycles of
       its own clock, with both clocks running
   * - ``scan_en``
     - 0 in functional mode, 1 while shifting

Each reset is synchronized inside the block, so it may be asserted and
released at any time, and the two are independent. After ``core_rst_n`` rises,
``line_a_ready`` and ``line_b_ready`` stay low for about eight ``core_clk``
cycles, until the partitions' input FIFOs have left reset. After a core reset
the partitions' ``TIMEOUT`` and ``PRESCALE`` are back at their reset values
and must be written again.

Port timing
-----------

The budgets below are the external delays that the block's constraints assume
in functional mode. They count from the mean clock arrival at the block's port
registers, not from the clock pin, and the minimum delays are 0. Inputs are
taken as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input
     - Output
   * - Line A, line B
     - ``line_*_valid``, ``line_*_data``, ``line_*_ready``
     - 530 ps
     - 530 ps
   * - Merged stream
     - ``merge_valid``, ``merge_data``, ``merge_ready``
     - 470 ps
     - 470 ps
   * - Capture bus
     - ``cap_in_*``, ``cap_out_*``
     - 590 ps
     - 590 ps
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 4 ns

``line_*_ready``, ``ring_in_ready``, ``merge_valid`` and ``merge_data`` come
straight from flops. ``merge_ready`` drives only the enables of the output
register and its skid entry, so the book builder may derive it from its own
logic within the 470 ps. Scan ports get 30% of the core period at each end.

Pin edges
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West, level with the central spine
     - line A, line B
     - M4, M6
   * - West, level with the north row
     - ``cap_in_valid``, ``cap_in_data``
     - M4, M6
   * - East, level with the central spine
     - ``merge_valid``, ``merge_ready``, ``merge_data``
     - M4, M6
   * - East, level with the north row
     - ``cap_out_valid``, ``cap_out_data``
     - M4, M6
   * - South, within 60 um of the middle
     - clocks, resets, scan and the ring
     - M5, M7

The exact pin places are in the block's LEF.

Capture bus
-----------

``cap_out_valid`` follows ``cap_in_valid`` exactly three ``core_clk`` edges
later, and while it is 1, ``cap_out_data`` is the ``cap_in_data`` of that same
transfer. While ``cap_out_valid`` is 0 the data holds an older word, so the
host DMA block must look at the data only with the valid. The bus has no
ready, and its three register stages have no reset, so it keeps flowing
through a core reset of the block. For the same reason the MAC cluster must
drive ``cap_in_valid`` from power-up, reset included, and ``cap_out_valid`` is
known three ``core_clk`` edges after that.

Register ring
-------------

The ring needs ``ring_clk`` and ``ring_rst_n`` only, and it answers during a
core reset: a frame for a partition whose core domain is in reset waits in its
node and is executed once the reset ends. Frames may be sent back to back.
Each leaves ``ring_out`` once, in order. We bring it up as follows:

#. Release both resets and read ``IDENT`` of node 0. It returns
   ``0xABA80000`` plus the partition count.
#. Read ``IDENT`` of nodes 1 to ``PARTITIONS``, which return ``0xABA90000``
   plus the partition number. A frame to the next node number comes back with
   done at 0, which shows the end of the ring.
#. Write ``PRESCALE`` and then ``TIMEOUT`` in every partition. For example, a
   timeout of 100 us at 850 MHz is ``PRESCALE`` = 84 (85 cycles, 100 ns a
   tick) and ``TIMEOUT`` = 1000. ``TIMEOUT`` has 15 bits, so the longest
   timeout is 32,767 ticks.
#. Optionally write and read ``SCRATCH``, and read and clear the counters.

Power and routing layers
------------------------

The block routes signals on M2 to M7 and uses M6 and M7 over its partitions,
so chip signals must not cross it. Its power grid runs on M5 to M9, with M8 and
M9 carrying power only. The chip brings VDD and VSS from its bumps onto the
block's M9 straps, which run every 43.2 um. The block's static drop budget is
3% a rail from those straps, shared as 2% for the top and 1% for the
partitions. Its macros take 19 mW a partition (114 mW for six). The logic's
power follows from the workload run and is not measured yet.

Hand-off views
--------------

The block is handed over with these views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with its partitions
   * - LEF
     - abstract of the top (and of the partition)
   * - Liberty
     - timing model of the top at the slow, typical and fast corners
   * - Netlist
     - Verilog of the top and the partition
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - constraints in modes ``func`` and ``shift``

The flow is driven by make targets in the checkout. Those that exist so far
stop at placement.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make kit``
     - don't-use list, clock cells, per-layer RC and stage margins, derived
       from the installed kit
   * - ``make part-synth``, ``make part-floorplan``, ``make part-place``
     - the partition through synthesis, floorplan and placement
   * - ``make part-abstract``
     - the partition's LEF and its Liberty at the slow, typical and fast
       corners, written from the placed partition
   * - ``make top-synth``, ``make top-floorplan``, ``make top-place``
     - the top through synthesis, floorplan and placement, with the
       partition's abstract
   * - ``make bench``, ``make bench-NAME``
     - the testbench on the RTL, every run or one
   * - ``make model``
     - the Murphi protocol models
   * - ``make ci``
     - what CI runs on every landing

Each Liberty view of the partition is written in a session with one corner
loaded and from constraints without driving cells, so it holds no driver
delay of ours. Because it comes from a placed database, it is an estimate
until it is written from the routed partition. The targets that route both
levels and build the other hand-off views are not written yet, so no GDS,
SPEF, top-level Liberty or top-level LEF exists.
