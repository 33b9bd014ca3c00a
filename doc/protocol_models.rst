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

At issue, every operation is also applied atomically to a shadow copy of its
unit's state, with the rules of the message model. At S2 the pipeline's new
state and action must equal the shadow's. The drain asserts that a pool slot
is never written while it still holds a record that it has not read, and that
a released slot holds the record with that number. The output checker is the
one of the message model, per unit. The liveness property requires that every
record and every action can drain to the output with backpressure, which is
also the deadlock check, since the clock rule is always enabled.

Unit 0 gets three records and unit 1 one, with numbers 0 to 6, enough to
hold, release, reuse a slot, overflow, time out and interleave another unit
between two operations. Wrap and the timer rules are left to the message
model.

Decisions
---------

The models needed these choices, which the plan leaves open:

* A saturated mark keeps the count at its limit and a saturated flag, and
  the count falls with ``E`` like any other mark. At expiry the report goes
  through the mark as kept, and the flag then sets resynchronization. A count
  that stood still while ``E`` moved fails as shown under Counterexamples.
  The interface page has taken this rule (Ordering rules).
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
     - 164,342
     - 2 s
   * - ``abarb_pipeline``
     - pass
     - 2,081,249
     - 111 s

Counterexamples
---------------

Each variant below fails as shown. Each counterexample was also written down
as a scenario in ``tests/cases`` with 32-bit numbers. The bench does not read
these files, and the bench run in the last column covers the same case. The
saturated-mark scenario still counts with the earlier limit of 2,046 numbers.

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

The scenario files open with a line that gives their format. Each row is a
cycle, a line (A or B sends a record, T checks that the outputs so far have
left by that cycle, S holds ``merge_ready`` low), the unit, the sequence
number and the outputs that the row causes. Outputs are checked as one
ordered sequence per unit, because the order of the two lines is free.
