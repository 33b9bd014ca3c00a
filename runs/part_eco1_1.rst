part-eco1-1: ECO 1 on the released partition
============================================

part-eco1-1 is ``make part-eco1`` (``ECO1_PART_THREADS=6``) on release 2.0's
partition, rebuilt by a clean ``make signoff`` of commit 3bb59fe on this
session's machine (Intel Xeon, 15 cores, 47 GB, ``runs/rebuild_intel_1.rst``),
whose sign-off read the same figures as part-route-5 (SIGNOFF PASS, setup
+28.551 ps, hold +0.609 ps). The ECO adds the per-line accepted counters of
release 2.1 (``eco/rtl_accepted_counters.patch``) to the routed database.

The counters were set aside before this run finished. Their patches are now
in ``eco/unbuilt`` and run at commit 5285a7d, and ECO 1 is the partition's
two repairs, recorded in part-eco1-2 (``runs/part_eco1_2.rst``).

How the stage works
-------------------

The patched RTL is synthesized with the partition's own settings (21,170
cells against the release's 20,614). ``scripts/eco_cones.py`` then compares
every register, clock-gate and macro input and every output port of the two
netlists by the value of its cone under 4,096 lanes of random leaf values,
so that a cone that synthesis only restructured compares equal. It found:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints compared
     - 12,585
   * - Endpoints changed
     - 171 (33 on released registers: ``reg_read_data[31:0]`` and ``reg_error``)
   * - Registers added
     - 66 flops and 2 clock gates
   * - Gates copied
     - 653

A copied cone stops at a released net of the same function when that net
still exists in the database and takes at most four new loads. The ECO stage
(``flow/abarb_part/eco1.tcl``) builds the cones as new cells, reconnects the
33 released inputs, sweeps the released gates that no longer drive anything
(229, none of them a tree builder's dummy load), puts the new flops into
core chain 2 (1,444 to 1,510 flops, 66 more inversions, so the parity
stays), hangs the two new clock gates on the leaf nets of the released
counters' gates with two levels of buffers behind each, as the released
gates have, and gives the new flops' scan enable buffers of their own.

Runs that failed, and what followed
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Fix
   * - 1
     - Incremental reroute of the touched nets. The router stopped at the
       end of its first pass with ``[ERROR DRT-1231] Pin
       u_release_queue.g_entry\[2\].stored\[263\]$_DFF_P_/SE does not have
       access point``, on a net the ECO did not touch, 10 um from the nearest
       new cell (part-route-2's ECO had stopped the same way).
     - Every signal and clock net's wires go, and the router routes the whole
       partition from the global routes.
   * - 2
     - Before routing, setup -270.3 ps: a released OR5 net (``_18547_``) had
       taken 83 new loads, because a copied cone's term had the same function.
       Then ``RSZ-3006`` stopped the repair, which could not buffer a net whose
       loads were marked untouchable.
     - A released net takes at most four new loads; released cells are not
       marked untouchable, and the repair sizes new drivers only and repairs
       hold with buffers.
   * - 3 to 5
     - Hold -141.8 ps at SS: the new clock gates had been hung on a trunk net
       (``clknet_1_0_0_core_clk``), because the port leaf's net is not marked
       as a clock, so the choice fell to the nearest driver.
     - A clock pin takes the net of the branch that clocks its nearest
       relative by name (``u_regs.g_counter[6]`` for ``u_regs.g_accepted[1]``),
       and a new gate drives its flops through two buffer levels.
   * - 6 to 8
     - 94 slew violations before routing, all on the scan enable net of the
       chain neighbour, which had taken the 66 new SE pins (562 ps).
       ``repair_timing -hold`` left one SI endpoint at -20.5 ps at FF
       (RSZ-0064).
     - Buffers of their own for the new scan enables; a delay cell before each
       endpoint that is still failing.
   * - 9
     - The sweep had removed 363 of the tree builder's dummy loads
       (``clkload*``), whose outputs no cell reads in the release either.
     - A cell whose outputs nobody read in the released database stays.

Before routing, try 9 read setup +28.6 ps and hold -140.2 ps at SS and
-96.4 ps at FF, then after 78 new cells +16.2 ps, +15.9 ps and +0.2 ps, with
no slew or capacitance violation.

Results
-------

Try 9 removed the wires of 24,467 nets at 06:17 UTC and routed the
partition from the global routes. The router's passes read 9,093, 1,536,
1,271, 149, 51, 38 and 37 violations, and its fifth pass was at 9 when the
session ended at about 08:00, so the run was stopped there. The release's
own detailed routing read 8,160, 1,104, 730 and 58 in its first four passes
and took 80 minutes.

Not run, because the routed database does not exist yet: the rounds on the
extraction, the final report and GDS, the partition's ECO views and the LEF
comparison, ``signoff run signoff/abarb_part_eco1.toml``, the frozen figures
(``cells_added``, ``cells_moved``) and the ECO checks of the top. The
``[frozen]`` table of ``abarb_part_eco1`` still has no ``except`` list for
the 229 swept cells and the new clock-tree sinks, and no goals on the frozen
figures, since those come from this run.

Weaknesses seen in this run:

* The hold pass after the resizer re-estimates the parasitics, and its
  second pass padded 34 endpoints that the first reading had not shown
  failing. The delay cells are new cells, but some of them may sit on
  released endpoints that never failed; the extraction round was to show it.
* The cone comparison is a random simulation. An endpoint whose function
  changed only on a rare input could read unchanged, which sign-off's
  equivalence check would catch; ``make eco1-cones-cases`` shows it reading
  a restructured cone as unchanged and refusing a new port.
* A full reroute moves every released wire, so every released endpoint's
  hold at FF (+0.6 ps in the release) is read again after routing.
