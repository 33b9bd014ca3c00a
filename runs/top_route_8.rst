top-route-8: hold closed by a rerouting ECO on the extraction (make signoff)
===========================================================================

top-route-8 is the top built by ``make signoff SIGNOFF_FLAGS=--record`` on
commit 172efee, in the clone and build folder of the release run
(``runs/release_1_0.rst``). By their content stamps, make kept what
release 1.0 had built from inputs that did not change: the kit, the
partition (part-route-4, signed off again in this run) and the top up to
its routed database (top-route-7's tree, global and detailed routes). It
rebuilt the top's final stage, which commit f95730a changed: after the
first extraction, ``flow/common/eco_route.tcl`` times the routed top on
that extraction at SS and FF, sizes the drivers of nets over the slew limit,
repairs hold with a 15 ps margin and routes the whole design again from
the global routes; the footprint-keeping ECO (``flow/common/eco.tcl``) and
the final report follow on a new extraction.

How it ran
----------

- 08:19 first start on commit f95730a. Its ECO sized 89 drivers and left 28
  pins over the slew limit on scan flops, whose cells the flow's barred
  list (``SDF*``) had kept out of the candidates. Stopped at 08:30; commit
  172efee lets a cell that is itself barred take its own family's sizes.
- 08:31 start on 172efee (this run). The partition's sign-off ran beside
  the top's final stage (SIGNOFF PASS, 27 checks, the same figures as
  part-route-4 in release 1.0).
- Top final stage, 08:31 to 10:54: first extraction and report 10 minutes;
  ECO timing, sizing and hold repair 4 minutes; the whole detailed route
  1 h 46 min at 8 threads (peak 22 GB), 31 passes with 26,007, 11,027,
  10,354, 2,865, 1,522, 1,079, 740, 539, 384, 294, 183, 79, 68, 68, 24, 16,
  14, 14, 9, 9, 8, 8, then 4 for eight passes, and 0 violations; no antenna
  violation; second extraction and report, the footprint ECO, the final
  extraction, report and GDS 20 minutes.
- 10:54 the top's sign-off (``-j 8``, 60 minutes, set by its drc deck)
  beside the project's own checks; the run ended at 11:58 (207 minutes).

The ECO
-------

On the first extraction of top-route-7's routed database (the same
database as release 1.0):

- Before: setup -12.6 ps at SS (before the footprint ECO, which release 1.0
  also needed), hold -5.8 ps at SS and -16.6 ps at FF (sign-off read -9.7
  and -20.5 ps on the same database), 121 pins over the slew limit. The
  FF figure that the round logged was the first path group's worst, not
  the design's: its hold repair began from -20.45 ps (RSZ, ring head), and
  the round logs the worst over all groups since commit 7f7780b.
- Sizing: 103 drivers took a larger size or their SLVT twin (broadcast
  inverters INVx1 to INVx1 SLVT or INVx2, the OR4x1 chain gates of merge
  column 1 to OR4x2, scan flops, delay cells); the extraction then read no
  pin over the limit.
- Hold: 1,226 endpoints under the 15 ps margin; 897 delay cells
  (HB4xp67) added; hold then read +15.3 ps at SS and +15.0 ps at FF.
- 1,165 cells new or resized in all. An incremental detailed route had
  stopped in its set-up with DRT-1231 (a pin without an access point) in
  scratch runs, also on the unchanged routed database, so the round routes
  every net again from the global routes (41,169 nets).

The footprint-keeping ECO on the new extraction read setup -16.9 ps and
hold +14.8 ps (SS), swapped 2 cells for setup (+7.0 ps) and 31 drivers to
SLVT for slew, and left 17 pins over the slew limit.

Top (top-route-8)
-----------------

