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

   west                                                             east
           +---------+  +---------+  +---------+  +---------+
           |   P7    |  |   P6    |  |   P5    |  |   P4    |   north row (R0)
           +----++---+  +----++---+  +----++---+  +----++---+
   cap in -> [cap 1]    merge buffers    [cap 2]            [cap 3] -> cap out
   line A -> [line in] [broadcast] ==== AND-OR bus ====> [output] -> merged
   line B -> [line in]                                 [skid]    <- merge_ready
                        merge buffers of the south row
           +----++---+  +----++---+  +----++---+  +----++---+
           |   P0    |  |   P1    |  |   P2    |  |   P3    |   south row (MX)
           +---------+  +---------+  +---------+  +---------+
                     [ring head]  clocks, resets, scan, ring   (south edge)

Every partition faces the spine with its pin edge. Between the register banks
the capture bus runs on M6 over the north row. The ring runs from the head
through P0 to P3, then P4 to P7, and back to the head.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``PARTITIONS`` (``abarb_pkg``)
     - 6 to 8, planned 8
   * - Units
     - 128 a partition, 1,024 with 8 partitions
   * - Macros a partition
     - two ``fakeregfile_64x64`` (sequence table) and four
       ``fakeram_256x128`` (reorder pool)
   * - Macros in all
     - 6 x ``PARTITIONS``, 48 with 8 partitions
   * - Partition, synthesized
     - about 21,000 instances, of which about 5,800 flops (estimate)
   * - Partition, placed
     - about 25,000 instances with about 4,000 hold buffers (estimate)
   * - Top, placed
     - about 24,000 instances with 8 partitions (estimate)

The top's estimate is higher than the first estimate of 15,000, because the
registers alone come to about 13,900 flops: the merge buffers hold 8 x 4 x 296
= 9,472, the capture pipe 3 x 545 = 1,635, the line inputs' port buffers
1,280, the output register and skid entry 640, and the broadcast register
about 610. The merge read logic, the AND-OR bus and the spine's repeaters add
roughly 10,000 cells. Each partition fewer removes about 1,800 instances from
the top (its merge buffer and its slice of the bus).

``PARTITIONS`` is set within 6 to 8 so that ``PARTITIONS`` x (placed partition)
+ (placed top) comes nearest 183,000 instances. The count is taken from the
first placement of both levels, because synthesis does not show the hold
buffers that the macros need (see Hold buffers). With the estimates above the
totals are about 224,000 for 8, 197,000 for 7 and 170,000 for 6, so 6 and 7
lie about equally near. With 15,000 at the top the choice would be
7. We therefore leave ``PARTITIONS`` at 8 until the first placement and decide
from its counts. Units keep their full size and are never padded.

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

The broadcast register sits just east of the line inputs. For each line it
holds the record without the partition bits of the unit (295 bits) and one
valid per partition, and it drives all partitions' ``line_*`` inputs along the
spine. The same unit registers ``time_hold``, which is the OR of three
conditions: the merged output is blocked (``merge_valid`` high and
``merge_ready`` low), or either line has a checked record that waits for a
credit. One copy goes to each partition.

Merge and output
~~~~~~~~~~~~~~~~

``abarb_merge`` keeps a buffer of ``MERGE_DEPTH`` records for each partition,
in the spine under the partition's pin edge. The partition sends a record
only when it holds a credit. In every cycle a round-robin grant picks one buffer that holds a
record, provided that the skid entry is empty. The granted buffer puts its
head record on an AND-OR bus, and every other buffer drives zeros, so the bus
is an OR of eight 296-bit words. The bus runs east along the middle of the
spine to the output register. The merge adds the partition number as unit ID
bits 9:7 and turns the partition's gap mark into unit ID bit 31. The entry
that is read is freed on the same edge and a registered pulse on
``out_credit`` returns its credit.

The output register drives ``merge_valid`` and ``merge_data`` from flops. If
``merge_ready`` is low while a granted record arrives, the record goes into
the skid entry beside it, and the grant stops while the skid entry is full.
``merge_ready`` reaches only the enables of the clock gates of these two
registers, through a buffer tree. The grant depends on flops only (the
buffers' non-empty flags and the skid entry's full flag), so a record can
leave in every cycle and ``merge_ready`` has no path into the arbiter.

Capture pipe
~~~~~~~~~~~~

``abarb_capture_pipe`` has three 545-bit register banks at the west end,
middle and east end of the spine's north band. It has no reset, so a core
reset neither drops nor delays a transfer. The valid flops load every cycle.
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
turns, and the scanner takes any cycle the lines leave free. It never issues
an operation for the unit that it issued in the cycle before, so a unit gets
at most one operation every second cycle. It issues nothing while the release
queue could overflow, that is while the queue's fill plus the operations in
S0 and S2 reaches the queue's depth of 4.

