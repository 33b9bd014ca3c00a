rebuild-intel-1: release 2.0 rebuilt on an Intel machine, compared stage by stage
==================================================================================

rebuild-intel-1 is a clean ``make signoff`` of commit 3bb59fe (release 2.0)
in a fresh clone with an empty build folder, on an Intel Xeon machine
(``Intel(R) Xeon(R) Processor @ 2.00GHz``, 15 cores, 47 GB). It started at
02:12 UTC on 2026-12-29. Beside it, ``scripts/stage_table.py`` read the
build folder every ten minutes and wrote the stage table, one row per level
and stage with the checksums of the stage's files and the figures of its
logs. The table committed here (``stage_table_rebuild_intel_1.csv``) is the
reading of 07:15 UTC, when the top was in the detailed routing of its
rerouting ECO. The run had not ended then, so the top's later stages and
its sign-off are not in this record.

Release 2.0 recorded no checksum of any stage, and its databases are gone,
so its table (``stage_table_release_2_0.csv``) is transcribed from its run
records and the two tables are compared by figures only. A rebuild on
another machine, the AMD EPYC one among them, can now be compared with this
table by checksum.

How it ran
----------

The machine also ran the development of ECO 1 and its helpers' tests beside
this run (a load of 8 to 17 on 15 cores), so its times are no measure of
the machine's speed.

Times are UTC, from the stamps of the run's logs, against release 2.0's
record (2026-12-28).

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.0
     - rebuild-intel-1
   * - Partition, synthesis to GDS
     - 09:30 to 10:25 (55 min)
     - 02:12 to 04:00 (108 min), of which detailed routing 85 min
   * - Partition views, three corners
     - 10:25 to 10:34
     - 04:00 to 04:13
   * - Top synthesis, floorplan and placement
     - 10:34 to 10:39
     - 04:13 to 04:25
   * - Top clock tree
     - to 10:44
     - 04:25 to 04:36
   * - Top global route
     - 10:44 to 11:16
     - 04:36 to 05:07
   * - Top detailed route and fill
     - 11:16 to 12:06
     - 05:07 to 06:33 (routing 79 min, 0 violations after 26 passes)
   * - Top final stage: first extraction and report, then the rerouting ECO
     - 12:06 to 14:19, the rerouting ECO to 14:09
     - from 06:33, the report to 06:42; the ECO was in its detailed routing at 06:57

The partition's sign-off ran beside the top's flow and read **SIGNOFF
PASS** at ``abarb_part`` (27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record), with the release's figures to
the last digit::

  synth_cells=20608 ... wire_length_um=2.0781e+05 power_mw=44.585 period_ns=1.176
  setup_slack_ns=0.028551 hold_slack_ns=0.000609 timed_endpoints=24522

Comparison with release 2.0
---------------------------

``scripts/stage_table.py compare`` on the two tables finds no stage whose
figures differ. Every figure that both give is the same:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Figure
     - Release 2.0
     - rebuild-intel-1
   * - part 1_synth
     - cells
     - 20,608
     - 20,608
   * - part 6_eco
     - setup under the M6 cover
     - +29.1 ps, nothing swapped
     - +29.1 ps, nothing swapped
   * - part 6_final
     - cells
     - 24,040
     - 24,040
   * - top 1_synth
     - cells
     - 26,551
     - 26,551
   * - top 6_eco_route_before
     - setup, hold SS / FF, slew pins
     - -18.6, -7.9 / -11.8 ps, 138
     - -18.6, -7.9 / -11.8 ps, 138

The rerouting ECO's log, as far as it had run, reads as top-route-12's
record line for line: 1,248 pins over the working limit, 730 and then 2
drivers sized, 4 hold buffers, 2,225 cells new or resized and 4,780 nets to
reroute::

  [INFO FLW-0891] eco_route: before, setup WNS -18.6 ps, hold WNS slow -7.9, fast -11.8 ps, 138 slew and 0 capacitance violations
  [INFO FLW-0891] eco_route: after repair and sizing, setup WNS -18.6 ps, hold WNS slow 15.1, fast 15.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0892] eco_route: 2225 cells new or resized

So no stage differs up to the rerouting ECO's detailed routing, as far as
the recorded figures can tell. On the AMD machine the same first reading
differs:

.. list-table::
   :header-rows: 1

   * - First reading of the rerouting ECO
     - Release 2.0
     - rebuild-intel-1
     - AMD EPYC rebuild
   * - Setup at SS
     - -18.6 ps
     - -18.6 ps
     - -61.6 ps
   * - Hold at SS / FF
     - -7.9 / -11.8 ps
     - -7.9 / -11.8 ps
     - -8.1 / -19.7 ps
   * - Pins over the slew limit
     - 138
     - 138
     - 161
   * - After sizing and hold repair: setup, hold SS / FF, cells new or resized
     - not recorded, +15.1 / +15.0 ps, 2,225
     - -18.6, +15.1 / +15.0 ps, 2,225
     - -27.6, +15.0 / +14.6 ps, 2,348

That reading is the first extraction of the top's routed database. The
AMD machine's partition matched the release's sign-off figures and its top
netlist the release's cell count, so its first difference most likely lies
between the partition's views and the top's routed database. Figures that
match can still hide a changed database, so only a stage table from that
machine can name the stage. This machine is slower (detailed routing 79 minutes at the
top against 50 minutes for routing and fill on the release's machine and
65 minutes on the AMD one), but its results agree with the release's.

What is open or was not checked
-------------------------------

* The comparison with release 2.0 rests on 5 stages' figures and the
  partition's sign-off, not on checksums. Equal figures do not prove equal
  databases.
* The top's rerouting ECO, its footprint ECO, the hold stage, the GDS and
  the top's sign-off had not run at 07:15, so this record has no top
  verdict. Their rows in the committed table read ``running`` or ``not
  run``.
* The project's own checks of this run had not started.
* The release machine's CPU is not recorded, so the tables' ``machine``
  column reads ``not recorded`` for release 2.0.
