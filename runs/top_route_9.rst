top-route-9: a working slew limit for the rerouting ECO; stopped in detailed routing
====================================================================================

top-route-9 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 7f7780b,
in the clone and build folder of the release run (``runs/release_1_0.rst``),
as top-route-8 was. By their content stamps make kept the kit, the
partition (part-route-4) and the top's routed database of top-route-7, and
rebuilt the top's final stage, which commit 7f7780b changed. The run was
stopped in the final stage's detailed route, so it has no sign-off of the
top and no figure beyond the ECO's own timing; this record gives what ran
and why it was stopped.

The change
----------

top-route-8 left 17 pins over the slew limit. Read against its two
extractions, two causes stood out:

- The whole design is routed again after the ECO, and the new routes
  differ: between top-route-8's first and final extraction, the wire
  capacitance of the nets that the ECO had not touched (18,766 nets over
  5 fF) rose by up to 4.9% at the 90th percentile, 17.5% at the 99th and
  35.6% at the 99.9th. A 10% spare under the limit was too little.
- Hold repair timed the nets that it made with the extraction alone, in
  which a new net has no wire at all; a delay cell could so be placed to
  drive a long net unseen (hold12231, 27.5 fF).

Commit 7f7780b therefore sizes every driver of a net over a working limit
of 80% of the libraries' 320 ps (set as a design limit during the round;
the partitions' pins, which have no limit of their own, are left out), and
times the nets that hold repair makes on the placement estimate, scaled by
the 1.48 that top-route-8's final extraction read over that estimate at
the median for the nets its round had made or changed (1.17 at the 10th
percentile, 2.29 at the 90th). A second sizing round follows hold repair.
The log's hold figure is now the worst over all path groups.

A third cause is not addressed: eight of top-route-8's 17 pins sit in
the crowded input region at the west edge (1,362 delay cells, nearly all
for the line and capture inputs' hold, lie within 60 x 100 um there; see
the design review), where nets of about 13 um extracted at up to 33 fF
after the router's detours; no estimate before routing foresees that.

How it ran
----------

- 13:06 start on 7f7780b. The partition's sign-off ran beside the top's
  final stage: SIGNOFF PASS, 27 checks, the figures of part-route-4.
- 13:06 to 13:13 the first extraction and report of the top (as in
  top-route-8).
- ECO on that extraction, about 5 minutes (the same figures as a scratch
  trial of the same script on the same database):

  - before: setup -12.6 ps, hold -5.8 ps at SS and -20.5 ps at FF, 121 pins
    over the libraries' limit;
  - 1,277 pins over the working limit; 794 drivers sized, 442 of them to
    their SLVT twin and 352 to a larger cell; 41 pins stayed over the
    working limit (none over the libraries' limit) on nets of the
    partitions' outputs or of drivers without a better size;
  - hold repair: 1,226 endpoints under the 15 ps margin, 206 delay cells
    added (top-route-8: 897), hold +15.7 ps at SS and +15.0 ps at FF; the
    second sizing round found no net over the working limit;
  - 1,857 cells new or resized, 39,362 nets routed again from the global
    routes.

- Detailed route from about 13:18 at 8 threads: 35,748, 13,831, 11,991,
  3,665, 2,357, 1,636, 1,306, 1,083, 997, 830, 558, 363, 334, 172, 91, 84,
  84, 84, 38, 42, 36, 16, 11 (five passes), 15, 7, 6 (three passes),
  4 (three passes), 3 (eight passes) and 2 violations after the 44th pass.
  The late passes took 7 to 14 minutes each. top-route-8 had reached 0 in
  31 passes and 1 h 46 min.
- 16:03 stopped, after 2 h 45 min of detailed routing: at that pace the
  route, the final report and the top's sign-off (60 minutes) could not
  end inside the session. make removed the final stage's unfinished
  database; the next run rebuilds that stage.

What it shows
-------------

- Timing the hold repair's new nets on an estimate changed the repair
  itself: 206 delay cells instead of 897 for the same 1,226 endpoints, to
  the same +15 ps at the ECO's reading. Sign-off did not read this run.
- The working limit sized 794 drivers where top-route-8 sized 103, and the
  reroute did not converge in the time the session had. Commit 65b47e4
  (after this run) lets a driver whose net is within 90% of the libraries'
  limit take only its SLVT twin, which keeps its footprint.
- The ECO's slew figures on this run's rerouted top were not measured,
  since the route did not end.

Scratch trial of commit 65b47e4
-------------------------------

The final stage's ECO script of commit 65b47e4 was run in a scratch folder
on the same first extraction, at 8 threads as the flow runs it, with an
extraction of the rerouted database (the kit's rules, as the flow's final
report extracts) and a slew and capacitance report added at its end. It
is not a sign-off figure: the footprint ECO, the final report and
sign-off did not run on it.

- 1,277 pins over the working limit; 727 drivers sized, 444 to their SLVT
  twin and 283 to a larger cell; 166 pins left over the working limit and
  none over the libraries' limit; 273 delay cells for the 1,226 hold
  endpoints; 1,790 cells new or resized.
- Detailed route of the whole design: 0 violations after 47 passes in
  1 h 23 min (35,769, 13,540, 11,896, 3,783, 2,332, 1,654, 1,253, 970,
  761, 656, 361, 227, 145, 78, 39, 34, 29, 9, 7, 5, 2, then 1 or 2 from
  pass 36 to pass 46);
  no antenna violation; peak 17.6 GB.
- On the new extraction: one pin over the slew limit
  (``u_merge.g_column[1].g_stage.u_column/_199_/A``, 322.5 ps against
  320 ps), no pin over a capacitance limit; setup -13.2 ps before the
  footprint ECO (top-route-8: -16.9 ps, closed to +10.7 ps at sign-off
  by that ECO's swaps); hold +14.5 ps at SS and +7.9 ps at FF at this
  session's reading (top-route-8: +14.8 and +12.0 ps, and sign-off read
  +36.3 and +11.4 ps).

The footprint ECO that follows in the flow swaps the drivers of pins over
the limit to their SLVT twin. Whether sign-off then reads the top's slew
closed, and hold at FF still met, is for the next run of
``make signoff`` to show.

Incremental detailed routing (DRT-1231)
---------------------------------------

A scratch probe beside this run took top-route-8's final database, sized
its 7 sizable drivers, repaired hold (124 delay cells) and routed only the
changed nets, retrying after each DRT-1231 stop with the named pin's net
unrouted:

- first with every wire of the 358 scan enable nets removed (the earlier
  stops had all been on scan enable pins): the router stopped on a D pin
  of a merge buffer flop (u_merge.g_buffer[4] entry 2, bit 187);
- with that net's wires removed, it stopped on the same pin again, and on
  a scan input in the capture stage, and then on both of those and a
  third.

The flops named in these stops and in the earlier ones lie 20 to 240 um
from the seven resized cells (positions from the top's DEF before the
ECO; the new delay cells' places were not read), and top-route-7's routed
database stopped the same way with no change at all. So a pin that stops
the router keeps stopping it with its own net unrouted, far from any
change: the wires are not the cause, and destroying them, which the
router's known recipe for this stop asks for, does not help here. The
whole-design reroute stays.
