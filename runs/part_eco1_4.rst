part-eco1-4: ECO 1 with three-session rounds, loop found and mended, hold short by 1.6 ps, patch not equivalent
===============================================================================================================

part-eco1-4 is ``make part-eco1`` (``ECO1_PART_THREADS=8``) on release 2.0's
partition (6_final.odb ea186f90..., as part-eco1-3) on the AMD EPYC machine
(15 cores, 47 GB), 2026-12-30, after part-eco1-3's try 7. Times are UTC.

The layout of try 3's final database, from the flow's final report:

.. image:: part_eco1_4.png

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - What it read
     - What stopped it, and the change
   * - 1 (15:22)
     - The edits with every new load taken from the nearest net of its
       buffer tree that had room under the maximum fanout: -1,358.1 ps
       before repair (part-eco1-3: -416.7 ps), on a path through 30 cells.
     - Stopped before routing. A released net over the limit now gives up
       only its new loads (a buffer for two or more, the nearest tree net
       with room for one): 2 loads moved.
   * - 2 (15:23)
     - Before routing -351.3 ps, +21.1 ps after repair. Full reroute:
       8,421 violations at pass 0 to none in 26 passes. Rounds, each
       routing every net again in detail: setup -75.8 / +11.9 / +7.4 ps,
       hold at FF -0.5 / -0.7 / +0.8 ps. 1,604 cells added, 901 removed, 40
       resized, 0 moved.
     - Full sign-off (``make signoff-part-eco1``): 19 checks passed, slack
       among them (setup +7.4 ps at SS, hold +0.8 ps at FF, as the stage
       read), with electrical, frozen, corners and clocks. Failed:
       structure (a combinational loop of ten cells through the released
       ``_33472_``), equiv (462 registers and 20 macro inputs differ from
       the synthesis), rtl, constrained (the timer's loop cuts), gatesim
       (every run on the final netlist stalls), power and ir (their
       workload run stalls), routing (7,578 Min_Area on M2, 1,578 corner
       spacings on M3 and more), drc (8,982 V1 enclosures, M2 and M3
       corner spacing), lvs (5 database shapes missing from the GDS) and
       record. Two causes: the cone comparison reused a released net that
       the redriven select reaches, inside that select's new cone, and the
       stage wrote its output after an extraction, which drops the
       router's patches. Both are mended (next try).
   * - 3 (17:33)
     - The comparison now reuses no net that a redriven net reaches (848
       nets, 1,556 gates copied against 1,477); no loop in the edited
       database (the project's own search over the written netlist, with
       registers and macros as breaks; it finds try 2's loop). Before
       routing -10.3 ps, +90.3 ps after two repairs; full reroute, 8,612 violations at pass 0 to none in
       18 passes. Rounds: setup -77.1 / -29.4 / +24.8 ps, hold at FF
       -16.0 / -1.1 / -1.6 ps, 1 slew pin left at the third. The output is
       the second round's routed database, filled in a session of its own.
       1,720 cells added, 907 removed, 19 resized, 0 moved. Final report
       and GDS at 19:28.
     - The stage's last round reads four hold endpoints at FF short, worst
       -1.6 ps (``u_seq_pipe.forward_state[9]`` to
       ``u_seq_pipe.u_s2.expected[9]``, released LVT cells, the capture
       clock 77 ps after the launch), and one slew pin. Sign-off was not
       run on this database.

Sign-off of try 3
-----------------

``signoff run signoff/abarb_part_eco1.toml -j 4`` on try 3's database,
2026-12-30 21:32 to 21:51, on the same machine: SIGNOFF FAIL, 22 checks
passed, routing (no Min_Area left), drc and lvs among them, so the finish
session mended try 2's layout failures; structure found no loop. Failed:

- slack: hold at FF -1.586 ps, 5 of 11,925 endpoints (the stage's reading);
  electrical: ``output1013/A`` at 0.3208 ns against 0.32 ns, driven by a
  released LVT ``INVx1``.
- equiv and rtl: 115 registers (``u_issue.b_first``,
  ``u_issue.s0_seq_upper_less[24..29]``, ``u_seq_pipe.unit_valid`` of
  most units, ``u_seq_pipe.forward_state[13,20,24]``) and 6 register-file
  write pins differ. The same 115 and 6 differ on the database that the
  stage's edits alone wrote, so the patch was wrong, not the repair or the
  route. Cause: the cone comparison judges cones equal by random values,
  and missed differences that only rare cases make. 112 of the endpoints
  were taken as mended by the redrives. Three of the reused released nets
  (behind ``forward_state[13,20,24]``) were not equal to their copies.
- gatesim (workload, loss, overflow: wrong or missing records on the final
  netlist), power and ir (their workload run fails the same way), record
  (no row, since this was not a ``--record`` run).

The comparison now proves each of those decisions with ABC and takes any
that it cannot prove as a difference. Its next database is part-eco1-5.

What is open
------------

- This run is superseded by part-eco1-5, which has a new patch. Try 3's
  hold and slew misses are mended there by the rounds (hold repaired to
  5 ps, up to four extractions) and by the faster twin of a released
  driver.
- Each round's full detailed reroute moves every wire, so a round's repair
  is judged again on new wires (try 3's third round read hold worse than
  the second). Three rounds were not enough on try 3.
