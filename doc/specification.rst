A/B line arbiter: specification
===============================

The arbiter takes the exchange's A and B lines and passes one copy of every
message to the book builder, in sequence order for each matching unit. It
drops the second copy, holds early arrivals until their gap fills, and reports
gaps that time out. What can be seen at the ports and through the register
ring is specified on the interface page. This page describes how the block is
built on ASAP7 at 850 MHz, as a top level (``abarb_top``) and one hardened
partition (``abarb_part``) that is placed ``PARTITIONS`` times.

Overview
--------

A record enters on line A or B at the west edge. The top checks its unit and
broadcasts it along a central spine to the partition that owns the unit.
There the record is judged against the unit's expected sequence number and
is passed, held in a reorder slot, or dropped. Passed and released records go
back into the spine, where each partition has a merge buffer, and a
round-robin merge puts them onto the merged stream at the east edge. A
register ring on its own slow clock reaches a node in the top and one in each
partition. The chip's 544-bit capture bus also crosses the spine, in three
register stages that belong to this block.

::

   west                                                                  east
             +-----------+      +-----------+      +-----------+
             |    P5     |      |    P4     |      |    P3     |  north row (R0)
             +-----------+      +-----------+      +-----------+
              [buffer 5]         [buffer 4]         [buffer 3]
   cap in -> [cap 1]                 [cap 2]                  [cap 3] -> cap out
   line A -> [line in] [broadcast]
   line B -> [line in]   chain ====> [stage 1] ======> [stage 2] => [output] -> merged
                                                                    [skid] <- merge_ready
              [buffer 0]         [buffer 1]         [buffer 2]
             +-----------+      +-----------+      +-----------+
             |    P0     |      |    P1     |      |    P2     |  south row (MX)
             +-----------+      +-----------+      +-----------+
                        [ring head]  clocks, resets, scan, ring  (south edge)

Every partition faces the spine with its pin edge. Between the register banks
the capture bus runs on M6 over the north row. The ring runs from the head
through P0 to P2 along the south row, back through P3 to P5 along the north
row, and returns to the head.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``PARTITIONS`` (``abarb_pkg``)
     - 6, chosen from the first placement (the plan allows 6 to 8)
   * - Units
     - 128 a partition, 768 in all
   * - Macros a partition
     - two ``fakeregfile_64x64`` (sequence table) and four
       ``fakeram_256x128`` (reorder pool)
   * - Macros in all
     - 6 x 6 = 36
   * - Partition, synthesized
     - 20,622 cells (part-place-2), of which about 5,800 flops (estimate)
   * - Partition, placed
     - 21,158 cells and 2,899 taps before hold repair (part-place-2), and
       about 3,000 hold buffers to come (estimate)
   * - Top, placed
     - 38,480 cells and 16,532 taps and endcaps with 8 partitions
       (top-place-1), about 47,000 instances with 6 (estimate)
   * - Block, placed
     - about 210,000 instances (estimate)

The top came out far above the plan's 15,000 instances. Its registers alone
come to about 13,900 flops with 8 partitions, and most of them are merge
buffers (8 x 4 x 296 = 9,472). The capture pipe adds 3 x 545 = 1,635, the
line inputs' port buffers 1,280, the output register and skid entry 640, and
the broadcast register about 1,800 (three copies of each line's record, one
per column, and the valids). The buffers' read logic, the merge bus and
the spine's repeaters come on top, and 16,532 taps and endcaps were placed,
partly in channel rows that are now cut (see Top floorplan). With 6 partitions the merge buffers hold 6 x 4 x 296 = 7,104
flops.

``PARTITIONS`` is the count, within 6 to 8, for which ``PARTITIONS`` x (placed
partition) + (placed top) comes nearest 183,000 instances. We took it from the
first placement of both levels, because synthesis does not show the hold
buffers that the macros need (see Hold buffers). A partition placed 21,357
cells and 2,903 taps in part-place-1, and with about 3,000 hold buffers it
comes to about 27,300 instances. The top placed about 55,000 instances with 8
partitions and sheds about 3,800 for each partition fewer (its merge buffers
and their share of the spine). That projects to about 274,000 instances with
8 partitions, 242,000 with 7 and 210,000 with 6, so ``PARTITIONS`` is 6 and
the block has 768 units. Units keep their full size and are never padded.

Top level
---------

Line inputs
~~~~~~~~~~~

Each line has an ``abarb_line_in`` at the west end of the spine. The port
lands in a two-entry buffer whose ready comes from a flop, so the port runs at
full rate although the ready is one cycle late. The head record is checked. A
record with any of unit ID bits 31:10 set, or with a unit of
``PARTITIONS*128`` or more, is dropped and counted in ``DROP_A`` or
``DROP_B``. Any other record goes to the broadcast register once its
partition has a free input FIFO entry. For this the line input keeps one
credit counter per partition. A counter starts at ``LINE_FIFO_DEPTH`` after
reset, falls by one for each record sent and rises by one for each pulse on
the partition's ``line_*_credit``. Records leave in the order taken, so a
partition without credit stalls the whole line.

Broadcast
~~~~~~~~~

The broadcast register follows the line inputs. For each line it holds the
record without the partition bits of the unit (295 bits) once for each
column of partitions, and one valid per partition. Each column's copy stands
between the two partitions of its column and drives only their ``line_*``
inputs; it loads when either of them is sent a record, the only cycle in
which a partition reads it. A single register for all partitions made each
of its 590 bits one net across the die, and the top's detailed routing did
not converge beside its drivers (design review, the broadcast row). The same
unit registers one ``time_hold`` per partition. It is high
two cycles after the merged output is blocked, and in every cycle after the
first in which a checked record for that partition waits in either line's
port buffer. The partition uses it to stop its gap time (see Timeout scanner
and gap time).

