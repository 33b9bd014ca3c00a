Protocol models
===============

The ordering rules of the interface page and the partition pipeline that
carries them out are checked with two Murphi models, run by ``make model``
outside CI (Debian package ``rumur``, verifiers compiled with ``-O2 -mcx16``,
four threads, each run cut at five minutes). Both are written at the smallest
size at which requests collide. Each broken variant in ``tests/cases/murphi``
is a patch on one model, and ``make model`` requires that the checker catches
every one of them with the error named on the patch's first line.

Message model
-------------

``model/murphi/abarb_messages.m`` holds one unit fed by an A and a B line.
Each line publishes the unit's messages in order, loses any of them, and runs
at most two numbers ahead of the other line. A record waits in a one-entry
input queue per line until the unit judges it, and while it waits its line is
held off. The unit applies the table of the interface page atomically, with
every case written out, and any record that a state does not expect is an
error.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - sequence numbers
     - modulo 16, read as -8 to 7
     - modulo 2^32, signed
   * - reorder window
     - 4
     - 4
   * - mark limit (numbers a mark reports)
     - 6
     - 1,023
   * - line skew
     - 2 numbers
     - bounded by time
   * - furthest record ahead of ``E``
     - 7
     - bounded by time

We store every state with ``E`` below 4, rotating all numbers by a multiple
of the window after each step. The rules only see distances and slots, so
nothing is lost, and every step still crosses the wrap of the numbers.

The gap timer is abstract. It may pass the timeout at any time while a gap
exists, and the expiry then happens at the next scanner visit. Frozen time is
modelled as its result: the expiry cannot happen while a record that was
accepted before the timer passed the timeout still waits. A ghost copy of the
timer restarts on every advance of ``E``, and an expiry before the ghost has
passed the timeout is an error.

The checker keeps the next number that the unit owes to its output. Every
passed record must be that number and carry that number's message, and every
gap report must start there, so each number is delivered or reported exactly
once and in order. A report must also stop below the highest number that a
line has published. Two liveness properties cover progress: from every state
a state without a gap can be reached, and so can one in which every published
number has been delivered or reported. A state with no move at all is a
deadlock.

One more check covers the saturated flag. A ghost copy keeps the highest
overflowed number while the flag is set and notes when ``E`` has passed it.
If an expiry sets resynchronization on such a spent flag, the numbers that
the resynchronizing record then reports are kept, and a record of one of them
that arrives in time and is dropped as a duplicate is an error.

The model reaches the case that this check guards. A record saturates the
mark only from 6 ahead of ``E``, and with a skew of two the other line has
then passed ``E`` too, so ``E`` was lost on both lines. The count can then run
out only after an expiry has released the window and moved ``E`` up by at
most five, when the trailing line delivers the rest of the counted numbers in
sequence. The window of 4 and the skew of 2 together span the mark limit of 6,
so the model gets there (``messages_flag_outlives_count`` under
Counterexamples). In the design the same case needs the leading line at least
1,019 numbers (the mark limit less the window) ahead of the other. A leading
line that alone runs the whole mark limit ahead, with no loss on the other
line, would need a skew of 7 and is not in the model.

Left out: the timer's arithmetic and the scanner period, reset, counters, the
first record of a unit beyond number 3, and the loss of a record exactly 7
ahead of ``E`` (a lost record there would leave both lines beyond the numbers
that the model can tell apart, so the model always delivers it on at least
one line).

Pipeline model
--------------

``model/murphi/abarb_pipeline.m`` runs the partition one ``core_clk`` edge per
rule. It has two units in one sequence-table bank, one-entry line FIFOs, the
issue arbiter, S0, S1 and S2, the bank with its registered read address and a
write on the edge after S2, which returns the old data to a read on the same
edge, the last-write forward register, a release queue of four entries, the
drain, four pool slots per unit and the merged output register with
backpressure. The timeout scanner alternates between the units and is issued
when its unit has a gap, as if its timer had expired. S0 computes ``seq-1`` to
``seq-4`` and S1 classifies by equality against them, as the plan does.

No operation is issued in the cycle after an operation of its unit, with one
exception. The scanner's visit may follow its unit, and it is then a trailing
visit. A trailing visit applies nothing and writes nothing to the bank, the
forward register or the release queue, so any operation of its unit may
follow it in the next cycle. In S2 it tests the forward register, which then
holds the state that the operation ahead of it left. If that state has a gap,
it sets the revisit request, a register that the issue arbiter reads from the
next edge on. The revisit is issued ahead of the lines and the scanner as soon
as its unit was not issued as an ordinary operation in the cycle before and
the release queue has room. It is an ordinary visit and does not move the
scanner.

At issue, every operation is also applied atomically to a shadow copy of its
unit's state, with the rules of the message model. At S2 the pipeline's new
state and action must equal the shadow's, so every operation is judged
against the state that its predecessors left. The drain asserts that a pool
slot is never written while it still holds a record that it has not read, and
that a released slot holds the record with that number. The output checker is
the one of the message model, per unit. A liveness property requires that
every record and every action can drain to the output with backpressure,
which is also the deadlock check, since the clock rule is always enabled.

A trailing visit is a no-op on the shadow, and the expiry that it was issued
for is owed to its unit. An invariant requires that an owed expiry is carried
by the trailing visit in flight or by the revisit request until an ordinary
visit of that unit is issued, and a second liveness property requires that
it can be applied.

