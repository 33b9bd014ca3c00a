top-route-1 and top-route-2: the top to GDS, and its first full sign-off
========================================================================

Both runs take the top from the RTL to GDS with six copies of the
partition of part-route-2 (north row R0, south row MX), the chains stitched
after global placement (eight core chains of 5,332 to 5,871 flops through
the top's flops and three or four partition chains each, and a ring chain of
483 flops), the tree balanced against the partition's insertion delay, and
signals on M2 to M7. They differ in the partition's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Partition views
     - from its clock-tree database (289 ps mean insertion at SS)
     - from its final database and extraction
   * - Hold cells after the tree / global route
     - 2,653 / 2
     - 3 / 377
   * - Global-route overflow
     - 0
     - 0
   * - Detailed route
     - no violation after its 16th stubborn-tile pass, six threads
     - no violation, four threads, 99 minutes from the views to GDS
   * - Cells, taps (the partitions apart)
     - 33,820, 8,139
     - 32,344, 8,139
   * - Instances with six partitions (23,740 cells, 2,899 taps, 6 macros each)
     - 201,829
     - 200,353
   * - IR drop in the flow's final report
     - 4.03%
     - 3.99%

The picture of top-route-1 is ``top_route_1.png``, that of top-route-2
``top_route_2.png``.

Sign-off of top-route-1
-----------------------

``build/signoff_top_1``, with the partition's final views. The run was
stopped after these checks, to give its cores to top-route-2's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, grid, parasitics, corners, coverage,
       routing, lvs, power, bench
     - pass
   * - structure, crossings
     - failed on 21 constant unit ID bits and three crossing entries; both
       pass with the corrected configuration (``build/sig_top_x``)
   * - macros
     - the partition's final LEF differs from the post-CTS LEF the layout
       was made with (threshold implant and M1 obstructions)
   * - equiv, rtl
     - the partitions' ``scan_in`` pins are rewired by the top's stitching;
       619 registers unmatched by name, where flat synthesis merged equal
       registers (``part_a_valid`` with ``u_broadcast.line_a_valid``, the
       credit counters)
   * - electrical
     - slew over 0.32 ns on 1,366 pins at SS (worst 0.680 ns on a long-wire
       buffer's input), capacitance over the limit on 87 pins (worst 110 fF
       against 92)
   * - slack
     - setup -20.3 ps at SS (``line_b_valid`` to a line input's clock gate,
       10 endpoints); hold -23.6 ps at SS on partition outputs into the merge
       buffers (127 endpoints), -33.6 ps at FF on ``scan_in[8]``
   * - ir
     - 12.2% on VDD and 11.9% on VSS at a partition, fed from the top's 8
       supply pin shapes on M9 (limit 2%)

The project's own measurements on top-route-1 (``make timing``): flat timing
over the top and six partition netlists with their SPEFs gave setup -18.9 ps
(6 endpoints, the merge's grant to its output register) and hold -65.6 ps
(1,238 endpoints, partition outputs into the merge buffers) at SS in func,
hold -43.6 ps at FF, and shift met at SS but missed hold by 31.0 ps at FF (18
endpoints). The capacitance estimate read 0.752 of the extraction at the
median, with 7.5% of long nets within 10%, and 10 endpoints that met the
post-CTS margin failed after routing (worst -20.3 ps, the line inputs' clock
gates and the merge output). All of these miss their goals.

The hold misses on the partition outputs are the trap that the flow notes
name: the top was balanced against post-CTS views, whose clock-to-output
differs from the routed partition's. top-route-2 was built with the final
views for that reason.

Sign-off of top-route-2
-----------------------

``signoff run --record`` with the partition's final views
(``build/signoff/abarb_top``). It passed lock, size, placement, structure,
grid, crossings, design, macros, coverage, bench, parasitics, corners,
power, routing, lvs, gatesim (24 of 24 runs on both netlists), exceptions,
constrained, sdc, mutants, drc and goals (22 checks), left levels open on
the partition's open item, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-1
     - top-route-2
   * - slack, setup at SS
     - -20.3 ps, 10 endpoints
     - -48.4 ps, 6 endpoints (a partition's ``out_valid`` into the merge's
       grant register)
   * - slack, hold
     - -23.6 ps at SS (127 endpoints), -33.6 ps at FF
     - -3.5 ps at SS (14 endpoints), -29.1 ps at FF on ``scan_in[8]``
       (3 endpoints)
   * - electrical
     - slew on 1,366 pins, capacitance on 87
     - slew on 1,304 pins (worst 0.693 ns), capacitance on 89 to 92 (worst
       103 fF)
   * - clocks
     - not reached
     - port skew 83.1 ps (limit 58.8), the line inputs' write pointers late
   * - ir
     - 12.2%
     - 12.2% on VDD, 11.9% on VSS (limit 2%)
   * - equiv, rtl
     - as described above
     - the same: rewired partition scan pins, and registers merged by flat
       synthesis that the check matches by name

The final views took most of the hold miss on the partition outputs away
(127 endpoints to 14). What stays open is physical: the top has no
post-route repair, so long spine wires keep their slew; its supply enters
through 8 pin shapes on M9 with no bump plan; and its line inputs' write
pointers sit 83 ps after the mean arrival.

Flat timing of top-route-2 (``make timing-flat``) still reads hold -64.1 ps
on 1,454 partition outputs into the merge buffers at SS, about 60 ps worse
than sign-off reads through the partition's Liberty, and setup -37.0 ps at
the merge's grant. Its capacitance estimate reads 0.761 of the extraction
(8.5% of long nets within 10%), and 6 endpoints that met the post-CTS margin
fail after routing. Every item is listed in ``signoff/pending``.
