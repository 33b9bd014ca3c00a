part-eco1-3: ECO 1 routed clean on the released partition, setup missed
======================================================================

part-eco1-3 is ``make part-eco1`` (``ECO1_PART_THREADS=8``) on release 2.0's
partition (6_final.odb ea186f90..., as part-eco1-2) on the AMD EPYC machine
(15 cores, 47 GB), 2026-12-30. The patch is part-eco1-2's: 1,477 gates and
11 registers added, 30 released nets redriven, 332 released register pins
reconnected, 901 released cells swept, 11 flops into core chain 2.

The layout after routing, from the flow's final report:

.. image:: part_eco1_3.png

Tries
-----

Times are UTC. Each try changed the stage as its last column says, and the
next try ran with that change.

.. list-table::
   :header-rows: 1

   * - Try
     - What it read
     - What stopped it, and the change
   * - 1 (04:00)
     - A global route over the released wires (no net routed), then the
       global router's incremental round over the edits: 3,177 changed
       nets, wires of 1,644 removed.
     - Still in the global router's maze routing after seven minutes;
       stopped. The first routing is again a full reroute; later rounds are
       incremental.
   * - 2 (04:11)
     - Full reroute with the widened released buffer (place3769, BUFx2 to
       BUFx3, which had overlapped its neighbour) given its released master
       back. Detailed routing: 11,162 / 2,992 / 3,146 / 1,118 / 882 / 830 /
       537 violations in passes 0 to 6.
     - Of the 830 violations at pass 5, 501 lay in one 10 um tile (x 70 to
       80 um, y 30 to 40 um) and 249 in the tile at x 50 to 60 um. The new
       cells had taken the first from 68% to 85% of its area. Stopped. The
       global placer now spreads the new cells among the fixed released
       ones (density 0.70), and each new cell keeps one site free on either
       side (75% and 77% in the two fullest tiles).
   * - 3 (05:03)
     - Before routing, on the released extraction: +23.6 ps after repair.
       Detailed routing: 8,377 / 1,009 / 80 / 27 / 27 in passes 0 to 4,
       then to none.
     - The first extraction read setup -273.3 ps, and the repair stopped
       with EST-0104. The released extraction had held the old pins of
       each changed net. Before routing every net now takes the placement
       estimate, setup is repaired with 50 ps to spare, and a largest-size
       new gate over the slew limit drives through a buffer.
   * - 4 (06:37)
     - Before routing: -190.8 ps, +56.6 ps after repair (hold +17.2 ps at
       SS, +3.1 ps at FF; 94 cells added). Detailed routing: 8,413 / 1,198 /
       871 / 80 / 32 / 31 / 31, 7 for four passes, 6 for four, 2 for five,
       then none (24 passes, 07:15). The round read setup -80.6 ps, hold
       -2.0 ps at FF, 5 slew and 2 capacitance pins; its repair stopped with
       EST-0104 after sizing three new drivers; 15 nets routed again (116
       violations to none). Final report and GDS at 07:27.
     - The stage's reading of the round does not match sign-off (below).
       The stage now runs in two sessions, routing and rounds, and a sized
       driver's parasitics are estimated again before the resizer starts.
   * - 5 (07:52)
     - The rounds alone, from try 4's routed database: setup -322.5 ps on
       the first extraction.
     - The repair stopped with RSZ-0074, and the incremental detailed route
       with DRT-1231 (a pin without an access point). Not run again.
   * - 6 (about 08:00)
     - Before routing only, in a session of its own from the edited
       database: -416.7 ps, +39.5 ps after repair with 50 ps to spare, the
       same when read again in a further session.
     - The session that made the edits had read +21.4 ps after repair where
       a new session read -264.0 ps: its timing graph kept the released
       drivers of redriven nets. The stage now runs in three sessions
       (edits and placement, repair and routing, rounds), and setup is
       repaired before routing with 90 ps to spare.
   * - 7 (08:06)
     - Before routing: -416.7 ps, +25.1 ps after repair (hold +17.2 ps at
       SS, +3.7 ps at FF; 110 cells added). Full reroute, clean after 8,396
       violations at pass 0 (08:37). Round 1 on the extraction, in the
       third session: setup -74.8 ps (worst path from ``u_regs.timeout[1]``
       to a state bank's ``wdata_in[51]``, through the copied expiry logic
       and two released hold buffers), hold -15.5 ps at FF, 4 slew and 1
       capacitance pins. Its repair read +15.9 ps and 54 hold buffers (55
       cells added); 490 nets changed.
     - Detailed routing over the kept wires stopped with DRT-1231 on
       ``u_issue.s0_payload[4]``/SE, whose net and neighbours the round had
       not changed (08:42). In a reproduction of the round (same routed
       database and stage, 15:10), a second detailed route in the same
       session, after removing that net's wires, crashed (signal 11). Later rounds
       now keep the global route of unchanged nets and route every net
       again in detail. Continued as part-eco1-4.

Sign-off of try 4
-----------------

``signoff run signoff/abarb_part_eco1.toml --only
lock,frozen,slack,electrical,routing,goals`` on try 4's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - pass
   * - frozen
     - pass (7 items); the 901 swept cells and the 11 new sinks are the
       exceptions of ``signoff/abarb_part_eco1.frozen.toml``
   * - slack
     - fail: setup -322.5 ps at SS, 337 of 11,929 endpoints, -38.7 ns in
       all, from ``u_fifo_b.read_pointer[0]`` to
       ``u_issue.s0_seq_upper_less[23]``; hold -2.0 ps at FF, 2 endpoints
       (``u_seq_pipe.u_s2.payload[195]`` to
       ``u_release_queue.g_entry[1].stored[195]``)
   * - electrical
     - fail: capacitance of eco1_765/Y and eco1_826/Y (24.1 and 24.0 fF, at
       most 23.04), fanout of the released buffer place3442 (32, at most 31)
   * - routing
     - pass (6 items)
   * - goals
     - cells_moved 0 (goal at most 0) met; the die-area goal was not
       judged, since its figure comes from a check that this run left out
       (an error, not a pass)

Its frozen figures: 1,583 cells added, 901 removed, 2 resized, 0 moved.

The worst path runs through 32 cells: the FIFO read pointer, the copied
eligibility logic, the released select tree (place3046, place3045), and the
copied sequence compare. Its data path takes 1.35 ns, and the launch clock
arrives 91 ps after the capture clock. In synthesis with ideal clocks and no
wires, the same path has 22 cells and arrives at 709 ps in the patched
netlist, against 20 cells and 596 ps in the released one. Release 2.0's
worst path at sign-off was +28.6 ps on this select path, so the repair's
RTL adds about 110 ps there before any placement.

What is open
------------

- Setup on the select path, as read on try 4. Try 7's repair before
  routing in a session of its own took the path off the top of the list
  (-74.8 ps on the extraction, on another path).
- Try 4's in-session reading of its own round (-80.6 ps) was not
  sign-off's (-322.5 ps); that session had made the edits, and its timing
  graph kept the released drivers of redriven nets (try 6).
- Electrical: two new drivers over the capacitance limit and one released
  buffer over the fanout limit.
- The rest of the partition's sign-off (drc, lvs, equiv, power and the
  others) was not run on this database, and the top's ECO stage and its
  sign-off were not run.
- The two-session stage has not run from a clean build. Its routing part
  has changed since try 4 (the sizing branch, which try 4 did not take
  before routing, and comments), so the next ``make part-eco1`` routes
  again.
