part-route-2: the partition with scan chains, to GDS and sign-off
==================================================================

The partition flow on commit 74878fe with the chains stitched after global
placement (four on core_clk, one on ring_clk), each clock gate's flops kept
together in its chain, and the kit's delay cells free for hold repair.
``make part-final`` took 43.5 minutes on eight threads from placement to GDS,
about half of it in detailed routing, which reached no violation after its
16th pass. The picture is ``part_route_2.png``.

Chains and hold
---------------

The first stitch ordered each chain by location alone. Links between a
gated branch and a free one then saw the branches' skew, and hold repair
after the tree stopped at the buffer limit::

    [INFO RSZ-0046] Found 7404 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4953 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With each gate's flops as one node of the serpentine, the same placement
needed 940 hold cells (3,479 endpoints to repair at first). The chains hold
1,475, 1,223, 1,444 and 1,391 core flops and 54 ring flops.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-1
     - part-route-2
   * - Placed cells (taps, fill and macros apart)
     - 24,365
     - 23,740
   * - Hold cells
     - 2,470
     - 1,880 (after the tree and global route)
   * - Utilization (sign-off)
     - 
     - 56.3%
   * - Setup WNS, func SS (sign-off)
     - -13.2 ps
     - -24.4 ps (2 endpoints, register-file read enable)
   * - Hold WNS, worst corner (sign-off)
     - 
     - +0.3 ps (FF)
   * - Port skew (limit 58.8 ps)
     - 66.1 ps
     - 28.2 ps
   * - Static IR drop (limit 1%)
     - 
     - 0.69%
   * - Power at the workload, TT
     - 
     - 45.2 mW, 38.1 of it in the memories' Liberty
   * - Scan shift, five chains (make scan-shift-part)
     - 
     - PASS, 174 s

Sign-off (``build/signoff_part_2``) passed 22 checks, among them drc,
lvs, equiv, gatesim, clocks, constrained, ir, power, coverage (99.4% of
lines, 99.4% of branches) and mutants (93% and 75% in control logic). It
failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Fix
   * - slack
     - setup/func/SS -24.4 ps, ``u_fifo_b.read_pointer`` to a register
       file's ``ren_in``, 2 of 11,907 endpoints
     - post-route ECO (flow/common/eco.tcl)
   * - electrical
     - slew 0.349 ns on 30 loads of one net (limit 0.32), every corner
     - post-route ECO
   * - crossings
     - the ring reset, synchronous in ring_clk, was checked as a
       synchronizer input at its ring-domain registers
     - the entry names only the core-side first stage
   * - sdc
     - part_index had no driving cell once it left the core input group
     - driving cell added
   * - exceptions
     - four crossing bounds reported at stale line numbers: the SDC was
       edited while the run was going
     - the next run
   * - record
     - no row in runs/signoff.csv yet
     - the release run writes it with --record

Post-route ECO and sign-off
---------------------------

A first ECO with buffering and incremental routing (``ECO_ROUTE=1``) fixed
both misses in its session, then stopped after 26 minutes of detailed
routing::

    [ERROR DRT-1231] Pin u_seq_pipe.u_s2.expected\[6\]$_DFF_P_/SE does not have access point

The ECO now keeps every footprint. Against the flow's extraction it swapped
seven cells on the worst paths to SLVT, until the worst path had 5 ps to
spare, and the slew net's driver (``BUFx5``) to its SLVT twin::

    [INFO FLW-0881] eco: before, setup WNS -24.4 ps, hold WNS -258.7 ps
    [INFO FLW-0884] eco: footprint-preserving repair, setup WNS 6.0 ps, 20 slew violations left

The hold figure there is the flow's own mode, which still times ``scan_en``.
The final report and GDS were written again from the ECO's database, and
``signoff run --record`` (``build/signoff_part_3``) then passed 26 checks,
with setup +6.0 ps at SS, hold +0.3 ps at FF, port skew 28.2 ps and IR drop
0.69%. Only electrical failed: 20 loads of the one net stay over 0.32 ns at
SS (worst 0.338 ns) and 25 at FF (worst 0.347 ns). That item is listed in
``signoff/pending``.

The stage-margin correlation on this run met its goal (no endpoint that met
the 19 ps post-CTS margin fails), and the capacitance correlation missed it
(median 0.882, 30.7% of long nets within 10%); see ``doc/parasitics.rst``.
The scan shift simulation of the final netlist passed on all five chains.
