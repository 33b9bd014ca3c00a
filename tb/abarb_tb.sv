// Top-level testbench of the A/B line arbiter, checked against abarb_ref_pkg
module abarb_tb;

  import abarb_pkg::*;
  import abarb_ref_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int MOST_ERRORS = 200;
  localparam int ERRORS_SHOWN = 20;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period = 1.176;
  real ring_period = 10.0;
  real ring_phase = 3.3;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Ports

  logic [1:0] line_valid = '0;
  logic [1:0] line_ready;
  logic [REC_W-1:0] line_data [2] = '{default: '0};
  logic merge_valid;
  logic merge_ready = 1'b0;
  logic [REC_W-1:0] merge_data;
  logic cap_in_valid = 1'b0;
  logic [CAP_W-1:0] cap_in_data = '0;
  logic cap_out_valid;
  logic [CAP_W-1:0] cap_out_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [RING_W-1:0] ring_out_data;
  logic [8:0] scan_out;

  abarb_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out),
    .line_a_valid   (line_valid[0]),
    .line_a_ready   (line_ready[0]),
    .line_a_data    (line_data[0]),
    .line_b_valid   (line_valid[1]),
    .line_b_ready   (line_ready[1]),
    .line_b_data    (line_data[1]),
    .merge_valid    (merge_valid),
    .merge_ready    (merge_ready),
    .merge_data     (merge_data),
    .cap_in_valid   (cap_in_valid),
    .cap_in_data    (cap_in_data),
    .cap_out_valid  (cap_out_valid),
    .cap_out_data   (cap_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // Bench state

  abarb_ref_model model = new();
  string test_name = "workload";
  int errors = 0;
  bit started = 1'b0;
  bit ring_trace = 1'b0;
  int trace_unit = -1;
  longint cycle = 0;

  typedef struct {
    record_t record;
    longint not_before;
  } send_t;

  send_t line_queue [2][$];
  int line_idle_permille [2] = '{0, 0};
  longint line_accepts [2] = '{0, 0};
  longint window_start = -1;
  longint window_end = -1;
  longint window_accepts [2] = '{0, 0};
  longint window_outputs = 0;
  longint last_accept = 0;
  longint last_output = 0;
  longint last_accept_unit [UNITS];
  longint last_accept_running [UNITS];
  bit [31:0] next_seq [UNITS];
  // running counts the cycles up to a report in which the merged output was not blocked
  typedef struct {
    int unit;
    longint at;
    longint running;
  } gap_seen_t;
  gap_seen_t gap_log [$];

  // outputs by unit in the short form of the protocol-model traces, while asked for
  typedef struct {
    int unit;
    string text;
  } output_seen_t;
  output_seen_t output_log [$];
  bit log_outputs = 1'b0;
  longint traffic_start = 0;

  // merged stream
  int ready_mode = 0;
  int ready_permille = 1000;
  longint outputs = 0;
  longint blocked_cycles = 0;
  bit offer_waiting = 1'b0;
  logic [REC_W-1:0] offer_data = '0;
  bit latency_on = 1'b0;
  int latency_max = 0;
  int latency_samples = 0;

  // resets as the bench sees them
  int core_low = 0;
  int core_high = 0;
  bit core_in_reset = 1'b0;
  realtime core_fall_time = 0.0;
  int ring_low = 0;
  bit ring_in_reset = 1'b0;
  bit [1:0] line_held_off = 2'b00;
  bit ring_held_off = 1'b0;
  int first_line_accesses = 0;
  int first_ring_accesses = 0;

  // capture bus
  bit capture_idle_random = 1'b0;
  logic [CAP_W:0] capture_seen [$];
  bit [7:0] capture_fits = 8'hFF;
  longint capture_checked = 0;

  // register ring
  frame_t ring_queue [$];
  frame_t ring_responses [$];
  int ring_idle_permille = 0;
  int ring_ready_permille = 1000;
  bit ring_offer_waiting = 1'b0;
  frame_t ring_offer_data = '0;
  longint ring_taken_at = 0;
  longint ring_answered_at = 0;

  // Gap reports of one unit so far, and the cycle of one of them
  function automatic int gap_count(int unit);
    int count;
    count = 0;
    foreach (gap_log[index])
      if (gap_log[index].unit == unit)
        count++;
    return count;
  endfunction

  function automatic longint gap_time(int unit, int which);
    int count;
    count = 0;
    foreach (gap_log[index])
      if (gap_log[index].unit == unit) begin
        if (count == which)
          return gap_log[index].at;
        count++;
      end
    return -1;
  endfunction

  function automatic longint gap_running(int unit, int which);
    int count;
    count = 0;
    foreach (gap_log[index])
      if (gap_log[index].unit == unit) begin
        if (count == which)
          return gap_log[index].running;
        count++;
      end
    return -1;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %0s cycle %0d: %0s", test_name, cycle, text);
  endfunction

  initial begin
    foreach (last_accept_unit[unit]) begin
      last_accept_unit[unit] = -1;
      last_accept_running[unit] = -1;
      next_seq[unit] = 0;
    end
  end

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  // Core clock: line, merged stream and capture bus

  always @(posedge core_clk) begin
    bit moved;
    string text;
    int unit;
    int latency;

    cycle++;

    // core reset as the block sees it
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
      if (!core_in_reset && ring_trace)
        $display("TRACE cycle %0d core reset", cycle);
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        model.core_reset_begin();
      end
    end
    else begin
      core_low = 0;
      core_high++;
      if (core_in_reset && ring_trace)
        $display("TRACE cycle %0d core reset ends", cycle);
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        model.core_reset_end();
      end
    end

    // nothing is taken while the logic behind the port is in reset
    if (core_low >= RESET_CYCLES) begin
      if (line_ready != 2'b00)
        fail($sformatf("line ready %b after %0d cycles of core reset", line_ready, core_low));
      if (merge_valid)
        fail($sformatf("merge_valid high after %0d cycles of core reset", core_low));
    end

    // line transfers, counting those in the first cycle after a core reset
    for (int line = 0; line < 2; line++) begin
      moved = line_valid[line] && line_ready[line];
      if (core_low > 0)
        line_held_off[line] = 1'b1;
      if (line_ready[line] && line_held_off[line] && core_rst_n) begin
        line_held_off[line] = 1'b0;
        if (line_valid[line])
          first_line_accesses++;
      end
      if (moved) begin
        model.accept(line[0], line_data[line], cycle);
        if (int'(line_data[line][297:288]) == trace_unit && line_data[line][319:298] == 0)
          $display("TRACE cycle %0d line %s accepted seq %0d", cycle, line ? "B" : "A", line_data[line][287:256]);
        line_accepts[line]++;
        if (cycle >= window_start && cycle < window_end)
          window_accepts[line]++;
        last_accept = cycle;
        unit = int'(line_data[line][297:288]);
        last_accept_unit[unit] = cycle;
        last_accept_running[unit] = cycle - blocked_cycles;
        void'(line_queue[line].pop_front());
      end
      if (!line_valid[line] || moved) begin
        if (line_queue[line].size() != 0 && line_queue[line][0].not_before <= cycle + 1 &&
            $urandom_range(999) >= line_idle_permille[line]) begin
          line_valid[line] <= 1'b1;
          line_data[line] <= line_queue[line][0].record;
        end
        else
          line_valid[line] <= 1'b0;
      end
    end

    // merged stream
    if (started && merge_valid && merge_ready && int'(merge_data[297:288]) == trace_unit)
      $display("TRACE cycle %0d out %s", cycle, describe(merge_data));
    if (started && merge_valid && merge_ready) begin
      text = model.observe(merge_data, cycle);
      if (text != "")
        fail(text);
      else if (latency_on && model.matched_id >= 0) begin
        latency = int'(cycle - model.store.accepted[model.matched_id]);
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
      end
      if (merge_data[319]) begin
        unit = int'(merge_data[297:288]);
        gap_log.push_back('{unit: unit, at: cycle, running: cycle - blocked_cycles});
      end
      if (log_outputs)
        output_log.push_back('{unit: int'(merge_data[297:288]),
                               text: merge_data[319] ? $sformatf("G %0d %0d", merge_data[287:256], merge_data[31:0])
                                                     : $sformatf("P %0d", merge_data[287:256])});
      outputs++;
      if (cycle >= window_start + 12 && cycle < window_end + 12)
        window_outputs++;

      last_output = cycle;
    end
    if (started && offer_waiting && core_low == 0 && core_high > 8)
      if (!merge_valid || merge_data != offer_data)
        fail("merge_valid or merge_data changed while the record waited for merge_ready");
    offer_waiting = merge_valid && !merge_ready;
    offer_data = merge_data;
    if (merge_valid && !merge_ready)
      blocked_cycles++;

    case (ready_mode)
      0: merge_ready <= 1'b1;
      1: merge_ready <= $urandom_range(999) < ready_permille;
      2: merge_ready <= !merge_ready;
      default: merge_ready <= 1'b0;
    endcase

    // capture bus, three edges through
    capture_seen.push_back({cap_in_valid, cap_in_data});
    if (capture_seen.size() > 8)
      void'(capture_seen.pop_front());
    // the data counts only with valid, since an idle bus holds an older word
    if (capture_seen.size() == 8) begin
      for (int delay = 1; delay < 7; delay++)
        if (cap_out_valid != capture_seen[7 - delay][CAP_W] || (cap_out_valid && cap_out_data != capture_seen[7 - delay][CAP_W-1:0]))
          capture_fits[delay] = 1'b0;
      if (cap_out_valid != capture_seen[4][CAP_W] || (cap_out_valid && cap_out_data != capture_seen[4][CAP_W-1:0]))
        fail($sformatf("capture bus: out valid %0d data %0h, three edges earlier in valid %0d data %0h",
                       cap_out_valid, cap_out_data[31:0], capture_seen[4][CAP_W], capture_seen[4][31:0]));
      capture_checked++;
    end
    // a new word with every valid transfer; in the capture run idle words change too
    moved = $urandom_range(99) < 60;
    cap_in_valid <= moved;
    if (moved || capture_idle_random)
      for (int word = 0; word < CAP_W / 32; word++)
        cap_in_data[word * 32 +: 32] <= $urandom();
  end

  // Ring clock: register ring

  always @(posedge ring_clk) begin
    string text;
    bit moved;
    bit around;

    if (!ring_rst_n) begin
      ring_low++;
      if (!ring_in_reset && ring_trace)
        $display("TRACE cycle %0d ring reset", cycle);
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        model.ring_reset_begin();
      end
    end
    else begin
      ring_low = 0;
      if (ring_in_reset && ring_trace)
        $display("TRACE cycle %0d ring reset ends", cycle);
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        model.ring_reset_end();
      end
    end
    if (ring_low >= RESET_CYCLES && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring_in_ready %0d ring_out_valid %0d after %0d cycles of ring reset", ring_in_ready, ring_out_valid, ring_low));

    // requests, counting those in the first cycle after a ring reset
    moved = ring_in_valid && ring_in_ready;
    if (ring_low > 0)
      ring_held_off = 1'b1;
    if (ring_in_ready && ring_held_off && ring_rst_n) begin
      ring_held_off = 1'b0;
      if (ring_in_valid)
        first_ring_accesses++;
    end
    if (moved) begin
      around = !core_rst_n && ($realtime - core_fall_time) < 20.0 * core_period;
      around = around || (!core_rst_n && !core_in_reset);
      model.ring_take(ring_in_data, cycle, around);
      if (ring_trace)
        $display("TRACE cycle %0d ring in %s%s", cycle, describe_frame(ring_in_data), around ? " (around a core reset)" : "");
      model.ring_write_issued(ring_in_data);
      ring_taken_at = cycle;
      void'(ring_queue.pop_front());
    end
    if (!ring_in_valid || moved) begin
      if (ring_queue.size() != 0 && $urandom_range(999) >= ring_idle_permille) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_queue[0];
      end
      else
        ring_in_valid <= 1'b0;
    end

    // responses
    if (started && ring_out_valid && ring_out_ready) begin
      if (ring_trace)
        $display("TRACE cycle %0d ring out %s", cycle, describe_frame(ring_out_data));
      text = model.ring_respond(ring_out_data);
      if (text != "")
        fail(text);
      ring_responses.push_back(ring_out_data);
      ring_answered_at = cycle;
    end
    if (started && ring_offer_waiting && ring_low == 0 && ring_rst_n)
      if (!ring_out_valid || ring_out_data != ring_offer_data)
        fail("ring_out_valid or ring_out_data changed while the frame waited for ring_out_ready");
    ring_offer_waiting = ring_out_valid && !ring_out_ready;
    ring_offer_data = ring_out_data;
    ring_out_ready <= $urandom_range(999) < ring_ready_permille;
  end

  // Records

  function automatic record_t new_record(int unit, bit [31:0] seq);
    bit [MSG_W-1:0] message;
    for (int word = 0; word < MSG_W / 32; word++)
      message[word * 32 +: 32] = $urandom();
    return make_record(32'(unit), seq, $urandom(), message);
  endfunction

  // The same message as seen on the other line, with its own arrival time
  function automatic record_t other_copy(record_t record);
    bit [31:0] arrival;
    arrival = $urandom();
    if (arrival == arrival_of(record))
      arrival = ~arrival;
    record[255:224] = arrival;
    return record;
  endfunction

  // A unit ID with high bits set, or a unit beyond the last partition where there is one
  function automatic record_t bad_record();
    bit [31:0] unit_id;
    unit_id = $urandom();
    if (UNITS < 1024 && $urandom_range(1))
      unit_id = UNITS + ($urandom() % (1024 - UNITS));
    else if (unit_id[31:10] == 0)
      unit_id[31] = 1'b1;
    return make_record(unit_id, $urandom(), $urandom(), {7{$urandom()}});
  endfunction

  function automatic void send(int line, record_t record, longint not_before);
    send_t entry;
    entry.record = record;
    entry.not_before = not_before;
    line_queue[line].push_back(entry);
  endfunction

  function automatic void seed_units(bit [31:0] low, bit [31:0] span);
    foreach (next_seq[unit])
      next_seq[unit] = low + ($urandom() % span);
  endfunction

  // Waiting

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lines(longint limit);
    longint start;
    start = cycle;
    while ((line_queue[0].size() != 0 || line_queue[1].size() != 0) && cycle - start < limit)
      @(posedge core_clk);
    if (line_queue[0].size() != 0 || line_queue[1].size() != 0)
      fail($sformatf("line records still waiting after %0d cycles (A %0d, B %0d), ready %b",
                     limit, line_queue[0].size(), line_queue[1].size(), line_ready));
  endtask

  // Everything accepted has left and been judged
  task automatic drain();
    longint start;
    string text;
    ready_mode = 0;
    wait_lines(100000);
    start = cycle;
    while ((cycle - last_accept < 64 || cycle - last_output < 64) && cycle - start < 20000)
      @(posedge core_clk);
    text = model.settle(cycle);
    if (text != "")
      fail(text);
  endtask

  function automatic longint longest_report();
    longint longest;
    longest = 0;
    foreach (model.parts[p])
      if (model.parts[p].longest_report() > longest)
        longest = model.parts[p].longest_report();
    return longest;
  endfunction

  // Drain, then let every open gap time out and be reported
  task automatic finish_gaps();
    longint start;
    string text;
    drain();
    start = cycle;
    while (model.gaps_open() && cycle - start < longest_report() + 200)
      cycles(16);
    drain();
    text = model.gaps_reported();
    if (text != "")
      fail(text);
    text = model.settle(cycle);
    if (text != "")
      fail(text);
  endtask

  // Register ring

  task automatic ring_wait();
    longint start;
    start = cycle;
    while ((ring_queue.size() != 0 || !model.ring_idle() || ring_in_valid) && cycle - start < 40000)
      @(posedge core_clk);
    if (ring_queue.size() != 0 || !model.ring_idle())
      fail($sformatf("ring frames did not return (%0d waiting, %0d in the ring)", ring_queue.size(), model.ring.size()));
  endtask

  task automatic ring_access(bit [1:0] command, int node, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    ring_responses.delete();
    ring_queue.push_back(make_frame(command, node, address, data));
    ring_wait();
    value = ring_responses.size() != 0 ? ring_responses[$][31:0] : 32'hDEADDEAD;
  endtask

  task automatic ring_read(int node, bit [7:0] address, output bit [31:0] value);
    ring_access(CMD_READ, node, address, 0, value);
  endtask

  task automatic set_timing(int timeout, int prescale);
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_TIMEOUT, timeout));
      ring_queue.push_back(make_frame(CMD_WRITE, p + 1, REG_PRESCALE, prescale));
    end
    ring_wait();
  endtask

  // Every counter and the timing registers; exact once the model is settled
  task automatic check_registers();
    for (int p = 0; p < PARTITIONS; p++)
      for (int address = 0; address <= REG_LAST_COUNTER; address++)
        ring_queue.push_back(make_frame(CMD_READ, p + 1, address, 0));
    for (int address = 0; address <= REG_SCRATCH; address++)
      ring_queue.push_back(make_frame(CMD_READ, 0, address, 0));
    ring_wait();
  endtask

  // Resets

  task automatic core_reset(int length);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while ((line_ready != 2'b11 || !ring_in_ready) && cycle - start < 2000)
      @(posedge core_clk);
    if (line_ready != 2'b11 || !ring_in_ready)
      fail($sformatf("ports not ready 2000 cycles after reset: line %b ring %0d", line_ready, ring_in_ready));
  endtask

  // Traffic

  typedef struct {
    int messages;
    int loss_a;
    int loss_b;
    int loss_both;
    int late_a;
    int late_b;
    int late_span;
    int skew_low;
    int skew_high;
    int idle;
    int invalid;
    int jump;
    int jump_span;
    int unit_low;
    int unit_span;
    bit spread;
  } traffic_t;

  function automatic traffic_t plain_traffic(int messages);
    traffic_t plan;
    plan = '{messages: messages, loss_a: 0, loss_b: 0, loss_both: 0, late_a: 0, late_b: 0, late_span: 1,
             skew_low: 2, skew_high: 4, idle: 0, invalid: 0, jump: 0, jump_span: 1,
             unit_low: 0, unit_span: UNITS_PER_PART, spread: 1'b1};
    return plan;
  endfunction

  // Messages on both lines; each line's list is sent in order of its times
  task automatic traffic(traffic_t plan);
    send_t lists [2][$];
    send_t entry;
    longint at;
    longint start;
    int unit;
    int skew;
    record_t record;
    bit on [2];
    longint times [2];

    start = cycle + 2;
    traffic_start = start;
    at = start;
    for (int message = 0; message < plan.messages; message++) begin
      if (plan.spread)
        unit = (message % PARTITIONS) * UNITS_PER_PART + plan.unit_low + int'($urandom() % plan.unit_span);
      else
        unit = plan.unit_low + int'($urandom() % plan.unit_span);
      skew = plan.skew_low + int'($urandom() % (plan.skew_high - plan.skew_low + 1));

      // a record the top drops
      if ($urandom_range(999) < plan.invalid) begin
        entry.record = bad_record();
        entry.not_before = at;
        lists[$urandom_range(1)].push_back(entry);
        at++;
        continue;
      end

      if ($urandom_range(999) < plan.jump)
        next_seq[unit] += 5 + ($urandom() % plan.jump_span);
      record = new_record(unit, next_seq[unit]);
      next_seq[unit]++;
      on[0] = $urandom_range(999) >= plan.loss_a;
      on[1] = $urandom_range(999) >= plan.loss_b;
      if ($urandom_range(999) < plan.loss_both)
        on = '{1'b0, 1'b0};
      times[0] = at;
      times[1] = at + skew;
      if ($urandom_range(999) < plan.late_a)
        times[0] += 1 + ($urandom() % plan.late_span);
      if ($urandom_range(999) < plan.late_b)
        times[1] += 1 + ($urandom() % plan.late_span);
      for (int line = 0; line < 2; line++)
        if (on[line]) begin
          entry.record = line == 0 ? record : other_copy(record);
          entry.not_before = times[line];
          lists[line].push_back(entry);
        end
      at++;
      if ($urandom_range(999) < plan.idle)
        at += 1 + ($urandom() % 4);
    end
    for (int line = 0; line < 2; line++) begin
      lists[line].sort(item) with (item.not_before);
      foreach (lists[line][index])
        line_queue[line].push_back(lists[line][index]);
    end
  endtask

  // A ring process of random accesses while traffic runs
  task automatic ring_traffic(longint end_cycle, bit writes);
    frame_t frame;
    int node;
    int choice;
    bit [7:0] address;
    while (cycle < end_cycle) begin
      node = $urandom_range(PARTITIONS);
      choice = $urandom_range(99);
      if (choice < 45)
        address = node == 0 ? 8'($urandom_range(3)) : 8'($urandom_range(9));
      else if (choice < 75)
        address = node == 0 ? 8'($urandom_range(1, 2)) : 8'($urandom_range(3, 9));
      else
        address = 8'($urandom_range(15));
      if (choice < 45)
        frame = make_frame(CMD_READ, node, address, $urandom());
      else if (choice < 75)
        frame = make_frame(CMD_CLEAR, node, address, $urandom());
      else if (choice < 85 && writes) begin
        if (node == 0)
          frame = make_frame(CMD_WRITE, 0, REG_SCRATCH, $urandom());
        else if ($urandom_range(1))
          frame = make_frame(CMD_WRITE, node, REG_TIMEOUT, {16'($urandom()), 16'($urandom_range(60, 140))});
        else
          frame = make_frame(CMD_WRITE, node, REG_PRESCALE, {16'($urandom()), 16'($urandom_range(0, 2))});
      end
      else if (choice < 90)
        frame = make_frame(2'($urandom_range(3)), node, address, $urandom());
      else if (choice < 95)
        frame = make_frame(2'($urandom_range(3)), $urandom_range(PARTITIONS + 1, 15), $urandom(), $urandom());
      else begin
        frame = make_frame(2'($urandom_range(3)), node, address, $urandom());
        frame[45] = 1'b1;
        frame[44] = 1'($urandom_range(1));
      end
      if (frame[45] == 1'b0 && frame[47:46] == CMD_WRITE && !writes)
        frame[47:46] = CMD_READ;
      ring_queue.push_back(frame);
      while (ring_queue.size() > 2)
        @(posedge core_clk);
      cycles($urandom_range(0, 60));
    end
  endtask

`include "abarb_tb_tests.svh"

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("trace_unit=%d", trace_unit));
    seed_units(0, 32'hFFFFFFFF);

    // power-on reset of both domains
    repeat (20) @(posedge ring_clk);
    #(ring_period * 0.25);
    ring_rst_n = 1'b1;
    #(core_period * 3.3);
    core_rst_n = 1'b1;
    started = 1'b1;
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "capture": test_capture();
      "loss": test_loss();
      "timeout": test_timeout();
      "overflow": test_overflow();
      "wrap": test_wrap();
      "same_unit": test_same_unit();
      "backpressure": test_backpressure();
      "held_behind": test_held_behind();
      "stall_timeout": test_stall_timeout();
      "ring": test_ring();
      "reset": test_reset();
      "corner": test_corner();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // closing checks of every run
    finish_gaps();
    check_registers();
    if (capture_checked == 0)
      fail("capture bus never checked");
    if (outputs == 0)
      fail("no record left on the merged stream");
    $display("%0s: %0d cycles, %0d and %0d records accepted, %0d left, %0d cycles blocked, %0d errors",
             test_name, cycle, line_accepts[0], line_accepts[1], outputs, blocked_cycles, errors);
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %0s", errors, test_name);
    $finish;
  endtask

  // Stop at the first errors, and on a hang
  initial begin
    wait (errors >= MOST_ERRORS);
    cycles(4);
    finish_run();
  end

  initial begin
    #(5.0e5);
    fail("watchdog: the run did not end within 500 us of simulated time");
    finish_run();
  end

endmodule