S0 sends the unit's bank address (unit bits 5:0, bank chosen by unit bit 6)
to the register file, which registers it on the S0 edge. S0 also registers
the record and the numbers ``seq-1`` to ``seq-4``, so S1 needs no adder on
its critical path. In S1 the bank's entry arrives 218 ps after the edge. S1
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
   * - 62:52
     - overflow mark, the count of numbers from ``E`` through the highest
       overflowed number. 0 means no mark, 1 to 2,046 a count, 2,047
       saturated.
   * - 63
     - resynchronization pending

An entry is never trusted before its first write. A unit-valid flop per unit
(128 flops, cleared by reset) is read with the bank and travels with the
forward register. A unit whose flop is clear is a unit not seen since reset.

Window overflow and the overflow mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record with ``d`` from 5 to 2,045 sets the mark to ``d+1`` if that is more
than the mark holds, and ``d`` of 2,046 or more saturates it. Every advance of
``E`` by ``k`` lowers an unsaturated mark by ``k``, and a mark of ``k`` or
less is cleared, which is the point at which ``E`` passes the highest
overflowed number. The mark therefore needs only the low 11 bits of ``seq -
E`` and a test that the upper bits are zero.

For example, with ``E`` = 103 a record 110 (``d`` = 7) is dropped and the mark
becomes 8 (numbers 103 to 110). The gap timer starts. Records 103 to 109 then
pass in turn, each advance restarts the timer and lowers the mark, and after
109 ``E`` = 110 and the mark is 1. Record 110 itself never comes back, because
both copies overflowed. When the timer expires with nothing held, the unit
reports one missing number (110) and sets ``E`` to 111.

With a saturated mark the expiry reports 2,046 numbers from ``E``, moves ``E``
past them and sets resynchronization. The next record with ``d`` above 0 then
reports the rest and passes. A record with ``d`` = 0 clears the flag and
passes without a report.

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
priority, so visits are at most 16 cycles apart even when its unit was issued
in the cycle before. A sweep of 128 units therefore takes at most 2,048
cycles. A visit reads the unit's entry like a record. If the unit has a gap
and the elapsed ticks (tick count less gap start, modulo 2^16) exceed
``TIMEOUT``, S2 applies the expiry that the interface page describes.

The time base is a 16-bit tick counter with a prescaler. It counts only in
cycles in which time runs. Time stops while ``time_hold`` is high, and in a
cycle in which a line's head record waits in its FIFO and is not issued. The
prescaler stops with it. Because ``time_hold`` is registered once at the top,
it acts two edges after its cause.

The 16 ticks of the interface page cover the time that runs between a
record's acceptance and its judgement. That is at most the line input's
buffer and the broadcast register (3 cycles), the issue of the three records ahead of it in
its own FIFO and its own issue (4 cycles, since time stops in any cycle in
which a head waits unissued), S0 and S1 (2 cycles), and the two edges by which
``time_hold`` lags its cause, 11 cycles in all. A tick is at least one cycle,
so 5 ticks are spare.

Two limits of this time base are listed on the design review page. Elapsed
time is kept modulo 2^16, so a ``TIMEOUT`` above 63,487 ticks (65,535 less one
sweep) can be missed. A record that waits at the top for a credit stops time
in every partition, so traffic that keeps one partition full stops every gap
timer.

Counters and ring node
~~~~~~~~~~~~~~~~~~~~~~

The partition's registers (``IDENT`` to ``HELD``) sit beside the ring node.
The counters are 32 bits, stop at all ones and are clock-gated with the
enable "event or clear or reset". A read and clear loads the counter with the
event of the same cycle, so that event is kept. ``TIMEOUT`` and ``PRESCALE``
hold bits 15:0.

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
     - Registered at the top. While high, the gap time base stops.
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
     - Four core chains and one ring chain, ``scan_out`` driven 0 until
       stitched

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
record, so it feeds the state update late. All figures here are estimates
until the first partition placement gives the real paths.

Other paths
~~~~~~~~~~~

The top's longest path is the merge. It runs from the buffers' non-empty flags
through the round-robin arbiter, back to the granted buffer, and along the
AND-OR bus into the output register. With the arbiter at the east end it comes
to about 1,000 ps, and at the spine's centre to about 850 ps (estimates at
about 60 ps per 100 um of repeated M4 or M6 wire at SS). The arbiter is
therefore placed in the middle band at the centre of the spine.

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
     - the broadcast register near the west end (or the top's reset flop for
       the partition), at most about 340 um to the farthest pin, about 300 ps
       with clock to output and fan-out
     - 600 ps input
   * - ``out_credit``
     - a flop in the partition's merge buffer region, under its pin edge
     - 600 ps input
   * - ``out_valid``, ``out_data``
     - at most 80 um to the merge buffer, its write select and setup
     - 500 ps output
   * - ``line_*_credit``
     - to the line inputs' credit counters, at most about 340 um
     - 500 ps output
   * - ring ports
     - to the neighbouring nodes on the 10 ns ring clock
     - 4 ns input and output