Merge and output
~~~~~~~~~~~~~~~~

``abarb_merge`` keeps a buffer of ``MERGE_DEPTH`` records for each partition,
in the spine under the partition's pin edge. The partition sends a record
only when it holds a credit. In every cycle a round-robin arbiter picks one
buffer that holds a record, provided that the skid entry is empty. The grant
is formed from the buffers' next fill and registered in a flop inside each
buffer, beside the 296 gates that it drives. The granted buffer puts its head
record and its partition number on its output, and every other buffer drives
zeros. The entry that is read is freed on the same edge, and a registered
pulse on ``out_credit`` returns its credit.

The buffers' outputs reach the output register through a chain with one
stage a column. Column ``c`` holds partition ``c`` of the south row and
partition ``2*COLUMNS-1-c`` of the north row, so with 6 partitions the columns
hold P0 and P5, P1 and P4, and P2 and P3. The west column's two outputs start
the chain. At every other column an ``abarb_merge_column`` stage ORs that
column's two outputs onto the 299-bit word arriving from the west, and the
last stage feeds the output register at the east end. Each stage is placed in
the middle band of the spine at its own column. At the east end the merge puts
the partition number into unit ID bits 9:7 and turns the partition's gap mark
into unit ID bit 31.

We built the chain after the first top placement (top-place-1). Synthesis had
flattened the 8-way AND-OR bus into a tree, so about 2,400 single-buffer
terms ran the length of the spine, and a global route found about 4,800 nets
crossing the die's centre line against about 2,700 usable tracks. The stage
module carries ``keep_hierarchy``, so synthesis cannot rebalance the chain
into a tree again, and a cut across the spine now carries one 299-bit word.
The chain has been placed this way since top-place-2, where its path from a
grant flop to the output register arrived at 696 ps.

The output register drives ``merge_valid`` and ``merge_data`` from flops. If
``merge_ready`` is low while a granted record arrives, the record goes into
the skid entry beside it, and the grant stops while the skid entry is full.
``merge_ready`` reaches only the enables of the clock gates of these two
registers, through a buffer tree. The grant depends on flops only (the
buffers' fill and the skid entry's full flag), so a record can leave in every
cycle and ``merge_ready`` has no path into the arbiter. Apart from the two
enables, ``merge_ready`` only feeds a flop that records a blocked stream for
``time_hold``.

Capture pipe
~~~~~~~~~~~~

``abarb_capture_pipe`` has three 545-bit register banks at the west end,
middle and east end of the spine, in a band below the north row's merge
buffers. It has no reset, so a core reset neither drops nor delays a
transfer. The valid flops load every cycle.
The data flops load with the valid, so an idle bus does not toggle 544 flops.
Between banks the bus runs on M6 over the north row.

Ring head
~~~~~~~~~

``abarb_ring_head`` takes frames from ``ring_in`` through a port stage, holds
node 0 (``IDENT``, ``DROP_A``, ``DROP_B`` and ``SCRATCH``) behind an
``abarb_ring_node``, sends each frame through the partitions' nodes in ring
order and returns it on ``ring_out`` through a last stage. Ready and valid
come from flops at both ports. The port stage drops ``ring_in_ready`` one
edge before the ring logic is cleared, so no frame is taken on the edge that
clears it.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has an ``abarb_reset_sync`` beside the south pins. It
synchronizes the asynchronous input and delays it so that the top's own logic
leaves reset on the same edge as the deepest stage in the partitions. A port
hold, one edge ahead of the logic reset, drops the port readys before the
logic behind them is cleared (see Resets).

Partition
---------

A partition owns units ``part_index*128`` to ``part_index*128+127``. Its
records flow from the pin edge through the input FIFOs, one operation a cycle
through the S0/S1/S2 pipeline, and out through the release queue and the
drain.

::

     far edge   +------------------------------------------------+
                | pool 0  pool 1  |  pool 2  pool 3              |
                |      (two mirrored pairs of 256x128 macros)    |
                |   drain       release queue       counters     |
                |   bank 0   S0 S1 S2 forward   bank 1           |
                |   scanner, time base, unit-valid flops         |
     pin edge   | line A FIFO  line B FIFO  issue  out   ring    |
                +------------------------------------------------+
                                faces the spine

Normal operation
~~~~~~~~~~~~~~~~

Each line has an input FIFO of ``LINE_FIFO_DEPTH`` (4) entries at the pin
edge. Each entry that the FIFO frees sends one pulse on ``line_*_credit``.

The issue arbiter loads one operation a cycle into S0. It chooses among the
head of line A, the head of line B and the timeout scanner. The lines take
turns, and the scanner takes any cycle the lines leave free. An operation
one cycle behind another of its unit would read the unit's entry before that
operation's write, so the arbiter never issues a record or a revisit for the
unit in S0. The scanner's visit is the exception (a trailing visit, see
Timeout scanner and gap time). It writes nothing, so a record of its unit may
follow it in the next cycle. A unit therefore gets at most one record every
second cycle, and its visit costs it none of them. The arbiter issues
nothing while the release queue could overflow, that is while the queue's
fill plus the operations in S0 and S2 reaches the queue's depth of 4.

