part-eco1-7: ECO 1 with slew and capacitance judged at both corners
===================================================================

part-eco1-7 is ``make part-eco1`` (``ECO1_PART_THREADS=8``) on release 2.0's
partition on the AMD EPYC machine (15 cores, 47 GB), 2026-12-31, with the
patch of part-eco1-5 and the stage of commit 9442f0e, which judges slew and
capacitance from STA's full listing of the worst pins at both corners and
counts a pin within 1% of its limit as over. Times are UTC.

The layout of the final database, from the flow's final report:

.. image:: part_eco1_7.png

The stage
---------

.. list-table::
   :header-rows: 1

   * - Session
     - What it read and did
   * - Edits (to 05:27)
     - As part-eco1-5 and part-eco1-6.
   * - Repair and routing (to 05:59)
     - As part-eco1-6: setup -35.0 ps before repair, +47.1 ps after one
       repair (76 cells), hold +17.2 ps at SS and +3.6 ps at FF, no pin
       within 1% of its slew or capacitance limit. Full reroute inside the
       released extent: 9,021 violations at pass 0, none after 19 passes
       (29 min 27 s).
   * - Rounds (to 07:09)
     - Round 1 as part-eco1-6: setup -108.8 ps, hold -25.6 ps at FF, 6 pins
       over or within 1% of a limit; 97 cells added, one released driver to
       its SLVT twin; 9,532 violations at pass 0, none after 19 passes.
       Round 2: setup +3.8 ps, hold +16.2 ps at SS and +5.0 ps at FF, and
       one pin, ``eco1_998/Y``, which the stage had not seen on
       part-eco1-6. ``AOI21x1`` has no larger size, so its loads moved
       behind a ``BUFx4f`` beside it; 2 cells added, 18 nets changed; 9,671
       violations at pass 0, none after 21 passes (33 min 44 s). Round 3:
       setup +12.2 ps, hold +16.0 ps at SS and +5.2 ps at FF, no pin over
       or within 1% of a limit, so the rounds stopped. 2,011 cells added,
       1,121 removed, 6 resized, 0 moved.
   * - Finish (07:10)
     - The shapes end at 179.339 um, within the released extent on every
       side. Round 2's routed database filled with 14 masters; final report
       and GDS at 07:11.

Sign-off
--------

``make signoff-part-eco1 SIGNOFF_PART_THREADS=8 SIGNOFF_FLAGS=--record``
(``signoff run signoff/abarb_part_eco1.toml -j 8 --record``), 2026-12-31
07:17 to 07:29: **SIGNOFF PASS**, 29 checks passed; antenna, rebuilt, levels
and faults not applicable, record written (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +12.154 ps
   * - Hold slack at FF
     - +5.190 ps
   * - Single unit, records in 2,000 cycles
     - 1,000
   * - Line rate, in-sequence latency, capture latency
     - 1,000 per 1,000 cycles, 8 cycles, 3 cycles
   * - Power
     - 44.79 mW
   * - Wire length
     - 218,760 um
   * - Mutants caught
     - 28 of 30, 17 of 20 in control logic
   * - Frozen exceptions
     - 1,121 swept cells, 11 new clock sinks

Electrical passes at every corner. The mutants drawn and their survivors
are those of part-eco1-6 (0, 20, 98, 105 and 107, with the reasons given in
``runs/part_eco1_6.rst``).

What is open
------------

- The top's sign-off and the project's own ECO checks on this partition
  (``runs/top_eco1_2.rst``).
- Setup slack of +12.2 ps at SS and hold of +5.2 ps at FF leave little room
  for a rebuild on another machine.
- No test catches survivors 0, 105 or 107.