The partition keeps 576 ps for an input (port buffer, FIFO write, setup) and
676 ps for an output (clock to output and port buffer), less the uncertainty.
The top's shares are estimates to be checked at the top's first placement.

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

That is 8 edges against the limit of 9, so one cycle is spare.

When the records of a line go to partition ``i mod PARTITIONS`` in turn, each
line must take a record in every cycle. B repeats A, so the merged stream then
carries one record a cycle, and the merge must grant in every cycle in which a
buffer holds a record. A partition then sees two records (A and B) every
``PARTITIONS`` cycles and issues one operation a cycle, so it has room for the
scanner and for bursts. A single unit gets one operation every second cycle,
over both lines. The workload run prints ``FIGURE line_rate_permille`` (the
slower line, per 1,000 cycles of its window, at least 1,000), the latency run
``FIGURE in_sequence_latency_cycles`` (at most 9) and the capture run
``FIGURE capture_latency_cycles`` (exactly 3).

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
partition in every cycle, which the issue arbiter can take while the other
line is idle. A merge buffer needs two entries for one record every second
cycle from one partition, which is the single-unit rate. We use four
(``MERGE_DEPTH``), so that one partition alone can fill the stream, as it does
when a filled gap releases up to four held records behind a pass.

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

``core_clk`` enters on the south edge beside the middle channel of the south
row. Its tree runs north up that channel to the centre of the spine, where a
balanced trunk goes east and west along the spine. The trunk feeds the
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
synchronizer's first stage. With 8 partitions a top core chain holds four
partition chains of about 1,450 flops and about 1,700 of the top's own, so
about 7,500 flops, which is 75 us a load at 10 ns (estimate). In mode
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
17,200 um2, so about 98 x 176 um, or 97 x 175 um without the hold buffers.
The floorplan script sizes the core from the synthesized netlist in the same
way, counting each flop as the scan flop that replaces it and adding the tap
cells.

The pin edge is the south edge, and it faces the spine. The input FIFOs, the
output register and the ring node sit along it. The pipeline and the two
register files sit in the middle, the banks with their pins facing each other
across the S1 logic. The four pool macros stand at the north edge as two
pairs. Each pair holds the two halves of one slot pair, so its macros are
placed MY and R0 to face their pins (all on one edge) across a channel of
their own, about 15 um wide. The channels take the pins' drivers and hold
buffers and are kept at half density, so that each macro's 267 nets can leave.

The partition has 1,011 pins: 297 for each line, 298 for the output, 50 for
each ring direction and 19 for clocks, resets, ``part_index``, ``time_hold``
and scan. They alternate between M3 and M5 and are spread along the 97 um
edge, so each layer has a pin every 192 nm. That is about one in five M3
tracks (36 nm pitch, 2,690 tracks) and one in four M5 tracks (48 nm pitch,
about 1,860 tracks outside the power straps). Units' partition bits, which
the top has already checked, are not sent.

Top floorplan
~~~~~~~~~~~~~

The top is two rows of partitions with the spine between them. The south row
(P0 to P3 from west to east) is placed MX and the north row (P7 to P4 from
west to east) R0, so every pin edge faces the spine. With 97 x 175 um
partitions, 10 um channels between them and at the die edge (the limit is
12 um), and a 60 um spine, the die is 4 x 97 + 5 x 10 = 438 um wide and
2 x 175 + 60 + 2 x 10 = 430 um tall. With 6 or 7 partitions the rows hold
three and three, or four and three.

The spine carries both line broadcasts (2 x 303 nets), the merge bus
(297), the credits, the resets and ``time_hold`` copies, and one ring hop,
about 1,030 nets through its busiest cut. Its signals run east and west on M4
(48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um,
less about 7% for the power straps), at the global router's 75% capacity. That
is about 26 usable tracks per um, so the nets need about 40 um. M2 is left to
the spine's cells and M3, M5 and M7 take the jogs to the partitions' pins. We
start at 60 um, to be confirmed by the first global route of the top. The
spine has three bands of 20 um. The north band holds the north row's merge
buffers and the three capture banks, the middle band the line inputs, the
broadcast register, the bus and the output register, and the south band the
south row's merge buffers.

The capture bus (545 nets) runs on M6 over the north row between its banks.
The row is 175 um tall, which gives about 1,900 usable M6 tracks, so the bus
takes under a third of them.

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
``fakeregfile_64x64``, so 19 mW a partition and 152 mW with 8 partitions. The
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
budget at about 4,000 a partition, which covers that range with some margin.
They are placed in the pool channels and around the banks.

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