The two lines reach the issue arbiter through separate port buffers, credits
and FIFOs, so the order in which A and B records of one unit are judged does
not follow the cycles in which they were accepted. A record can wait at its
line input behind a record for another partition while its copy on the other
line goes ahead. The interface page leaves this order free (Requests that
meet), and records of one line are judged in the order taken.

S0 sends the unit's bank address (unit bits 5:0, bank chosen by unit bit 6)
to the register file, which registers it on the S0 edge. S0 also registers
the record and ``seq[31:2]-1``. The upper bits of ``seq-1`` to ``seq-4`` are
those of ``seq`` or of ``seq[31:2]-1``, so S1 needs no adder on its critical
path. In S1 the bank's entry arrives 218 ps after the edge. S1
compares the expected number ``E`` from the bank and the one in the forward
register with ``seq`` to ``seq-4`` for equality, both at once, and chooses the
forward result late if the forward register holds the same unit. The sign of
``seq - E``, computed beside the compare, only tells a duplicate from an
overflow. S2 forms the new state of the unit and registers it with the
action. On the next edge the state is written to the bank and loaded into the
forward register, and the action goes to the release queue, or straight to
the drain when the queue is empty.

The forward register is needed because S2 writes the bank on the same edge on
which an operation two cycles behind reads it, and the macro then returns the
old entry. That operation takes the unit's state from the forward register,
which always holds the last write. An operation three or more cycles behind
reads the bank, which by then holds the write. One cycle behind cannot happen
for the same unit. This is the only forward path.

As an example, take unit 5 with ``E`` = 100. Record 100 passes and ``E``
becomes 101. Record 102 has ``d`` = 1 and is held in slot 2 (102 mod 4). The
unit now has a gap, so its gap start time is set. Record 101 then passes with
``d`` = 0, the drain releases 102 from slot 2, ``E`` becomes 103 and the gap
is gone. Record 101 from the other line arrives later with ``d`` = -2 and is
dropped as a duplicate.

Sequence table
~~~~~~~~~~~~~~

Each unit has one 64-bit entry in a ``fakeregfile_64x64`` bank. Units 0 to 63
of the partition are in bank 0 and units 64 to 127 in bank 1. All 64 bits are
used, so the write mask is tied to ones.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - expected number ``E``
   * - 35:32
     - slot bitmap, bit ``s`` set while slot ``s`` holds a record
   * - 51:36
     - gap start, the partition's 16-bit tick count when the gap started or
       ``E`` last advanced with a gap remaining
   * - 61:52
     - overflow mark, the count of numbers from ``E`` through the highest
       overflowed number, 0 for no mark and at most 1,023
   * - 62
     - saturated flag of the overflow mark
   * - 63
     - resynchronization pending

An entry is never trusted before its first write. A unit-valid flop per unit
(128 flops, cleared by reset) is read with the bank and travels with the
forward register. A unit whose flop is clear is a unit not seen since reset.

Window overflow and the overflow mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record with ``d`` from 5 to 1,022 raises the count to ``d+1`` if that is
more than it holds, so the mark covers the numbers from ``E`` through the
record. A
record with ``d`` of 1,023 or more sets the count to 1,023 (through
``E+1022``) and sets the saturated flag. Every advance of ``E`` by ``k``
lowers the count by ``k``, for a saturated mark too, so the mark stays on the
same number while ``E`` moves. A count of ``k`` or less is cleared together
with its flag, which is the point at which ``E`` passes the mark. A saturated
flag therefore always has a count of 1 or more. The mark needs only the low
10 bits of ``seq - E`` and a test that the upper bits are zero.

For example, with ``E`` = 103 a record 110 (``d`` = 7) is dropped and the mark
becomes 8 (numbers 103 to 110). The gap timer starts. Records 103 to 109 then
pass in turn, each advance restarts the timer and lowers the mark, and after
109 ``E`` = 110 and the mark is 1. Record 110 itself never comes back, because
both copies overflowed. When the timer expires with nothing held, the unit
reports one missing number (110) and sets ``E`` to 111.

A saturated mark works the same way, and the flag then sets
resynchronization at the expiry. Take ``E`` = 101 with records 102 and 103
held and record 2,147 overflowed (``d`` = 2,046). The mark saturates with a
count of 1,023 (101 to 1,123). The first expiry reports 101 and releases 102
and 103, so ``E`` = 104 and the count is 1,020. The second expiry reports 104
to 1,123, sets ``E`` to 1,124, clears the mark and sets resynchronization. The
next record with ``d`` above 0, say 2,148, then reports 1,124 to 2,147 and
passes. A record with ``d`` = 0 clears resynchronization and passes without a
report.

When the other line delivers the overflowed numbers instead, ``E`` passes the
mark and the flag goes with the count, so the unit has no gap left from it.
Take line B leading by 1,100 numbers after a loss, so that its records
saturate the mark, and line A then delivering every number. After a pause of
more than ``TIMEOUT``, a new loss on line B (1,202 arriving before 1,201) is
held, and line A's 1,201 fills it, as for any unit.

The count must fall with ``E`` even when saturated. The Murphi message model
found that a saturated count that stood still let the report run past the
overflowed record into numbers that no line had sent (see the protocol models
page).

Release queue and drain
~~~~~~~~~~~~~~~~~~~~~~~

The release queue holds four actions in issue order. An action is a gap
report, a pass, a pool write for a hold, or a release of up to four held
records, and one action may chain them in the order the interface page gives
(a report ahead of the records it releases). An entry is 365 bits, because a
pass or a hold carries the message and arrival time.

