Release 1.0: part-route-4 and top-route-7 (make signoff)
=======================================================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of
main with ``build`` a link to an empty folder under ``/var/cache``. It
builds both levels from synthesis to GDS, signs each off with every check,
and runs the project's own checks (``mk/signoff.mk``). Its partition is
part-route-4 and its top top-route-7.

How it ran
----------

The run began at 01:47 UTC on commit bb2f320 from a clean clone and an
empty build folder. Its partition flow (synthesis to the post-route ECO and
GDS, 66 minutes) ended at 02:53. Its top then ran to the tree and into
global routing with bb2f320's leaf split, which a scratch run on
top-route-6's placement had meanwhile shown to make the line inputs' gated
registers 75 ps late at global route (the split took the nets to the clock
gates as leaves). The run was stopped, the clone fast-forwarded to the
fix (46dc47c, ``cts.tcl`` only) and ``make signoff`` started again on the
same clone and build folder at 03:20. That first restart stopped at once:
its two parallel makes both rewrote the kit's stamp through one temporary
file (fixed in 2ec7932, ``mk/flow_*.mk``). The second restart, at 03:21 on
commit 2ec7932, is the release run. By their content stamps, make kept what
the first start had built from inputs that did not change: the kit, the
partition (part-route-4) and the top through placement; it rebuilt the top
from the tree on. So part-route-4 comes from a clean checkout and an empty
folder; top-route-7's tree, routes and GDS come from commit 2ec7932 on
placement that an unchanged input built.

Durations (UTC): first start 01:47, partition ended 02:53; release run
(second restart) 03:21 to 06:53, 212 minutes, exit status 1 (the top's
sign-off and two own checks failed, as listed below); the top's tree 7 minutes, global route 30
minutes (854 s of routing), detailed route 67 minutes (0 violations after 14
passes: 31,501, 10,109, 8,678, 1,801, 591, 160, 102, 64, 31, 31, 24, 24,
12, 0), final stage, ECO and GDS 23 minutes; the partition's sign-off 28 minutes
beside the top's flow; the top's sign-off 62 minutes (``-j 8``) beside the
own checks.

Partition (part-route-4)
------------------------

**SIGNOFF PASS** at ``abarb_part``, 27 checks passed; not applicable: lock
(see below), frozen, antenna, rebuilt, levels, faults, record. Its figures
equal part-route-3's (same inputs): setup +8.4 ps at SS, hold +8.6 ps at SS
and +1.5 ps at FF, port skew 24.6 ps, clock slew 34.4 ps, IR 0.69%, power
44.5 mW, 23,357 placed cells, 56.1%, 0 router and drc violations. The ECO
read setup +8.4 ps and hold +3.3 ps before its one swap (a BUFx5 to SLVT for
slew).

Top (top-route-7)
-----------------

**SIGNOFF FAIL** at ``abarb_top``: 25 checks passed; failed: slack (hold)
and clocks (only its pending row for clock slew, under which nothing failed
any more: the row is removed); open: electrical; not applicable: lock,
frozen, antenna, rebuilt, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6 (run B)
     - top-route-7 (release)
   * - Setup at SS
     - +10.4 ps
     - +17.4 ps
   * - Hold at FF / TT / SS
     - +3.2 / - / +21.3 ps
     - -20.5 (10 endpoints) / -15.0 (4) / -9.7 ps (2)
   * - Port skew, core_clk at SS (limit 58.8 ps)
     - 30.7 ps
     - 30.0 ps
   * - Clock slew at TT (limit 60 ps)
     - 126.6 ps, 43 of 12,892 pins over
     - 46.6 ps, none over
   * - Slew at SS (limit 0.32 ns)
     - 53 pins, worst 0.411 ns; 1 capacitance pin
     - 20 pins, worst 0.355 ns; no capacitance pin
   * - IR drop VDD / VSS (limit 2%)
     - 1.31 / 1.54%
     - 1.31 / 1.54%
   * - Power
     - 291.3 mW
     - 291.4 mW
   * - Placed cells (sign-off's count), utilisation
     - 39,444, 75.8%
     - 39,574, 75.8%
   * - Router and drc violations
     - 0, 0
     - 0, 0

The hold misses: at FF, ten ring head paths from the port's frame
registers (``u_ring_head.u_port.out_data``) to the node's
(``u_ring_head.u_node.out_data``), both on ring_clk: the port's registers
hang on the ring tree's foot branch and arrive at 99 ps at FF, the node's on
a spine branch at 207 ps; the data path holds 98 ps. At SS and TT,
``line_b_data[294]`` into line B's entries 0 and 1. The flow's final report
read hold -3.8 ps before the ECO, which keeps footprints and repairs no
hold. The slew misses: 19 inputs of merge column 1's stage, the worst on
``u_merge.chain[610]``, 104 um across the spine from an OR4x1 to one load,
and one broadcast copy's INVx1 (0.325 ns). The final-route repair had read
no slew violation left on the global routes (32, 4, then 0 over its three
rounds). Signoff's own records are in ``runs/signoff.csv``.

Own checks (``signoff-own``)
----------------------------

- ``checks``, ``checks-cases``: pass (reset simulation, SLVT share 0.5% at
  the partition and 7.7% at the top, floorplan and outline checks; each bad
  case rejected).
- ``timing``: fails, as it must while hold and the correlations miss.
  Flat timing: setup met (func +8.4 ps at SS, inside the partitions); hold
  func -17.4 ps at SS (2 endpoints), -20.5 ps at FF (10), shift -1.2 ps at
  FF (1). Capacitance correlation after global routing: partition median
  1.410, 47.2% of long nets within 10%; top 0.916, 27.0% (goals 5% and
  90%, missed); placement estimate 0.953 / 40.8% and 0.794 / 12.8%. Stage
  margin: none of 12,261 (partition) and none of 30,647 (top) endpoints that
  met the post-CTS margin fail after routing.
- ``scan-shift`` and its cases: pass (top: 9 chains, 46,414 flops; bad
  cases rejected).
- ``coupling-part`` and its case: fails as before on the full cover: with
  a grounded wire on every M6 track, setup -6.8 ps at SS on one path (hold
  +0.4 ps at FF); under top-route-7's own M6 over its densest copy
  (g_part[1], 628 um of signal wire) setup +7.8 ps and hold +1.3 ps at FF;
  the bad case is rejected.
- ``handoff``: pass, 24 views of both levels in ``build/handoff``.
- ``abstract-check``: pass at SS and FF, 4,038 arcs each, none beyond 5 ps
  (worst 0.8 ps at SS); its three bad cases are rejected.
- ``bench-cases``: pass (the gap-timer runs reject the RTL with the
  time_stop and stream_stop fixes taken out).

So ``make signoff`` failed on: the top's sign-off (hold; electrical
open), ``timing`` (flat hold and both correlations) and ``coupling-part``
(the full M6 cover), each an item in ``signoff/pending``.

The picture ``top_route_7.png`` shows top-route-7's final database.


Checks not run by the release run: sign-off's lock comparison (N/A: the
clone lies outside the project's folder, so sign-off found no locked limits
to compare). The lock check alone (``signoff run ... --only lock``) in the
project's own checkout of the same commit passed at both levels.
