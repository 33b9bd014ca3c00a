top-route-13: the top on part-route-5 signed off; flat timing met (make signoff)
================================================================================

top-route-13 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on commit
81811a0, 06:46 to 08:11 UTC on 2026-12-28 (85 minutes), in the scratch clone
that built part-route-5, top-route-11 and top-route-12 (one clone path and
build folder, since the top's stamps hold absolute paths). By their content
stamps, make kept the kit, the partition (part-route-5) and the top up to
its final stage (top-route-12's), and ran only the new hold stage, which
commit 81811a0 added. The new stage starts from ``6_eco.odb`` and
``6_eco.spef``, the two ECO rounds' database and extraction, which the
final stage now copies at its end; in this clone they were copied by hand
from top-route-12's final files (the same files that the changed recipe
copies), since the final stage's stamp, whose inputs did not change, did
not run it again. The layout picture is that of top-route-12
(``top_route_12.png``): the round moved no cell and no wire, and
``scripts/placement_picture.py`` on this run's database gives the same
picture byte for byte, so no second copy is committed. The lock check is
not applicable in this clone, which has no copy of the locked limits beside
it; ``make ci`` on main compares the lock.

What changed, and why
---------------------

top-route-12 left two misses:

* Hold at FF, -0.122 ps on one endpoint: ``u_ring_head.u_port.out_data[29]``
  into ``u_ring_head.u_node.out_data[29]`` (ring_clk). The rerouting ECO
  had read it met with its 15 ps margin on the first extraction; detailed
  routing then changed the path, and nothing after it timed FF. Every cell
  on its data path was already LVT.
* Flat timing's hold, -11.9 ps at SS on a partition's drain outputs into
  the merge's buffers, which the views read met.

Commit 1fb54ff (flat timing). Reading ``out_data[203]`` of ``g_part[1]`` in
a flat session showed 6.3 fF on the whole net, where the partition's SPEF
alone gives its inner part 17.87 fF and the top's 1.99 fF. 15.4 fF of the
17.87 are coupling capacitances on the port's node (to ``out_data[100]``
and ``out_data[207]``), and OpenSTA's ``read_spef -path`` grounds a coupling
capacitance only on an end whose net is the net being read; a port node's
net is then the top's net, so these were lost (2,113 lines, 189.4 fF in
part-route-5's file). Each partition SPEF is now read from a copy with such
lines grounded on their own net's ends, and the session checks every
boundary net (6,072) against the two files' totals (``doc/integration.rst``,
Limits of the partition's abstract). The miss was the reading's, not the
layout's: on top-route-12's own files the same endpoint reads +23.9 ps.

Commit 81811a0 (hold round). A stage of its own after the final stage
(``flow/common/eco_hold.tcl``) times the final extraction at SS, TT and FF
and, for each endpoint under 3 ps, swaps data-path SLVT cells to LVT or
clock cells that clock only the capturing register to SLVT; a swap stays
only if the endpoint gains and no corner's worst hold, the setup WNS (floor
20 ps) or the slew and capacitance count gets worse. Twins share a
footprint, so no cell or wire moves, and the final report's extraction and
the GDS follow.

How it ran
----------

- 06:46 start. The partition's sign-off ran beside the top's new stage and
  read SIGNOFF PASS (27 checks).
- Hold stage, 06:46 to 06:57: the round (2 minutes, 8 threads), the final
  report's extraction and the GDS.
- 07:11 the top's sign-off (``-j 8``) beside the project's own checks; the
  top's sign-off ended at 08:03 (drc 52 minutes of it), the own checks at
  08:11.

The hold round read, before: hold WNS +12.587 ps at SS, +14.572 ps at TT,
-0.122 ps at FF, setup +22.5 ps, no slew or capacitance violation. It
swapped two BUFx16f leaf buffers of the ring_clk tree to SLVT:

- ``clkbuf_2_1__f_clock_ring_registers_spine_2_clk8896``, the capturing
  register's leaf (FF slack of ``out_data[29]`` -0.122 to +3.246 ps);
- ``clkbuf_2_0__f_clock_ring_registers_spine_1_clk8895_regs``, the leaf of
  ``u_ring_head.u_node.out_data[2]`` (+2.250 to +4.622 ps).