**SIGNOFF FAIL** at ``abarb_top``: 26 checks passed; failed: slack, only
because its pending row for hold had nothing under it any more (the row is
removed); open: electrical; not applicable: lock, frozen, antenna, rebuilt,
faults, record. drc (258 rules) and lvs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7 (release 1.0)
     - top-route-8
   * - Setup at SS
     - +17.4 ps
     - +10.7 ps (line_a_valid into line A's entry clock gate)
   * - Hold at SS / TT / FF
     - -9.7 (2 endpoints) / -15.0 (4) / -20.5 ps (10)
     - +36.3 / +21.4 / +11.4 ps, none failing
   * - Port skew, core_clk at SS (limit 58.8 ps)
     - 30.0 ps
     - 27.7 ps
   * - Clock slew at TT (limit 60 ps)
     - 46.6 ps, none over
     - 45.8 ps, none over
   * - Slew at SS (limit 0.32 ns)
     - 20 pins, worst 0.355 ns; no capacitance pin
     - 17 pins (2 at TT, none at FF), worst 0.462 ns; 1 capacitance pin
       (27.5 fF against 23.0 fF)
   * - IR drop VDD / VSS (limit 2%)
     - 1.31 / 1.54%
     - 1.31 / 1.54%
   * - Power
     - 291.4 mW
     - 291.5 mW
   * - Placed cells (sign-off's count), utilisation
     - 39,574, 75.8%
     - 40,636, 75.9%
   * - Router and drc violations
     - 0, 0
     - 0, 0

With the hold row removed from ``signoff/pending``, ``signoff run
signoff/abarb_top.toml --only slack,electrical`` on the run's own files
passes slack (30 of 30 items) and leaves electrical open under its
pending row.

The worst hold path at FF is +11.4 ps. The ring head's port-to-node
paths, which missed by 20.5 ps in release 1.0, read +12.2 ps at worst
(ring_clk's worst hold path at FF, through a delay cell). Sign-off's own records are in
``runs/signoff.csv``. The picture ``top_route_8.png`` shows the final
database.

Own checks
----------

- ``checks``, ``checks-cases``: pass (reset simulation, SLVT share 0.5% at
  the partition and 7.4% at the top, floorplan and outline checks; each bad
  case rejected).
- ``timing``: fails only on the two correlations. Flat timing is met in
  all four sessions (mode func and shift, SS and FF): setup +8.4 ps at SS,
  hold +8.2 ps at SS and +1.5 ps at FF, all inside the partitions; the
  port budgets count from the registers that the hierarchical reading
  chooses (``u_capture.g_stage[2].stored[486]`` for core_clk at SS, the
  same as sign-off), and the clock gates are timed in mode shift.
  Capacitance correlation after global routing: partition median 1.410,
  47.2% of long nets within 10%; top 0.910, 26.9% (goals 5% and 90%,
  missed); placement estimate 0.953 / 40.8% and 0.788 / 12.7%. Stage
  margin: none of 12,261 (partition) and none of 30,647 (top) endpoints
  that met the post-CTS margin fail after routing. Its bad cases, the
  three new ones among them, are rejected.
- ``scan-shift`` and its cases: pass (top: 9 chains, 46,414 flops; bad
  cases rejected).
- ``coupling-part`` and its case: fails as before on the full cover
  (setup -6.8 ps at SS on one path, hold +0.4 ps at FF); under
  top-route-8's own M6 over its densest copy (``g_part[1]``, 628.9 um of
  signal wire) setup +7.8 ps and hold +1.3 ps at FF; the bad case is
  rejected.
- ``handoff``: pass, 24 views of both levels in ``build/handoff``.
- ``abstract-check``: pass at SS and FF, 4,038 arcs each, none beyond 5 ps
  (worst 0.8 ps at SS); its bad cases are rejected.
- ``bench-cases``: pass (the gap-timer runs reject the RTL with the
  time_stop and stream_stop fixes taken out).

So ``make signoff`` ended after 207 minutes with status 1, failing on the
top's sign-off (electrical open; slack only on its emptied pending row),
``timing`` (the correlations) and ``coupling-part`` (the full M6 cover),
each an item in ``signoff/pending``.

What stays open, and why
------------------------

The 17 pins over the slew limit come from changes that the ECO's timing
could not see before routing. Four sit on the nets of delay cells: one new
in this ECO (``hold12231``, 0.452 ns and 27.5 fF against a limit of
23.0 fF, and the scan input it drives at 0.462 ns) and two from the flow's
own hold repair (``hold11045`` and ``hold11070``, each into a line input's
buffer). Six sit on the nets of two line A flops (``entry_data[313]`` and
``[315]`` of entry 1 and 0), which now also drive new delay cells, and five
are inputs of merge column 1's stage, whose OR4x1 gates the new routes made
slower. A delay cell's family holds only
its LVT and SLVT twins, so the sizing cannot strengthen it. A scratch round
of the same sizing on top-route-8's final database sized seven drivers and
left 6 pins over the limit (not read one by one), but its incremental
detailed route (280 nets) stopped with DRT-1231 on a merge buffer's scan
enable pin, so every further round needs a whole reroute. Next steps: let the hold repair
see the delay cells' own wires before routing (or buffer a delay cell's
long output net), and size with a spare that covers the change of route.

Checks not run: sign-off's lock comparison is N/A in the clone (no locked
limits beside it); the lock check alone passes in the project's checkout.