The drain is the only user of the pool. It runs the queue in order, one step
a cycle: a report, a pass, a pool write, or one pool read per released record.
A pool read fills the output register on the next edge. Every step that
produces an output needs a merge credit. Because holds and releases pass
through one queue in order, a slot is always written before it is released
and never rewritten before it has been read.

.. list-table::
   :header-rows: 1

   * - Pool
     - Macros
     - Address
   * - Pair 0, slots 0 and 1
     - two ``fakeram_256x128``, bits 127:0 in the first, 255:128 in the second
     - ``{unit, slot[0]}``
   * - Pair 1, slots 2 and 3
     - as pair 0
     - ``{unit, slot[0]}``

A slot holds the message and arrival time (256 bits). The unit and sequence
number of a released record follow from the slot's address and ``E``.

Timeout scanner and gap time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner offers one unit at a time to the issue arbiter and moves on
round-robin after each visit. After 14 cycles without a visit it asks for
priority. A visit reads the unit's entry like a record. If the unit has a gap
and the elapsed ticks (tick count less gap start, modulo 2^16) exceed
``TIMEOUT``, S2 applies the expiry that the interface page describes.

A visit may be issued in the cycle after an operation of its unit. Such a
trailing visit reads the entry before that operation's write, so it applies
nothing, writes nothing and sends nothing to the release queue. In S2 it
tests the state that the operation left, which is then in the forward
register. If that state's gap has passed ``TIMEOUT``, S2 asks the scanner for
a revisit of the unit. The revisit is an ordinary visit that goes ahead of the
lines and of the scanner's own visit as soon as the unit is not in S0, and it
applies the expiry. It does not move the scanner's pointer or restart its
wait. Only one trailing visit is in S0 or S2 at a time, and none is issued
while a revisit waits, so two requests never meet.

Take one unit that both lines keep busy, with a record every second cycle.
Every free cycle follows one of its records, so its visit can only trail one.
It takes the cycle between two records, and the next record follows it in
the next cycle, so the unit still takes 1,000 records in 2,000 cycles.

Since a visit is never held back by its unit, visits are at most 15 cycles
apart while the partition can issue, and a sweep of 128 units takes at most
1,920 cycles. A revisit is issued within six cycles of its trailing visit, at
the latest after one cycle in which its unit is in S0, so every gap is judged
within 2,048 cycles of the visit before.

The time base is a 16-bit tick counter with a prescaler, one per partition.
Time and the prescaler stop in every cycle in which ``time_stop`` is high
(the merged output is blocked, or a record for the partition waits at a line
input behind a record for another partition). They also stop in a cycle in
which the partition issues no record, if a record waits at the head of one of
its input FIFOs or its ``time_hold`` is high (a record for it is at the head
of a line input). Otherwise a cycle that issues a record lets time run, so
traffic that keeps one partition busy does not stop the timers of the others,
nor its own. The stop decision is registered one cycle ahead of the prescaler, which
keeps the issue arbiter's decision out of the prescaler's path.

The interface page promises that a record accepted before its unit's gap
reached ``TIMEOUT`` less 24 ticks is judged before the timer expires. Time
that runs between a record's acceptance and its judgement must therefore stay
under 24 ticks. A tick is at least one cycle, so we count cycles of running
time in the worst case. The record is behind at most five records of its
partition on its own line, the other entry of the port buffer and the four
that the partition's credits allow at the partition. The lines take turns at
the issue arbiter, and the other line gets a second turn in a row only when
our line's head is of the unit that the other line has just issued. So each
of those records, and the record itself, is issued after at most two records
of the other line.
Visits and stalls cost no running time, because a head then waits unissued.

.. list-table::
   :header-rows: 1

   * - Running time between acceptance and judgement
     - Cycles
   * - First cycle in the port buffer, before the top's registered
       ``time_hold`` covers it
     - 1
   * - Broadcast register, where the record is neither at the top nor in a
       FIFO
     - 1
   * - Issue cycles of the partition up to the record's own, 6 x (1 + 2)
     - 18
   * - S1, where the record is judged
     - 1
   * - Stop decision registered ahead of the prescaler
     - 1
   * - Total
     - 22

That leaves 2 ticks spare. A record behind one for another partition in its
port buffer costs no running time, because ``time_stop`` holds the partition's
time for as long as it waits there.

``TIMEOUT`` has 15 bits. A gap is seen at most one sweep (2,048 cycles, so at
most 2,048 ticks) after its age passes ``TIMEOUT``, so the age is at most
32,767 + 2,048 = 34,815 ticks when a visit sees it, and it can never step past
the 16-bit time base between two visits.

Counters and ring node
~~~~~~~~~~~~~~~~~~~~~~

The partition's registers (``IDENT`` to ``HELD``) sit beside the ring node.
The counters are 32 bits, stop at all ones and are clock-gated with the
enable "event or clear or reset". A read and clear loads the counter with the
event of the same cycle, so that event is kept. ``TIMEOUT`` holds bits 14:0
and ``PRESCALE`` bits 15:0.

The ring node is ``abarb_ring_node`` with ``node_id`` = ``part_index + 1``.
Its ``core_in_reset`` is the partition's last core reset stage, so a frame
that reaches the node during a core reset waits and is executed afterwards.
The core side of its handshake is reset by the ring reset, brought into
``core_clk`` inside the node.

Partition ports
---------------

