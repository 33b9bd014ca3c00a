A/B line arbiter: design review
===============================

This table lists the faults found in the plan and in later changes to it, each
with the case that shows it, its severity, the fix or the reason why there is
none yet, and what covers it. Bench runs are named by their ``+test`` plusarg
(``mk/bench.mk``) and flow runs by their name in the runs table. Murphi
variants are run by ``make model`` (protocol models page).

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
     - An overflow starts the gap timer as a hold does. The expiry with
       nothing held is refined in the rows below.
     - ``overflow``, ``corner``
   * - One merge register per column could not serve two partitions. With a
       registered credit a column gave one record in four cycles, so the
       stream carried at most 750 records per 1,000 cycles.
     - high
     - A buffer per partition in the spine with its own credits and a
       round-robin grant over all buffers in every cycle.
     - ``workload`` (``line_rate_permille`` 1,000), ``same_unit``,
       ``latency``
   * - A registered ``merge_ready`` halved the output. The output register
       learned a cycle late that its record was taken, so ``merge_valid`` fell
       every other cycle.
     - high
     - ``merge_ready`` drives only the enables of the output register and its
       skid entry, through a buffer tree.
     - ``workload``, ``backpressure`` (``merge_ready`` toggling every cycle)
   * - S1 did not fit the period. The bank read, forward mux, 32-bit subtract,
       decode and update came to about 1,170 ps of 1,176 before any wire.
     - high
     - S0 prepares ``seq-1`` to ``seq-4`` and S1 compares for equality with
       the bank's and the forwarded ``E`` at once.
     - part-place-1, part-place-2 (S1 paths at SS), ``same_unit``, ``corner``
   * - A core reset dropped capture transfers. The capture pipe had the core
       reset, but ``cap_in`` has no ready.
     - high
     - The capture pipe has no reset.
     - ``capture`` (core resets during traffic, every word, latency 3). The
       four-state simulation is not written yet.
   * - Ports took transfers as reset took effect. A record taken on the edge
       that cleared the buffer behind ``line_a_ready`` was lost.
     - medium
     - A ready falls one edge before the logic behind it is cleared and rises
       only after the deepest stage behind it has left reset.
     - ``reset``
   * - A core reset corrupted a ring read in flight. It cleared the captured
       data and the acknowledge while the ring was sampling them.
     - medium
     - The core side of each node's handshake is reset by the ring reset,
       brought into ``core_clk`` inside the node.
     - ``reset`` (core reset in each cycle of a ring access), ``ring``
   * - Clock gates blocked the synchronous reset. A counter gated by
       "increment or clear" saw no edge during reset, so its first read
       returned X.
     - medium
     - Every gate's enable is "load or reset".
     - ``reset`` (registers read after a reset without traffic). The bench is
       two-state, and the four-state simulation is not written yet.
   * - The spine and the partition's pin edge were short of tracks. Four
       column buses put about 1,950 nets through the last cut of a 50 um
       spine, and the partition edge had 1,078 pins against 940 places on M5.
     - medium
     - One merge bus, the capture bus on M6 over the north row, a 60 um
       spine, partition pins on M3 and M5, and no unit bits that the top has
       checked.
     - part-grt-1 (no overflow at the pin edge), floorplan check in CI, and
       the next row for the spine
   * - Macro hold repair was missing from the size. Each of the 836 macro
       inputs needs three to five buffers, 12 to 20% over the 21,000
       instances that synthesis shows.
     - medium
     - About 4,000 hold buffers a partition in the area budget, unused
       register-file inputs tied off, and ``PARTITIONS`` set from the first
       placement (6).
     - part-place-1, top-place-1 (placed counts), part-route-2 (hold met
       at FF with 1,880 hold cells, the kit's delay cells among them, and
       sign-off hold slack +0.3 ps)
   * - The flattened merge bus overflowed the spine. With 8 partitions,
       synthesis built the AND-OR bus as a tree, and about 4,800 nets crossed
       the die's centre line against about 2,700 usable tracks.
     - high
     - The bus is a chain of one stage a column along the spine, each stage
       kept through synthesis and placed at its column, so a cut carries one
       299-bit word.
     - top-place-1 (failing case). The top's global route with the chain has
       not been run yet.
   * - The partition's global route overflowed over the pool. The macros
       block M1 to M4, and nets from the two middle macros' pins tried to
       cross them east to west (1,105 overflows).
     - medium
     - Fixed. Each half of a record goes to the same half of both slot
       pairs, so the two macros that share write data now face one channel,
       and only the address and enables reach both channels.
     - part-grt-1 (failing case), part-route-1 (no overflow, routed with no
       violation)
   * - The overflow timer ran on while the unit progressed. With ``E`` = 10,
       record 20 overflowed, 10 to 13 passed and 15 was held, and the timer
       expired before 14 arrived, so 14 was reported and then dropped.
     - high
     - The timer restarts on every advance of ``E``. The overflow mark is
       kept in the bank and cleared when ``E`` passes it.
     - ``overflow``, ``timeout``, ``corner``
   * - Resynchronization took an old duplicate. After an expiry with nothing
       held, a late copy of a passed number resynchronized the unit and moved
       ``E`` backwards.
     - high
     - Only a record with ``d`` above 0 resynchronizes. A record with ``d``
       below 0 stays a duplicate.
     - ``overflow``, ``timeout`` (late copies of reported numbers)
   * - Output backpressure timed out an accepted record. With ``merge_ready``
       low for longer than the timeout, the missing record waited in an input
       FIFO, the gap was reported, and the record was dropped as a duplicate.
     - high
     - Gap time stops in a cycle without a record issued while the output is
       blocked or a record for the partition waits (Gap time base).
     - ``backpressure`` (long stalls with the missing record accepted),
       ``overflow``, ``stall_timeout`` (also within ``backpressure``). In
       ``stall_timeout`` gaps across blocked stalls of three timeouts are
       reported only once their unblocked time passes ``TIMEOUT``. The run
       fails with the blocked stream left out of ``time_stop`` (bad case
       ``stream_stop_removed``, ``make -f mk/bench.mk bench-cases``).
   * - A gap seen only through overflows was not reported at expiry. With
       10 to 14 lost and 15 to 30 overflowed, nothing was reported until the
       unit's next record, which might never come.
     - medium
     - At expiry with nothing held the unit reports through the mark.
     - ``overflow`` (a unit that goes quiet after overflows), ``timeout``
   * - A ring write during a core reset was acknowledged and lost. The node
       executed it while the register block was held in reset.
     - medium
     - The frame waits in the node and is executed after the reset.
     - ``reset`` (ring writes during a core reset, which passes), ``ring``
   * - A saturated overflow mark stood still while ``E`` moved. With
       ``E`` = 101, 102 and 103 held and 2,147 overflowed, the mark saturated
       at 2,046 numbers. Once the holds were released ``E`` was 104, and the
       expiry reported 104 to 2,149, although 2,148 and 2,149 had not been
       sent. They were dropped as duplicates when they came.
     - high
     - The field is a saturated flag and a 10-bit count through at most
       ``E+1022``, and the count falls with ``E`` for a saturated mark too.
       At expiry the flag sets resynchronization. This also retires the
       reference model's one-number disagreement about the old 11-bit limit.
     - ``messages_saturated_mark_fixed`` (Murphi), ``overflow`` (saturated
       mark and resynchronization)
   * - A long ``TIMEOUT`` could be stepped over. The gap age is kept in 16
       bits and a unit is visited every 2,048 cycles, so with ``PRESCALE`` 0
       a ``TIMEOUT`` of 65,535 never expired and the unit dropped every later
       record as an overflow.
     - medium
     - ``TIMEOUT`` has 15 bits. The age a visit sees is at most 32,767 +
       2,048 ticks.
     - ``ring``, ``timeout`` (``TIMEOUT`` keeps bits 14:0). No run waits out
       the largest ``TIMEOUT``.
   * - One busy partition stopped every gap timer. With both lines carrying
       only P0's units, each line waited for P0's credit about every other
       cycle, and the shared hold stopped time in every partition.
     - medium
     - ``time_hold`` is per partition, and time stops only in a cycle in which
       the partition issues no record. The margin grew from 16 to 24 ticks.
     - ``timeout``, ``backpressure``. No run yet keeps one partition full
       during a gap.
   * - The 24-tick margin fails behind another partition's record. A record
       waits in its port buffer behind one for partition q, which has no
       credit while the merged output is blocked. Its own partition keeps
       issuing duplicates from the other line, so its time runs, the gap is
       reported after ``TIMEOUT``, and the record is dropped when it arrives.
       The run ``held_behind`` shows it on the time base without
       ``time_stop`` (bad case ``time_stop_removed``, ``make -f mk/bench.mk
       bench-cases``).
     - high
     - Fixed. The top also sends each partition ``time_stop``, high while the
       merged output is blocked or a record for the partition waits behind
       another partition's, and time then stops whether or not the partition
       issues.
     - ``held_behind`` (also within ``backpressure``). On each line a missing
       record taken about 130 cycles into a gap of ``TIMEOUT`` 200 waits behind
       partition q's record through a stall of 1,200 cycles, while its own
       partition issues duplicates from the other line, and passes without
       a report. The line wait alone is not tested, because while the stream
       flows the round-robin merge soon frees q's credit.
   * - Coupling between the partition's M5 and the top's M6 is in neither
       sign-off extraction. The partition is extracted without the top's M6
       wires above it, and the top sees it only as an abstract.
     - medium
     - Built; met on part-route-5, which is not yet under a built top.
       ``make coupling-part`` extracts the partition also with a grounded
       wire on every M6 track above it and with the top's own M6 over its
       densest copy, and times each at SS and FF. On part-route-3 and
       part-route-4 setup misses by 6.8 ps on one path under the full cover
       (hold +0.4 ps at FF); with the top's M6 of top-route-2 setup is
       +6.9 ps and hold +1.4 ps. Since part-route-5 the partition's final ECO
       times setup on an extraction under the full cover, and the fanout
       bound took setup to +28.6 ps: under the full cover setup is +29.1 ps
       and hold at FF +1.0 ps (+0.6 ps without it).
     - ``make coupling-part`` (bad case ``tests/cases/coupling_setup_margin.mk``,
       ``make coupling-cases``)
   * - One broadcast register drives all six partitions. Each of its 590
       data bits is one net across the width of the die, so its driver and
       the long-wire buffers of its east and west branches stand beside the
       register. In the spine's middle strip those cells, with the line
       inputs' registers, filled bins of 10 x 5 um to 90 to 100% of their
       area, with up to 23 pins per um2, and the top's detailed routing
       stalled there: top-route-4 kept about 200 violations after 15 passes
       at 6 to 10 minutes each, and in top-route-5, 953 of the 977 violations
       left after ten passes lay at x 80 to 120 um.
     - high
     - Closed on top-route-6. The floorplan was tried three ways first. Recentring the middle strip
       between the south merge buffers and the capture banks (top-route-5)
       cleared the second pile, under the middle capture bank, and cut the
       long-wire buffers from 1,683 to 998, but not this one. Moving the
       broadcast beside the middle column (scratch run) stretched the
       line inputs' 590 nets to about 100 um, and their own 417 wire buffers
       formed a new pile at the line inputs' east end, while the broadcast's
       drivers and long-wire buffers piled at its new west end; its global
       route was still in its extra passes against overflow at the 17th when
       it was stopped.
       Regions of the whole band's height (scratch run) left the registers
       packed along the band's edge, and one repair buffer found no site.
       The fix at the cause, one copy of the broadcast register per
       column, each driving the two partitions of its column and
       clock-gated on their valids, is in the RTL (abarb_broadcast), with
       one floorplan region per copy under its column's line pins. The
       bench passes with it, and the mutants' survivors are those of
       top-route-5 (3, 6, 28, 30, 101). On top-route-6's global-route
       database the densest 10 x 5 um bin of the spine covers 85% of its
       area (top-route-5: 101%, and 8 bins over 85% against 1); the line
       inputs' long-wire buffers now gather below the line inputs' region
       (up to 1,096 signal pins in a bin, as before). Detailed routing
       ended with no violation after 13 passes in 58 minutes (top-route-5
       still had 731 after 13), and drc and lvs pass at the top. Left by it:
       the inverter after each copy's scan flop is an INVx1 that drives the
       column's two partition pins, and 53 of them break the slew limit
       after routing (see the open items of top-route-6). A repair on the
       stage's final global routes (top-route-7, the release run) left one
       (0.325 ns) and 19 pins of a merge chain net, which the global route
       estimate read under the limit. The rerouting ECO of top-route-8 sized
       all of them against the extraction (the inverters to SLVT or INVx2,
       the chain's OR4x1 gates to OR4x2); its own later changes left 17
       other pins over the limit (``signoff/pending``).
     - top-route-4, top-route-5, top-route-6 (detailed routing, sign-off)
   * - The rows in the south row's column channels are there for the
       repeaters of the wires between the south edge and the spine, but any
       cell may take them. On top-route-6 global placement put ring head
       registers into a channel, and one clock leaf of 9 registers spread
       over 100 um of it reached 126.6 ps of slew at TT (limit 60 ps).
     - medium
     - Changed in the flow at commit bb2f320, at the clock tree rather
       than the rows: the leaf that reached 126.6 ps was one of the tree
       builder's H-tree leaves, which take a few registers without
       clustering, and the two other causes of that run's clock slew
       (leaf buffers kept out of their registers' region, clusters 50 um
       wide) are not in the channels. ``cts.tcl`` now cuts every leaf wider
       than 40 um and stands each leaf buffer at its registers' centre, in
       their region (``doc/clocking.rst``, Leaves). On top-route-6's
       placement at SS with placement estimates, the worst register clock
       slew fell from 67.5 to 43.6 ps, with the top registers' spread
       unchanged (18.3 ps from their mean). Registers may still take the
       channel rows. Release run (top-route-7): clock slew at TT 46.6 ps,
       no pin over the limit, port skew 30.0 ps. Closed.
     - top-route-6 (sign-off, clocks); scratch tree on top-route-6's
       placement; top-route-7 (release run)
   * - The inputs' hold crowds the west edge. Every line and capture input
       has a minimum input delay of 0 from the mean clock arrival, and its
       path to the port register is a pin, an input buffer and a short
       wire, so hold repair delays nearly every bit. In top-route-8's final
       database 1,362 delay cells lie within 60 x 100 um at the west edge;
       walked back through their chains, 766 start at a line A, line B or
       capture data port and 298 after an input buffer (a script over the
       final extraction's connections). There, nets of about 13 um between
       a line A flop, a delay cell and a gate extracted at up to 33 fF after
       the router's detours; eight of top-route-8's 17 slew misses are on
       such nets (two line A flops' and a new delay cell's). In
       top-route-10 none of them is over the limit, and its one slew miss
       is in the merge's chain, not at the west edge.
     - medium
     - Open. Not changed yet: the port registers' clock could arrive
       earlier than the mean arrival, inside the port skew limit (58.8 ps;
       27.7 ps used), which shortens the hold requirement of every input
       bit; that needs the top rebuilt from its clock tree. The rerouting
       ECO now times the nets that hold repair makes on a scaled estimate
       (commit 7f7780b), which cut its new delay cells from 897 to 206 in
       top-route-9 (273 in top-route-10), but does not move the older
       ones.
     - top-route-8 (final database and extraction), top-route-9

ECO 1 (release 2.1)
-------------------

Release 2.1 repairs two defects of the partition as a functional ECO on
part-route-5's final database, with the top signed off again on the new
partition views: a saturated overflow flag that outlived its count, and the
scanner's visit of a busy unit, which took one of its record slots. The rows
below cover the two rules, their models and tests, and the method that puts
them into the routed database. Where a row says "not yet run", the named
test or run has not been run on the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A saturated flag outlives its count. Line B leads by 1,100 numbers
       after a loss, line A delivers every number, and the unit pauses for
       more than ``TIMEOUT``. The expiry on the flag alone sets
       resynchronization, so line B's 1,202 passes with a gap report for
       1,201, and line A's 1,201, arriving 20 cycles later, is dropped.
     - high
     - The flag is cleared with the count, so a saturated flag always has a
       count and a passed mark leaves no gap. The specification's real jump
       still recovers through the expiry of a counted saturated mark.
     - ``overflow`` (two units, counts 1 and 10), Murphi variant
       ``messages_flag_outlives_count``
   * - A jump that the other line covers only in part. After the count runs
       out on line A's numbers, records beyond the old mark overflow again
       and wait for a new mark's expiry instead of passing by
       resynchronization.
     - low
     - Accepted. The unit reports the numbers that neither line sent one
       timeout later, and no record that arrives in time is dropped.
     - ``overflow`` (the passed saturated mark now reports at its timeout,
       79 to 2,169 cycles after it starts)
   * - One unit that both lines keep busy takes 992 or 993 records in 2,000
       cycles. Its visit is ineligible in every free cycle, because each
       follows one of its records, so the visit waits until urgent and takes
       a record's cycle.
     - medium
     - The scanner's visit may trail its unit by one cycle. It writes
       nothing, so the unit's next record follows it. The single-unit rate
       is 1,000.
     - ``same_unit`` (figure ``single_unit_records_per_2000_cycles``)
   * - A trailing visit reads the entry before the write of the operation
       ahead of it. Applying an expiry from that read would write back the
       old state and lose a record held one cycle earlier.
     - high
     - A trailing visit never applies an expiry. In S2 it tests the state in
       the forward register, and an expired gap there becomes a revisit,
       an ordinary visit that goes ahead of the lines.
     - Murphi variants ``pipeline_trailing_visit_expires``,
       ``pipeline_trailing_test_stale`` and ``pipeline_revisit_dropped``;
       ``timeout`` (fails with the revisit request held at 0)
   * - Two revisit requests could meet in the scanner's one register, and a
       gap would then wait a sweep.
     - medium
     - Only one trailing visit is in S0 or S2 at a time, and none is issued
       while a revisit waits. The pipeline model holds one trailing visit
       per run, so this rule is argued in the specification only.
     - Not modelled (protocol models page)
   * - A reference model or bench changed in place fails release 2.0's
       bench on the frozen RTL.
     - high
     - The RTL, model and bench changes are patches in ``eco/`` that make
       applies, with no fuzz, to a copy in the build folder.
     - ``make eco1-bench``; release 2.0's configurations keep main's bench
   * - The cone comparison copies every register behind a changed select.
       The record multiplexer's select changes with the new eligibility, so
       256 payload bits and the sequence number were copied, 2,136 gates and
       758 reconnected register pins, with a new select net of about 300
       loads and no buffer tree.
     - high
     - Both cones are walked back together through gates of the same type
       (synthesis buffers passed through), and a released net whose new
       function is all that differs takes a new driver, keeping its loads
       and buffer tree. A redrive that changes an untouched endpoint is
       barred.
     - ``eco1-cones-cases`` (a shared select must not be redriven)
   * - A released net whose cone holds a constant-looking decode (a ring
       frame's write, never hit by random values) shared a signature with a
       new net that lacks it. Reused, it put a ring crossing path through
       the new logic (-347 ps) and would differ on a frame write.
     - high
     - Nets whose cone holds a gate output that is constant in every lane
       are never reused or redriven.
     - ECO stage before routing (part-eco1-2), sign-off's equivalence check
   * - The partition's chain report and the top's are out of date. Eleven
       new flops join core chain 2, an odd number, so the chain's inversion
       parity changes.
     - medium
     - The partition's ECO stage writes its own chain report, and the top's
       ECO stage builds its report from it.
     - ``make scan-shift-eco1`` on both ECO netlists (part-eco1-6: 5
       partition chains and 9 top chains pass)
   * - The routes cannot be updated in place. The incremental global route
       crashes in ``updateDirtyRoutes`` when the session has no global route
       of its own, and started after a global route over the released wires
       it was still in its maze routing after seven minutes for the patch's
       3,177 changed nets.
     - medium
     - Every wire is removed and the partition is routed again from a full
       global route with the flow's layers. Later rounds give the changed
       nets a new global route and route every net again in detail, since a
       detailed route over the kept wires stopped with DRT-1231 on a
       released pin that the round had not touched.
     - part-eco1-3 (try 7), part-eco1-4
   * - New cells packed into the gaps of one 10 um tile took it from 68% to
       85% of its area, and detailed routing stalled there (500 of 830
       violations at pass 5, 153 left for five passes in part-eco1-2).
     - high
     - The global placer spreads the new cells among the fixed released
       ones to a density of 0.70 (75% and 77% in the two fullest tiles,
       against 79% in the release), each new cell keeps one site free on
       either side, and a released cell that repair widens takes its
       released master back.
     - part-eco1-3 (8,413 violations at pass 0 to none in 24 passes, as
       the flow's own route)
   * - Timing before routing on the released extraction reads a changed net
       with its old pins. A redriven select read its old driver's wire, so
       the patch met setup by 23.6 ps before routing and missed by 273 ps
       after the reroute.
     - high
     - Before routing every net takes the placement estimate, which reads
       the released partition 40 ps better than sign-off, and setup is
       repaired there with 90 ps to spare, in a session that did not make
       the edits. After routing, the stage's rounds read the extraction:
       on part-eco1-4's second try its last round and sign-off both read
       setup +7.4 ps and hold +0.8 ps.
     - part-eco1-3, part-eco1-4
   * - The session that makes the edits times the redriven nets with their
       released drivers. After one repair it read +21.4 ps where a new
       session read -264.0 ps on the same database, so the repair before
       routing worked on paths that were not there.
     - high
     - The stage runs in three sessions (edits, repair and routing, rounds).
       Repair before routing starts from the edited database in a new
       session: -416.7 ps before repair, +39.5 ps after with a 50 ps
       margin, and a further new session read the same +39.5 ps.
     - part-eco1-3 (tries 6 and 7)
   * - The repair's eligibility terms lengthen the issue arbiter's select
       path, the partition's worst path in release 2.0 (+28.6 ps). In
       synthesis the path from ``u_fifo_b.read_pointer`` to
       ``u_issue.s0_seq_upper_less`` grows from 20 cells and 596 ps to 22
       cells and 709 ps. Copied into the released layout it runs through
       32 cells, partly through the released select tree, and sign-off
       reads -322.5 ps at SS with 337 endpoints missing.
     - high
     - Repaired before routing in a new session, with 90 ps to spare, and
       in the rounds after routing. Sign-off passed slack on part-eco1-5
       (+7.6 ps) and part-eco1-6 (+3.8 ps), a thin margin.
     - part-eco1-3 to part-eco1-6, sign-off slack check
   * - A released net that a redriven net reaches through gates computes
       the new value once the redrive is in place, and the cone comparison
       reused one inside the redriven select's own new cone: a combinational
       loop of ten cells through the released NAND2 ``_33472_``. Sign-off's
       structure check found it; equivalence, the RTL comparison and every
       gate-level bench run failed on it, while slack passed.
     - high
     - Nets that a redriven net reaches are never reused (848 on this
       patch, 79 more gates copied).
     - ``eco1-cones-cases`` (loop case, which the previous comparison fails),
       part-eco1-4, sign-off structure and equiv checks
   * - The cone comparison judges two cones equal when they agree under
       4,096 random values of their leaves, and random values miss a
       difference that only a rare case makes. On part-eco1-4's third try
       sign-off's equivalence check found 115 registers and 6 register-file
       write pins differing from the patched synthesis, and the database of
       the edits alone differed the same way: 112 endpoints taken as mended
       by the redrives were not, and three reused released nets were not
       equal to their copies. The gate-level runs then lost or misordered
       records.
     - high
     - Every decision that rests on equal cones (an endpoint left alone, an
       endpoint mended by the redrives, an untouched endpoint behind a
       redrive, a released net reused) is proved by ABC's SAT sweep, and one
       that is not proved counts as a difference: 466 changed endpoints and
       1,822 gates copied, and the edited database passes sign-off's
       equivalence check.
     - ``eco1-cones-cases`` (rare case, which the previous comparison
       fails), part-eco1-5, sign-off equiv and rtl checks
   * - The partition's LEF draws its obstructions on M1 to M5 from the
       extent of its shapes, and the top was routed against release 2.0's.
       A full reroute may use any free track inside the outline: on
       part-eco1-5 a hold delay net ran on M2 at 179.433 um over the top
       row, and the obstructions grew from 179.411 um to 179.447 um.
     - medium
     - While the stage routes, blockages on every routing layer cover the
       die outside release 2.0's shapes' extent. The finish session stops on
       shapes outside it, and ``make part-eco1-views`` requires the same
       pins, size and properties and obstructions within release 2.0's.
     - part-eco1-6, ``make part-eco1-views``, ``top-eco1-cases`` (moved
       pin, lowered obstructions)
   * - STA's listing of violators judges a pin's capacitance by the low end
       of its range. On part-eco1-6 it left out ``eco1_998/Y`` at FF (23.02
       to 23.13 fF against 23.04 fF), so the stage read no violation and
       sign-off failed electrical at TT and FF.
     - medium
     - The stage judges the worst pins of STA's full listing at both
       corners, and a pin within 1% of its slew or capacitance limit counts
       as over.
     - part-eco1-7, sign-off electrical check
   * - The stage's extraction drops the detailed router's patches, and the
       stage wrote its output after the last round's extraction: sign-off
       read 7,578 Min_Area violations on M2 and 8,982 V1 enclosures.
     - high
     - The output is the last routed database, written before any
       extraction and filled in a session of its own
       (``flow/abarb_part/eco1_finish.tcl``).
     - part-eco1-4, sign-off routing and drc checks
   * - A new load on a released buffer that already drove 31 loads broke
       the maximum fanout (32).
     - medium
     - A released net over the limit gives up its new loads: two or more
       move behind a new buffer, a single one to the nearest net of the same
       buffer tree with room. Taking every load from the nearest net with
       room instead sent loads to far branches (-1,358.1 ps before repair).
     - part-eco1-4, sign-off electrical check
