A/B line arbiter: design review
===============================

This table lists the faults found in the plan, each with the case that shows
it, its severity, the fix or the reason why there is none yet, and the bench
run or flow stage that covers it. Bench runs are named by their ``+test``
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A loss on both lines longer than the window stopped a unit for good.
       With ``E`` = 10 and 10 to 14 lost, record 15 overflowed, nothing was
       held, no timer started, and every later record overflowed as well.
     - high
     - An overflow starts the gap timer as a hold does, and an expiry with
       nothing held lets the unit move on (refined by the overflow-mark rows
       below).
     - ``corner``, ``overflow`` (burst loss, overflow during a pending
       timeout)
   * - One merge register per column could not serve two partitions. A lone
       record could wait for the other partition, and with a registered credit
       a column gave one record in four cycles, so the stream carried at most
       750 records per 1,000 cycles.
     - high
     - A buffer per partition in the spine with its own credits, a
       round-robin grant over all buffers in every cycle, and one AND-OR bus
       to the output register.
     - ``workload`` (``line_rate_permille`` of 1,000), ``same_unit``,
       ``latency``
   * - A registered ``merge_ready`` halved the output. The output register
       learned one cycle late that its record was taken, so ``merge_valid``
       fell every other cycle, 500 records per 1,000 cycles.
     - high
     - ``merge_ready`` drives only the enables of the output register and its
       skid entry, through a buffer tree.
     - ``workload``, ``backpressure`` (``merge_ready`` toggling every cycle)
   * - S1 did not fit the period. The bank read (240 ps with derate), the
       forward mux, a 32-bit subtract, its decode and the update came to
       about 1,170 ps of 1,176 with setup and uncertainty, before any wire.
     - high
     - S0 registers ``seq-1`` to ``seq-4`` and S1 compares them for equality
       with the bank's and the forwarded ``E`` at once. The sign of
       ``seq - E`` only splits a duplicate from an overflow.
     - first partition placement (S1 paths at SS), ``same_unit`` (forward
       path)
   * - A core reset dropped capture transfers. The capture pipe had the core
       reset, but ``cap_in`` has no ready, so the three transfers in flight and
       every transfer during the reset were lost.
     - high
     - The capture pipe has no reset.
     - ``capture`` (core reset during traffic, every word, latency 3),
       four-state simulation (``cap_out_valid`` after reset)
   * - Ports took transfers as reset took effect. ``line_a_ready`` and the
       buffer behind it were cleared on the same edge, so a record taken on
       that edge was lost, and a partition FIFO still in reset at release
       could lose the first record and leave the top a credit short.
     - medium
     - A ready falls one edge before the logic behind it is cleared and rises
       only after the deepest stage behind it has left reset.
     - ``reset`` (each reset in every cycle of a transfer, access in the
       first cycle after it)
   * - A core reset corrupted a ring read in flight. A read and clear had
       loaded its data and raised the acknowledge when a core reset cleared
       both, so the ring sampled changing data and the count was lost.
     - medium
     - The core side of each node's handshake is reset by the ring reset,
       brought into ``core_clk`` inside the node.
     - ``reset`` (core reset in each cycle of a ring access), ``ring``
   * - Clock gates blocked the synchronous reset. A counter gated by
       "increment or clear" saw no clock edge while reset was held without
       traffic, so its first read returned X.
     - medium
     - Every gate's enable is "load or reset".
     - four-state simulation (every register read after a reset without
       traffic)
   * - The spine and the partition's pin edge were short of tracks. Four
       column buses to the east end put about 1,950 nets through the last cut
       against about 1,285 usable tracks of a 50 um spine, and the 97 um edge
       had 1,078 pins against 940 places on M5.
     - medium
     - One 296-bit AND-OR bus, the capture bus on M6 over the north row, a
       60 um spine, partition pins on M3 and M5, and no unit bits that the top
       has checked.
     - first global route of both levels, floorplan check in CI (pin sides
       and layers)
   * - Macro hold repair was missing from the size. Each of the 836 macro
       inputs is about 27 ps short of the 58 ps that hold at FF needs, which
       takes three to five buffers, 12 to 20% over the 21,000 instances that
       synthesis shows.
     - medium
     - About 4,000 hold buffers a partition in the budget, unused
       register-file inputs tied off, macro clock pins on the register tree,
       and ``PARTITIONS`` chosen from the first placement.
     - first partition placement (placed count), first partition clock tree
       (hold at FF)
   * - The overflow timer ran on while the unit progressed. With ``E`` = 10,
       record 20 overflowed and started the timer. Records 10 to 13 passed
       one by one and 15 was held, the timer expired before 14 arrived, so 14
       was reported missing and then dropped as a duplicate.
     - high
     - The timer restarts on every advance of ``E``. The highest overflowed
       number is kept as a count from ``E`` in the bank's spare bits and is
       cleared when ``E`` passes it.
     - ``overflow``, ``timeout``, ``corner`` (a record around its gap's
       timeout)
   * - Resynchronization took an old duplicate. After an expiry with nothing
       held, a late copy of a number already passed resynchronized the unit
       and moved ``E`` backwards, so passed numbers were passed again.
     - high
     - Only a record with ``d`` above 0 resynchronizes. A record with ``d``
       below 0 stays a duplicate, and ``d`` = 0 clears the flag and passes
       without a report.
     - ``overflow`` (resynchronization), ``corner``
   * - Output backpressure timed out a gap whose record was already taken.
       With ``merge_ready`` low for longer than the timeout, the missing record
       waited in an input FIFO while the timer expired, the gap was reported,
       and the record was then dropped as a duplicate.
     - high
     - Gap time stops while the merged output is blocked, while a taken
       record waits at the top for a credit, and while a record waits in a
       partition's input (``time_hold``).
     - ``backpressure`` (long stalls, missing record taken before a stall)
   * - A gap seen only through overflows was not reported at expiry. With
       ``E`` = 10, records 10 to 14 lost and 15 to 30 overflowed, the timer
       expired with nothing held and nothing was reported until the unit's
       next record, which might never come.
     - medium
     - At expiry with nothing held the unit reports through the highest
       overflowed number. A saturated mark reports 2,046 numbers and leaves
       the rest to the next record (resynchronization).
     - ``overflow`` (loss beyond the window, quiet unit), ``timeout``
   * - A ring write during a core reset was acknowledged and lost. The node
       executed the write while the register block was held in reset and
       returned it as done.
     - medium
     - A frame that reaches a node whose core domain is in reset waits there
       and is executed after the reset.
     - ``ring``, ``reset``
   * - Coupling between the partition's M5 and the top's M6 is in neither
       sign-off extraction. The partition is extracted without the top's M6
       wires above it (the capture bus and straps), and the top sees the
       partition only as an abstract.
     - medium
     - Not built yet, planned for the routing milestone. The partition is also
       to be extracted with grounded wires on the M6 tracks above it. Setup
       must pass with that SPEF, and hold with and without it.
     - routing milestone (partition timed with and without the M6 cover)
   * - A long ``TIMEOUT`` can miss its expiry. Elapsed time is the tick count
       less the gap start, both 16 bits, and a unit is visited every 2,048
       cycles at most. With ``PRESCALE`` = 0 and ``TIMEOUT`` = 65,535 the
       elapsed time never exceeds the timeout, so a unit that lost a record on
       both lines keeps its slots and drops every later record as an
       overflow. Any ``TIMEOUT`` above 63,487 can be stepped over between two
       visits.
     - medium
     - Open. Proposed: a ``TIMEOUT`` above 63,487 acts as 63,487 (the register
       keeps what was written), which leaves one sweep of 2,048 ticks in
       which a visit sees the expiry. The interface page must state it.
     - ``timeout``, with a case to be added (``TIMEOUT`` of 63,487 and
       65,535, ``PRESCALE`` 0)
   * - Traffic that keeps one partition full stops every gap timer. With both
       lines carrying only P0's units at full rate, P0 issues one record a
       cycle, each line waits for a credit about every other cycle, and
       ``time_hold`` stays high in every partition. P0's own input wait stops
       its time too. A unit with a loss on both lines then never times out
       while the traffic lasts and drops everything beyond ``E+4``.
     - medium
     - Open. Proposed: a waiting record stops time only in cycles in which
       the partition that it waits for issues nothing. A record then crosses
       a full partition in up to about 17 cycles of running time, so the
       16-tick margin of the interface page (Gap time base) must grow with it,
       for example to 24.
     - ``backpressure``, with a case to be added (one full partition with a
       loss on both lines)
   * - The overflow mark's limit differs between the bank and the reference
       model. The 11-bit field holds no mark, a count of 1 to 2,046 numbers
       from ``E`` through the highest overflowed number, or saturated, so the
       highest mark it can hold is ``E+2045``. The reference model keeps
       ``E+2046`` unsaturated. With ``E`` = 100, an overflow of 2,146 and an
       expiry with nothing held, the model expects one report of 2,047
       numbers, while the design reports 2,046, sets resynchronization and
       reports 2,146 with the next record.
     - medium
     - Open. The RTL and the Murphi model count numbers from ``E`` through the
       mark. The reference model is to saturate from a distance of 2,046, and
       the interface page to say that the mark covers up to 2,046 numbers
       from ``E``.
     - ``overflow``, with a case to be added (overflows at distances 2,045
       and 2,046)