The partition ``abarb_part`` owns units ``part_index*128`` to
``part_index*128+127``. All ports are on ``core_clk`` unless stated.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - Clocks
   * - ``core_rst``
     - in
     - Synchronous core reset from the top, active high. The partition
       registers it ``PART_RST_STAGES`` times before use.
   * - ``ring_rst``
     - in
     - Synchronous ring reset on ``ring_clk`` from the top, active high
   * - ``part_index[2:0]``
     - in
     - Partition number, tied at the top
   * - ``time_hold``
     - in
     - Registered at the top, one per partition: a record for the partition
       is at the head of a line input and stays. While it is high, the gap
       time base stops in a cycle that issues no record.
   * - ``time_stop``
     - in
     - Registered at the top, one per partition: the merged output is
       blocked, or a record for the partition waits at a line input behind a
       record for another partition. While it is high, the gap time base
       stops.
   * - ``line_a_valid``, ``line_a_data[294:0]``
     - in
     - Line A record for this partition: message, arrival time, sequence
       and unit bits 6:0, as bits 294:0 of the record with the unit ID cut
       to 7 bits
   * - ``line_a_credit``
     - out
     - One pulse for each entry freed in the line A input FIFO (depth
       ``LINE_FIFO_DEPTH``)
   * - ``line_b_valid``, ``line_b_data[294:0]``, ``line_b_credit``
     - in, in, out
     - The same for line B
   * - ``out_valid``, ``out_data[295:0]``
     - out
     - Output record, from flops. Bits 294:0 as on the input, bit 295 the
       gap report mark.
   * - ``out_credit``
     - in
     - One pulse for each entry freed in the partition's merge buffer. The
       partition starts with ``MERGE_DEPTH`` credits after reset.
   * - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_in_ready``
     - in, in, out
     - Ring frames in, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[47:0]``, ``ring_out_ready``
     - out, out, in
     - Ring frames out, on ``ring_clk``
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, out
     - Four core chains and one ring chain; the RTL drives ``scan_out``
       0, and the flow's stitching after placement connects each to the
       last flop of its chain

Timing budgets
--------------

S1
~~

S1 decides the partition's clock. S1 was first planned to subtract ``E`` from
``seq`` and decode the difference. The table gives that budget beside the one
we build, for LVT cells at SS, before any wire. The register file has only a
typical view, so sign-off derates its 218 ps clock-to-data by 10%. The other
cells get the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Step (ps)
     - Subtract and decode
     - Equality
   * - Register file, clock to data (218 + 10%)
     - 240
     - 240
   * - Forward mux ahead of the compare
     - 70
     -
   * - 32-bit subtract
     - 350
     -
   * - Decode of the difference
     - 190
     -
   * - Five 32-bit equality compares, bank and forward at once
     -
     - 160
   * - Late choice of the forward result
     -
     - 70
   * - Action and state update
     - 215
     - 215
   * - 5% late derate on the logic
     - 41
     - 22
   * - Setup of the S2 scan flop
     - 25
     - 25
   * - Setup uncertainty
     - 35
     - 35
   * - Total, against a period of 1,176
     - 1,166
     - 767

The subtract left 10 ps for every wire of the stage, which placement can never
meet. With the equality compare about 400 ps remain. The RTL goes one step
further and forms the new state after the S2 register, ahead of the bank write
on the next edge, so the 215 ps of the update fall in the S2 cycle. The sign of
``seq - E`` needs the full carry chain (about 350 ps after the bank read), but
it only selects between a duplicate and an overflow, which both drop the
record, so it feeds the state update late. The figures in the table are
estimates. The placed partition met setup at SS with ideal clocks, by +54 ps in
part-place-1 and +123 ps in part-place-2, and its worst path there ran from
``time_hold`` into the prescaler, not through S1.

Other paths
~~~~~~~~~~~

The top's longest path is the merge chain. It starts at a grant flop in one
of the west column's merge buffers, selects the buffer's head and runs through
every stage of the chain and the skid multiplexer into the output register at
the east end, about 300 um of wire with 6 partitions. At about 60 ps per
100 um of repeated M4 or M6 wire at SS that is about 180 ps of wire
(estimate). In top-place-1 the merge path through the flattened bus of 8
partitions arrived at 1,038 ps against the 1,176 ps period (ideal clocks). The
arbiter's own path, from the buffers' next fill to every buffer's grant flop,
spans the spine too, but it ends at a flop, which is why the grant flops sit
in the buffers and not beside the arbiter.

