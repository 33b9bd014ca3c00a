Runs
====

Each row is one run of the flow. Slack is at the SS corner with 5% OCV and
35 ps setup uncertainty. Before the clock tree, clocks are ideal and wires are
placement estimates, so these figures are estimates. Overflow is the global
router's total, from a route of the placed database without a clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold at SS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - part-place-1
     - ``abarb_part``
     - placement
     - +54
     - 0
     - +5
     - not routed
     - not routed
     - 99.25 x 178.74 um core, 54.1%, 21,357 cells, 2,903 taps
     - `part-place-1 <part_place_1.rst>`_
   * - part-grt-1
     - ``abarb_part``
     - global route (no clock tree)
     - not timed
     - not timed
     - not timed
     - 1,105
     - not routed
     - as part-place-1
     - `part-grt-1 <part_grt_1.rst>`_
   * - top-place-1
     - ``abarb_top``, 8 partitions
     - placement
     - +79.1
     - 0
     - +14.9
     - about 740,000 (2 congestion iterations)
     - not routed
     - 451.44 x 440.10 um die, 38,480 cells, 16,532 taps and endcaps
     - `top-place-1 <top_place_1.rst>`_
   * - part-place-2
     - ``abarb_part``
     - placement
     - +123
     - 0
     - -6.9 (no hold repair yet)
     - not routed
     - not routed
     - 54%, 21,158 cells, 2,899 taps
     - `part-place-2 <part_place_2.rst>`_
   * - top-place-2
     - ``abarb_top``, 6 partitions
     - placement, global route
     - +282.2
     - 0
     - +12.6
     - 16,049 (3 congestion iterations)
     - not routed
     - 340.85 x 439.56 um die, 27,553 cells, 7,680 taps and endcaps
     - `top-place-2 <top_place_2.rst>`_
   * - part-place-3
     - ``abarb_part``
     - placement
     - +126
     - 0
     - -2.9 (no hold repair yet)
     - not routed
     - not routed
     - 54%, 21,130 cells, 2,899 taps
     - `part-place-3 <part_place_3.rst>`_
   * - top-place-3
     - ``abarb_top``, 6 partitions
     - placement, global route
     - +340.5
     - 0
     - +8.9
     - 2,336 (3 congestion iterations)
     - not routed
     - 340.85 x 454.14 um die, 27,911 cells, 8,139 taps and endcaps
     - `top-place-3 <top_place_3.rst>`_
   * - part-route-1
     - ``abarb_part``
     - GDS, sign-off (21 checks passed, 6 failed)
     - -13.2 (scan_en, sign-off); +9.1 at global route
     - -21.3
     - +9.4 at global route (FF)
     - 0
     - 0 (router); sign-off drc passed
     - 54% before repair, 24,365 cells, 2,899 taps
     - `part-route-1 <part_route_1.rst>`_
   * - top-cts-1
     - ``abarb_top``, 6 partitions
     - clock tree, global route (scratch)
     - +207.1 after the tree, before repair
     - 0
     - met with 2,520 delay cells (flow repair)
     - 1,349 (3 congestion iterations)
     - not routed
     - as top-place-3
     - `top-cts-1 <top_cts_1.rst>`_
   * - part-route-2
     - ``abarb_part``, scan chains
     - GDS, sign-off (22 checks passed, 6 failed)
     - -24.4 (sign-off, 2 endpoints)
     - -31.4
     - +0.3 (FF, sign-off)
     - 0
     - 0 (router and sign-off drc)
     - 56.3%, 23,740 cells, 2,899 taps
     - `part-route-2 <part_route_2.rst>`_
   * - part-route-2, ECO
     - ``abarb_part``, scan chains
     - GDS, sign-off (26 checks passed, electrical failed)
     - +6.0 (sign-off)
     - 0
     - +0.3 (FF, sign-off)
     - 0
     - 0
     - 56.3%, 23,740 cells, 2,899 taps
     - `part-route-2 <part_route_2.rst>`_
   * - top-route-1
     - ``abarb_top``, 6 partitions, post-CTS views
     - GDS, sign-off (stopped after 16 checks)
     - -20.3 (sign-off, SS)
     - -102.5
     - -23.6 (SS), -33.6 (FF)
     - 0
     - 0 (router)
     - 340.85 x 454.14 um, 33,820 cells, 8,139 taps
     - `top-route-1 <top_route_1.rst>`_
   * - top-route-2
     - ``abarb_top``, 6 partitions, final views
     - GDS, sign-off (22 checks passed)
     - -48.4 (sign-off, SS)
     - -119.6
     - -3.5 (SS), -29.1 (FF)
     - 0
     - 0 (router)
     - 340.85 x 454.14 um, 32,344 cells, 8,139 taps
     - `top-route-2 <top_route_1.rst>`_
   * - part-route-3
     - ``abarb_part``, per-layer estimates, stepped margins
     - GDS, sign-off PASS (28 checks)
     - +8.4 (sign-off; the same before the ECO)
     - 0
     - +1.5 (FF, sign-off)
     - 0
     - 0 (router and sign-off drc)
     - 56.1%, 23,357 cells, 2,899 taps
     - `part-route-3 <part_route_3.rst>`_
   * - top-route-3
     - ``abarb_top``, bump grid, own clock tree, part-route-3's views
     - global route (stopped)
     - not timed
     - not timed
     - not timed
     - 2,391 (2,220 on M6 in the spine)
     - not routed
     - 32,044 cells placed, 8,139 taps
     - `top-route-4 <top_route_4.rst>`_
   * - top-route-4
     - ``abarb_top``, thinner M6 straps, M4 at 0.15 in global routing
     - detailed route (stopped at 210 violations)
     - met the 10 ps margin at global route
     - 0 at global route
     - repaired to the 10 ps margin at global route
     - 0
     - not finished
     - 32,044 cells placed, 8,139 taps
     - `top-route-4 <top_route_4.rst>`_
   * - top-route-5
     - ``abarb_top``, middle strip recentred
     - GDS with 352 router violations (detailed routing stopped after 16 passes); sign-off without drc and lvs
     - +15.9 (sign-off, after the ECO)
     - 0
     - +15.0 (+1.8 at FF)
     - 0
     - 352 (router)
     - 37,260 placed cells by sign-off's count, 75.8%
     - `top-route-5 <top_route_5.rst>`_
   * - top-route-6
     - ``abarb_top``, broadcast once per column, south channel rows
     - GDS, routed clean; sign-off with every check (runs A and B)
     - +10.4 (sign-off, run B)
     - 0
     - +21.3 (+3.2 at FF)
     - 0
     - 0 (router and drc)
     - 39,444 placed cells by sign-off's count, 75.8%
     - `top-route-6 <top_route_6.rst>`_
   * - part-route-4
     - ``abarb_part``, release run (``make signoff``, clean checkout)
     - GDS, routed clean; SIGNOFF PASS (27 checks)
     - +8.4 (sign-off)
     - 0
     - +8.6 (+1.5 at FF)
     - 0
     - 0 (router and drc)
     - 23,357 cells, 56.1%
     - `release 1.0 <release_1_0.rst>`_
   * - top-route-7
     - ``abarb_top``, release run: leaves reshaped after the tree, repair on the final global routes
     - GDS, routed clean; SIGNOFF FAIL (25 passed; hold, slew on 20 pins)
     - +17.4 (sign-off)
     - 0
     - -9.7 (-20.5 at FF)
     - 0
     - 0 (router and drc)
     - 39,574 placed cells by sign-off's count, 75.8%
     - `release 1.0 <release_1_0.rst>`_
   * - top-route-8
     - ``abarb_top``, top-route-7's routed database with a rerouting ECO on the extraction (make signoff on commit 172efee)
     - GDS, routed clean; SIGNOFF FAIL (26 passed; slew on 17 pins open; slack failed only on its emptied pending row)
     - +10.7 (sign-off)
     - 0
     - +36.3 (+11.4 at FF)
     - 0
     - 0 (router and drc)
     - 40,636 placed cells by sign-off's count, 75.9%
     - `top-route-8 <top_route_8.rst>`_
   * - top-route-9
     - ``abarb_top``, top-route-7's routed database with the rerouting ECO sizing to a working slew limit (make signoff on commit 7f7780b)
     - stopped in the final stage's detailed route after 44 passes (2 violations left); no sign-off of the top; partition SIGNOFF PASS
     - -12.6 (the ECO's reading before its changes)
     - n/a
     - +15.7 (+15.0 at FF), the ECO's reading after hold repair
     - 0
     - not reached
     - 1,857 cells new or resized by the ECO
     - `top-route-9 <top_route_9.rst>`_
   * - top-route-9 scratch
     - ``abarb_top``, the rerouting ECO of commit 65b47e4 on the same first extraction (scratch folder, script and extraction only)
     - ECO and whole reroute, routed clean in 47 passes; extraction: 1 pin over the slew limit (322.5 ps), none over a capacitance limit; no footprint ECO, no sign-off
     - -13.2 (before the footprint ECO)
     - n/a
     - +14.5 (+7.9 at FF)
     - 0
     - 0 (router)
     - 1,790 cells new or resized by the ECO
     - `top-route-9 <top_route_9.rst>`_
   * - part-route-5
     - ``abarb_part``, fanout bound of 31 loads, final ECO timed under a grounded M6 cover (scratch clone, ``make part-final``)
     - GDS, routed clean; SIGNOFF PASS (28 checks, fanout among them); ``coupling-part`` under the full cover passes; no top built on it yet
     - +28.6 (sign-off)
     - 0
     - +16.8 at SS (+0.6 at FF)
     - 0
     - 0 (router and drc)
     - 24,040 placed cells by sign-off's count, 56.4%
     - `part-route-5 <part_route_5.rst>`_
   * - top-route-10
     - ``abarb_top``, top-route-7's routed database with the rerouting ECO of commits 7f7780b and 65b47e4 (make signoff on commit eb35e44)
     - GDS, routed clean; SIGNOFF OPEN (27 passed; slew on 1 pin open, 0.3224 ns)
     - +10.9 (sign-off)
     - 0
     - +37.4 (+7.3 at FF)
     - 0
     - 0 (router and drc)
     - 40,637 standard cells, 1,790 new or resized by the ECO
     - `top-route-10 <top_route_10.rst>`_
   * - top-route-11
     - ``abarb_top``, rebuilt from synthesis on part-route-5's views (scratch clone on main's content at commit 6fcebd7, ``make top-route`` and ``make top-final``)
     - GDS, routed clean; only ``signoff run --only electrical,slack``: slack passes (setup +31.0, hold +7.7 at FF), 3 delay-cell outputs over the slew limit (worst 0.3718 ns); not signed off
     - +31.0 (sign-off subset)
     - 0
     - +34.4 (+7.7 at FF)
     - 0
     - 0 (router)
     - 2,225 cells new or resized by the ECO
     - `top-route-12 <top_route_12.rst>`_
   * - top-route-12
     - ``abarb_top``, top-route-11's routed database with the rerouting ECO of commit 997d597 (threshold twins stay in place; make signoff on commit 997d597, partition part-route-5)
     - GDS, routed clean; SIGNOFF FAIL (26 passed; hold at FF -0.122 ps on 1 endpoint; no pin over the slew or capacitance limit; electrical fails only on the stale pending row); partition part-route-5 SIGNOFF PASS; flat timing misses hold (-11.9 ps at SS)
     - +26.8 (sign-off)
     - 0
     - +32.3 (-0.122 at FF)
     - 0
     - 0 (router and drc)
     - 41,485 standard cells, 2,225 new or resized by the ECO
     - `top-route-12 <top_route_12.rst>`_
   * - top-route-13
     - ``abarb_top``, top-route-12's final database with the hold round by threshold swaps (``flow/common/eco_hold.tcl``, make signoff on commit 81811a0, partition part-route-5)
     - GDS, routed clean; **SIGNOFF PASS** (28 passed); partition part-route-5 SIGNOFF PASS; flat timing met in both modes (hold +19.5 ps at SS, +0.6 ps at FF); the two correlations missed
     - +26.8 (sign-off)
     - 0
     - +32.3 (+3.0 at FF)
     - 0
     - 0 (router and drc)
     - 41,485 standard cells, 2 clock buffers swapped to SLVT
     - `top-route-13 <top_route_13.rst>`_
   * - release 2.0
     - ``abarb_part`` and ``abarb_top`` from a clean checkout (make signoff on commit d965dad, fresh clone, empty build folder); the same databases as part-route-5 and top-route-13 byte for byte on the machine that built them
     - GDS, routed clean; **SIGNOFF PASS** (28 passed); partition SIGNOFF PASS (27 passed); flat timing met in both modes; the two correlations missed
     - +26.8 (sign-off)
     - 0
     - +32.3 (+3.0 at FF)
     - 0
     - 0 (router and drc)
     - as part-route-5 and top-route-13
     - `release 2.0 <release_2_0.rst>`_
   * - rebuild-intel-1
     - both levels, make signoff on commit 3bb59fe in a fresh clone on an Intel Xeon machine (15 cores, 47 GB)
     - partition SIGNOFF PASS (27 passed), the top in its rerouting ECO's detailed routing when the run ended
     - partition +28.6 (sign-off); top -18.6 at the rerouting ECO's first reading, as release 2.0
     - n/a
     - partition +0.6 at FF; top -7.9 at SS and -11.8 at FF at the first reading, as release 2.0
     - as release 2.0 through the top's routing
     - partition 0
     - as release 2.0
     - `rebuild-intel-1 <rebuild_intel_1.rst>`_
   * - rebuild-amd-1
     - both levels, make top-final on commit 8838858 (release 2.0's flow) in a fresh clone on the AMD EPYC machine (15 cores, 47 GB)
     - GDS at both levels; no sign-off run
     - top +22.5 (flow's final report)
     - 0
     - top +12.6 at SS, +3.2 at FF (final hold round)
     - 0
     - router 0 at both levels
     - as release 2.0 (41,485 top cells); every stage with a checksum in rebuild-intel-1 the same but the top's 5_1_grt database
     - `rebuild-amd-1 <rebuild_amd_1.rst>`_
   * - part-eco1-1
     - ``abarb_part`` with the accepted counters (set aside) on the released database (make part-eco1 at 5285a7d)
     - detailed routing of the full reroute not finished (9 violations in its 5th pass)
     - +16.2 before routing (estimate)
     - n/a
     - +15.9 at SS and +0.2 at FF before routing (estimate)
     - n/a
     - not finished
     - 653 gates and 68 registers added, 229 released cells swept, 78 repair cells
     - `part-eco1-1 <part_eco1_1.rst>`_
   * - part-eco1-2
     - ``abarb_part`` with ECO 1 (the repairs) on the released database (make part-eco1)
     - detailed routing of the full reroute not converged when the session ended (153 violations from pass 12 to 16, 176 at pass 18)
     - +31.8 before routing (estimate)
     - n/a
     - +9.3 at SS and +3.2 at FF before routing (estimate)
     - no overflow after the full global route
     - not finished
     - 1,477 gates and 11 registers added, 30 released nets redriven, 901 released cells swept, 72 repair cells
     - `part-eco1-2 <part_eco1_2.rst>`_
   * - part-eco1-3
     - ``abarb_part`` with ECO 1 (the repairs) on the released database (make part-eco1, five tries)
     - GDS; routed with no violation after 24 passes; partial sign-off: lock, frozen and routing pass, slack and electrical fail
     - -322.5 (sign-off)
     - -38.7 ns over 337 endpoints
     - +16.8 at SS, -2.0 at FF (sign-off, 2 endpoints)
     - no overflow after the full global route
     - 0 (router)
     - 1,583 cells added, 901 removed, 2 resized, 0 moved (sign-off's frozen figures)
     - `part-eco1-3 <part_eco1_3.rst>`_
   * - part-eco1-4
     - ``abarb_part`` with ECO 1 (the repairs) on the released database (make part-eco1, three tries)
     - GDS (try 3); sign-off of try 2: slack, electrical and frozen pass, a combinational loop fails structure, equivalence and every gate-level run, lost router patches fail routing and DRC (both mended in try 3); sign-off of try 3: 22 checks pass, routing, drc, lvs and structure among them; the patch fails equivalence (115 registers, 6 macro inputs; mended for part-eco1-5), hold at FF -1.586 ps, one slew pin
     - +24.8 (the stage's last round and sign-off, try 3); +7.4 (sign-off, try 2)
     - not read
     - +16.2 at SS, -1.6 at FF (the stage's last round, try 3, 4 endpoints)
     - no overflow after the full global route
     - 0 (router)
     - 1,720 cells added, 907 removed, 19 resized, 0 moved (try 3)
     - `part-eco1-4 <part_eco1_4.rst>`_
   * - part-eco1-5
     - ``abarb_part`` with ECO 1 (the repairs, the proved patch) on the released database (make part-eco1)
     - GDS; **SIGNOFF PASS** (29 passed, recorded); one new net's wire runs outside the released abstract's obstructions, so the views stop (part-eco1-6)
     - +7.6 (sign-off)
     - 0
     - +2.4 at FF (sign-off), +15.9 at SS (the stage's last round)
     - no overflow after the full global route
     - 0 (router and sign-off drc)
     - 2,011 cells added, 1,121 removed, 7 resized, 0 moved
     - `part-eco1-5 <part_eco1_5.rst>`_
   * - part-eco1-6
     - ``abarb_part`` with ECO 1 on the released database, routed inside the released shapes' extent (make part-eco1)
     - GDS; sign-off: 28 checks pass, electrical fails on one new driver's capacitance at TT and FF (23.13 fF against 23.04 fF, mended in the stage for part-eco1-7)
     - +3.8 (sign-off)
     - 0
     - +5.0 at FF (sign-off), +16.2 at SS (the stage's last round)
     - no overflow after the full global route
     - 0 (router and sign-off drc)
     - 2,008 cells added, 1,121 removed, 6 resized, 0 moved
     - `part-eco1-6 <part_eco1_6.rst>`_
   * - top-eco1-1
     - ``abarb_top`` with part-eco1-6's partition (make top-eco1, signoff-top-eco1, signoff-own-eco1)
     - released top database unchanged, GDS and chain report rebuilt; sign-off 28 passed, levels fails on the partition's report, frozen open (tool row); own ECO checks pass
     - +26.8 (sign-off), +6.2 flat
     - 0
     - +3.0 at FF (sign-off and flat)
     - as top-route-13
     - 0 (sign-off drc)
     - as top-route-13 (41,485 top cells)
     - `top-eco1-1 <top_eco1_1.rst>`_
   * - part-eco1-7
     - ``abarb_part`` with ECO 1 on the released database, slew and capacitance judged at both corners (make part-eco1)
     - GDS; **SIGNOFF PASS** (29 passed, recorded)
     - +12.2 (sign-off)
     - 0
     - +5.2 at FF (sign-off), +16.0 at SS (the stage's last round)
     - no overflow after the full global route
     - 0 (router and sign-off drc)
     - 2,011 cells added, 1,121 removed, 6 resized, 0 moved
     - `part-eco1-7 <part_eco1_7.rst>`_
   * - top-eco1-2 (release 2.1)
     - ``abarb_top`` with part-eco1-7's partition (make top-eco1, signoff-top-eco1, signoff-own-eco1)
     - released top database unchanged, GDS and chain report rebuilt; **SIGNOFF OPEN** (29 passed, frozen open on its tool row, recorded); own ECO checks pass
     - +26.8 (sign-off), +14.6 flat
     - 0
     - +3.0 at FF (sign-off and flat)
     - as top-route-13
     - 0 (sign-off drc)
     - as top-route-13 (41,485 top cells)
     - `top-eco1-2 <top_eco1_2.rst>`_

Measurements outside the flow
-----------------------------

- `one-line-rate-1 <one_line_rate_1.rst>`_: line A alone into one
  partition, 1,398 records in 1,500 cycles on release 2.1's RTL and 1,399 on
  release 2.0's, in each of 18 runs (the specification, Credits and buffer
  depths).
