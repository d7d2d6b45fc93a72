diff -ru a/rtl/msf_lookup.sv b/rtl/msf_lookup.sv
--- a/rtl/msf_lookup.sv	2026-12-22 19:46:57.568364515 +0000
+++ b/rtl/msf_lookup.sv	2026-12-22 21:42:43.095227383 +0000
@@ -32,7 +32,13 @@
   input  logic [CONN_BITS-1:0]                tab_index,
   input  logic [31:0]                         tab_wdata,
   output logic                                tab_ack,
-  output logic [31:0]                         tab_rdata
+  output logic [31:0]                         tab_rdata,
+
+  // Table check: lookups of this cell time found an entry in error, shown at
+  // tp = 11 with the copy and entry of the lowest link in error
+  output logic                                table_error,
+  output logic                                error_copy,
+  output logic [CONN_BITS-1:0]                error_entry
 );
 
   localparam int PHASE_BITS = 5;
@@ -40,6 +46,7 @@
   localparam int SLOTS = LINKS / COPIES;
   localparam int SLOT_BITS = 3;
   localparam int VALID_BIT = 31;
+  localparam int CHECK_BIT = 30;
   localparam int HOLD_PHASE = 3;
   localparam logic [PHASE_BITS-1:0] START_PHASE = 5'd0;
   localparam logic [PHASE_BITS-1:0] HEC_PHASE = 5'd1;
@@ -62,6 +69,14 @@
   logic [COPIES-1:0][31:0]           sram_dout;
   logic [COPIES-1:0][31:0]           capture;
   logic [SLOTS-2:0]                  hold_load;
+  logic                              write_check;
+  logic                              report_phase;
+  logic [COPIES-1:0]                 capture_error;
+  logic [COPIES-1:0]                 found;
+  logic [COPIES-1:0][CONN_BITS-1:0]  found_entry;
+
+  // Check bit of a table write: the stored entry holds an even number of ones
+  assign write_check = ^{tab_wdata[VALID_BIT], tab_wdata[CHECK_BIT-1:0]};
 
   // Cell timer, locked by the first cell mark that the input registers will hold
   assign locked_next = locked | (|(in_soc & in_valid));
@@ -83,6 +98,15 @@
     end
   end
 
+  // Errors of a cell time are reported at tp = 11, when the header drops go out
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      report_phase <= 1'b0;
+    end else begin
+      report_phase <= phase_tag;
+    end
+  end
+
   // Lookup slots: link SLOTS * m + s loads the address register at the end of tp = s
   assign lookup_slot = locked & (tp[PHASE_BITS-1:SLOT_BITS] == '0);
   assign slot = tp[SLOT_BITS-1:0];
@@ -128,6 +152,14 @@
     logic                            read_done;
     logic                            capture_clk;
     logic [31:0]                     capture_q;
+    logic                            table_read_done;
+    logic                            lookup_done;
+    logic                            captured_lookup;
+    logic [CONN_BITS-1:0]            addr_d;
+    logic [CONN_BITS-1:0]            captured_addr;
+    logic                            hit;
+    logic                            found_q;
+    logic [CONN_BITS-1:0]            found_entry_q;
 
     assign copy_conn = conn[SLOTS*m +: SLOTS];
     assign copy_valid = lookup_valid[SLOTS*m +: SLOTS];
@@ -136,8 +168,10 @@
 
     if (m == 0) begin : g_read_copy
       assign table_read = table_go & ~tab_write;
+      assign table_read_done = table_stage[1];
     end else begin : g_write_copy
       assign table_read = 1'b0;
+      assign table_read_done = 1'b0;
     end
 
     // Enables, cleared only by the table path's reset
@@ -164,7 +198,7 @@
     );
 
     always_ff @(posedge din_clk) begin
-      din_q <= tab_wdata;
+      din_q <= {tab_wdata[VALID_BIT], write_check, tab_wdata[CHECK_BIT-1:0]};
     end
 
     assign sram_men[m] = men_q;
@@ -191,12 +225,53 @@
 
     assign capture[m] = capture_q;
 
+    // Check the captured entry; the SRAM's read leaves no time for it before the capture
+    assign capture_error[m] = ^capture_q;
+
+    // A read that no table access issued is a lookup; follow its address to the capture
+    assign lookup_done = read_done & ~table_read_done;
+
+    always_ff @(posedge clk) begin
+      addr_d <= addr_q;
+      captured_addr <= addr_d;
+      captured_lookup <= lookup_done;
+    end
+
+    // First lookup in error of the cell time, from the lowest slot, cleared once reported.
+    // Lookups run only with the timer locked: a table read cut by a reset of one
+    // edge leaves read_done set with its table stage cleared, and must not count.
+    assign hit = captured_lookup & capture_error[m] & locked;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        found_q <= 1'b0;
+      end else if (report_phase) begin
+        found_q <= 1'b0;
+      end else if (hit) begin
+        found_q <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (hit & ~found_q) begin
+        found_entry_q <= captured_addr;
+      end
+    end
+
+    assign found[m] = found_q;
+    assign found_entry[m] = found_entry_q;
+
     // The last slot is held in the capture register at tp = 10
     assign entry_map[SLOTS*m+SLOTS-1] = capture_q[LINKS-1:0];
     assign entry_prio[SLOTS*m+SLOTS-1] = capture_q[LINKS+PRIO_BITS-1:LINKS];
-    assign entry_ok[SLOTS*m+SLOTS-1] = capture_q[VALID_BIT] & (|capture_q[LINKS-1:0]);
+    assign entry_ok[SLOTS*m+SLOTS-1] = capture_q[VALID_BIT] & ~capture_error[m] & (|capture_q[LINKS-1:0]);
   end
 