``merge_ready`` arrives 470 ps after the clock, which leaves about 620 ps for
its buffer tree to the enables of the two clock gates, after the uncertainty
and the gates' setup. The line inputs have about 580 ps from the pin to their
port buffer, and the capture bus about 520 ps to its west bank and from its
east bank.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets come from the top floorplan. Every core-clock
port path is one register in the spine and one at the partition's pin edge.
The budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's path
     - Top's share
   * - ``line_*_valid``, ``line_*_data``, ``time_hold``, ``core_rst``
     - the broadcast register's copy of the partition's column (the valid,
       ``time_hold`` and the top's reset flop near the west end), at most
       about 240 um to the farthest pin, about 220 ps with clock to output
       and fan-out
     - 600 ps input
   * - ``out_credit``
     - a flop in the partition's merge buffer region, under its pin edge
     - 600 ps input
   * - ``out_valid``, ``out_data``
     - at most 80 um to the merge buffer, its write select and setup
     - 500 ps output
   * - ``line_*_credit``
     - to the line inputs' credit counters, at most about 240 um
     - 500 ps output
   * - ring ports
     - to the neighbouring nodes on the 10 ns ring clock
     - 4 ns input and output

The partition keeps 576 ps for an input (port buffer, FIFO write, setup) and
676 ps for an output (clock to output and port buffer), less the uncertainty.
The top's shares are estimates. The top met its side of them in top-place-1
(8 partitions, ideal clocks), and the placement with 6 is still to be made.

Latency and throughput
----------------------

An in-sequence record without contention passes these registers. Edges are
counted from the one that takes the record on its line.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - line input buffer
     - top, west end
   * - 1
     - broadcast
     - spine
   * - 2
     - input FIFO
     - partition pin edge
   * - 3
     - S0 and the bank's address
     - partition
   * - 4
     - S2
     - partition
   * - 5
     - partition output
     - partition pin edge
   * - 6
     - merge buffer
     - spine
   * - 7
     - output register
     - top, east end
   * - 8
     - taken on ``merge_data``
     -

That is 8 edges against the limit of 9. The one spare cycle is taken where a
visit or revisit of the record's unit was issued in the cycle before, since
only a trailing visit may be followed by a record of its unit in the next
cycle: the latency run reads 9 on one of its seeds. A grant that waits for a record to be held in
its buffer before it counts it (tried for the grant path's setup miss in
top-route-2) makes that case 10, so the merge grants a record on the edge its
partition writes it.

When the records of a line go to partition ``i mod PARTITIONS`` in turn, each
line must take a record in every cycle. B repeats A, so the merged stream then
carries one record a cycle, and the merge must grant in every cycle in which a
buffer holds a record. A partition then sees two records (A and B) every
``PARTITIONS`` cycles and issues one operation a cycle, so it has room for the
scanner and for bursts. A single unit gets one record every second cycle,
over both lines, and its visits trail its records.

The testbench measures these figures in its ``latency``, ``capture`` and
``workload`` runs on the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - Measured
   * - ``in_sequence_latency_cycles``
     - ``latency``
     - at most 9
     - 8
   * - ``capture_latency_cycles``
     - ``capture``
     - exactly 3
     - 3
   * - ``line_rate_permille`` (the slower line, per 1,000 cycles of the
       workload window)
     - ``workload``
     - at least 1,000
     - 1,000

Credits and buffer depths
-------------------------

Both credit loops take four edges from using a credit to using it again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Line FIFO loop
     - Merge buffer loop
   * - ``e``
     - record into the broadcast register, counter falls
     - record into the partition's output register, credit falls
   * - ``e+1``
     - record written into the input FIFO
     - record written into the merge buffer
   * - ``e+2``
     - record issued, credit flop set in the partition
     - record granted, credit flop set in the spine
   * - ``e+3``
     - counter at the line input rises
     - partition's credit counter rises
   * - ``e+4``
     - the credit can be used again
     - the credit can be used again

With four entries (``LINE_FIFO_DEPTH``) one line can send a record to one
partition in every cycle. While the other line is idle, the issue arbiter
takes 14 of them in every 15 cycles, since the timeout scanner goes first
after 14 cycles without a visit, and one fewer each time the scanner visits
the unit whose record is next: that record cannot follow the visit, and the
scanner takes the free cycle for its next unit (1,398 in 1,500 cycles in
every run of one-line-rate-1). A merge buffer needs two entries for one
record every second cycle from one partition, which is the single-unit rate.
We use four (``MERGE_DEPTH``), so that one partition alone fills the stream
for the length of one action, a pass and the up to four held records that it
releases. Back-to-back actions of that kind carry five records in six cycles,
because a pass or gap report that follows a pool read waits one cycle in the
drain.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

``core_clk`` enters on the south edge within 60 um of the middle. With three
columns the middle of the south row is P1, not a channel, so the tree runs
north through one of the two channels beside P1 to the centre of the spine,
where a balanced trunk goes east and west along the spine (see Clock tree of
the top). The trunk feeds the
spine's register groups and the ``core_clk`` pin of every partition, which
faces the spine. Each partition has its own tree, and the top balances its
own registers against the partition's insertion delay, taken from the
partition's routed timing views, so that the registers on both sides of a
port path see the clock at the same time. The macros' clock pins are taken
off the macro tree and hung on the register tree, so that their hold sees no
added skew. ``ring_clk`` has a small tree of its own to the ring head and the
partitions' ring nodes.

The clocks meet only in the ring nodes. Each crossing is a toggle through a
two-flop ``abarb_sync``, or data that the handshake holds still while the
toggle crosses. Every crossing is bounded to one ``core_clk`` period with
``set_max_delay -ignore_clock_latency`` and has no hold check.

Resets
------

The interface page (Resets) states what a reset of each domain alone does.
Each domain's asynchronous reset enters an ``abarb_reset_sync`` at the south
edge. Its two-flop synchronizer is followed by a delay line. One stage of it
drives a flop per partition. The partition registers the core reset
``PART_RST_STAGES`` (2) times more before use and takes the ring reset as it
arrives. The top's own logic takes the
last stage of the delay line, so that every register of the domain enters and
leaves reset on the same edge. The port readys (``line_*_ready``,
``ring_in_ready``) are held low from one edge earlier, so no port takes a
transfer on the edge that clears the logic behind it, and they rise only once
that logic has left reset. Apart from the synchronizers, every flop that is
reset has a synchronous reset, so it can be a plain scan flop.

A core reset clears the unit-valid flops, which makes every bank entry
untrusted, so the banks themselves are not cleared. It does not touch the
capture pipe or the ring nodes' handshakes. A ring reset clears the ring side
of every node and, through the node's own synchronizer into ``core_clk``, the
core side of the handshake. It leaves the core registers alone.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted at its pin until its assertion has reached every
flop that it clears, and until every handshake that it clears has settled on
both sides. Then no stage leaves reset before the last one has entered it.

.. list-table::
   :header-rows: 1

   * - ``core_rst_n``
     - ``core_clk`` cycles
   * - Sampling of the asynchronous input
     - 1
   * - Synchronizer
     - 2
   * - Delay line up to the partition's flop
     - 1
   * - The top's flop for each partition
     - 1
   * - ``PART_RST_STAGES`` in the partition
     - 2
   * - Clearing edge of the deepest flop
     - 1
   * - Total
     - 8

The core reset clears no crossing, because the ring nodes' handshakes belong
to the ring reset, and the credit loops between the top and the partitions
are cleared on one edge at both ends. So 8 cycles are enough, and the 16 of
the interface page leave 8 for stages that the top floorplan may add to the
reset's path.

.. list-table::
   :header-rows: 1

   * - ``ring_rst_n``
     - ``ring_clk`` cycles
   * - Sampling, synchronizer, delay stage and the partition's flop
     - 5
   * - Node's synchronizer into ``core_clk`` (sampling, 2 stages) and the
       clearing edge of the acknowledge, 4 ``core_clk`` cycles
     - 1 (4 with ``core_clk`` at 100 MHz)
   * - Cleared acknowledge back through the ring side's synchronizer
       (sampling, 2 stages)
     - 3
   * - Total
     - 9 (12)

The last row is the reason for the length. If the ring side left reset while
a set acknowledge toggle was still crossing back, the next frame would find
the acknowledge equal to its new request and complete at once with stale
data. The 16 cycles of the interface page leave 7 cycles (4 with a 100 MHz
``core_clk``).

Test
----

Test is full scan. The partition has four core chains and one ring chain, and
the top stitches its own flops and the partitions' chains into eight core
chains and one ring chain. Chains never mix clocks and never end on a
synchronizer's first stage. With 6 partitions a top core chain holds three
partition chains of about 1,450 flops and about 1,400 of the top's own
(11,300 top flops shared over eight chains), so about 5,750 flops, which is
58 us a load at 10 ns (estimate). In mode
``shift`` both clocks run at 100 MHz and ``scan_en`` is high.

Registers of 32 bits or more that load on an enable are clock-gated with the
kit's ICG behind ``abarb_clock_gate``, whose test enable is ``scan_en``. The
gate's enable is "load or reset", because every reset is synchronous and a
gated register must see a clock edge while its reset is high. The ring node's
frame register holds through a multiplexer instead, because the node has no
scan enable.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a 1:1.8 rectangle at 54% utilization, counting cells and
macros. Its macros take 6,086 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 5,618
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 2
     - 468

The cells come to about 3,200 um2 (estimate): about 5,800 scan flops at
0.36 um2, about 15,000 other cells at about 0.06 um2, and about 4,000 hold
buffers at about 0.06 um2. That gives a core of (6,086 + 3,200) / 0.54, about
17,200 um2, or about 98 x 176 um. The floorplan script sizes the core from the
synthesized netlist in the same way, counting each flop as the scan flop that
replaces it and adding the tap cells. In part-place-1 that gave a core of
99.25 x 178.74 um, and the partition's outline is about 100 x 180 um.

The pin edge is the south edge, and it faces the spine. The input FIFOs, the
output register and the ring node sit along it. The pipeline and the two
register files sit in the middle, the banks with their pins facing each other
across the S1 logic. The four pool macros stand at the north edge as two
pairs. Each pair holds the two halves of one slot pair, so its macros are
placed MY and R0 to face their pins (all on one edge) across a channel of
their own, about 15 um wide. The channels take the pins' drivers and hold
buffers and are kept at half density, so that each macro's 267 nets can leave.

The macros block M1 to M4, so only M5, which runs north and south, crosses
them. The first global route (part-grt-1) overflowed in two bands over the
pool, where nets between the two middle macros' pins and logic on the far side
tried to cross east to west. The macros are now paired by their shared write
data (the pair whose ``wd_in[0]`` pins share a net sits side by side), and the
global routes of part-route-1 and part-route-2 have no overflow (runs page).

The partition has 1,011 pins: 297 for each line, 298 for the output, 50 for
each ring direction and 19 for clocks, resets, ``part_index``, ``time_hold``
and scan. They alternate between M3 and M5 and are spread along the 99 um
edge, so each layer has a pin about every 196 nm. That is about one in five M3
tracks (36 nm pitch, about 2,750 tracks) and one in four M5 tracks (48 nm
pitch, about 1,900 tracks outside the power straps). Units' partition bits, which
the top has already checked, are not sent.

Top floorplan
~~~~~~~~~~~~~

The top is two rows of three partitions with the spine between them. The
south row (P0 to P2 from west to east) is placed MX and the north row (P5 to
P3 from west to east) R0, so every pin edge faces the spine. With partitions
of about 100 x 180 um, 10 um channels between them and at the die edge (the
limit is 12 um), and a 60 um spine, the die is about 3 x 100 + 4 x 10 = 340 um
wide and 2 x 180 + 60 + 2 x 10 = 440 um tall. The floorplan configuration
computes it from the partition's abstract and rounds it up to whole sites and
rows, which gives about 341 x 440 um (estimate, not placed yet). With 8
partitions top-place-1 had a die of 451.44 x 440.10 um.

The spine carries both line broadcasts (2 x 301 nets), the merge chain (299),
the credits, the resets and ``time_hold`` copies, and one ring hop, about
1,000 nets through its busiest cut. Its signals run east and west on M4
(48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um,
less about 7% for the power straps), at the global router's 75% capacity. That
is about 26 usable tracks per um, so the nets need about 40 um, and the spine
is 60 um. M2 is left to the spine's cells and M3, M5 and M7 take the jogs to
the partitions' pins. The count holds only while the merge is a chain. In
top-place-1 the merge had become a tree, and about 4,800 nets crossed the
die's centre line against about 2,700 usable tracks (see Merge and output).
The global route with the chain and 6 partitions has not been run yet.

The spine's cells stand in four bands of 12 um. From south to north they are
the south row's merge buffers, the middle band with the line inputs, the
chain stages at their columns and the output register, the three capture
banks, and the north row's merge buffers. The broadcast register's column
copies stand between the first two bands, each under its column's line pins.
Rows stay in the edge channels beside the north row, for the capture bus's
port buffers, in the south edge channel, for the south pins, and in the
channels between the south row's partitions, for the repeaters of the wires
that climb from the south edge to the spine. The north row's channels carry
no such wire, and their rows are cut.

The capture bus (545 nets) runs on M6 over the north row between its banks.
The row is about 180 um tall, which gives about 1,950 usable M6 tracks, so the
bus takes under a third of them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West, level with the spine
     - line A and line B
     - M4, M6
   * - West, level with the north row
     - capture bus in
     - M4, M6
   * - East, level with the spine
     - merged stream
     - M4, M6
   * - East, level with the north row
     - capture bus out
     - M4, M6
   * - South, within 60 um of the middle
     - clocks, resets, ring and scan
     - M5, M7

The partitions route M1 to M5. The top routes signals on M2 to M7, with M6 and
M7 over the partitions, and M8 and M9 carry power only.

Power
-----

The partition's grid has M1 and M2 rails along the rows and M5 straps (two
0.12 um straps 72 nm apart every 5.4 um) across the whole core. The straps are
its supply pins, and over the macros they land on the macros' M4 supply bars.
The top adds M1 and M2 rails and M5 straps in the spine and channels, and M6
(every 10.8 um), M7 (every 21.6 um), M8 and M9 (every 43.2 um) over the whole
die. M6 joins the partitions' M5 straps, and M9 takes the supply from the
chip's bumps.

