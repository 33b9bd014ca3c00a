rebuild-amd-1: release 2.0's databases rebuilt on the AMD machine, compared stage by stage
==========================================================================================

rebuild-amd-1 is ``make top-final`` of commit 8838858 in a fresh clone with
an empty build folder, on an AMD EPYC machine (15 cores, 47 GB). Commit
8838858 puts the top's final hold stage back to release 2.0's, so the
partition and the top are built by release 2.0's flow. The run started at
22:57 UTC on 2026-12-29 and ended at 03:36 UTC on 2026-12-30 (4 h 39 min).
``make stage-table`` then read the build folder and wrote
``stage_table_rebuild_amd_1.csv``.

The machine ran ECO 1's partition stage and its routing beside this run, so
its times are no measure of the machine's speed.

Compared with rebuild-intel-1
-----------------------------

``make stage-table-compare`` with ``stage_table_rebuild_intel_1.csv``
(commit 3bb59fe on the Intel machine, which ended in the top's rerouting
ECO):

- The partition: every stage with a checksum in both tables is the same,
  6_final.odb included (ea186f90...).
- The top: every stage with a checksum in both tables is the same from its
  partition views to 5_3_fillcell, except the database of 5_1_grt. Its
  netlist, figures and the next stage's database (5_2_route) are the same.
  Why that one file differs was not read.
- The stages after 5_3_fillcell have no checksum in rebuild-intel-1.

Compared with release 2.0's record (``stage_table_release_2_0.csv``, figures
only): the top's 6_final has 41,485 cells, setup WNS +22.5 ps and hold
+3.246 ps at FF in its final hold round, as release 2.0's record gives.

This run records the top's release checksums for the first time:
6_final.odb f4c12ae5..., 6_eco.odb 691aef16... (full values in the table).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Figures
   * - Partition
     - 5_2_route
     - 38 min (detailed routing 34:57)
     - 21 router passes, 0 violations
   * - Partition
     - all stages
     - 48 min
     - 24,040 cells
   * - Top
     - 5_1_grt
     - 21 min
     - setup +13.9 ps, hold +9.0 ps
   * - Top
     - 5_2_route
     - 52 min (detailed routing 47:29)
     - 26 router passes, 0 violations
   * - Top
     - 6_eco_route (the rerouting ECO)
     - detailed routing 1:42:15
     - 41 router passes, 0 violations
   * - Top
     - 6_final
     - 6 min
     - setup +22.5 ps; hold +12.6 ps at SS, +3.2 ps at FF

What was not run
----------------

- Neither level's sign-off, and none of the project's own checks, ran on
  this build. Release 2.0's sign-off stands on its own run (release 2.0).
- The flat timing and the hand-off were not built.

The build folder stays on the machine as ECO 1's released start
(``build/top/results`` and ``build/part_views`` of ECO 1's work are links
into it); it is not part of the repository.
