Reset check: the partition's registers 0x0A and 0x0B read back after reset

--- a/tb/abarb_reset_tb.sv
+++ b/tb/abarb_reset_tb.sv
@@ -15,7 +15,7 @@
   localparam int RESET_CYCLES = 16;
   localparam int READY_LIMIT = 2000;
   localparam int TOP_REGISTERS = 4;
-  localparam int PART_REGISTERS = 10;
+  localparam int PART_REGISTERS = 12;
   localparam int FRAMES = TOP_REGISTERS + PARTITIONS * PART_REGISTERS;
   localparam real WATCHDOG_NS = 50000.0;
 
@@ -150,6 +150,8 @@
     part_names[7] = "GAPS";
     part_names[8] = "TIMEOUTS";
     part_names[9] = "HELD";
+    part_names[10] = "ACCEPTED_A";
+    part_names[11] = "ACCEPTED_B";
 
     frame = 0;
     for (int address = 0; address < TOP_REGISTERS; address++) begin