The static drop limit of 3% a rail is shared as 1% inside the partition and 2%
in the top, because the drops add. At 0.7 V that is 7 mV and 14 mV. Macro
power is taken as 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeregfile_64x64``, so 19 mW a partition and 114 mW with 6 partitions. The
logic's power comes from the activity of the workload run.

Hold buffers
------------

The fakeram and fakeregfile models need 50 ps of hold at every corner, and
with the 8 ps hold uncertainty a macro input needs about 58 ps after the clock.
A flop next to the macro gives about 30 ps at FF, so each input is about
27 ps short and takes three to five buffers. The macros have 836 inputs
besides their clocks: 4 x 138 on the pool (8 address, chip enable, write
enable and 128 data) and 2 x 142 on the banks (6 + 6 address, two enables, 64
data and 64 mask). The 128 mask inputs are tied to ones and need no buffer, so
708 inputs are repaired, 2,100 to 3,500 buffers a partition. We keep the
area budget at about 4,000 a partition, which covers that range with some
margin, and count about 3,000, the middle of the range, in the projection that
set ``PARTITIONS``. They are placed in the pool channels and around the banks.
Hold is not repaired before the clock tree, and part-place-2 showed a worst
hold slack of -6.9 ps at SS with ideal clocks.

Threshold voltages
------------------

