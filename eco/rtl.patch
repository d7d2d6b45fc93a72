--- a/rtl/msf_ahb_port.sv
+++ b/rtl/msf_ahb_port.sv
@@ -29,27 +29,30 @@
   localparam logic [2:0] WORD_SIZE = 3'd2;
 
   logic capture_valid;
-  logic capture_in_reset;
   logic capture_ok;
   logic capture_write;
   logic capture_size_ok;
   logic capture_issued;
   logic [9:0] capture_addr;
   logic refused;
+  logic error_start;
+  logic size_error;
+  logic error_first;
   logic new_transfer;
   logic waiting;
 
-  // The capture has no reset, so that it keeps a transfer taken while the logic
-  // behind the port is in reset, and the port answers it after the release. A
-  // transfer taken while the port was out of reset and then cut by a reset is dropped.
+  // The capture has no reset, so that it keeps a transfer taken at an edge at which
+  // rst_n is high while the logic behind the port is still in reset, and the port
+  // carries it out after the release. A transfer that capture_ok does not mark, cut
+  // by rst_n or taken with rst_n low, gets the ERROR response and is dropped at the
+  // first edge at which ahb_hready is low, and so is whatever the capture held at power-up.
   always_ff @(posedge clk) begin
     if (ahb_hready) begin
       capture_valid <= ahb_hsel & ahb_htrans[1];
-      capture_in_reset <= ~rst_sync_n;
       capture_write <= ahb_hwrite;
       capture_addr <= ahb_haddr[11:2];
       capture_size_ok <= ahb_hsize == WORD_SIZE;
-    end else if (~capture_ok & ~capture_in_reset) begin
+    end else if (~capture_ok) begin
       capture_valid <= 1'b0;
     end
   end
@@ -85,36 +88,49 @@
   assign waiting = capture_valid & ~ahb_hreadyout;
   assign register_strobe = waiting & ~refused;
 
-  // Ready rises in the cycle in which the logic behind the port leaves reset, so
-  // its register is released one edge earlier and stays low while a transfer waits.
-  always_ff @(posedge clk or negedge rst_sync_n) begin
-    if (!rst_sync_n) begin
+  // Transfers that end with ERROR: a wrong size, and every one that rst_n has met
+  assign error_start = waiting & refused & ~error_first;
+  assign size_error = rst_sync_n & rst_n & ~waiting & new_transfer & (ahb_hsize != WORD_SIZE);
+
+  // The response runs in reset too, so that a transfer that rst_n has met gets its
+  // ERROR at once and nothing has to be kept across the reset. Its registers have
+  // no reset. While nothing waits, error_first takes no input from them, so whatever
+  // they and the capture held at power-up settles within three edges of rst_n low.
+  always_ff @(posedge clk) begin
+    error_first <= error_start | size_error;
+  end
+
+  // Ready rises in the cycle in which the logic behind the port leaves reset, so it
+  // is released one edge earlier and stays low while a transfer waits
+  always_ff @(posedge clk) begin
+    if (error_first) begin
+      ahb_hreadyout <= 1'b1;
+      ahb_hresp <= 1'b1;
+    end else if (error_start) begin
+      ahb_hreadyout <= 1'b0;
+      ahb_hresp <= 1'b1;
+    end else if (!rst_sync_n) begin
       ahb_hreadyout <= 1'b0;
+      ahb_hresp <= 1'b0;
     end else if (!rst_n) begin
       ahb_hreadyout <= ~capture_valid & ~new_transfer;
-    end else if (waiting & refused) begin
-      ahb_hreadyout <= ahb_hresp;
+      ahb_hresp <= 1'b0;
     end else if (waiting) begin
       ahb_hreadyout <= access_done;
+      ahb_hresp <= 1'b0;
     end else begin
       ahb_hreadyout <= ~new_transfer;
+      ahb_hresp <= size_error;
     end
   end
 
-  // Complete after at least one wait state, or give ERROR to a wrong size and to a
-  // transfer taken in reset that rst_n did not let through
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      ahb_hresp <= 1'b0;
-      ahb_hrdata <= '0;
-    end else if (waiting & refused) begin
-      ahb_hresp <= 1'b1;
+  // Read data in the last cycle of a read, which an assertion of rst_n does not clear
+  always_ff @(posedge clk) begin
+    if (waiting & refused) begin
       ahb_hrdata <= '0;
-    end else if (waiting) begin
-      ahb_hresp <= 1'b0;
+    end else if (waiting & rst_n) begin
       ahb_hrdata <= (access_done & ~capture_write) ? access_rdata : '0;
     end else begin
-      ahb_hresp <= new_transfer & (ahb_hsize != WORD_SIZE);
       ahb_hrdata <= '0;
     end
   end
