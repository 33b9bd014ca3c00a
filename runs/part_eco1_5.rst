part-eco1-5: ECO 1 with the proved patch, signed off, one wire outside the released abstract
============================================================================================

part-eco1-5 is ``make part-eco1`` (``ECO1_PART_THREADS=8``) on release 2.0's
partition on the AMD EPYC machine (15 cores, 47 GB), 2026-12-30, with the
patch whose equal cones ABC proves (commit 5b0272f) and the repair before
routing of commit 758b67d. Times are UTC.

The layout of the final database, from the flow's final report:

.. image:: part_eco1_5.png

The stage
---------

.. list-table::
   :header-rows: 1

   * - Session
     - What it read and did
   * - Edits (to 21:50)
     - 1,822 gates and 11 registers added, 444 released pins reconnected,
       30 released nets redriven, 1,121 released cells swept, 2 new loads
       moved to another net of their buffer tree; the 11 flops join chain 2
       (length 1,455).
   * - Repair and routing (to 22:21)
     - Before repair setup -35.0 ps, hold -28.9 ps at SS and -42.2 ps at FF,
       2 slew pins. One repair: setup +47.1 ps, hold +17.2 ps at SS and
       +3.6 ps at FF, no slew or capacitance pin, 76 cells added. Full
       reroute: 8,622 violations at pass 0, none after 22 passes
       (27 min 46 s).
   * - Rounds (to 22:54)
     - Round 1 extracted: setup -109.7 ps, hold +7.2 ps at SS and -26.3 ps
       at FF, 6 slew pins. Its repair added 100 cells and swapped one
       released driver to its SLVT twin; every net routed again. Round 2
       extracted: setup +7.6 ps, hold +15.9 ps at SS and +2.4 ps at FF, no
       slew or capacitance pin, so the rounds stopped. 2,011 cells added,
       1,121 removed, 7 resized, 0 moved.
   * - Finish (22:54)
     - Round 1's routed database filled with 14 masters; final report and
       GDS at 22:55.

The rounds' log (``6_eco1.log``) was overwritten on 2026-12-31 by a start
of the same session that was stopped after its first extraction, so the
figures above come from the make output of the run. The partition's final
constraints were not copied to the stage's folder (the copy loop did not
stop on the missing file); they were copied by hand from the fill's, which
the rule now does.

Sign-off
--------

``make signoff-part-eco1 SIGNOFF_FLAGS=--record`` (``signoff run
signoff/abarb_part_eco1.toml -j 4 --record``), 2026-12-31 03:11 to 03:31:
**SIGNOFF PASS**, 29 checks passed; antenna, rebuilt, levels and faults not
applicable, record written (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +7.581 ps
   * - Hold slack at FF
     - +2.395 ps
   * - Single unit, records in 2,000 cycles
     - 1,000
   * - Line rate, in-sequence latency, capture latency
     - 1,000 per 1,000 cycles, 8 cycles, 3 cycles
   * - Power
     - 44.79 mW
   * - Wire length
     - 218,743 um
   * - Mutants caught
     - 26 of 30, 16 of 20 in control logic
   * - Frozen exceptions
     - 1,121 swept cells, 11 new clock sinks

Equivalence and rtl pass (with ``scan_en`` at 0), the structure check
finds no loop, and every gate-level run passes, so the proved patch mends
part-eco1-4's failures. The surviving mutants are 0 (``s0_valid`` stuck at
1 in the revisit's eligibility), 16 (bit 13 of ``timeout`` in the forward
expiry), 17 and 107 (the tie order ``b_first``), 20 (bit 4 of ``expected``
where it is kept), 92 (the forward hit's unit compare), 98 (a time base
counter's reset) and 105 (the time hold's term in the scanner). No test for
them had been written when this run was made.

What is open
------------

- The partition's views' LEF reaches beyond the released one: its
  obstructions on M1 to M5 end at 179.447 um where the released end at
  179.411 um. One new net, ``delaynet_9_core_clk`` (a hold delay cell's
  net), runs on M2 at 179.433 um over the top row. The top was routed
  against the released abstract, so ``make part-eco1-views`` stops. The
  stage now keeps the routing inside the released shapes' extent with
  blockages while it routes, and its finish session stops on a database
  whose shapes reach outside (it stops on this one). The next run is
  part-eco1-6.
- Setup slack is +7.6 ps at SS, a thin margin for a rebuild on another
  machine.
