// Reset of abarb_top from an unknown state, then every register read back
//
// Every register starts at X, both resets are held for their minimum length
// with both clocks running, and from the end of each reset the control
// outputs of its domain must never be X or Z. With no traffic, one read of
// each register through the ring must then return its reset value.
`timescale 1ns / 1ps

module abarb_reset_tb;

  import abarb_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 2000;
  localparam int TOP_REGISTERS = 4;
  localparam int PART_REGISTERS = 10;
  localparam int FRAMES = TOP_REGISTERS + PARTITIONS * PART_REGISTERS;
  localparam real WATCHDOG_NS = 50000.0;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Ring clock off the core clock's edges
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Ports, inputs at their idle values

  logic line_a_valid = 1'b0;
  logic line_a_ready;
  logic [REC_W-1:0] line_a_data = '0;
  logic line_b_valid = 1'b0;
  logic line_b_ready;
  logic [REC_W-1:0] line_b_data = '0;
  logic merge_valid;
  logic merge_ready = 1'b1;
  logic [REC_W-1:0] merge_data;
  logic cap_in_valid = 1'b0;
  logic [CAP_W-1:0] cap_in_data = '0;
  logic cap_out_valid;
  logic [CAP_W-1:0] cap_out_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [RING_W-1:0] ring_out_data;
  logic [8:0] scan_out;

  abarb_top dut (
    .scan_en (1'b0),
    .scan_in (9'h000),
    .*
  );

  // Results

  int passes = 0;
  int failures = 0;

  function automatic void pass(string text);
    passes++;
    $display("PASS %0s", text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL %0s", text);
  endfunction

  // Control outputs, sampled on every edge of their own clock once its reset has ended

  localparam int CONTROLS = 6;
  string control_name [CONTROLS];
  int unknown_edges [CONTROLS];
  int checked_edges [CONTROLS];
  realtime first_unknown [CONTROLS];

  initial begin
    control_name[0] = "line_a_ready";
    control_name[1] = "line_b_ready";
    control_name[2] = "merge_valid";
    control_name[3] = "cap_out_valid";
    control_name[4] = "ring_in_ready";
    control_name[5] = "ring_out_valid";
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_edges[index] = 0;
      checked_edges[index] = 0;
    end
  end

  function automatic void sample(int index, logic value);
    checked_edges[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_edges[index] == 0)
        first_unknown[index] = $realtime;
      unknown_edges[index]++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      sample(0, line_a_ready);
      sample(1, line_b_ready);
      sample(2, merge_valid);
      sample(3, cap_out_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      sample(4, ring_in_ready);
      sample(5, ring_out_valid);
    end
  end

  // Register map: node, address, name and reset value of each read

  logic [3:0] read_node [FRAMES];
  logic [7:0] read_address [FRAMES];
  logic [31:0] read_expected [FRAMES];
  string read_name [FRAMES];

  initial begin
    int frame;
    string top_names [TOP_REGISTERS];
    string part_names [PART_REGISTERS];

    top_names[0] = "IDENT";
    top_names[1] = "DROP_A";
    top_names[2] = "DROP_B";
    top_names[3] = "SCRATCH";
    part_names[0] = "IDENT";
    part_names[1] = "TIMEOUT";
    part_names[2] = "PRESCALE";
    part_names[3] = "PASSED";
    part_names[4] = "RELEASED";
    part_names[5] = "DUPLICATES";
    part_names[6] = "OVERFLOWS";
    part_names[7] = "GAPS";
    part_names[8] = "TIMEOUTS";
    part_names[9] = "HELD";

    frame = 0;
    for (int address = 0; address < TOP_REGISTERS; address++) begin
      read_node[frame] = 4'd0;
      read_address[frame] = 8'(address);
      read_name[frame] = top_names[address];
      read_expected[frame] = address == 0 ? 32'hABA80000 + 32'(PARTITIONS) : 32'd0;
      frame++;
    end
    for (int part = 0; part < PARTITIONS; part++)
      for (int address = 0; address < PART_REGISTERS; address++) begin
        read_node[frame] = 4'(part + 1);
        read_address[frame] = 8'(address);
        read_name[frame] = part_names[address];
        case (address)
          0: read_expected[frame] = 32'hABA90000 + 32'(part);
          1: read_expected[frame] = 32'd1000;
          default: read_expected[frame] = 32'd0;
        endcase
        frame++;
      end
  end

  // Ring requests, each held until it is taken

  bit sending = 1'b0;
  int next_request = 0;
  int responses = 0;
  int register_misses = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1)
      next_request = next_request + 1;
    if (sending && next_request < FRAMES) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {2'd0, 1'b0, 1'b0, read_node[next_request], read_address[next_request], 32'd0};
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // Responses, in the order taken

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      if (responses >= FRAMES)
        fail($sformatf("ring_out: frame %h after the last read", ring_out_data));
      else
        check_response(responses, ring_out_data);
      responses = responses + 1;
    end
  end

  task automatic check_response(int index, logic [RING_W-1:0] frame);
    string problem;
    problem = "";
    if (^frame[47:32] === 1'bx || frame[47:46] != 2'd0 || frame[43:40] != read_node[index] || frame[39:32] != read_address[index])
      problem = $sformatf("came back as frame %h", frame);
    else if (frame[45:44] != 2'b10)
      problem = $sformatf("came back with done %b error %b", frame[45], frame[44]);
    else if (^frame[31:0] === 1'bx || frame[31:0] != read_expected[index])
      problem = $sformatf("reads 0x%08h, reset value 0x%08h", frame[31:0], read_expected[index]);
    if (problem != "") begin
      register_misses++;
      fail($sformatf("register node %0d 0x%02h %0s %0s", read_node[index], read_address[index], read_name[index], problem));
    end
  endtask

  // Run

  task automatic finish();
    for (int index = 0; index < CONTROLS; index++)
      if (checked_edges[index] == 0)
        fail($sformatf("control %0s was never sampled after reset", control_name[index]));
      else if (unknown_edges[index] != 0)
        fail($sformatf("control %0s is X or Z on %0d of %0d edges after reset, first at %0.3f ns",
                       control_name[index], unknown_edges[index], checked_edges[index], first_unknown[index]));
      else
        pass($sformatf("control %0s known on all %0d edges after reset", control_name[index], checked_edges[index]));
    if (responses < FRAMES)
      fail($sformatf("registers: %0d of %0d reads came back", responses, FRAMES));
    else if (register_misses == 0)
      pass($sformatf("registers: all %0d read back their reset values", FRAMES));
    $display("reset: %0d passed, %0d failed", passes, failures);
    $finish;
  endtask

  initial begin
    int waited;

    // Both resets from time zero, each held for its minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD * 0.3) core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD * 0.4) ring_rst_n = 1'b1;
      end
    join

    waited = 0;
    while ((line_a_ready !== 1'b1 || line_b_ready !== 1'b1 || ring_in_ready !== 1'b1) && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= READY_LIMIT)
      fail($sformatf("ports: not ready %0d core cycles after both resets, line_a_ready %b line_b_ready %b ring_in_ready %b",
                     READY_LIMIT, line_a_ready, line_b_ready, ring_in_ready));
    else
      pass($sformatf("ports: line_a_ready, line_b_ready and ring_in_ready high %0d core cycles after both resets", waited));

    // Every register once, with no traffic
    @(posedge ring_clk);
    sending = 1'b1;
    wait (responses >= FRAMES);
    repeat (4) @(posedge ring_clk);
    finish();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %0d of %0d reads back after %0.0f ns", responses, FRAMES, WATCHDOG_NS));
    finish();
  end

endmodule