Unit 0 gets three records and unit 1 one, with numbers 0 to 6, enough to
hold, release, reuse a slot, overflow, time out and interleave another unit
between two operations. Wrap and the timer rules are left to the message
model. Unit 1 never has a gap, so the scanner visits unit 0 once and then
stays on unit 1. A run therefore holds at most one trailing visit and one
revisit. It reaches a record one cycle behind a trailing visit, a revisit
that applies the expiry and a revisit that finds the gap already filled, but
not two trailing visits in flight, a revisit request while another waits, the
urgency count or the sweep of 2,048 cycles.

Decisions
---------

The models needed these choices, which the plan leaves open:

* A saturated mark keeps the count at its limit and a saturated flag, and
  the count falls with ``E`` like any other mark. An advance of ``E`` that
  takes the count to 0 clears the flag with it, because a record that
  arrives in time must never be dropped because of a flag whose overflowed
  numbers have all passed. A saturated flag therefore always has a count. At
  expiry the report goes through the count, and the flag then sets
  resynchronization. So the specification's real jump still recovers. With
  ``E`` = 101, 102 and 103 held and 2,147 overflowed, the first expiry
  reports 101, the second reports 104 to 1,123 and sets resynchronization,
  and 2,148 then reports 1,124 to 2,147 and passes. A count that stood still
  while ``E`` moved, and a flag that outlived its count, fail as shown under
  Counterexamples.
* A resynchronization report is not held back by a record of a lower number
  that waits on the other line. That record is then a duplicate, which the
  free order of the two lines allows.
* The release queue takes at most one entry per operation: a gap report, a
  passing record, a pool write, then a run of held records, executed by the
  drain one step a cycle in that order.
* The issue arbiter issues only when the release queue has room for the
  operations in S0 to S2 and the new one. The plan names no stall of its own
  for a full queue.
* The mark's overflowed number reaches S2 as the record's sequence number, so
  the subtract that S1 cannot afford is not needed for it.
* A trailing visit tests the forward register rather than its own read,
  because its read is older than the write of the operation ahead of it. The
  revisit request is registered, so a revisit leaves on the edge after that
  test at the earliest.
* The room test of the release queue counts a trailing visit in flight like
  any other operation.

Results
-------

Figures from ``make model``, four threads for the models and one for the
variants.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``abarb_messages``
     - pass
     - 244,438
     - 3 s
   * - ``abarb_pipeline``
     - pass
     - 2,513,695
     - 126 s
   * - each variant
     - caught
     - 232 to 390,990
     - 6 s at most

Counterexamples
---------------

Each variant below fails as shown. Most counterexamples are also written
down as scenarios with 32-bit numbers. The bench's ``corner`` run replays the
ones in ``tests/cases``. The two in ``tests/cases/murphi`` are written by
``write_scenarios.py`` there and replayed by the ``scenarios`` run of ECO 1's
bench.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error found
     - Scenario
     - Bench run
   * - ``messages_saturated_mark_fixed``: a saturated mark's count stays at
       the limit while ``E`` moves
     - After holds are released, the saturated report covers numbers beyond
       the overflowed record that no line has sent yet, and they are later
       dropped as duplicates
     - ``murphi_saturated_mark.txt``
     - ``overflow``
   * - ``messages_flag_outlives_count``: the saturated flag stays when the
       count runs out
     - After an expiry releases the window, the other line delivers the
       rest of the count and the overflowed number. An expiry on the flag
       alone sets resynchronization, the next record passes with a report
       for the number before it, and that number, waiting on the other line,
       is dropped
     - ``flag_outlives_count.txt``
     - ``scenarios``
   * - ``messages_original_plan``: overflow flag without a mark, expiry
       resynchronizes, timer restarts only while holding
     - Gap reported before a full timeout
     - ``murphi_restart_on_advance.txt``
     - ``overflow``
   * - ``messages_restart_only_when_held``
     - Gap reported before a full timeout, once ``E`` advanced with only a
       mark left
     - ``murphi_restart_on_advance.txt``
     - ``overflow``
   * - ``messages_resync_any_record``
     - A late duplicate resynchronizes and reports a range that wraps
     - ``murphi_resync_late_duplicate.txt``
     - ``overflow``, ``timeout``
   * - ``messages_expiry_overtakes_waiting``
     - A record accepted before the timeout is reported missing
     - ``murphi_expiry_waits_for_record.txt``
     - ``corner``, ``backpressure``
   * - ``messages_overflow_without_timer``
     - Deadlock: a loss longer than the window stops the unit
     - ``murphi_overflow_starts_timer.txt``
     - ``overflow``
   * - ``pipeline_bank_not_forward``
     - A copy two cycles behind its first copy reads the bank's old data and
       passes again
     - ``murphi_forward_two_behind.txt``
     - ``same_unit``, ``corner``
   * - ``pipeline_no_unit_spacing``
     - Two operations of one unit in consecutive cycles, the second judged on
       stale state
     - ``murphi_same_cycle_lines.txt``
     - ``same_unit``, ``corner``
   * - ``pipeline_trailing_visit_expires``: a trailing visit acts on its read
     - The visit behind the record that opened a gap writes back the state
       before it, and the held record is lost
     - none
     - none yet
   * - ``pipeline_revisit_dropped``
     - An expiry found by a trailing visit is carried by nothing and waits
       for the scanner's next visit of the unit, a sweep later
     - ``revisit_busy_unit.txt``
     - ``scenarios``
   * - ``pipeline_trailing_test_stale``: the trailing visit tests its own
       read
     - The read predates the hold that opened the gap, so no revisit is
       asked for
     - none
     - none yet

The scenario files open with a line that gives their format. Each row is a
cycle, a line (A or B sends a record, T checks that the outputs so far have
left by that cycle, S holds ``merge_ready`` low), the unit, the sequence
number and the outputs that the row causes. Outputs are checked as one
ordered sequence per unit, because the order of the two lines is free.
