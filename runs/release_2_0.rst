Release 2.0: part-route-5 and top-route-13 rebuilt from a clean checkout (make signoff)
======================================================================================

Release 2.0 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on commit
d965dad in a fresh clone of main, with ``build`` a link to an empty folder
under ``/var/cache`` (``/var/cache/abarb-build/lead/s12``). Nothing was
seeded, copied or reused: make built the kit's figures, the partition from
synthesis to GDS, its three timing views, the top from synthesis through
its final stage and hold stage to GDS, and then ran both sign-offs and the
project's own checks. It is the first ``make signoff`` from a clean
checkout since release 1.0, and the first that passes at both levels.

How it ran
----------

Times are UTC on 2026-12-28, from the stamps of the run's logs.

- 09:30 start.
- Partition: synthesis to GDS, 09:30 to 10:25 (55 minutes). Its sign-off
  ran beside the top's flow, 10:25 to 10:47, and read SIGNOFF PASS.
- Partition views, one corner a session (slow, typical, fast): 10:25 to
  10:34.
- Top: synthesis 10:34, floorplan and placement to 10:39, clock tree to
  10:44, global route to 11:16, detailed route to 12:06; final stage (first
  extraction, rerouting ECO, footprint ECO, extraction) 12:06 to 14:19, of
  which the rerouting ECO ran to 14:09; hold stage, report and GDS 14:19 to
  14:26.
- 14:26 the top's sign-off (``-j 8``) beside the project's own checks; the
  top's sign-off ended at 15:18.

The same as the earlier runs, byte for byte, on one machine
-----------------------------------------------------------

The comparison below holds on the machine that built the earlier runs.
A clean run of the same commit on another machine of this kind (AMD EPYC,
15 cores, 47 GB) gave the same partition and the same top synthesis, but
a different top layout: its rerouting ECO's first reading was setup
-61.6 ps, hold -8.1 ps at SS and -19.7 ps at FF and 161 slew pins, against
-18.6 ps, -7.9 ps, -11.8 ps and 138 here, and the run was stopped in that
ECO's detailed routing before the top was judged. The stage table that
finds the first differing stage is in ``runs/rebuild_intel_1.rst``.

The partition's and the top's earlier builds came from one scratch clone
whose stages were reused by their content stamps (part-route-5 on commit
0c2dc76's content; the top's routed database from top-route-11, its final
stage from top-route-12, its hold stage from top-route-13, whose
``6_eco.odb`` and ``6_eco.spef`` had been copied by hand). This run's files
were compared with those with ``cmp``:

- the partition's final database (``6_final.odb``): identical to
  part-route-5's;
- the top's clock-tree database (``4_cts.odb``), routed database
  (``5_route.odb``), final database (``6_final.odb``) and netlist
  (``6_final.v``): identical to top-route-13's;
- the top's final SPEF: identical but for its ``*DATE`` line;
- the top's GDS: every record identical but for the dates in the library
  and structure headers (a record-by-record comparison, a scratch script
  not in the repository, 15,839,491 records).

The hold stage's log reads as top-route-13's line for line (SS +12.587 ps
and TT +14.572 ps before the round, FF -0.122 to +3.246 ps on the ring
head's endpoint, the same two ring_clk leaf buffers swapped to SLVT). The
hand seeding of top-route-13's hold stage therefore gave the files that the
recipe gives, and top-route-13's figures are this run's.

Partition (part-route-5)
------------------------

**SIGNOFF PASS** at ``abarb_part``, 27 checks passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record. Its recorded figures equal
part-route-5's in ``runs/signoff.csv`` (the recording left the file
unchanged): setup +28.6 ps at SS, hold +0.6 ps at FF, power 44.6 mW,
20,608 cells after synthesis, die 17,995 um2.

Top (top-route-13)
------------------

**SIGNOFF PASS** at ``abarb_top``: 28 checks passed; not applicable: lock,
frozen, antenna, rebuilt, faults, record. The top's sign-off ran 14:26 to
15:18 (drc 2,846 s of it). Its recorded figures equal top-route-13's in
``runs/signoff.csv`` (the recording left the file unchanged): setup
+26.8 ps at SS, hold +3.0 ps (the worst corner, FF), power 292.4 mW,
26,551 cells after synthesis, die 154,790 um2, 61,294 timed endpoints.

Own checks
----------

Read from the run's log at 15:18, when the own checks had reached
``handoff``; ``handoff``, ``abstract-check``, ``abstract-check-case`` and
``bench-cases`` were still running when this record was written, and their
outcome is not recorded here.

- ``checks``, ``checks-cases``: pass; each bad case rejected.
- ``timing``: fails on the two correlations only, with top-route-13's
  figures (partition 1.384 and 49.3% of 2,668 long nets within 10%; top
  0.903 and 26.2% of 21,717). Flat timing met in both modes (func setup
  +26.8 / hold +19.5 ps at SS, +292.8 / +0.6 ps at FF; shift setup +475.6
  and +786.4 ps, hold as func). Stage margin: no endpoint that met the
  post-CTS margin fails after routing (none of 12,261 and of 30,647).
- ``timing-cases``: each bad case rejected.
- ``scan-shift``: the partition's 5 chains (5,587 flops) and the top's 9
  (46,414 flops) shift as predicted; its bad cases rejected.
- ``coupling-part``: setup at SS +28.6 ps without a cover, +29.1 ps under
  the full cover and +29.0 ps under the top's M6; hold at FF +0.6, +1.0 and
  +0.5 ps; passes, and its bad case is rejected.

What is open or was not checked
-------------------------------

* Both capacitance correlations, as in ``signoff/pending``.
* The lock check is not applicable in a clone that has no copy of the
  locked limits beside it; ``make ci`` on main compares the lock.
* The run is on commit d965dad. Later commits change only records and
  documents; no flow, RTL, constraint or check input differs.