+  // Errors of the cell time at tp = 11: copy 0 holds the lower links
+  assign table_error = report_phase & (|found);
+  assign error_copy = ~found[0];
+  assign error_entry = found[0] ? found_entry[0] : found_entry[1];
+
   msf_sram_512x32 u_table0 (
     .clk  (clk),
     .men  (sram_men[0]),
@@ -237,7 +312,7 @@
       for (int m = 0; m < COPIES; m++) begin
         map_q[m] <= capture[m][LINKS-1:0];
         prio_q[m] <= capture[m][LINKS+PRIO_BITS-1:LINKS];
-        ok_q[m] <= capture[m][VALID_BIT] & (|capture[m][LINKS-1:0]);
+        ok_q[m] <= capture[m][VALID_BIT] & ~capture_error[m] & (|capture[m][LINKS-1:0]);
       end
     end
 
diff -ru a/rtl/msf_regs.sv b/rtl/msf_regs.sv
--- a/rtl/msf_regs.sv	2026-12-22 19:46:57.568434065 +0000
+++ b/rtl/msf_regs.sv	2026-12-22 21:07:19.197167326 +0000
@@ -30,13 +30,19 @@
 
   // Drop pulses
   input  logic [LINKS-1:0]      header_drop,
-  input  logic [LINKS-1:0]      contention_drop
+  input  logic [LINKS-1:0]      contention_drop,
+
+  // Table check, at tp = 11
+  input  logic                  table_error,
+  input  logic                  error_copy,
+  input  logic [CONN_BITS-1:0]  error_entry
 );
 
   localparam int COUNTERS = 2 * LINKS;
   localparam logic [9:0] CONTROL_ADDR = 10'h000;
   localparam logic [9:0] STATUS_ADDR = 10'h001;
   localparam logic [9:0] QUEUE_LIMIT_ADDR = 10'h002;
+  localparam logic [9:0] TABLE_ERROR_ADDR = 10'h003;
   localparam logic [4:0] COUNTER_BLOCK = 5'b00010;
   localparam logic [7:0] LIMIT_RESET = 8'(QUEUE_LIMIT_RESET);
   localparam logic [31:0] LIMIT_MAX = 32'(BUFFER_CELLS);
@@ -52,6 +58,12 @@
   logic [COUNTERS-1:0][31:0]   counter;
   logic [31:0]                 register_rdata;
   logic                        window_clk;
+  logic                        enable_tag;
+  logic                        error_set;
+  logic                        error_clear;
+  logic                        error_flag;
+  logic                        error_copy_q;
+  logic [CONN_BITS-1:0]        error_entry_q;
 
   // Decode: HDROP at 0x100, CDROP at 0x140, TABLE from 0x800
   assign table_window = access_addr[9];
@@ -77,6 +89,34 @@
     end
   end
 
+  // Table check record: sticky flag, cleared by any write; an error at the
+  // clear's edge is kept, and the first error since the clear is recorded.
+  // ENABLE counts as at tp = 10, where the header drops are decided.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_tag <= 1'b0;
+    end else begin
+      enable_tag <= enable;
+    end
+  end
+
+  assign error_set = table_error & enable_tag;
+  assign error_clear = register_write & (access_addr == TABLE_ERROR_ADDR);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_flag <= 1'b0;
+      error_copy_q <= 1'b0;
+      error_entry_q <= '0;
+    end else begin
+      error_flag <= error_set | (error_flag & ~error_clear);
+      if (error_set & (~error_flag | error_clear)) begin
+        error_copy_q <= error_copy;
+        error_entry_q <= error_entry;
+      end
+    end
+  end
+
   // Register the drop pulses where they arrive
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -128,6 +168,10 @@
       register_rdata[0] = locked;
     end else if (access_addr == QUEUE_LIMIT_ADDR) begin
       register_rdata[7:0] = queue_limit;
+    end else if (access_addr == TABLE_ERROR_ADDR) begin
+      register_rdata[0] = error_flag;
+      register_rdata[1] = error_copy_q;
+      register_rdata[16 +: CONN_BITS] = error_entry_q;
     end
   end
 
diff -ru a/rtl/msf_top.sv b/rtl/msf_top.sv
--- a/rtl/msf_top.sv	2026-12-22 19:46:57.568869212 +0000
+++ b/rtl/msf_top.sv	2026-12-22 21:07:19.034214828 +0000
@@ -83,6 +83,9 @@
   logic [31:0]                           tab_wdata;
   logic                                  tab_ack;
   logic [31:0]                           tab_rdata;
+  logic                                  table_error;
+  logic                                  error_copy;
+  logic [CONN_BITS-1:0]                  error_entry;
 
   // Chains are stitched after placement
   assign scan_out = '0;
@@ -456,7 +459,10 @@
     .tab_index    (tab_index),
     .tab_wdata    (tab_wdata),
     .tab_ack      (tab_ack),
-    .tab_rdata    (tab_rdata)
+    .tab_rdata    (tab_rdata),
+    .table_error  (table_error),
+    .error_copy   (error_copy),
+    .error_entry  (error_entry)
   );
 
   // Band toward the north partitions
@@ -523,7 +529,10 @@
     .enable          (enable),
     .queue_limit     (queue_limit),
     .header_drop     (header_drop),
-    .contention_drop (drop_pulse)
+    .contention_drop (drop_pulse),
+    .table_error     (table_error),
+    .error_copy      (error_copy),
+    .error_entry     (error_entry)
   );
 
   // South partitions take the group-below nibbles, upper nibbles tied low
