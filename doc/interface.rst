A/B line arbiter: interface
===========================

The arbiter ``abarb_top`` takes the exchange's A and B lines, passes the first
copy of every message in per-unit sequence order, drops the second copy, holds
early arrivals until their gap fills and reports gaps that time out. This page
gives everything that can be seen at the ports and through the register ring.
Sizes assume ``PARTITIONS`` partitions of 128 units each (``abarb_pkg``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 850 MHz (1.176 ns) in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - in
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - Ring domain reset, active low, asynchronous
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs (chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``)
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs. The RTL drives them 0; the flow stitches the
       chains after placement, and in the final netlist each is the last
       flop of its chain (order in the chain report of the hand-off)

Both clocks must run while either reset is asserted. Outside reset, either
clock may stop while low, and the block resumes where it stopped. Each reset
must be held low for its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles

Records
-------

Both lines and the merged output carry the same 320-bit record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 223:0
     - message
   * - 255:224
     - arrival time
   * - 287:256
     - sequence number
   * - 319:288
     - unit ID. Bits 9:0 are the unit. Bit 31 marks a gap report on the output.

A gap report is a record on the merged stream with unit ID bit 31 set, bits
9:0 the unit and bits 30:10 zero. Its sequence number is the first missing
number, message bits 31:0 hold the count of missing numbers (at least 1), and
every other message bit and the arrival time are 0.

Line and stream ports
---------------------

All transfers use valid/ready on ``core_clk``. A transfer happens on a rising
edge where both valid and ready are high. Once valid is high, valid and data
hold until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``line_a_valid``, ``line_a_data[319:0]``
     - in
     - Line A record
   * - ``line_a_ready``
     - out
     - Line A can take a record, straight from a flop
   * - ``line_b_valid``, ``line_b_data[319:0]``
     - in
     - Line B record
   * - ``line_b_ready``
     - out
     - Line B can take a record, straight from a flop
   * - ``merge_valid``, ``merge_data[319:0]``
     - out
     - Merged stream to the book builder, straight from flops
   * - ``merge_ready``
     - in
     - The book builder takes the record
   * - ``cap_in_valid``, ``cap_in_data[543:0]``
     - in
     - Capture bus from the MAC cluster, no ready
   * - ``cap_out_valid``, ``cap_out_data[543:0]``
     - out
     - Capture bus to the host DMA block, no ready

A line record whose unit ID has any of bits 31:10 set, or whose unit is
``PARTITIONS*128`` or more, is dropped at the top and counted in the line's
drop counter. Every other record is sent to the partition that owns its unit
(unit / 128).

Capture bus
-----------

``cap_out_valid`` equals ``cap_in_valid`` exactly three ``core_clk`` edges
earlier, and whenever it is 1, ``cap_out_data`` equals ``cap_in_data`` of that
same edge. With ``cap_out_valid`` at 0 the data holds an older word. The
capture pipe has no reset, so a core reset neither drops nor delays a capture
transfer. ``cap_in_valid`` must be driven from power-up, and ``cap_out_valid``
is known three edges after it.

Ordering rules
--------------

Each unit keeps an expected sequence number ``E``, four reorder slots for the
numbers ``E+1`` to ``E+4`` (the slot of ``n`` is ``n mod 4``), a gap timer, an
overflow mark (the highest overflowed number) with its saturated flag, and a
resynchronization flag.
For each record the unit computes ``d = seq - E`` modulo 2^32, read as a signed
number.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - unit not seen since reset
     - pass, ``E = seq + 1``
   * - ``d < 0``
     - duplicate, drop
   * - ``d = 0``
     - pass, then release every held record that now follows in sequence
   * - ``d`` 1 to 4, slot empty, no resynchronization pending
     - hold in slot ``seq mod 4``
   * - ``d`` 1 to 4, slot full
     - duplicate, drop
   * - ``d`` above 4, no resynchronization pending
     - window overflow, drop, and mark ``seq`` as overflowed
   * - ``d`` above 0, resynchronization pending
     - gap report for ``E`` to ``seq-1``, then pass, ``E = seq + 1``

A unit has a gap while it holds a record or has an overflow mark. The gap
timer starts when the gap starts, and restarts on every advance of ``E`` while
a gap remains. The mark holds overflowed numbers up to ``E+1022``. An
overflow at ``E+1023`` or beyond sets the mark to ``E+1022`` and sets its
saturated flag. The mark and its flag are cleared once ``E`` passes the
mark.

When the timer passes the partition's timeout:

* If a record is held, the unit reports the numbers from ``E`` up to its first
  held record, sets ``E`` to that record, and releases it and every held
  record that follows in sequence.
* If nothing is held, the unit reports the numbers from ``E`` through the
  mark, if it has one, and sets ``E`` after it. If the saturated flag is set,
  the unit clears it and sets resynchronization. The next record with ``d``
  above 0 then reports the rest and passes.

Resynchronization is cleared by a record with ``d = 0`` too, which passes
without a report. A record with ``d < 0`` stays a duplicate.

A unit must not restart its numbering. After a restart, its records are
duplicates until the next core reset.

Records of one unit, and its gap reports, leave in sequence order. A gap
report leaves ahead of the records that it releases. Records of different
units may leave in any order.

Gap time base
-------------

Gap time counts in ticks. A tick is ``PRESCALE+1`` cycles of ``core_clk``. A
partition's time and prescaler stop in every cycle in which the merged output
is blocked (``merge_valid`` high and ``merge_ready`` low), or in which an
accepted record for the partition waits at the top behind a record for
another partition. In a cycle in which the partition issues no record, they
also stop if an accepted record for it waits at the head of a line input, or
a record waits at the head of one of its input FIFOs. So a record that was
accepted before its unit's gap reached the timeout, less 24 ticks, is always
judged before the timer expires.

While a partition can issue, the timeout scanner visits each of its units at
least once every 2,048 cycles, so a gap is reported at most 2,048 cycles after
its timer passes the timeout. ``TIMEOUT`` has 15 bits, so a gap age never
steps past the 16-bit time base between two visits.

Throughput and latency
----------------------

* With the records of each line spread evenly over the partitions, each line
  takes one record every cycle and the merged stream carries one every cycle.
* A single unit takes one record every second cycle, over both lines together.
* An in-sequence record without contention is taken on ``merge_data`` at most
  9 edges after the edge that accepted it on its line.

Register ring
-------------

The ring carries 48-bit frames on ``ring_clk`` with valid/ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - Request frame
   * - ``ring_in_ready``
     - out
     - The ring can take a frame, straight from a flop
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - Response frame
   * - ``ring_out_ready``
     - in
     - The response is taken

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - command: 0 read, 1 write, 2 read and clear, 3 reserved
   * - 45
     - done, set by the node that executed the frame
   * - 44
     - error, set with done for an unknown register, a write to a register
       without write access, or command 3
   * - 43:40
     - node: 0 for the top, ``p+1`` for partition ``p``
   * - 39:32
     - register address
   * - 31:0
     - data: write data, or the value read

Every frame taken on ``ring_in`` leaves on ``ring_out`` exactly once, in the
order taken. A frame enters with done and error at 0. The node that it names
executes it, sets done and puts the value read (or, for a write, the
register's value after the write) into the data field. A frame whose node does not exist leaves with done
at 0 and its data unchanged. A frame that enters with done set passes through
unchanged.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``IDENT``
     - read
     - ``0xABA80000 + PARTITIONS``
     - Identification
   * - 0x01
     - ``DROP_A``
     - read, read and clear
     - 0
     - Line A records dropped by the unit check
   * - 0x02
     - ``DROP_B``
     - read, read and clear
     - 0
     - Line B records dropped by the unit check
   * - 0x03
     - ``SCRATCH``
     - read, write
     - 0
     - Free for software

Partition registers (node ``p+1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``IDENT``
     - read
     - ``0xABA90000 + p``
     - Identification
   * - 0x01
     - ``TIMEOUT``
     - read, write
     - 1000
     - Gap timeout in ticks, bits 14:0
   * - 0x02
     - ``PRESCALE``
     - read, write
     - 0
     - Cycles per tick less one, bits 15:0
   * - 0x03
     - ``PASSED``
     - read, read and clear
     - 0
     - Records passed on arrival, the first record of a unit and resynchronizing
       records included
   * - 0x04
     - ``RELEASED``
     - read, read and clear
     - 0
     - Held records released
   * - 0x05
     - ``DUPLICATES``
     - read, read and clear
     - 0
     - Records dropped as duplicates
   * - 0x06
     - ``OVERFLOWS``
     - read, read and clear
     - 0
     - Records dropped for window overflow
   * - 0x07
     - ``GAPS``
     - read, read and clear
     - 0
     - Gap reports sent
   * - 0x08
     - ``TIMEOUTS``
     - read, read and clear
     - 0
     - Gap timer expiries
   * - 0x09
     - ``HELD``
     - read, read and clear
     - 0
     - Records held in a reorder slot

Bits that a register does not define read 0 and ignore writes. Counters are
32 bits and stop at 0xFFFFFFFF. A read and clear returns the count of every
event before the cycle in which the clear takes effect. An event in that cycle
is kept, so the counter then reads 1. A read and clear of any other register
is a plain read.

Resets
------

A reset of one domain alone clears that domain and the handshakes that cross
from it, and nothing else.

* ``core_rst_n`` clears every record in the block, every unit's state, the
  partitions' timeout and prescale registers, node 0's ``SCRATCH`` and all
  counters. The capture
  bus keeps flowing. ``line_a_ready`` and ``line_b_ready`` fall on the edge
  before the line inputs enter reset, and rise only after the partitions'
  input FIFOs have left it. ``merge_valid`` is low from the edge on which the
  output register enters reset, and a record that it was offering is lost.
  Records accepted before the reset and not yet taken on the merged stream
  are lost.
* A ring frame that reaches a node while its core domain is in reset waits
  there, and is executed after the core domain leaves reset. It then reads
  the reset values, or writes them. A read whose data the node had already
  captured completes with that data.
* ``ring_rst_n`` clears the ring: frames inside it are lost, and
  ``ring_in_ready`` and ``ring_out_valid`` are low until it has left reset.
  The core side of each node's handshake is cleared with it, and the core
  registers and counters keep their values. A read and clear whose frame is
  lost may still have cleared its counter. A lost frame executes, if at all,
  before ``ring_in_ready`` rises again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A and B records of one unit, in the same cycle or a few cycles apart
     - Judged one after the other. The two lines take separate paths to the
       partition, so the order between them is free, whatever the cycles in
       which they were accepted. For equal sequence numbers either copy may
       pass, with its own arrival time, and the counters follow the order in
       which the records were judged. Records of one line are judged in the
       order taken.
   * - A record two cycles behind another of its unit
     - Judged against the state that the first one left.
   * - Pool write and release of one slot
     - A slot is written before its release, and is never rewritten before it
       has been read.
   * - Timeout scanner visit and a record of one unit
     - Judged in issue order, which is free. A record judged after a timeout
       of its unit sees the state that the timeout left.
   * - A late copy after its gap was reported
     - ``d < 0``, so it is dropped and counted as a duplicate.
   * - Read and clear against a counter event
     - As stated under the register tables: the event is kept.
   * - Ring access against a reset of either domain
     - As stated under Resets.
