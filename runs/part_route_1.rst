part-route-1: the partition from placement to GDS, and its first sign-off
=========================================================================

The partition flow on commit 64f85bc, before the scan chains were stitched:
the pool macros paired by shared write data, then the clock tree with repair
after it, global route, detailed route, fill and GDS, on six threads. It
decided the pool's pairing and showed what the first full sign-off asks of
the partition.

Pool pairing
------------

All four pool macros share the address, and each half of a record goes to the
same half of both slot pairs. The old pairing put the two halves of one slot
across a channel, so the 128 write-data nets of each half had to cross the
middle macros, where M2 and M4 have no tracks (part-grt-1, 1,105 overflow).
``macros.tcl`` now pairs the macros whose ``wd_in[0]`` share a net. A scratch
global route of the new placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              292449         54029           18.47%             0 /  0 /  0
    M3              409744        151958           37.09%             0 /  0 /  0
    M4              311586         44065           14.14%             0 /  0 /  0
    M5              300814         62921           20.92%             0 /  0 /  0

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Cells
     - Time
   * - Placement (ideal clocks)
     - +133.5
     - +0.8 (before repair)
     - 20,977 and 2,899 taps
     - 3.5 min
   * - Clock tree and repair
     - +7.4
     - +9.4 (FF)
     - 24,052 (2,159 hold and 537 clock buffers)
     - 6.1 min
   * - Global route and repair
     - +9.1
     - +9.4 (FF)
     - 24,365 (2,470 hold buffers)
     - 4.0 min
   * - Detailed route and fill
     - see sign-off
     - see sign-off
     - 24,365 and 40,620 fill cells
     - 55 min

Slack at the clock tree and global route is from a session of our own on the
stage's database with the partition's SDC (propagated clocks, placement or
global-route estimates). The global route had no overflow. The detailed
router started from 11,509 violations after its first pass and took 21
stubborn-tile passes to reach none.

Sign-off
--------

``signoff run signoff/abarb_part.toml`` on this database (``build/signoff_part_1``)
passed lock, placement, grid, size, design, equiv, lvs, parasitics,
electrical, corners, routing, rtl, macros, sdc, coverage, power, bench, ir,
gatesim, drc and mutants, and failed six checks:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Fix
   * - structure
     - scan_in and scan_out unconnected (no chains yet)
     - chains stitched after global placement (next run)
   * - slack
     - setup/func/SS -13.2 ps, scan_en to a clock gate's SE, 4 endpoints
     - scan_en held low in func by case analysis, untimed in the flow
   * - crossings
     - the ring node's frame register is ``out_data`` in the netlist, so its
       entry matched nothing; part_index unlisted
     - entry renamed; part_index listed as static
   * - constrained
     - no bound from core_clk to ring_clk on part_index's paths, which a
       false path had removed
     - part_index timed against ring_clk with the core budget, and bounded
       into core_clk by the crossing bound
   * - exceptions
     - a set_case_analysis without a comment right above it
     - comment added
   * - clocks
     - port_skew/func/SS: 66.1 ps (limit 58.8), a counter behind a clock gate
       at 240.7 ps against a mean of 306.8 ps; 32 of 5,533 port registers over
     - open: the tree builder balances gated branches coarsely

The first correlation figures on this database are in ``doc/parasitics.rst``.
