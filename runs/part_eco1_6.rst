part-eco1-6: ECO 1 routed inside the released abstract
======================================================

part-eco1-6 is ``make part-eco1`` (``ECO1_PART_THREADS=8``) on release 2.0's
partition on the AMD EPYC machine (15 cores, 47 GB), 2026-12-31, with the
patch of part-eco1-5 and the stage of commit 7511133, which routes with
blockages over the die outside the released shapes' extent. Times are UTC.

The layout of the final database, from the flow's final report:

.. image:: part_eco1_6.png

The stage
---------

.. list-table::
   :header-rows: 1

   * - Session
     - What it read and did
   * - Edits (to 03:32)
     - As part-eco1-5: 1,822 gates and 11 registers added, 444 released
       pins reconnected, 30 released nets redriven, 1,121 released cells
       swept, 2 new loads moved; the 11 flops join chain 2 (length 1,455).
   * - Repair and routing (to 04:06)
     - As part-eco1-5 before routing: setup -35.0 ps, then +47.1 ps after
       one repair (76 cells), hold +17.2 ps at SS and +3.6 ps at FF. Full
       reroute inside the released extent: 9,021 violations at pass 0,
       none after 19 passes (30 min 45 s).
   * - Rounds (to 04:40)
     - Round 1 extracted: setup -108.8 ps, hold +9.0 ps at SS and -25.6 ps
       at FF, 5 slew pins. Its repair added 97 cells and swapped one
       released driver to its SLVT twin; every net routed again, 9,532
       violations at pass 0 and none after 19 passes. Round 2 extracted:
       setup +3.8 ps, hold +16.2 ps at SS and +5.0 ps at FF, no slew or
       capacitance pin, so the rounds stopped. 2,008 cells added, 1,121
       removed, 6 resized, 0 moved.
   * - Finish (04:41)
     - The shapes end at 179.339 um, within the released 179.411 um, on
       every side within the released extent. Round 1's routed database
       filled with 14 masters; final report and GDS at 04:42.

Sign-off
--------

``make signoff-part-eco1 SIGNOFF_PART_THREADS=6 SIGNOFF_FLAGS=--record``
(``signoff run signoff/abarb_part_eco1.toml -j 6 --record``), 2026-12-31
04:52 to 05:07, on the bench with the checks for the surviving mutants
(``eco/tb_survivors.patch``): **SIGNOFF FAIL**, 28 checks passed, electrical
failed; antenna, rebuilt, levels and faults not applicable. The figures
were written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +3.828 ps
   * - Hold slack at FF
     - +5.044 ps
   * - Single unit, records in 2,000 cycles
     - 1,000
   * - Line rate, in-sequence latency, capture latency
     - 1,000 per 1,000 cycles, 8 cycles, 3 cycles
   * - Power
     - 44.79 mW
   * - Wire length
     - 218,800 um
   * - Mutants caught
     - 28 of 30, 17 of 20 in control logic
   * - Frozen exceptions
     - 1,121 swept cells, 11 new clock sinks

Electrical fails on one pin in both modes: ``eco1_998/Y`` (a new
``AOI21x1_ASAP7_75t_L``, the next value of ``u_seq_pipe.forward_state[3]``
and the write data of both register-file banks) carries 23.06 fF at TT and
23.13 fF at FF against its 23.04 fF limit; at SS it carries 23.02 fF. The
stage had read no capacitance violation, because STA's listing of violators
left the pin out: at FF its capacitance range runs from 23.02 to 23.13 fF,
and the listing judged the low end. The stage now takes the worst pins at
both corners from STA's full listing and counts a pin within 1% of its limit
as over (commit 9442f0e, the stage's ``electrical_violators``);
on this database it finds that pin and no other. The next run is
part-eco1-7.

Mutants: the new checks catch drawn mutants 16 (same_unit), 17
(backpressure) and 92 (same_unit). The survivors are 0 (``s0_valid`` stuck
at 1 in the revisit's eligibility), 20 (bit 4 of ``expected`` where it is
kept), 98 (the time base counter's reset), 105 (the time hold's term in the
scanner) and 107 (``b_first`` stuck at 0 in its own hold term). By hand
trials on the patched RTL, 20 writes nothing (the kept value is chosen only
for a visit that applies no expiry, with the write enable off), 98 is not
visible in two-state simulation (``now`` is used only as a difference, and
entries from before a reset are distrusted), 0 can only reorder a revisit
behind other operations after a cycle with the release queue full, within
the 2,048-cycle bound, and 105 adds single running cycles that no port rule
fixes exactly. 107 resets the tie order to line A after any cycle without a
line issue, so line A takes a second turn in a row after each scanner
visit; the specification's turns rule is broken, but the bench checks only
its consequence, the 24-tick promise, which one extra turn does not break.
No test catches 0, 105 or 107 yet.

What is open
------------

- Electrical, above; part-eco1-7 runs the stage again with the new check.
- Setup slack is +3.8 ps at SS, a thin margin for a rebuild on another
  machine.