Flops, ties and the clock tree use LVT. SLVT is barred in synthesis and is
taken only by timing repair, on critical paths. At most 28% of the instances
of each level may be SLVT, for the package's leakage budget. LVT is otherwise
unrestricted.

Flow settings
-------------

At build time four scripts read the installed kit and write the flow's
settings. They only tighten or remove.

* The don't-use list is the platform's list plus every flop that has no scan
  twin with the same clock edge and outputs (``DFFHQx4`` among them), every
  flop with an asynchronous pin and every latch.
* The clock-cell list holds the first Vt's buffers of strength 4 to 16 and its
  clock inverters for the tree builder, and its clock gates.
* Per-layer RC is taken from the kit's extraction rules for M1 to M9, for a
  wire between the layers below and above it with neighbours at minimum
  spacing half the time. Signal wires use the average of M2 to M5, clock wires
  M5. The platform's own figures are a correlation from other designs (its
  clock wire is 51 ohm per um where M5 has 19).
* The setup margin of each stage is a multiple of the kit's fanout-of-four
  delay of the first Vt at SS, over the 35 ps sign-off uncertainty: 3 at the
  floorplan, 2 at placement, 1 after the clock tree, 0.5 after global route
  and 0 after detailed route.

Two correlations are measured on the final routed databases of both levels:
the estimated net capacitance must be within 5% of OpenRCX extraction at the
median, and within 10% for 90% of the nets longer than 20 um, and no endpoint
that met its post-CTS margin may fail after routing and extraction. Neither
has been measured yet.

