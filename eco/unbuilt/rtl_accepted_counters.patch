Per-line accepted-record counters, partition registers 0x0A and 0x0B

--- a/rtl/part/abarb_issue.sv
+++ b/rtl/part/abarb_issue.sv
@@ -37,7 +37,8 @@
   output logic [UNIT_BITS-1:0]         s0_unit,
   output logic [SEQ_W-1:0]             s0_seq,
   output logic [SEQ_W-3:0]             s0_seq_upper_less,
-  output logic [MSG_W+TIME_W-1:0]      s0_payload
+  output logic [MSG_W+TIME_W-1:0]      s0_payload,
+  output logic                         s0_line_b
 );
 
   localparam int SEQ_LSB = MSG_W + TIME_W;
@@ -102,6 +103,12 @@
       b_first <= issue_a;
   end
 
+  // The turn flag is loaded on the S0 edge of every record with that record's
+  // line, so it serves as the line tag of a record in S0 without a flop of its
+  // own. The tag is taken inverted so that the flag's net, and with it the
+  // flop's name in the netlist, stays that of the released partition.
+  assign s0_line_b = !b_first;
+
   // Bank read, unit bit 6 selects the bank
   assign line_record = issue_b ? line_b_record : line_a_record;
   assign issue_unit = issue_visit ? visit_unit : line_record[UNIT_LSB +: UNIT_BITS];
--- a/rtl/part/abarb_part.sv
+++ b/rtl/part/abarb_part.sv
@@ -73,6 +73,7 @@
   logic [SEQ_W-1:0]             s0_seq;
   logic [SEQ_W-3:0]             s0_seq_upper_less;
   logic [MSG_W+TIME_W-1:0]      s0_payload;
+  logic                         s0_line_b;
   logic                         s2_valid;
 
   logic                         entry_valid;
@@ -92,6 +93,7 @@
   logic                         event_timeout;
   logic                         event_gap;
   logic [2:0]                   event_released;
+  logic                         event_line_b;
 
   logic                         reg_request;
   logic [1:0]                   reg_command;
@@ -174,7 +176,8 @@
     .s0_unit           (s0_unit),
     .s0_seq            (s0_seq),
     .s0_seq_upper_less (s0_seq_upper_less),
-    .s0_payload        (s0_payload)
+    .s0_payload        (s0_payload),
+    .s0_line_b         (s0_line_b)
   );
 
   // Sequence table, S1 and S2
@@ -192,6 +195,7 @@
     .s0_seq            (s0_seq),
     .s0_seq_upper_less (s0_seq_upper_less),
     .s0_payload        (s0_payload),
+    .s0_line_b         (s0_line_b),
     .now               (now),
     .timeout           (timeout),
     .s2_valid          (s2_valid),
@@ -205,7 +209,8 @@
     .event_overflow    (event_overflow),
     .event_timeout     (event_timeout),
     .event_gap         (event_gap),
-    .event_released    (event_released)
+    .event_released    (event_released),
+    .event_line_b      (event_line_b)
   );
 
   // Release queue, skipped by an action that the drain finishes from S2
@@ -261,6 +266,7 @@
     .event_gap       (event_gap),
     .event_timeout   (event_timeout),
     .event_held      (event_held),
+    .event_line_b    (event_line_b),
     .timeout         (timeout),
     .prescale        (prescale)
   );
--- a/rtl/part/abarb_part_regs.sv
+++ b/rtl/part/abarb_part_regs.sv
@@ -1,7 +1,9 @@
 // Partition registers of node p+1: identification, timeout, prescale and
 // the event counters. An access arrives as one request pulse from the ring
 // node, and its read data and error are registered for the next cycle.
-// Counter events are registered once before they count.
+// Counter events are registered once before they count. The two per-line
+// counters split the registered passes and holds by the record's line tag,
+// which is registered beside them.
 module abarb_part_regs (
   input  logic        clk,
   input  logic        rst,
@@ -24,6 +26,7 @@
   input  logic        event_gap,
   input  logic        event_timeout,
   input  logic        event_held,
+  input  logic        event_line_b,
 
   output logic [15:0] timeout,
   output logic [15:0] prescale
@@ -36,6 +39,8 @@
   localparam logic [7:0] ADDRESS_TIMEOUT = 8'h01;
   localparam logic [7:0] ADDRESS_PRESCALE = 8'h02;
   localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h03;
+  localparam logic [7:0] ADDRESS_ACCEPTED_A = 8'h0A;
+  localparam logic [7:0] ADDRESS_ACCEPTED_B = 8'h0B;
 
   localparam int COUNTERS = 7;
 
@@ -45,6 +50,12 @@
   logic [COUNTERS-1:0][31:0] counter_value;
   logic                      is_counter;
   logic [2:0]                counter_index;
+  logic                      line_b_registered;
+  logic                      accepted;
+  logic [1:0]                accepted_increment;
+  logic [1:0]                accepted_clear;
+  logic [1:0][31:0]          accepted_value;
+  logic                      is_accepted;
   logic                      known_address;
   logic                      writable;
   logic                      write;
@@ -69,10 +80,21 @@
       event_registered <= counter_event;
   end
 
+  // Accepted records, line A at index 0 and line B at index 1
+  // The tag is read only beside a registered pass or hold, so it needs no reset.
+  always_ff @(posedge clk) begin
+    line_b_registered <= event_line_b;
+  end
+
+  assign accepted = event_registered[0][0] || event_registered[6][0];
+  assign accepted_increment[0] = accepted && !line_b_registered;
+  assign accepted_increment[1] = accepted && line_b_registered;
+
   // Decode
   assign is_counter = reg_address >= ADDRESS_FIRST_COUNTER && reg_address < ADDRESS_FIRST_COUNTER + 8'(COUNTERS);
   assign counter_index = 3'(reg_address - ADDRESS_FIRST_COUNTER);
-  assign known_address = reg_address <= ADDRESS_PRESCALE || is_counter;
+  assign is_accepted = reg_address == ADDRESS_ACCEPTED_A || reg_address == ADDRESS_ACCEPTED_B;
+  assign known_address = reg_address <= ADDRESS_PRESCALE || is_counter || is_accepted;
   assign writable = reg_address == ADDRESS_TIMEOUT || reg_address == ADDRESS_PRESCALE;
   assign write = reg_request && reg_command == COMMAND_WRITE && writable;
   assign error = !known_address || (reg_command == COMMAND_WRITE && !writable) || reg_command == 2'd3;
@@ -90,6 +112,22 @@
     );
   end
 
