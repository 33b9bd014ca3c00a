one-line-rate-1: one line into one partition, release 2.1's RTL and release 2.0's
================================================================================

A measurement for the specification (Credits and buffer depths), not a
sign-off test. It ran on 2026-12-30 on the AMD EPYC machine, in a build
folder outside the repository, with the bench of commit 0734f40 built by
Verilator as ``make bench`` builds it:

- release 2.1's RTL: the copy that ``make eco1-src`` writes (release 2.0
  with ``eco/rtl_repairs.patch``, ``eco/model_repairs.patch`` and
  ``eco/tb_repairs.patch``);
- release 2.0's RTL: ``rtl/``, ``model/`` and ``tb/`` of the same commit.

Each copy took the task below at the end of ``tb/abarb_tb_tests.svh`` and
the line ``"one_line": test_one_line();`` in the test list of
``tb/abarb_tb.sv``, and ran as
``Vabarb_tb +verilator+seed+S +test=one_line +partition=P +period_ns=1.176``
for partitions P = 0 to 5 and seeds S = 1 to 3 (18 runs on each copy).

Input: line A offers a record in every cycle for the 128 units of partition
P in turn (unit ``P*128 + k mod 128``), each unit's records in sequence;
line B is idle, ``merge_ready`` is high, and ``TIMEOUT`` and ``PRESCALE``
are at their reset values. The count is of records taken on line A over
1,500 cycles that start 500 cycles after the first record is offered.

.. code-block:: systemverilog

   task automatic test_one_line();
     int unit;
     int p;
     longint at;
     record_t record;
     int records;
     p = 2;
     void'($value$plusargs("partition=%d", p));
     records = 2300;
     at = cycle + 1;
     for (int index = 0; index < records; index++) begin
       unit = p * UNITS_PER_PART + index % UNITS_PER_PART;
       record = new_record(unit, next_seq[unit]);
       next_seq[unit]++;
       send(0, record, at);
     end
     window_start = at + 500;
     window_end = window_start + 1500;
     while (cycle <= window_end)
       @(posedge core_clk);
     $display("FIGURE one_line_records_per_1500_cycles %0d", window_accepts[0]);
     if (line_queue[0].size() == 0)
       fail("line A ran out of records");
     wait_lines(4 * records);
     drain();
   endtask

Result
------

.. list-table::
   :header-rows: 1

   * - RTL
     - Records taken on line A in 1,500 cycles
     - Runs
   * - release 2.1
     - 1,398 in every run
     - 18, all ending in BENCH PASS
   * - release 2.0
     - 1,399 in every run
     - 18, all ending in BENCH PASS

Fourteen in every 15 cycles would be 1,400. The three seeds did not move
the figure in these runs, and no other first numbers were tried. Which
cycles were lost was not traced in these runs: the loss of one record each
time the scanner's visit falls on the unit whose record is next is the
mechanism that the specification states, and these counts agree with it,
but no run counted those visits.