No swap was undone. After: SS and TT unchanged, FF +3.246 ps (the ring
head's ``out_data[29]`` endpoint), setup +22.5 ps.

Top (top-route-13)
------------------

**SIGNOFF PASS** at ``abarb_top``: 28 checks passed; not applicable: lock,
frozen, antenna, rebuilt, faults, record. The top's first sign-off pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-route-13
   * - Setup at SS
     - +26.8 ps
     - +26.8 ps (merge_ready into the skid entry's clock gate)
   * - Hold at SS / TT / FF
     - +32.3 / +20.5 / -0.122 ps
     - +32.3 / +21.7 / +3.0 ps (FF and TT: ``cap_in_data[260]`` into the
       capture stage; the ring head's endpoint +3.2 ps at FF)
   * - Port skew at SS, core_clk / ring_clk
     - 26.1 ps
     - 26.1 ps (limit 58.8) / 106.4 ps (limit 500)
   * - Clock slew at TT (limit 60 ps)
     - 42.0 ps
     - 42.0 ps, none over
   * - Slew at SS (limit 0.32 ns)
     - none over, worst 0.3195 ns
     - none over, worst 0.3195 ns; capacitance worst 21.18 fF of 23.04
   * - IR drop VDD / VSS (limit 2%)
     - 1.31 / 1.54%
     - 1.31 / 1.54%
   * - Power (TT, workload)
     - 292.4 mW
     - 292.4 mW
   * - Standard cells, SLVT share (``make checks``)
     - 41,485, 7.8%
     - 41,485, 7.8%
   * - Router and drc violations
     - 0, 0
     - 0, 0

Sign-off's own records are in ``runs/signoff.csv`` (this run: top hold
slack 0.003003 ns, power 292.379 mW; the rest as top-route-12).

Own checks
----------

- ``checks``, ``checks-cases``: pass (SLVT share 0.5% at the partition and
  7.8% at the top; each bad case rejected).
- ``timing``: fails on the two correlations only.

  - Flat timing (both netlists, every copy's extraction, coupling at the
    ports counted): met in both modes.

    .. list-table::
       :header-rows: 1

       * - Mode, corner
         - Setup WNS
         - Hold WNS
       * - func, SS
         - +26.8 ps
         - +19.5 ps (``g_part[3]`` ``out_data[237]`` into the merge's buffer)
       * - func, FF
         - +292.8 ps
         - +0.6 ps (inside the partitions)
       * - shift, SS
         - +475.6 ps
         - +19.5 ps
       * - shift, FF
         - +786.4 ps
         - +0.6 ps

    6,072 boundary nets carried the two files' capacitance within 1%; the
    bad cases, the new ``heavier_boundary_net`` among them, were rejected.
  - Capacitance correlation after global routing: partition median 1.384,
    49.3% of 2,668 long nets within 10% (part-route-5); top 0.903, 26.2%
    of 21,717 long nets (goals 5% and 90%, missed); placement estimate
    0.946 / 41.5% and 0.781 / 12.3%. Both in ``signoff/pending``.
  - Stage margin: no endpoint that met the post-CTS margin fails after
    routing (none of 12,261 at the partition, none of 30,647 at the top).
- ``scan-shift`` and its cases: pass.
- ``coupling-part`` on part-route-5: pass.
- ``handoff``, ``abstract-check``, ``bench-cases``: pass.

What is open or was not checked
-------------------------------

* Both capacitance correlations, as in ``signoff/pending``.
* The run reused the clone's builds by their content stamps; ``make
  signoff`` from a clean checkout of commit 81811a0, which rebuilds both
  levels from synthesis, was not run. Release 2.0 (``release_2_0.rst``)
  later ran it on commit d965dad, whose flow inputs are the same, and
  rebuilt this run's databases byte for byte, on the same machine.
* FF hold at the top has 3.0 ps to spare, the partition's 0.6 ps (its
  sign-off and flat timing agree); the closing notes for the kit report hold
  inside a block 4 to 6 ps worse in flat timing than alone, which flat
  timing here does not show (+0.6 ps both ways).
* ``make handoff`` wrote the top's hand-off files again from this run's
  database (the partition's, from the unchanged part-route-5, were kept);
  they are the first from a top that sign-off passes.
* Every flat-timing figure before this run was read without the coupling
  at the partitions' ports (``doc/integration.rst``); they are kept as read.
* The lock check ran nowhere in this run (no locked limits beside the
  clone); ``make ci`` on main compares them.