+  // The per-line counters are decoded apart from the other seven, so that the
+  // seven's decode and read multiplexer stay as released and the change adds
+  // only a multiplexer behind them.
+  for (genvar i = 0; i < 2; i++) begin : g_accepted
+    assign accepted_clear[i] = reg_request && reg_command == COMMAND_READ_CLEAR && is_accepted && reg_address[0] == 1'(i);
+
+    abarb_part_counter u_counter (
+      .clk       (clk),
+      .rst       (rst),
+      .scan_en   (scan_en),
+      .increment ({2'b00, accepted_increment[i]}),
+      .clear     (accepted_clear[i]),
+      .count     (accepted_value[i])
+    );
+  end
+
   // Timeout and prescale
   assign write_value = reg_write_data[15:0];
 
@@ -121,6 +159,8 @@
       read_value = {16'd0, prescale};
     else if (is_counter)
       read_value = counter_value[counter_index];
+    else if (is_accepted)
+      read_value = accepted_value[reg_address[0]];
     else
       read_value = 32'd0;
   end
--- a/rtl/part/abarb_s2.sv
+++ b/rtl/part/abarb_s2.sv
@@ -20,6 +20,7 @@
   input  logic [UNIT_BITS-1:0]    s1_unit,
   input  logic [SEQ_W-1:0]        s1_seq,
   input  logic [MSG_W+TIME_W-1:0] s1_payload,
+  input  logic                    s1_line_b,
   input  logic [SEQ_W-1:0]        s1_expected,
   input  logic [3:0]              s1_slots,
   input  logic [15:0]             s1_start,
@@ -62,7 +63,8 @@
   output logic                    event_overflow,
   output logic                    event_timeout,
   output logic                    event_gap,
-  output logic [2:0]              event_released
+  output logic [2:0]              event_released,
+  output logic                    event_line_b
 );
 
   // Overflow mark: bit 10 is the saturated flag, bits 9:0 count the numbers from expected through the mark
@@ -73,6 +75,7 @@
   logic [UNIT_BITS-1:0]    unit;
   logic [SEQ_W-1:0]        seq;
   logic [MSG_W+TIME_W-1:0] payload;
+  logic                    line_b;
   logic [SEQ_W-1:0]        expected;
   logic [3:0]              slots;
   logic [15:0]             start;
@@ -140,6 +143,7 @@
     unit <= s1_unit;
     seq <= s1_seq;
     payload <= s1_payload;
+    line_b <= s1_line_b;
     expected <= s1_expected;
     slots <= s1_slots;
     start <= s1_start;
@@ -252,5 +256,6 @@
   assign event_timeout = valid && expired;
   assign event_gap = valid && (resync_pass || (expired && !empty_expiry));
   assign event_released = valid && (in_sequence || held_expiry) ? release_count : 3'd0;
+  assign event_line_b = line_b;
 
 endmodule
--- a/rtl/part/abarb_seq_pipe.sv
+++ b/rtl/part/abarb_seq_pipe.sv
@@ -25,6 +25,7 @@
   input  logic [SEQ_W-1:0]        s0_seq,
   input  logic [SEQ_W-3:0]        s0_seq_upper_less,
   input  logic [MSG_W+TIME_W-1:0] s0_payload,
+  input  logic                    s0_line_b,
 
   input  logic [15:0]             now,
   input  logic [15:0]             timeout,
@@ -41,7 +42,8 @@
   output logic                    event_overflow,
   output logic                    event_timeout,
   output logic                    event_gap,
-  output logic [2:0]              event_released
+  output logic [2:0]              event_released,
+  output logic                    event_line_b
 );
 
   logic [1:0][63:0]        bank_read_data;
@@ -165,6 +167,7 @@
     .s1_unit          (s0_unit),
     .s1_seq           (s0_seq),
     .s1_payload       (s0_payload),
+    .s1_line_b        (s0_line_b),
     .s1_expected      (s1_expected),
     .s1_slots         (s1_slots),
     .s1_start         (s1_start),
@@ -199,7 +202,8 @@
     .event_overflow   (event_overflow),
     .event_timeout    (event_timeout),
     .event_gap        (event_gap),
-    .event_released   (event_released)
+    .event_released   (event_released),
+    .event_line_b     (event_line_b)
   );
 
 endmodule
