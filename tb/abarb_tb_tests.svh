// Runs of the top-level testbench, one task each, selected by +test=NAME

  localparam int WORKLOAD_MESSAGES = 12000;

  localparam string TRACES [7] = '{
    "tests/cases/murphi_expiry_waits_for_record.txt",
    "tests/cases/murphi_forward_two_behind.txt",
    "tests/cases/murphi_overflow_starts_timer.txt",
    "tests/cases/murphi_restart_on_advance.txt",
    "tests/cases/murphi_resync_late_duplicate.txt",
    "tests/cases/murphi_same_cycle_lines.txt",
    "tests/cases/murphi_saturated_mark.txt"
  };
  localparam int SKEW = 3;

  bit [31:0] base_seq [UNITS];
  longint opened [UNITS];

  function automatic void put(int line, int unit, bit [31:0] seq, longint at);
    send(line, new_record(unit, seq), at);
  endfunction

  // A unit's first record, so that its expected number is known
  function automatic void open_unit(int unit, longint at);
    base_seq[unit] = next_seq[unit];
    next_seq[unit] += 32'd100000;
    put(0, unit, base_seq[unit], at);
  endfunction

  task automatic wait_reports(int units[$], int wanted, longint limit);
    longint start;
    bit done;
    start = cycle;
    forever begin
      done = 1;
      foreach (units[index])
        if (gap_count(units[index]) < wanted)
          done = 0;
      if (done || cycle - start > limit)
        break;
      cycles(8);
    end
  endtask

  task automatic wait_report(int unit, int wanted, longint limit);
    longint start;
    start = cycle;
    while (gap_count(unit) < wanted && cycle - start <= limit)
      cycles(8);
  endtask

  // A gap report no earlier than the timeout and at most one scan later
  function automatic void check_report_time(int unit, int index, longint start, int timeout, int prescale);
    longint delay;
    longint low;
    longint high;
    if (gap_count(unit) <= index) begin
      fail($sformatf("unit %0d: gap report %0d missing", unit, index + 1));
      return;
    end
    delay = gap_time(unit, index) - start;
    low = longint'(timeout - 1) * longint'(prescale + 1);
    high = longint'(timeout + 1) * longint'(prescale + 1) + 2048 + 40;
    if (delay < low || delay > high)
      fail($sformatf("unit %0d: gap report %0d came %0d cycles after its timer started, expected %0d to %0d",
                     unit, index + 1, delay, low, high));
  endfunction

  // Sustained workload: record i of a line to partition i mod PARTITIONS, B repeating A
  task automatic test_workload();
    traffic_t plan;
    int rate [2];
    int slower;
    int merged;
    longint length;

    plan = plain_traffic(WORKLOAD_MESSAGES);
    plan.skew_low = SKEW;
    plan.skew_high = SKEW;
    window_start = cycle + 2 + SKEW + 16;
    window_end = cycle + 2 + WORKLOAD_MESSAGES - 16;
    traffic(plan);
    fork
      ring_traffic(traffic_start + WORKLOAD_MESSAGES, 1'b0);
      wait_lines(4 * WORKLOAD_MESSAGES);
    join
    drain();

    length = window_end - window_start;
    for (int line = 0; line < 2; line++)
      rate[line] = int'(window_accepts[line] * 1000 / length);
    slower = rate[0] < rate[1] ? rate[0] : rate[1];
    merged = int'(window_outputs * 1000 / length);
    $display("workload window %0d cycles: line A %0d, line B %0d, merged %0d per 1000 cycles", length, rate[0], rate[1], merged);
    $display("FIGURE line_rate_permille %0d", slower);
    if (slower < 1000)
      fail($sformatf("a line took %0d records per 1000 cycles under the even workload, not one a cycle", slower));
    // The merged stream must keep up with line A; a few idle edges while the pipeline settles are allowed
    if (window_outputs + 4 < window_accepts[0])
      fail($sformatf("the merged stream carried %0d records in the window while line A took %0d", window_outputs, window_accepts[0]));
  endtask

  // In-sequence records one at a time, on both lines, to every partition
  task automatic test_latency();
    int unit;
    longint earlier_outputs;
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < PARTITIONS; p++)
        for (int line = 0; line < 2; line++) begin
          unit = p * UNITS_PER_PART + 7 * line + 1;
          latency_on = round > 0;
          earlier_outputs = outputs;
          put(line, unit, next_seq[unit], cycle + 1);
          next_seq[unit]++;
          while (outputs == earlier_outputs && cycle - last_accept < 40)
            @(posedge core_clk);
          cycles(3 + $urandom_range(3));
        end
    latency_on = 1'b0;
    drain();
    $display("in-sequence latency: %0d records, at most %0d edges", latency_samples, latency_max);
    $display("FIGURE in_sequence_latency_cycles %0d", latency_max);
    if (latency_samples == 0)
      fail("no in-sequence record was timed");
    if (latency_max > 9)
      fail($sformatf("an in-sequence record took %0d edges, more than 9", latency_max));
  endtask

  // Capture bus with random words every cycle, through core resets alone
  task automatic test_capture();
    traffic_t plan;
    int latency;
    capture_idle_random = 1'b1;
    plan = plain_traffic(3000);
    plan.loss_a = 20;
    plan.loss_b = 20;
    plan.idle = 200;
    traffic(plan);
    cycles(700);
    core_reset(RESET_CYCLES);
    cycles(500);
    core_reset(RESET_CYCLES + 37);
    wait_lines(20000);
    drain();
    latency = 0;
    for (int delay = 6; delay > 0; delay--)
      if (capture_fits[delay])
        latency = delay;
    $display("capture bus: %0d edges checked", capture_checked);
    $display("FIGURE capture_latency_cycles %0d", latency);
    if (latency != 3)
      fail($sformatf("capture latency %0d, expected 3", latency));
  endtask

  // Loss and reorder on each line and on both
  task automatic test_loss();
    traffic_t plan;
    set_timing(60, 0);

    // both lines, spread
    plan = plain_traffic(4000);
    plan.loss_a = 60;
    plan.loss_b = 60;
    plan.loss_both = 4;
    plan.late_a = 40;
    plan.late_b = 40;
    plan.late_span = 24;
    plan.skew_low = 0;
    plan.skew_high = 6;
    plan.invalid = 5;
    traffic(plan);
    wait_lines(40000);

    // A alone loses and reorders, on few units so that a unit's records overtake each other
    plan = plain_traffic(2500);
    plan.loss_a = 120;
    plan.late_a = 120;
    plan.late_span = 48;
    plan.unit_span = 2;
    plan.skew_low = 1;
    plan.skew_high = 8;
    traffic(plan);
    wait_lines(40000);

    // B alone
    plan.loss_a = 0;
    plan.late_a = 0;
    plan.loss_b = 120;
    plan.late_b = 120;
    plan.invalid = 10;
    traffic(plan);
    wait_lines(40000);

    // one line only, the other silent
    plan = plain_traffic(600);
    plan.loss_b = 1000;
    plan.late_a = 80;
    plan.late_span = 30;
    plan.unit_span = 3;
    traffic(plan);
    wait_lines(20000);
    plan.loss_b = 0;
    plan.late_a = 0;
    plan.loss_a = 1000;
    plan.late_b = 80;
    traffic(plan);
    wait_lines(20000);
    finish_gaps();
  endtask

  // Gap timeouts against TIMEOUT and PRESCALE
  task automatic test_timeout();
    int units[$];
    int first_wave[$];
    int timeout [PARTITIONS];
    int prescale [PARTITIONS];
    int unit;
    int p;
    longint limit;
    bit [31:0] start;
    int prescales [8] = '{0, 1, 2, 7, 0, 3, 1, 15};

    // reset values: TIMEOUT 1000, PRESCALE 0
    units = '{5, 5 * UNITS_PER_PART + 9};
    foreach (units[index])
      open_unit(units[index], cycle + 1);
    drain();
    foreach (units[index])
      put(1, units[index], base_seq[units[index]] + 2, cycle + 1);
    wait_lines(100);
    foreach (units[index])
      opened[units[index]] = last_accept_unit[units[index]];
    wait_reports(units, 1, 1001 + 2048 + 200);
    foreach (units[index]) begin
      check_report_time(units[index], 0, opened[units[index]], RESET_TIMEOUT, 0);
      put(0, units[index], base_seq[units[index]] + 1, cycle + 1);
    end
    drain();

    // own timing per partition
    for (p = 0; p < PARTITIONS; p++) begin
      timeout[p] = 40 + 8 * p;
      prescale[p] = prescales[p % 8];
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_TIMEOUT, {16'hA5A5, 16'(timeout[p])}));
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_PRESCALE, prescale[p]));
      ring_queue.push_back(make_frame(CMD_READ, p + 1, REG_TIMEOUT, 0));
      ring_queue.push_back(make_frame(CMD_READ, p + 1, REG_PRESCALE, 0));
    end
    ring_wait();

    // five kinds of gap in every partition
    units.delete();
    for (p = 0; p < PARTITIONS; p++)
      for (int kind = 0; kind < 5; kind++) begin
        unit = p * UNITS_PER_PART + 20 + kind;
        units.push_back(unit);
        open_unit(unit, cycle + 1);
      end
    drain();
    foreach (units[index]) begin
      unit = units[index];
      start = base_seq[unit];
      case (unit % UNITS_PER_PART - 20)
        0, 2, 4: put(index % 2, unit, start + 2, cycle + 1);
        1: put(index % 2, unit, start + 3, cycle + 1);
        default: put(index % 2, unit, start + 9, cycle + 1);
      endcase
    end
    wait_lines(200);
    foreach (units[index])
      opened[units[index]] = last_accept_unit[units[index]];
    foreach (units[index]) begin
      unit = units[index];
      start = base_seq[unit];
      case (unit % UNITS_PER_PART - 20)
        1: put(0, unit, start + 4, cycle + 1);
        2: put(1, unit, start + 4, cycle + 1);
        4: put(0, unit, start + 12, cycle + 1);
        default: ;
      endcase
    end
    limit = 0;
    for (p = 0; p < PARTITIONS; p++)
      if (2 * ((timeout[p] + 1) * (prescale[p] + 1) + 2048) > limit)
        limit = 2 * ((timeout[p] + 1) * (prescale[p] + 1) + 2048);
    wait_reports(units, 1, limit);
    first_wave.delete();
    foreach (units[index])
      if (units[index] % UNITS_PER_PART - 20 == 2 || units[index] % UNITS_PER_PART - 20 == 4)
        first_wave.push_back(units[index]);
    wait_reports(first_wave, 2, limit);
    foreach (units[index]) begin
      unit = units[index];
      p = unit / UNITS_PER_PART;
      check_report_time(unit, 0, opened[unit], timeout[p], prescale[p]);
      if (gap_count(unit) > 1)
        check_report_time(unit, 1, gap_time(unit, 0) - 12, timeout[p], prescale[p]);
      if (unit % UNITS_PER_PART - 20 == 2 || unit % UNITS_PER_PART - 20 == 4)
        if (gap_count(unit) != 2)
          fail($sformatf("unit %0d: %0d gap reports, expected 2", unit, gap_count(unit)));
    end

    // late copies of the reported numbers are duplicates
    foreach (units[index]) begin
      unit = units[index];
      put(index % 2, unit, base_seq[unit] + 1, cycle + 1);
      put(1 - index % 2, unit, base_seq[unit] + 1, cycle + 1);
    end
    finish_gaps();
    $display("timeouts: %0d units reported within the bounds", units.size() + 2);
    timeout_long_prescale();
    timeout_busy_line();
  endtask

  // PRESCALE of 64 and more, so the prescaler counts through its bits 6 and 7
  localparam int LONG_PRESCALE_TIMEOUT = 3;

  task automatic timeout_long_prescale();
    int units[$];
    int prescale [PARTITIONS];
    int earlier [int];
    int unit;
    longint limit;

    limit = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      prescale[p] = 64 + 37 * p;
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_TIMEOUT, LONG_PRESCALE_TIMEOUT));
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_PRESCALE, prescale[p]));
      if (2 * ((LONG_PRESCALE_TIMEOUT + 1) * (prescale[p] + 1) + 2048) > limit)
        limit = 2 * ((LONG_PRESCALE_TIMEOUT + 1) * (prescale[p] + 1) + 2048);
      unit = p * UNITS_PER_PART + 28;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    ring_wait();
    drain();
    foreach (units[index]) begin
      earlier[units[index]] = gap_count(units[index]);
      put(index % 2, units[index], base_seq[units[index]] + 2, cycle + 1);
    end
    wait_lines(100);
    foreach (units[index])
      opened[units[index]] = last_accept_unit[units[index]];
    wait_new_reports(units, earlier, limit);
    foreach (units[index]) begin
      unit = units[index];
      check_report_time(unit, earlier[unit], opened[unit], LONG_PRESCALE_TIMEOUT, prescale[unit / UNITS_PER_PART]);
    end
    finish_gaps();
  endtask

  // Gap time runs in a cycle that issues a record. Line B sends partition 0 a duplicate in every
  // cycle and line A does the same for the last partition, so both issue a record in nearly every
  // cycle and their scanners visit only when urgent.
  localparam int BUSY_TIMEOUT = 400;
  localparam int BUSY_RECORDS = 2700;

  task automatic timeout_busy_line();
    int units[$];
    int earlier [int];
    int parts [2] = '{PARTITIONS - 1, 0};
    int unit;
    int other;

    set_timing(BUSY_TIMEOUT, 0);
    for (int line = 0; line < 2; line++)
      for (int index = 0; index < 4; index++)
        open_unit(parts[line] * UNITS_PER_PART + 56 + index, cycle + 1);
    drain();
    for (int line = 0; line < 2; line++) begin
      unit = parts[line] * UNITS_PER_PART + 56;
      units.push_back(unit);
      earlier[unit] = gap_count(unit);
      put(line, unit, base_seq[unit] + 2, cycle + 1);
    end
    wait_lines(100);
    foreach (units[index])
      opened[units[index]] = last_accept_unit[units[index]];
    for (int line = 0; line < 2; line++)
      for (int index = 0; index < BUSY_RECORDS; index++) begin
        other = parts[line] * UNITS_PER_PART + 57 + index % 3;
        put(line, other, base_seq[other] - 1 - index, cycle + 1 + index);
      end
    wait_new_reports(units, earlier, BUSY_TIMEOUT + 2048 + 200);
    foreach (units[index])
      check_report_time(units[index], earlier[units[index]], opened[units[index]], BUSY_TIMEOUT, 0);
    wait_lines(2 * BUSY_RECORDS);
    finish_gaps();
  endtask

  // The missing record arrives during a stall of the merged stream longer than the timeout
  task automatic stall_case(int unit, int line, int stall);
    traffic_t plan;
    bit [31:0] start;
    int reports;
    open_unit(unit, cycle + 1);
    start = base_seq[unit];
    drain();
    reports = gap_count(unit);
    put(0, unit, start + 2, cycle + 1);
    wait_lines(100);
    cycles(8);
    ready_mode = 3;
    put(line, unit, start + 1, cycle + 24);
    plan = plain_traffic(400);
    plan.unit_low = 64;
    plan.unit_span = 64;
    traffic(plan);
    cycles(stall);
    ready_mode = 0;
    wait_lines(20000);
    drain();
    if (gap_count(unit) != reports)
      fail($sformatf("unit %0d: gap reported although its missing record was accepted before a stall", unit));
  endtask

  // Window overflow, loss on both lines beyond the window, resynchronization
  task automatic test_overflow();
    int unit;
    int units[$];
    bit [31:0] start;
    longint at;
    set_timing(80, 0);

    // loss on both lines longer than the window while the unit's traffic goes on
    for (int p = 0; p < PARTITIONS; p++) begin
      unit = p * UNITS_PER_PART + 3;
      open_unit(unit, cycle + 1);
      start = base_seq[unit];
      at = cycle + 2;
      for (int number = 1; number < 60; number++)
        if (number > 8 + p) begin
          put(0, unit, start + number, at + 6 * number);
          put(1, unit, start + number, at + 6 * number + 2);
        end
    end
    wait_lines(20000);

    // a unit that goes quiet after overflows
    units.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      unit = p * UNITS_PER_PART + 4;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    drain();
    foreach (units[index]) begin
      put(0, units[index], base_seq[units[index]] + 20, cycle + 1);
      put(1, units[index], base_seq[units[index]] + 25 + index, cycle + 3);
    end
    wait_reports(units, 1, 3000);
    foreach (units[index])
      put(index % 2, units[index], base_seq[units[index]] + 26 + index, cycle + 1);
    drain();

    // overflow while a timeout is pending
    units.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      unit = p * UNITS_PER_PART + 5;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    drain();
    foreach (units[index])
      put(0, units[index], base_seq[units[index]] + 2, cycle + 1);
    cycles(20);
    foreach (units[index])
      put(1, units[index], base_seq[units[index]] + 10 + index, cycle + 1);
    wait_reports(units, 2, 6000);
    foreach (units[index])
      put(0, units[index], base_seq[units[index]] + 11 + index, cycle + 1);
    drain();

    // saturated mark and resynchronization
    units.delete();
    for (int kind = 0; kind < 7; kind++) begin
      unit = (kind % PARTITIONS) * UNITS_PER_PART + 6 + kind;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    drain();
    foreach (units[index]) begin
      start = base_seq[units[index]];
      case (index)
        0, 1, 2: put(0, units[index], start + 3000, cycle + 1);
        3: put(0, units[index], start + 1 + MARK_REACH, cycle + 1);
        4: put(0, units[index], start + 2 + MARK_REACH, cycle + 1);
        5: begin
          put(0, units[index], start + 2, cycle + 1);
          put(1, units[index], start + 5000, cycle + 4);
        end
        default: begin
          put(1, units[index], start + 2000, cycle + 1);
          for (int number = 1; number <= 1100; number++)
            put(number % 2, units[index], start + number, cycle + 2 * number + 4);
        end
      endcase
    end
    for (int index = 0; index < 6; index++)
      wait_report(units[index], 1, 3000);
    wait_report(units[5], 2, 3000);
    foreach (units[index]) begin
      start = base_seq[units[index]];
      case (index)
        0: put(1, units[index], start + 3000, cycle + 1);
        1: begin
          put(1, units[index], start + 2 + MARK_REACH, cycle + 1);
          put(0, units[index], start + 4 + MARK_REACH, cycle + 5);
        end
        2: begin
          put(1, units[index], start + 100, cycle + 1);
          put(1, units[index], start + 2100, cycle + 5);
        end
        3: put(1, units[index], start + 2 + MARK_REACH, cycle + 1);
        4: put(1, units[index], start + 3 + MARK_REACH, cycle + 1);
        5: put(0, units[index], start + 5000, cycle + 1);
        default: ;
      endcase
    end
    drain();

    // the last unit's mark was passed by E, so its saturated flag expires without a report
    wait_lines(10000);
    cycles(80 + 2048 + 200);
    put(0, units[6], base_seq[units[6]] + 1105, cycle + 1);
    drain();

    // resynchronization after a saturated mark, ended by a record with d = 0, which passes without a report
    units.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      unit = p * UNITS_PER_PART + 14;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    drain();
    foreach (units[index])
      put(index % 2, units[index], base_seq[units[index]] + 3000, cycle + 1);
    wait_reports(units, 1, 3000);
    foreach (units[index]) begin
      start = base_seq[units[index]];
      put(1 - index % 2, units[index], start + 2 + MARK_REACH, cycle + 1);
      put(index % 2, units[index], start + 3 + MARK_REACH, cycle + 3);
    end
    drain();

    // a stall longer than the timeout with the missing record already accepted
    set_timing(200, 0);
    stall_case(2 * UNITS_PER_PART + 7, 0, 1500);
    stall_case((PARTITIONS - 1) * UNITS_PER_PART + 7, 1, 900);
    finish_gaps();
  endtask

  // Sequence numbers through 2^32
  task automatic test_wrap();
    traffic_t plan;
    int unit;
    int units[$];
    bit [31:0] start;
    set_timing(60, 0);
    foreach (next_seq[index])
      next_seq[index] = 32'hFFFFFFF0 - ($urandom() % 40);

    // random traffic across the wrap, few units so that each wraps
    plan = plain_traffic(3000);
    plan.unit_span = 3;
    plan.loss_a = 60;
    plan.loss_b = 60;
    plan.loss_both = 10;
    plan.late_a = 50;
    plan.late_b = 50;
    plan.late_span = 40;
    plan.skew_low = 0;
    plan.skew_high = 5;
    plan.jump = 5;
    plan.jump_span = 8;
    traffic(plan);
    wait_lines(40000);
    finish_gaps();

    // directed cases around the wrap
    units.delete();
    for (int kind = 0; kind < 6; kind++) begin
      unit = (kind % PARTITIONS) * UNITS_PER_PART + 40 + kind;
      units.push_back(unit);
    end
    put(0, units[0], 32'hFFFFFFFD, cycle + 1);
    put(0, units[1], 32'h00000001, cycle + 1);
    put(0, units[2], 32'hFFFFFFFC, cycle + 1);
    put(0, units[3], 32'h7FFFFFF0, cycle + 1);
    put(0, units[4], 32'hFFFFFFF9, cycle + 1);
    put(0, units[5], 32'hFFFFFFFF, cycle + 1);
    drain();

    // holds on both sides of the wrap
    put(1, units[0], 32'h00000001, cycle + 1);
    put(0, units[0], 32'hFFFFFFFF, cycle + 3);
    put(1, units[0], 32'hFFFFFFFE, cycle + 5);

    // a duplicate from before the wrap
    put(0, units[1], 32'h00000002, cycle + 1);
    put(1, units[1], 32'hFFFFFFFF, cycle + 3);

    // an overflow across the wrap
    put(0, units[2], 32'h00000005, cycle + 1);

    // distance of exactly 2^31 is a duplicate, 2^31-1 an overflow
    put(1, units[3], 32'h7FFFFFF1 + 32'h80000000, cycle + 1);
    put(0, units[3], 32'h7FFFFFF1 + 32'h7FFFFFFF, cycle + 3);

    // a gap report whose numbers wrap
    put(1, units[4], 32'h00000002, cycle + 1);

    // a unit whose first record is the last number
    put(0, units[5], 32'h00000000, cycle + 1);
    put(1, units[5], 32'h00000002, cycle + 3);
    foreach (units[index])
      if (index != 1 && index != 5)
        wait_report(units[index], 1, 4000);
    put(0, units[2], 32'h00000006, cycle + 1);
    put(1, units[3], 32'h7FFFFFF1 + 32'h7FFFFFFF, cycle + 1);
    put(0, units[4], 32'hFFFFFFFB, cycle + 1);
    finish_gaps();
  endtask

  localparam int BURST_RECORDS = 48;

  // One unit at its full rate, and same-unit records two cycles apart
  task automatic test_same_unit();
    int unit;
    longint first;
    longint last;
    longint at;
    bit [31:0] start;
    int records;
    int offset;
    longint slowest;
    set_timing(50, 0);

    // one record every second cycle over both lines
    unit = 3 * UNITS_PER_PART + 77;
    open_unit(unit, cycle + 1);
    drain();
    start = base_seq[unit] + 1;
    records = 1500;
    at = cycle + 2;
    first = -1;
    for (int index = 0; index < records; index++)
      put(index % 2, unit, start + index, at + 2 * index);
    while (line_queue[0].size() + line_queue[1].size() == records)
      @(posedge core_clk);
    first = last_accept_unit[unit];
    wait_lines(20 * records);
    last = last_accept_unit[unit];
    drain();
    $display("one unit: %0d records in %0d cycles", records, last - first + 1);
    if (last - first > 2 * (records - 1) + 4)
      fail($sformatf("one unit took %0d records in %0d cycles, slower than one every second cycle", records, last - first + 1));

    // random outcomes two cycles apart, on the forward path
    for (int round = 0; round < 24; round++) begin
      unit = (round % PARTITIONS) * UNITS_PER_PART + 80 + round / PARTITIONS;
      open_unit(unit, cycle + 1);
      start = base_seq[unit] + 1;
      at = cycle + 4;
      for (int index = 0; index < 40; index++) begin
        offset = int'($urandom_range(7)) - 2;
        put($urandom_range(1), unit, start + index + offset, at + 2 * index);
      end
      wait_lines(2000);
    end

    // A and B of one unit in the same cycle, equal or neighbouring numbers
    for (int round = 0; round < 48; round++) begin
      unit = (round % PARTITIONS) * UNITS_PER_PART + 100 + round / PARTITIONS;
      open_unit(unit, cycle + 1);
      drain();
      start = base_seq[unit] + 1;
      at = cycle + 2;
      put(0, unit, start + $urandom_range(2), at);
      put(1, unit, start + $urandom_range(2), at);
      put($urandom_range(1), unit, start, at + 2);
      put($urandom_range(1), unit, start + 1, at + 4);
      put($urandom_range(1), unit, start + 2, at + 6);
    end
    wait_lines(2000);

    // faster than the unit's rate: every cycle on one line, then alternating lines
    unit = 5 * UNITS_PER_PART + 90;
    open_unit(unit, cycle + 1);
    drain();
    start = base_seq[unit] + 1;
    at = cycle + 2;
    for (int index = 0; index < 40; index++)
      put(0, unit, start + index, at + index);
    for (int index = 40; index < 80; index++)
      put(index % 2, unit, start + index, at + index);
    for (int index = 80; index < 120; index++) begin
      put(0, unit, start + index, at + index);
      put(1, unit, start + index, at + index);
    end
    wait_lines(4000);

    // Each line sends one partition a duplicate in every cycle, over eight of its units, so its credits
    // come back in the cycles in which it sends. Every partition on both lines, each at full rate but
    // for the scanner's urgent visits. Duplicates leave nothing on the merged stream, which could not
    // carry two records a cycle.
    for (int p = 0; p < PARTITIONS; p++)
      for (int index = 0; index < 8; index++)
        open_unit(p * UNITS_PER_PART + 112 + index, cycle + 1);
    drain();
    slowest = 0;
    for (int round = 0; round < PARTITIONS; round++) begin
      at = cycle + 2;
      for (int line = 0; line < 2; line++)
        for (int index = 0; index < BURST_RECORDS; index++) begin
          unit = ((round + line) % PARTITIONS) * UNITS_PER_PART + 112 + index % 8;
          put(line, unit, next_seq[unit] - 32'd100000 - 32'(index / 8) - 1, at + index);
        end
      wait_lines(400);
      if (cycle - at > slowest)
        slowest = cycle - at;
      if (cycle - at > BURST_RECORDS * 16 / 15 + 8)
        fail($sformatf("lines A and B took %0d records each for partitions %0d and %0d in %0d cycles, not one a cycle",
                       BURST_RECORDS, round, (round + 1) % PARTITIONS, cycle - at));
    end
    $display("one partition a line: %0d records a line in at most %0d cycles", BURST_RECORDS, slowest);
    finish_gaps();
  endtask

  // Output backpressure: merge_ready toggling, random, and long stalls
  task automatic test_backpressure();
    traffic_t plan;
    set_timing(100, 0);
    plan = plain_traffic(2500);
    plan.loss_a = 30;
    plan.loss_b = 30;
    plan.late_a = 20;
    plan.late_span = 20;
    plan.skew_low = 0;
    plan.skew_high = 5;

    // toggling every cycle
    traffic(plan);
    ready_mode = 2;
    wait_lines(40000);
    cycles(40);

    // random
    ready_mode = 1;
    ready_permille = 300;
    traffic(plan);
    wait_lines(40000);
    cycles(40);

    // long stalls under traffic
    for (int round = 0; round < 3; round++) begin
      ready_mode = 3;
      plan.messages = 600;
      traffic(plan);
      cycles(1200 + 300 * round);
      ready_mode = 0;
      cycles(200);
    end
    wait_lines(40000);
    stall_case(4 * UNITS_PER_PART + 11, 1, 700);
    finish_gaps();

    // the time base against stalls, also runs of their own
    test_held_behind();
    test_stall_timeout();
  endtask

  // A record for partition p that waits in its line's port buffer behind a record for partition q,
  // while q has no credit because the merged output is blocked. Partition p keeps issuing duplicates
  // from the other line, yet its gap time must stand still while its record waits.
  localparam int HELD_TIMEOUT = 200;
  localparam int HELD_STALL = 1200;
  localparam int HELD_FILL = 80;
  localparam int HELD_STUCK = 64;

  int fill_turn = 0;

  // The next in-sequence record of one of four units of partition q
  function automatic void put_fill(int line, int q, longint at);
    int unit;
    unit = q * UNITS_PER_PART + 100 + fill_turn % 4;
    fill_turn++;
    put(line, unit, next_seq[unit], at);
    next_seq[unit]++;
  endfunction

  // The count of partition q's records that a line takes during a stall before it stops. The last
  // of them waits in the port buffer behind the one before it, which has no credit.
  task automatic fill_count(int line, int q, output int taken);
    longint accepts;
    longint start;
    int stuck;
    drain();
    ready_mode = 3;
    cycles(4);
    accepts = line_accepts[line];
    for (int index = 0; index < HELD_FILL; index++)
      put_fill(line, q, cycle + 1);
    stuck = 0;
    start = cycle;
    while (stuck < HELD_STUCK && cycle - start < 3000) begin
      @(negedge core_clk);
      stuck = line_valid[line] && !line_ready[line] ? stuck + 1 : 0;
    end
    taken = int'(line_accepts[line] - accepts);
    if (stuck < HELD_STUCK)
      fail($sformatf("line %s did not stop behind partition %0d's records in a stall (%0d taken)", line ? "B" : "A", q, taken));
    ready_mode = 0;
    wait_lines(20000);
    drain();
  endtask

  task automatic held_case(int line, int p, int q);
    int taken;
    int unit;
    int duplicates [3];
    int reports;
    int lead;
    longint opened_at;
    longint accepted_at;
    longint stall_start;
    longint other_before;
    longint ready_rose;
    string name [2] = '{"A", "B"};

    for (int index = 0; index < 4; index++) begin
      unit = q * UNITS_PER_PART + 100 + index;
      open_unit(unit, cycle + 1);
      next_seq[unit] = base_seq[unit] + 1;
    end
    unit = p * UNITS_PER_PART + 10 + line;
    open_unit(unit, cycle + 1);
    foreach (duplicates[index]) begin
      duplicates[index] = p * UNITS_PER_PART + 20 + 3 * line + index;
      open_unit(duplicates[index], cycle + 1);
    end
    fill_count(line, q, taken);

    // the gap: record E+1 held, from the other line
    reports = gap_count(unit);
    put(1 - line, unit, base_seq[unit] + 2, cycle + 1);
    wait_lines(100);
    opened_at = last_accept_unit[unit];

    // The stall starts so that the missing record is taken about 50 cycles before the timeout less
    // 24 ticks. Behind taken-1 records for q it waits in the port buffer behind the last of them.
    lead = HELD_TIMEOUT - LATE_TICKS - 50 - taken;
    if (lead < 8)
      lead = 8;
    while (cycle < opened_at + lead)
      @(posedge core_clk);
    ready_mode = 3;
    cycles(4);
    stall_start = cycle;
    for (int index = 0; index < taken - 1; index++)
      put_fill(line, q, cycle + 1);
    put(line, unit, base_seq[unit] + 1, cycle + 1);
    other_before = line_accepts[1 - line];
    for (int index = 0; index < HELD_STALL / 2; index++)
      put(1 - line, duplicates[index % 3], base_seq[duplicates[index % 3]] - 1 - index, cycle + 1 + 2 * index);

    // taken young, then held in the port buffer for the rest of the stall
    while (last_accept_unit[unit] == opened_at && cycle - stall_start < 400)
      @(posedge core_clk);
    accepted_at = last_accept_unit[unit];
    if (accepted_at == opened_at)
      fail($sformatf("unit %0d: the missing record was not taken within 400 cycles of the stall", unit));
    else if (accepted_at - opened_at >= HELD_TIMEOUT - LATE_TICKS - 1)
      fail($sformatf("unit %0d: the missing record was taken %0d cycles after its gap opened, not before the timeout less 24 ticks",
                     unit, accepted_at - opened_at));
    cycles(4);
    ready_rose = -1;
    while (cycle < stall_start + HELD_STALL) begin
      @(negedge core_clk);
      if (line_ready[line] && ready_rose < 0)
        ready_rose = cycle;
    end
    if (ready_rose >= 0)
      fail($sformatf("line %s ready rose in cycle %0d of the stall, so unit %0d's record did not wait behind partition %0d's",
                     name[line], ready_rose, unit, q));
    if (line_accepts[1 - line] - other_before < HELD_STALL / 2 - 40)
      fail($sformatf("line %s took %0d of %0d duplicates for partition %0d during the stall, so the partition did not keep issuing",
                     name[1 - line], line_accepts[1 - line] - other_before, HELD_STALL / 2, p));
    ready_mode = 0;
    wait_lines(20000);
    drain();
    if (gap_count(unit) != reports)
      fail($sformatf("unit %0d: gap reported in cycle %0d, although its missing record was taken %0d cycles after the gap opened (timeout %0d) and waited behind partition %0d's record on line %s from cycle %0d to the end of a %0d-cycle stall",
                     unit, gap_time(unit, reports), accepted_at - opened_at, HELD_TIMEOUT, q, name[line], accepted_at,
                     HELD_STALL));
    else
      $display("held_behind: unit %0d's missing record, taken %0d cycles after its gap opened, waited behind %0d records for partition %0d on line %s through a %0d-cycle stall and passed without a gap report",
               unit, accepted_at - opened_at, taken - 1, q, name[line], HELD_STALL);
  endtask

  task automatic test_held_behind();
    set_timing(HELD_TIMEOUT, 0);
    held_case(0, 1, 4);
    held_case(1, 5, 0);
    finish_gaps();
  endtask

  // Gap time against stalls of the merged stream. Time stops in a cycle in which the merged output is
  // blocked (merge_valid high, merge_ready low), and runs while merge_ready is low with nothing offered.
  localparam int STALL_TIMEOUT = 200;

  // A report no earlier than the timeout and at most one sweep later, counting only the cycles in
  // which the merged output was not blocked
  function automatic void check_running_report(int unit, int index, longint start, longint start_running, int timeout);
    longint delay;
    longint low;
    longint high;
    if (gap_count(unit) <= index) begin
      fail($sformatf("unit %0d: gap report %0d missing", unit, index + 1));
      return;
    end
    delay = gap_running(unit, index) - start_running;
    low = longint'(timeout - 1);
    high = longint'(timeout + 1) + 2048 + 40;
    if (delay < low || delay > high)
      fail($sformatf("unit %0d: gap report %0d taken in cycle %0d, %0d cycles after its timer started, %0d of them with the merged output not blocked, expected %0d to %0d",
                     unit, index + 1, gap_time(unit, index), gap_time(unit, index) - start, delay, low, high));
    else
      $display("stall_timeout: unit %0d reported in cycle %0d, %0d cycles after its timer started, %0d of them unblocked",
               unit, gap_time(unit, index), gap_time(unit, index) - start, delay);
  endfunction

  task automatic wait_new_reports(int units[$], int earlier [int], longint limit);
    longint start;
    bit done;
    start = cycle;
    forever begin
      done = 1;
      foreach (units[index])
        if (gap_count(units[index]) <= earlier[units[index]])
          done = 0;
      if (done || cycle - start > limit)
        break;
      cycles(8);
    end
  endtask

  task automatic test_stall_timeout();
    int units[$];
    int later[$];
    int earlier [int];
    longint opened [int];
    longint opened_running [int];
    int unit;
    int first;
    int blocker;
    longint start;
    longint blocked_before;
    longint offered_at;
    longint release_at;
    logic [REC_W-1:0] offered;
    record_t report;
    set_timing(STALL_TIMEOUT, 0);

    // A blocked stall of three timeouts, half a timeout into a gap in every partition. The gaps'
    // time stands still, so each is reported only once its unblocked time passes the timeout.
    for (int p = 0; p < PARTITIONS; p++) begin
      unit = p * UNITS_PER_PART + 40;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    blocker = UNITS_PER_PART + 41;
    drain();
    foreach (units[index])
      put(index % 2, units[index], base_seq[units[index]] + 2, cycle + 1);
    wait_lines(100);
    start = 0;
    foreach (units[index]) begin
      unit = units[index];
      earlier[unit] = gap_count(unit);
      opened[unit] = last_accept_unit[unit];
      opened_running[unit] = last_accept_running[unit];
      if (opened[unit] > start)
        start = opened[unit];
    end
    while (cycle < start + STALL_TIMEOUT / 2)
      @(posedge core_clk);
    ready_mode = 3;
    cycles(2);
    blocked_before = blocked_cycles;
    put(0, blocker, next_seq[blocker], cycle + 1);
    next_seq[blocker]++;
    cycles(3 * STALL_TIMEOUT);
    if (blocked_cycles - blocked_before < 3 * STALL_TIMEOUT - 40)
      fail($sformatf("the merged output was blocked in %0d of %0d cycles of the stall", blocked_cycles - blocked_before,
                     3 * STALL_TIMEOUT));
    ready_mode = 0;
    wait_new_reports(units, earlier, STALL_TIMEOUT + 2048 + 400);
    foreach (units[index]) begin
      unit = units[index];
      check_running_report(unit, earlier[unit], opened[unit], opened_running[unit], STALL_TIMEOUT);
      put(1 - index % 2, unit, base_seq[unit] + 1, cycle + 1);
    end
    drain();

    // A stall with nothing to send. Time runs, so the gap passes the timeout and its report is
    // offered during the stall. While the report waits the output is blocked, and gaps that open
    // then, one of them in the same partition, stand still until it is taken.
    first = 2 * UNITS_PER_PART + 42;
    later = '{3 * UNITS_PER_PART + 42, 5 * UNITS_PER_PART + 42, 2 * UNITS_PER_PART + 43};
    open_unit(first, cycle + 1);
    foreach (later[index])
      open_unit(later[index], cycle + 1);
    drain();
    put(0, first, base_seq[first] + 2, cycle + 1);
    wait_lines(100);
    earlier[first] = gap_count(first);
    opened[first] = last_accept_unit[first];
    opened_running[first] = last_accept_running[first];
    cycles(8);
    ready_mode = 3;
    cycles(2);
    if (merge_valid)
      fail("the merged stream was not idle at the start of the stall");
    start = cycle;
    while (!merge_valid && cycle - start < STALL_TIMEOUT + 2048 + 200)
      @(negedge core_clk);
    offered = merge_data;
    offered_at = cycle + 1;
    report = gap_record(first, base_seq[first] + 1, 1);
    if (!merge_valid)
      fail($sformatf("unit %0d: no gap report offered within %0d cycles of a stall with nothing else to send", first,
                     STALL_TIMEOUT + 2048 + 200));
    else if (offered != report)
      fail($sformatf("the record offered during the stall is %s, expected %s", describe(offered), describe(report)));
    else if (offered_at - opened[first] < STALL_TIMEOUT - 1 || offered_at - opened[first] > STALL_TIMEOUT + 1 + 2048 + 40)
      fail($sformatf("unit %0d: gap report offered in cycle %0d, %0d cycles after its timer started, expected %0d to %0d", first,
                     offered_at, offered_at - opened[first], STALL_TIMEOUT - 1, STALL_TIMEOUT + 1 + 2048 + 40));
    foreach (later[index])
      put(index % 2, later[index], base_seq[later[index]] + 2, cycle + 1);
    wait_lines(100);
    foreach (later[index]) begin
      unit = later[index];
      earlier[unit] = gap_count(unit);
      opened[unit] = last_accept_unit[unit];
      opened_running[unit] = last_accept_running[unit];
    end
    cycles(2 * STALL_TIMEOUT + 300);
    release_at = cycle;
    ready_mode = 0;
    wait_new_reports(later, earlier, STALL_TIMEOUT + 2048 + 400);

    // the waiting report is taken once merge_ready rises, ahead of everything else
    if (gap_count(first) <= earlier[first])
      fail($sformatf("unit %0d: the gap report offered during the stall was never taken", first));
    else if (gap_time(first, earlier[first]) > release_at + 2)
      fail($sformatf("unit %0d: the gap report offered during the stall was taken in cycle %0d, merge_ready rose in cycle %0d or %0d",
                     first, gap_time(first, earlier[first]), release_at + 1, release_at + 2));
    check_running_report(first, earlier[first], opened[first], opened_running[first], STALL_TIMEOUT);
    foreach (later[index])
      check_running_report(later[index], earlier[later[index]], opened[later[index]], opened_running[later[index]], STALL_TIMEOUT);

    // late copies of the reported numbers are duplicates
    put(1, first, base_seq[first] + 1, cycle + 1);
    foreach (later[index])
      put(1 - index % 2, later[index], base_seq[later[index]] + 1, cycle + 1);
    drain();
    $display("stall_timeout: %0d gaps reported after blocked stalls, counted in unblocked cycles", units.size() + later.size() + 1);
  endtask

  // Register ring accesses during traffic
  task automatic test_ring();
    traffic_t plan;
    bit [31:0] value;
    set_timing(80, 0);

    // every register once, writes and errors included
    for (int address = 0; address < 6; address++)
      ring_queue.push_back(make_frame(CMD_READ, 0, address, 0));
    ring_queue.push_back(make_frame(CMD_WRITE, 0, REG_SCRATCH, 32'h5A5AA5A5));
    ring_queue.push_back(make_frame(CMD_READ, 0, REG_SCRATCH, 0));
    ring_queue.push_back(make_frame(CMD_WRITE, 0, REG_IDENT, 32'h1));
    ring_queue.push_back(make_frame(CMD_WRITE, 0, REG_DROP_A, 32'h1));
    ring_queue.push_back(make_frame(CMD_CLEAR, 0, REG_IDENT, 32'h0));
    ring_queue.push_back(make_frame(CMD_RESERVED, 0, REG_SCRATCH, 32'h0));
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int address = 0; address < 12; address++)
        ring_queue.push_back(make_frame(CMD_READ, p + 1, address, 0));
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_IDENT, 32'h1));
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_FIRST_COUNTER + p % 7, 32'h1));
      ring_queue.push_back(make_frame(CMD_RESERVED, p + 1, REG_TIMEOUT, 32'h0));
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_TIMEOUT, 32'hFFFF0000 + 70 + p));
      ring_queue.push_back(make_frame(CMD_READ, p + 1, REG_TIMEOUT, 0));
    end
    for (int node = PARTITIONS + 1; node < 16; node++)
      ring_queue.push_back(make_frame(CMD_WRITE, node, REG_TIMEOUT, 32'h12345678));
    ring_wait();
    ring_read(0, REG_IDENT, value);
    if (value != TOP_IDENT)
      fail($sformatf("top IDENT %08h", value));

    // random accesses, slow responses, during traffic with every kind of event
    ring_ready_permille = 600;
    ring_idle_permille = 300;
    plan = plain_traffic(7000);
    plan.loss_a = 50;
    plan.loss_b = 50;
    plan.loss_both = 6;
    plan.late_a = 40;
    plan.late_b = 40;
    plan.late_span = 30;
    plan.unit_span = 16;
    plan.skew_low = 0;
    plan.skew_high = 6;
    plan.invalid = 20;
    plan.jump = 4;
    plan.jump_span = 20;
    traffic(plan);
    ring_traffic(traffic_start + 7000, 1'b1);
    wait_lines(40000);
    ring_wait();
    ring_ready_permille = 1000;
    ring_idle_permille = 0;

    // read and clear right behind counter events
    set_timing(40, 0);
    plan = plain_traffic(1500);
    plan.loss_a = 100;
    plan.late_a = 100;
    plan.late_span = 10;
    plan.invalid = 30;
    traffic(plan);
    while (line_queue[0].size() != 0) begin
      for (int p = 0; p < PARTITIONS; p++)
        for (int address = REG_FIRST_COUNTER; address <= REG_LAST_COUNTER; address++)
          ring_queue.push_back(make_frame(CMD_CLEAR, p + 1, address, 0));
      ring_queue.push_back(make_frame(CMD_CLEAR, 0, REG_DROP_A, 0));
      ring_queue.push_back(make_frame(CMD_CLEAR, 0, REG_DROP_B, 0));
      ring_wait();
    end
    wait_lines(20000);
    finish_gaps();
  endtask

  // Counters of one partition, exact once settled
  task automatic check_partition(int p);
    for (int address = REG_FIRST_COUNTER; address <= REG_LAST_COUNTER; address++)
      ring_queue.push_back(make_frame(CMD_READ, p + 1, address, 0));
    ring_wait();
  endtask

  // After a reset: units that had traffic take a number far below their old one as a first record,
  // and the registers read their reset values and the new counts
  task automatic check_fresh();
    int unit;
    for (int p = 0; p < PARTITIONS; p++)
      for (int index = 0; index < 4; index++) begin
        unit = p * UNITS_PER_PART + 32 * index + 5;
        next_seq[unit] -= 32'd50000;
        put(index % 2, unit, next_seq[unit], cycle + 1);
        next_seq[unit]++;
      end
    drain();
    check_registers();
  endtask

  // Resets of each domain, alone and together
  task automatic test_reset();
    traffic_t plan;
    longint taken;
    longint span;
    bit [31:0] value;
    int node;

    // the probe units get a state that a reset must clear
    check_fresh();

    // core reset alone in mid-traffic, at its minimum length, ring busy
    set_timing(60, 0);
    plan = plain_traffic(2400);
    plan.loss_a = 40;
    plan.loss_b = 40;
    plan.late_a = 30;
    plan.late_span = 20;
    plan.skew_low = 0;
    plan.skew_high = 5;
    traffic(plan);
    fork
      ring_traffic(cycle + 2000, 1'b1);
      begin
        cycles(700);
        core_reset(RESET_CYCLES);
        cycles(600);
        core_reset(RESET_CYCLES + 5);
        wait_lines(20000);
      end
    join
    finish_gaps();
    check_fresh();

    // ring reset alone in mid-traffic, at its minimum length
    set_timing(77, 1);
    plan.messages = 1500;
    traffic(plan);
    fork
      ring_traffic(cycle + 1500, 1'b1);
      begin
        cycles(500);
        ring_reset(RESET_CYCLES);
      end
    join
    wait_lines(20000);
    ring_wait();
    finish_gaps();
    check_registers();

    // a core reset in each core cycle of a ring access
    ring_read(1, REG_IDENT, value);
    span = ring_answered_at - ring_taken_at;
    $display("ring access to partition 0 takes %0d core cycles", span);
    for (int offset = 0; offset <= span + 4; offset++) begin
      node = offset % 3 == 0 ? 0 : 1;
      taken = ring_taken_at;
      if (offset % 2 == 0)
        ring_queue.push_back(make_frame(CMD_READ, node, REG_IDENT, 0));
      else
        ring_queue.push_back(make_frame(CMD_CLEAR, node, node == 0 ? REG_DROP_A : REG_FIRST_COUNTER, 0));
      while (ring_taken_at == taken)
        @(posedge core_clk);
      cycles(offset);
      core_reset(RESET_CYCLES);
      ring_wait();
      wait_ready();
    end

    // a ring reset in each ring cycle of an access; the next frame waits to go in the first cycle after it
    ring_queue.push_back(make_frame(CMD_WRITE, PARTITIONS, REG_TIMEOUT, 32'h0000_0123));
    ring_wait();
    ring_read(PARTITIONS, REG_TIMEOUT, value);
    span = (ring_answered_at - ring_taken_at) * 2 / 17 + 2;
    for (int offset = 0; offset <= span; offset++) begin
      taken = ring_taken_at;
      ring_queue.push_back(make_frame(CMD_READ, PARTITIONS, REG_TIMEOUT, 0));
      ring_queue.push_back(make_frame(CMD_READ, 1 + offset % PARTITIONS, REG_IDENT, 0));
      while (ring_taken_at == taken)
        @(posedge core_clk);
      repeat (offset) @(posedge ring_clk);
      ring_reset(RESET_CYCLES);
      ring_wait();
    end
    ring_read(PARTITIONS, REG_TIMEOUT, value);
    if (value != 32'h123)
      fail($sformatf("TIMEOUT of partition %0d reads %0h after ring resets, written 123", PARTITIONS - 1, value));

    // ring writes during a core reset are held and executed after it
    fork
      core_reset(300);
      begin
        cycles(40);
        ring_queue.push_back(make_frame(CMD_WRITE, 2, REG_TIMEOUT, 32'h0000_0321));
        ring_queue.push_back(make_frame(CMD_READ, 2, REG_TIMEOUT, 0));
        ring_queue.push_back(make_frame(CMD_WRITE, 0, REG_SCRATCH, 32'h0BAD_CAFE));
        ring_queue.push_back(make_frame(CMD_CLEAR, 2, REG_FIRST_COUNTER, 0));
      end
    join
    ring_wait();
    wait_ready();
    ring_read(2, REG_TIMEOUT, value);
    if (value != 32'h321)
      fail($sformatf("TIMEOUT written during a core reset reads %0h, written 321", value));
    ring_read(0, REG_SCRATCH, value);
    if (value != 32'h0BAD_CAFE)
      fail($sformatf("SCRATCH written during a core reset reads %0h", value));

    // a reset in the middle of line traffic must have met a waiting record
    if (first_line_accesses == 0)
      fail("no line record was offered in the first cycle after a core reset");
    if (first_ring_accesses == 0)
      fail("no ring frame was offered in the first cycle after a ring reset");
    $display("first cycle after a reset: %0d line records and %0d ring frames taken", first_line_accesses, first_ring_accesses);

    // both resets together from a random state, then fresh
    for (int round = 0; round < 3; round++) begin
      set_timing(50, round);
      plan.messages = 800;
      traffic(plan);
      fork
        ring_traffic(cycle + 600, 1'b1);
        begin
          cycles(300 + $urandom_range(300));
          fork
            begin
              cycles($urandom_range(20));
              core_reset(RESET_CYCLES + $urandom_range(3));
            end
            begin
              cycles($urandom_range(20));
              ring_reset(RESET_CYCLES + $urandom_range(3));
            end
          join
        end
      join
      wait_ready();
      wait_lines(20000);
      ring_wait();
      finish_gaps();
      check_fresh();
    end
  endtask

  // Counterexamples of the protocol models, replayed. The model judges every output, and each unit's
  // outputs must also match the trace's list, in full at the end and as a prefix at each checkpoint.
  typedef struct {
    longint at;
    string kind;
    int unit;
    int seq;
    string outcome;
  } trace_row_t;

  function automatic string unit_outputs(int unit);
    string text;
    text = "";
    foreach (output_log[index])
      if (output_log[index].unit == unit)
        text = text == "" ? output_log[index].text : {text, ", ", output_log[index].text};
    return text;
  endfunction

  // A checkpoint row lists the outputs that must have left by then; later ones may have left too
  function automatic bit starts_with(string text, string head);
    if (head == "")
      return 1;
    if (text.len() < head.len() || text.substr(0, head.len() - 1) != head)
      return 0;
    return text.len() == head.len() || text.getc(head.len()) == ",";
  endfunction

  task automatic replay_trace(string name, int unit_offset);
    int file;
    string line;
    trace_row_t rows[$];
    trace_row_t row;
    string expected [int];
    string words[$];
    string word;
    longint start;
    string seen;

    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", name));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.getc(0) == "#")
        continue;

      // words: cycle, line, unit, number, then the expected outputs
      words.delete();
      word = "";
      for (int position = 0; position < line.len(); position++)
        if (line.getc(position) == " " || line.getc(position) == "\n") begin
          if (word != "")
            words.push_back(word);
          word = "";
        end
        else
          word = {word, string'(line.getc(position))};
      if (word != "")
        words.push_back(word);
      if (words.size() < 5)
        continue;
      row.at = words[0].atoi();
      row.kind = words[1];
      row.unit = words[2] == "-" ? 0 : words[2].atoi() + unit_offset;
      row.seq = words[3] == "-" ? 0 : words[3].atoi();
      row.outcome = words[4];
      for (int index = 5; index < words.size(); index++)
        row.outcome = {row.outcome, " ", words[index]};
      rows.push_back(row);
    end
    $fclose(file);

    // records are queued ahead with their cycles; checkpoints and stalls follow the clock
    start = cycle + 4;
    foreach (rows[index])
      if (rows[index].kind == "A" || rows[index].kind == "B")
        put(rows[index].kind == "B", rows[index].unit, rows[index].seq, start + rows[index].at);
    foreach (rows[index]) begin
      while (cycle < start + rows[index].at)
        @(posedge core_clk);
      row = rows[index];
      if (row.outcome != "-")
        expected[row.unit] = expected.exists(row.unit) ? {expected[row.unit], ", ", row.outcome} : row.outcome;
      if (row.kind == "S") begin
        ready_mode = 3;
        cycles(row.seq);
        ready_mode = 0;
      end
      if (row.kind == "T") begin
        seen = unit_outputs(row.unit);
        if (!starts_with(seen, expected[row.unit]))
          fail($sformatf("%s: unit %0d by trace cycle %0d, the trace lists '%s', the block sent '%s'", name, row.unit - unit_offset,
                         row.at, expected[row.unit], seen));
      end
    end
    wait_lines(20000);
    drain();
    foreach (expected[unit]) begin
      seen = unit_outputs(unit);
      if (seen != expected[unit])
        fail($sformatf("%s: unit %0d at the end, the trace lists '%s', the block sent '%s'", name, unit - unit_offset, expected[unit], seen));
    end
  endtask

  // Directed corners of the ordering rules
  task automatic test_corner();
    int unit;
    int units[$];
    bit [31:0] start;
    longint at;

    // protocol-model counterexamples, at the reset timing
    log_outputs = 1'b1;
    foreach (TRACES[index])
      replay_trace(TRACES[index], 16 * index + 8);
    log_outputs = 1'b0;
    set_timing(40, 0);

    // every row of the table on one unit
    unit = 0 * UNITS_PER_PART + 1;
    open_unit(unit, cycle + 1);
    start = base_seq[unit];
    at = cycle + 4;
    put(0, unit, start, at);
    put(0, unit, start + 1, at + 2);
    put(1, unit, start + 3, at + 4);
    put(0, unit, start + 3, at + 6);
    put(1, unit, start + 2, at + 8);
    put(0, unit, start + 9, at + 10);
    put(1, unit, start + 4, at + 12);
    wait_report(unit, 1, 3000);
    put(0, unit, start + 10, cycle + 1);

    // in every partition: all four slots, then an overflow one past the window, and on a second
    // unit a timeout that releases the last slot of the window alone
    units.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      unit = p * UNITS_PER_PART + 2;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
      open_unit(unit + 2, cycle + 1);
    end
    drain();
    at = cycle + 4;
    for (int index = 0; index < PARTITIONS; index++) begin
      unit = units[index];
      start = base_seq[unit];
      for (int number = 2; number <= 6; number++)
        put(number % 2, unit, start + number, at + 2 * number + 12 * index);
      put(0, unit, start + 1, at + 20 + 12 * index);
      put(index % 2, unit + 2, base_seq[unit + 2] + 5, at + 12 * index);
      units.push_back(unit + 2);
    end
    wait_reports(units, 1, 3000);
    foreach (units[index]) begin
      unit = units[index];
      start = base_seq[unit];
      if (index < PARTITIONS) begin
        put(1, unit, start + 6, cycle + 1);
        put(0, unit, start + 7, cycle + 3);
      end
      else
        put(index % 2, unit, start + 6, cycle + 1);
    end

    // a record arriving around its gap's timeout, over a spread of times
    units.delete();
    for (int index = 0; index < 16; index++) begin
      unit = (index % PARTITIONS) * UNITS_PER_PART + 30 + index / PARTITIONS;
      units.push_back(unit);
      open_unit(unit, cycle + 1);
    end
    drain();
    foreach (units[index])
      put(0, units[index], base_seq[units[index]] + 2, cycle + 1);
    at = cycle + 40;
    foreach (units[index])
      put(1, units[index], base_seq[units[index]] + 1, at + 8 * index);
    wait_lines(1000);
    drain();

    // same-unit pairs two cycles apart through the forward path
    for (int round = 0; round < 16; round++) begin
      unit = (round % PARTITIONS) * UNITS_PER_PART + 50 + round / PARTITIONS;
      open_unit(unit, cycle + 1);
      start = base_seq[unit];
      at = cycle + 4;
      case (round % 4)
        0: begin
          put(0, unit, start + 2, at);
          put(1, unit, start + 1, at + 2);
        end
        1: begin
          put(0, unit, start + 1, at);
          put(1, unit, start + 1, at + 2);
        end
        2: begin
          put(0, unit, start + 3, at);
          put(1, unit, start + 3, at + 2);
          put(0, unit, start + 1, at + 4);
          put(1, unit, start + 2, at + 6);
        end
        default: begin
          put(0, unit, start + 7, at);
          put(1, unit, start + 1, at + 2);
          put(0, unit, start + 2, at + 4);
        end
      endcase
      wait_lines(200);
    end

    // records two cycles behind a same-cycle pair, on the other line: judged after the pair
    for (int round = 0; round < 4; round++) begin
      unit = (round + 2) * UNITS_PER_PART + 70;
      open_unit(unit, cycle + 1);
      start = base_seq[unit] + 1;
      drain();
      at = cycle + 2;
      put(0, unit, start + 2, at);
      put(1, unit, start + 3, at);
      put(1, unit, start, at + 2);
      put(0, unit, start + 1, at + 4);
      finish_gaps();
      check_partition(round + 2);
    end

    // a unit's record on B two cycles behind its copy on A, while A is held up by another unit's burst
    for (int round = 0; round < 4; round++) begin
      unit = round * UNITS_PER_PART + 72;
      open_unit(unit, cycle + 1);
      open_unit(unit + 1, cycle + 1);
      drain();
      at = cycle + 2;
      for (int index = 0; index < 4; index++)
        put(0, unit, base_seq[unit] + 1 + index, at + index);
      put(0, unit + 1, base_seq[unit + 1] + 1, at + 4);
      put(1, unit + 1, base_seq[unit + 1] + 1, at + 6 + round % 2);
      drain();
    end

    // A and B in one cycle
    for (int round = 0; round < 12; round++) begin
      unit = (round % PARTITIONS) * UNITS_PER_PART + 60 + round / PARTITIONS;
      open_unit(unit, cycle + 1);
      start = base_seq[unit];
      drain();
      at = cycle + 2;
      put(0, unit, start + 1 + round % 3, at);
      put(1, unit, start + 1 + (round / 3) % 3, at);
      put(0, unit, start + 1, at + 4);
      put(1, unit, start + 2, at + 6);
      put(0, unit, start + 3, at + 8);
    end
    finish_gaps();
  endtask
