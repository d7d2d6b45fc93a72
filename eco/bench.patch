--- a/tb/msf_tb.sv
+++ b/tb/msf_tb.sv
@@ -143,10 +143,13 @@
   bit reset_requested;
   bit release_requested;
   bit pulse_requested;
-  int assert_tick;
+  bit low_edge;
+  bit fall_before_edge;
+  bit meet_due;
   int release_tick;
   int active_tick;
   int ready_tick;
+  int accept_ready_tick;
   int reset_falls;
   int edge_falls;
   int seen_falls;
@@ -155,6 +158,9 @@
   // AHB master kept running through a reset, rather than reset with the fabric
   bit master_kept;
 
+  // Run that opens with the power-up: rst_n low from time 0, with the clock running
+  bit power_up;
+
   // Sampled outputs of this cycle and the previous one
   logic [15:0] now_valid;
   logic [15:0] now_soc;
@@ -278,9 +284,14 @@
   bit request_in_reset [REQUESTS];
   bit request_refused [REQUESTS];
   bit request_held [REQUESTS];
+  bit request_met [REQUESTS];
+  bit request_kept_write [REQUESTS];
+  bit request_late [REQUESTS];
   logic [31:0] request_rdata [REQUESTS];
   logic request_resp [REQUESTS];
   int request_accept_tick [REQUESTS];
+  int request_error_tick [REQUESTS];
+  int request_issue_tick [REQUESTS];
   int request_tail;
   int request_next;
   int address_request;
@@ -289,6 +300,10 @@
   bit error_first;
   bit pipeline_on;
 
+  // ERROR response that the port gives to a transfer whose master dropped it at the assertion
+  int dropped_request;
+  int dropped_error_tick;
+
   // Reporting
   function automatic void fail(string text);
     errors++;
@@ -849,44 +864,53 @@
   endfunction
 
   // AHB master
+  function automatic string refusal_text(int request);
+    if (request_met[request] && request_held[request]) return ", held in reset and met by rst_n";
+    if (request_met[request]) return ", met by rst_n while waiting";
+    if (request_refused[request] && request_size[request] != 3'd2) return ", wrong size taken in reset";
+    if (request_refused[request]) return ", taken with rst_n low";
+    return "";
+  endfunction
+
+  // Model effect of a write that completes, or of a TABLE write that reached the table before rst_n fell
+  function automatic void write_effect(int request);
+    logic [31:0] value;
+    value = request_wdata[request];
+    if (request_addr[request] == ADDR_CONTROL) model_enable = value[0];
+    if (request_addr[request] == ADDR_QUEUE_LIMIT && value >= 1 && value <= 128) model_queue_limit = int'(value);
+    if (request_addr[request] >= ADDR_HDROP && request_addr[request] < ADDR_HDROP + 64) begin
+      header_drops[(request_addr[request] - ADDR_HDROP) >> 2] = 0;
+      last_clear_tick[(request_addr[request] - ADDR_HDROP) >> 2] = cycle;
+    end
+    if (request_addr[request] >= ADDR_CDROP && request_addr[request] < ADDR_CDROP + 64) begin
+      contention_drops[(request_addr[request] - ADDR_CDROP) >> 2] = 0;
+      last_clear_tick[16 + ((request_addr[request] - ADDR_CDROP) >> 2)] = cycle;
+    end
+    if (request_addr[request] >= ADDR_TABLE) begin
+      model_table[request_addr[request][10:2]] = checked(value);
+      model_known[request_addr[request][10:2]] = 1;
+      upset_mask[0][request_addr[request][10:2]] = 32'h0;
+      upset_mask[1][request_addr[request][10:2]] = 32'h0;
+    end
+  endfunction
+
   function automatic void ahb_complete(int request, logic [31:0] rdata, logic resp);
     logic [31:0] expected;
     bit expect_error;
+    string refusal;
     request_done[request] = 1;
     request_rdata[request] = rdata;
     request_resp[request] = resp;
     if (request_other[request]) return;
     expect_error = request_size[request] != 3'd2 || request_refused[request];
+    refusal = refusal_text(request);
     if (resp !== expect_error)
       fail($sformatf("AHB %s of %h size %0d%s: response %b", request_write[request] ? "write" : "read", request_addr[request],
-                     request_size[request], request_refused[request] ? ", taken with rst_n low" : "", resp));
+                     request_size[request], refusal, resp));
+    if (request_kept_write[request]) write_effect(request);
     if (expect_error) return;
-
-    // A transfer cut by a reset is not carried out, and a cut read returns zero
-    if (request_cut[request]) begin
-      if (!request_write[request] && rdata !== 32'h0)
-        fail($sformatf("AHB read of %h cut by a reset returned %h", request_addr[request], rdata));
-      return;
-    end
     if (request_write[request]) begin
-      logic [31:0] value;
-      value = request_wdata[request];
-      if (request_addr[request] == ADDR_CONTROL) model_enable = value[0];
-      if (request_addr[request] == ADDR_QUEUE_LIMIT && value >= 1 && value <= 128) model_queue_limit = int'(value);
-      if (request_addr[request] >= ADDR_HDROP && request_addr[request] < ADDR_HDROP + 64) begin
-        header_drops[(request_addr[request] - ADDR_HDROP) >> 2] = 0;
-        last_clear_tick[(request_addr[request] - ADDR_HDROP) >> 2] = cycle;
-      end
-      if (request_addr[request] >= ADDR_CDROP && request_addr[request] < ADDR_CDROP + 64) begin
-        contention_drops[(request_addr[request] - ADDR_CDROP) >> 2] = 0;
-        last_clear_tick[16 + ((request_addr[request] - ADDR_CDROP) >> 2)] = cycle;
-      end
-      if (request_addr[request] >= ADDR_TABLE) begin
-        model_table[request_addr[request][10:2]] = checked(value);
-        model_known[request_addr[request][10:2]] = 1;
-        upset_mask[0][request_addr[request][10:2]] = 32'h0;
-        upset_mask[1][request_addr[request][10:2]] = 32'h0;
-      end
+      if (!request_late[request] || request_addr[request] >= ADDR_TABLE) write_effect(request);
       if (request_addr[request] == ADDR_TABLE_ERROR && request_in_reset[request]) model_error = 0;
       return;
     end
@@ -943,8 +967,15 @@
   function automatic void ahb_step();
     bit edge_ready;
     bit our_data;
+    bit refusing;
+    bit dropping;
+    bit read_done;
+    bit error_due;
     edge_ready = (bus_single || last_bus_ours) ? last_hreadyout : last_other_ready;
 
+    // A fall of rst_n before the edge that began this cycle meets the transfer of the cycle before
+    if (meet_due && fall_before_edge) reset_meets(1);
+
     // The edge that began this cycle
     if (edge_ready === 1'b1) begin
       if (data_request >= 0) ahb_complete(data_request, last_hrdata, last_hresp);
@@ -952,33 +983,56 @@
       if (address_request >= 0) begin
         request_accept_tick[address_request] = cycle;
 
-        // Taken with rst_n low: refused; taken in reset with rst_n high: held until the release
+        // Refused at once when taken with rst_n low or in reset with a wrong size, held until the
+        // release when taken in reset with rst_n high
         if (!request_other[address_request]) begin
-          if (edge_rst_n !== 1'b1) request_refused[address_request] = 1;
-          else if (cycle < ready_tick) request_held[address_request] = 1;
+          if (edge_rst_n !== 1'b1 || (cycle < accept_ready_tick && request_size[address_request] != 3'd2)) begin
+            request_refused[address_request] = 1;
+            request_error_tick[address_request] = cycle + 1;
+          end else if (cycle < accept_ready_tick) begin
+            request_held[address_request] = 1;
+          end
         end
         register_access(address_request);
       end
       address_request = -1;
       data_cycles = 0;
     end
+
     if (data_request >= 0) data_cycles++;
     if (data_cycles == 1) error_first = 0;
     our_data = data_request >= 0 && !request_other[data_request];
     if (our_data && (reset_low || cycle < ready_tick)) request_in_reset[data_request] = 1;
 
+    // Note when a TABLE access goes to the table path: at the edge that ends its first data-phase
+    // cycle out of reset
+    if (our_data && !request_refused[data_request] && request_size[data_request] == 3'd2 &&
+        request_addr[data_request] >= ADDR_TABLE && request_issue_tick[data_request] < 0 && !reset_low && cycle >= ready_tick)
+      request_issue_tick[data_request] = cycle;
+
+    // ERROR responses to refused transfers and to dropped ones, in reset or not, and a quiet port
+    // otherwise until the release
+    refusing = our_data && request_refused[data_request];
+    dropping = !our_data && dropped_request >= 0 && cycle <= dropped_error_tick + 1;
+    if (judge && refusing) refused_response(data_request);
+    if (judge && dropping) dropped_response();
+    if (dropped_request >= 0 && cycle > dropped_error_tick) dropped_request = -1;
+    if (judge && !refusing && !dropping && low_edge && (reset_low || (cycle < release_tick + 3 && !test_mode)) &&
+        (now_hreadyout !== 1'b0 || now_hresp !== 1'b0))
+      fail($sformatf("hreadyout %b hresp %b before the fabric has left reset", now_hreadyout, now_hresp));
+
+    // Read data in a read's last cycle alone, in reset too
+    error_due = our_data && (request_size[data_request] != 3'd2 || request_refused[data_request]);
+    read_done = our_data && !request_write[data_request] && now_hreadyout === 1'b1 && !error_due;
+    if (judge && !read_done && now_hrdata !== 32'h0)
+      fail($sformatf("ahb_hrdata is %h outside a read's last cycle", now_hrdata));
+
     // Data-phase responses of this cycle
     if (judge && !reset_low && cycle >= ready_tick) begin
-      bit read_done;
-      bit error_due;
-      error_due = our_data && (request_size[data_request] != 3'd2 || request_refused[data_request]);
-      read_done = our_data && !request_write[data_request] && now_hreadyout === 1'b1 && !error_due && !request_cut[data_request];
-      if (!read_done && now_hrdata !== 32'h0)
-        fail($sformatf("ahb_hrdata is %h outside a read's last cycle", now_hrdata));
       if (!our_data && now_hreadyout !== 1'b1 && cycle == release_tick + 3) fail("ahb_hreadyout is not high three edges after rst_n rises");
       else if (!our_data && now_hreadyout !== 1'b1) fail("ahb_hreadyout is low with no transfer in its data phase");
       if (!error_due && now_hresp !== 1'b0) fail("ahb_hresp is high on a 32-bit transfer");
-      if (our_data && request_in_reset[data_request]) reset_response(data_request, cycle - ready_tick);
+      if (our_data && request_in_reset[data_request] && !refusing) reset_response(data_request, cycle - ready_tick);
       if (our_data && !request_in_reset[data_request]) begin
         if (request_size[data_request] != 3'd2) begin
           // Wait states may come first; the ERROR response itself is two cycles
@@ -997,6 +1051,9 @@
       end
     end
 
+    // A fall of rst_n after that edge meets the transfer that it took, which this cycle still shows
+    if (meet_due) reset_meets(0);
+
     // Next address phase
     if (address_request < 0 && request_next != request_tail && (pipeline_on || data_request < 0)) begin
       address_request = request_next % REQUESTS;
@@ -1021,25 +1078,41 @@
     other_ready = !(data_request >= 0 && request_other[data_request] && data_cycles <= request_wait[data_request]);
   endfunction
 
+  // ERROR response to a refused transfer: wait states until its error cycle, then the two ERROR cycles
+  function automatic void refused_response(int request);
+    string what;
+    int k;
+    what = {$sformatf("%s of %h", request_write[request] ? "write" : "read", request_addr[request]), refusal_text(request)};
+    k = cycle - request_error_tick[request];
+    if (k < 0 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b0))
+      fail($sformatf("%s: hreadyout %b hresp %b, expected a wait state", what, now_hreadyout, now_hresp));
+    if (k == 0 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b1))
+      fail($sformatf("%s: hreadyout %b hresp %b, expected the first ERROR cycle", what, now_hreadyout, now_hresp));
+    if (k == 1 && (now_hreadyout !== 1'b1 || now_hresp !== 1'b1))
+      fail($sformatf("%s: hreadyout %b hresp %b, expected the last ERROR cycle", what, now_hreadyout, now_hresp));
+    if (k == 2) fail($sformatf("%s is still in its data phase", what));
+  endfunction
+
+  // ERROR response to a transfer that its master dropped
+  function automatic void dropped_response();
+    string what;
+    int k;
+    what = $sformatf("%s of %h dropped by its master", request_write[dropped_request] ? "write" : "read",
+                     request_addr[dropped_request]);
+    k = cycle - dropped_error_tick;
+    if (k < 0 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b0))
+      fail($sformatf("%s: hreadyout %b hresp %b, expected a wait state", what, now_hreadyout, now_hresp));
+    if (k == 0 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b1))
+      fail($sformatf("%s: hreadyout %b hresp %b, expected the first ERROR cycle", what, now_hreadyout, now_hresp));
+    if (k == 1 && (now_hreadyout !== 1'b1 || now_hresp !== 1'b1))
+      fail($sformatf("%s: hreadyout %b hresp %b, expected the last ERROR cycle", what, now_hreadyout, now_hresp));
+  endfunction
+
   // Response after the release to a transfer whose data phase met a reset, k cycles out of reset
   function automatic void reset_response(int request, int k);
     string what;
     what = $sformatf("%s of %h", request_write[request] ? "write" : "read", request_addr[request]);
-    if (request_refused[request]) begin
-      if (k == 0 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b0))
-        fail($sformatf("%s taken with rst_n low: hreadyout %b hresp %b in the first cycle out of reset, expected a wait state",
-                       what, now_hreadyout, now_hresp));
-      if (k == 1 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b1))
-        fail($sformatf("%s taken with rst_n low: hreadyout %b hresp %b, expected the first ERROR cycle", what, now_hreadyout,
-                       now_hresp));
-      if (k == 2 && (now_hreadyout !== 1'b1 || now_hresp !== 1'b1))
-        fail($sformatf("%s taken with rst_n low: hreadyout %b hresp %b, expected the last ERROR cycle", what, now_hreadyout,
-                       now_hresp));
-      if (k == 3) fail($sformatf("%s taken with rst_n low is still in its data phase", what));
-    end else if (request_cut[request]) begin
-      if (k == 0 && now_hreadyout !== 1'b1) fail($sformatf("%s cut by a reset does not end in the first cycle out of reset", what));
-      if (k == 1) fail($sformatf("%s cut by a reset is still in its data phase", what));
-    end else if (request_held[request]) begin
+    if (request_held[request]) begin
       if (k == 0 && now_hreadyout !== 1'b0) fail($sformatf("%s taken in reset completes with no cycle out of reset", what));
       if (k == 1 && request_addr[request] < ADDR_TABLE && now_hreadyout !== 1'b1)
         fail($sformatf("%s taken in reset does not complete in its second cycle out of reset", what));
@@ -1065,9 +1138,14 @@
     request_in_reset[request] = 0;
     request_refused[request] = 0;
     request_held[request] = 0;
+    request_met[request] = 0;
+    request_kept_write[request] = 0;
+    request_late[request] = 0;
     request_rdata[request] = 32'h0;
     request_resp[request] = 1'b0;
     request_accept_tick[request] = -1;
+    request_error_tick[request] = -1;
+    request_issue_tick[request] = -1;
     return request;
   endfunction
 
@@ -1095,12 +1173,48 @@
     last_other_ready = 1;
   endfunction
 
-  // A master that keeps running waits for the slave to end the transfer in its data phase
-  function automatic void ahb_hold();
-    if (data_request < 0 || request_other[data_request]) return;
-    if (request_held[data_request]) request_refused[data_request] = 1;
-    else if (!request_refused[data_request]) request_cut[data_request] = 1;
-    request_in_reset[data_request] = 1;
+  // Meet the transfer in its data phase with a fall of rst_n. One in its last cycle completes as it
+  // would have. One still waiting gets the ERROR response after the first edge after the fall, and
+  // a TABLE write that went to the table path before the fall still reaches the table.
+  function automatic void reset_meets(bit before_edge);
+    int fall_cycle;
+    logic ready;
+    logic resp;
+    meet_due = 0;
+    fall_cycle = before_edge ? cycle - 1 : cycle;
+    ready = before_edge ? last_hreadyout : now_hreadyout;
+    resp = before_edge ? last_hresp : now_hresp;
+    if (data_request >= 0 && !request_other[data_request]) begin
+      if (ready === 1'b1) begin
+        request_late[data_request] = 1;
+      end else if (!request_refused[data_request]) begin
+        request_in_reset[data_request] = 1;
+        request_refused[data_request] = 1;
+        if (resp === 1'b1) begin
+          request_error_tick[data_request] = fall_cycle;
+        end else begin
+          request_met[data_request] = 1;
+          request_error_tick[data_request] = fall_cycle + 1;
+          request_kept_write[data_request] = request_write[data_request] && request_issue_tick[data_request] >= 0 &&
+                                              request_issue_tick[data_request] < fall_cycle;
+        end
+      end
+    end
+    if (master_kept) return;
+
+    // A master reset with the fabric drops its transfer, which the port still ends
+    if (data_request >= 0 && !request_other[data_request]) begin
+      if (ready === 1'b1) begin
+        if (request_write[data_request] && !request_refused[data_request] && request_size[data_request] == 3'd2 &&
+            request_addr[data_request] >= ADDR_TABLE)
+          write_effect(data_request);
+      end else begin
+        if (request_kept_write[data_request]) write_effect(data_request);
+        dropped_request = data_request;
+        dropped_error_tick = request_error_tick[data_request];
+      end
+    end
+    ahb_cut();
   endfunction
 
   // One cycle: sample, compare, step the model, drive the inputs
@@ -1113,30 +1227,30 @@
     now_hresp = ahb_hresp;
     now_hrdata = ahb_hrdata;
 
-    // A fall of rst_n before the last edge cleared ahb_hreadyout at that edge
-    if (edge_falls != seen_falls) begin
-      seen_falls = edge_falls;
-      last_hreadyout = 1'b0;
-    end
+    // Note a fall of rst_n before the last edge
+    fall_before_edge = edge_falls != seen_falls;
+    seen_falls = edge_falls;
+    accept_ready_tick = ready_tick;
 
     // A pulse too short for any edge is over by now: asserted and released in the last cycle
     if (pulse_requested) begin
       pulse_requested = 0;
-      assert_tick = cycle - 1;
+      low_edge = 1;
       release_tick = cycle - 1;
       active_tick = release_tick + 6;
       ready_tick = release_tick + 3;
+      accept_ready_tick = ready_tick;
       model_reset();
-      if (master_kept) ahb_hold();
-      else ahb_cut();
+      meet_due = 1;
     end
     if (reset_requested) begin
       reset_requested = 0;
+      low_edge = 0;
       ready_tick = 1 << 30;
       model_reset();
-      if (master_kept) ahb_hold();
-      else ahb_cut();
+      meet_due = 1;
     end
+    if (edge_rst_n === 1'b0) low_edge = 1;
     if (release_requested) begin
       release_requested = 0;
       rst_n = 1'b1;
@@ -1147,10 +1261,6 @@
     end
 
     // Reset behaviour at the AHB port
-    if (judge && cycle > assert_tick && (reset_low || (cycle < release_tick + 3 && !test_mode)) && now_hreadyout !== 1'b0)
-      fail("ahb_hreadyout is high before the fabric has left reset");
-    if (judge && reset_low && now_hrdata !== 32'h0)
-      fail($sformatf("ahb_hrdata is %h while rst_n is low", now_hrdata));
     if (judge && !reset_low && test_mode && cycle == release_tick + 2 && data_request < 0 && now_hreadyout !== 1'b1)
       fail("ahb_hreadyout is not high soon after rst_n rises in test mode");
 
@@ -1396,18 +1506,30 @@
     ahb_hwdata = ~ahb_hwdata;
   endfunction
 
+  // Check that ahb_hreadyout and ahb_hresp wait for a clock edge to follow rst_n
+  task automatic check_held(logic ready, logic resp, string what);
+    if (judge && (ahb_hreadyout !== ready || ahb_hresp !== resp))
+      fail($sformatf("hreadyout %b hresp %b became %b %b at %s, before any clock edge", ready, resp, ahb_hreadyout,
+                     ahb_hresp, what));
+  endtask
+
   // Reset: asserted between edges, released at a falling edge
   task automatic assert_reset(real fraction);
     fork
       begin
+        logic ready;
+        logic resp;
         #(period_ns * fraction);
+        ready = ahb_hreadyout;
+        resp = ahb_hresp;
         rst_n = 1'b0;
         reset_low = 1;
         if (!master_kept) master_drop();
+        #(period_ns * 0.01);
+        check_held(ready, resp, "the assertion of rst_n");
       end
     join_none
     reset_requested = 1;
-    assert_tick = cycle + 1;
     traffic_on = 0;
     traffic_mode = 0;
     for (int lane = 0; lane < n_links; lane++) drive_word[lane] = WORDS;
@@ -1421,11 +1543,16 @@
   task automatic pulse_reset();
     fork
       begin
+        logic ready;
+        logic resp;
         #(period_ns * 0.1);
+        ready = ahb_hreadyout;
+        resp = ahb_hresp;
         rst_n = 1'b0;
         if (!master_kept) master_drop();
         #1;
         rst_n = 1'b1;
+        check_held(ready, resp, "a pulse on rst_n");
       end
     join_none
     pulse_requested = 1;
@@ -2008,24 +2135,65 @@
     ticks(8);
     reg_check(ADDR_CONTROL);
 
-    // Assert rst_n just after the edge that completes a register read
-    $display("reset as a register read completes");
+    // Assert rst_n in the last cycle of a register read, whose master is reset with the fabric
+    $display("reset in the last cycle of a register read, master reset with the fabric");
     set_queue_limit(77);
     request = ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_NONE, 0);
     for (int i = 0; i < 20 && !(data_request == request && data_cycles == 1); i++) tick();
     if (data_request != request) fail("read of QUEUE_LIMIT never reached its data phase");
     assert_reset(0.7);
     tick();
-    if (!request_cut[request]) fail("read completing as rst_n fell was not cut");
+    if (!request_cut[request]) fail("read completing as rst_n fell was not dropped by its master");
     ticks(3);
     release_reset();
     ticks(8);
     reg_check(ADDR_QUEUE_LIMIT);
+
+    // A master that keeps running gets the data of a read in its last cycle, with OKAY
+    master_kept = 1;
+    load_special();
+    set_queue_limit(77);
+    last_cycle_case(0, ADDR_QUEUE_LIMIT, 32'd77, 1);
+    set_queue_limit(77);
+    last_cycle_case(0, ADDR_QUEUE_LIMIT, 32'd77, 0);
+    last_cycle_case(0, ADDR_TABLE + 12'(4 * CONN_BROADCAST), stored(0, CONN_BROADCAST), 0);
+    last_cycle_case(1, ADDR_TABLE + 12'(4 * CONN_SPARE), entry(16'h1248, 2), 0);
+    reg_check(ADDR_TABLE + 12'(4 * CONN_SPARE));
+    master_kept = 0;
+  endtask
+
+  // Assert rst_n in the last data-phase cycle of a transfer whose master keeps running, just
+  // before the edge that ends it, or (early) just after the edge that begins it
+  task automatic last_cycle_case(bit write, logic [11:0] addr, logic [31:0] value, bit early);
+    int request;
+    int limit;
+    string what;
+    what = $sformatf("%s of %h", write ? "write" : "read", addr);
+    request = ahb_push(0, write, addr, value, 3'd2, write ? CHECK_NONE : CHECK_VALUE, value);
+    limit = cycle + 60;
+    if (early) while (!(data_request == request && data_cycles == 1) && cycle < limit) tick();
+    else while (!(data_request == request && now_hreadyout === 1'b1) && cycle < limit) tick();
+    if (data_request != request) begin
+      fail($sformatf("%s never reached its last data-phase cycle", what));
+      return;
+    end
+    assert_reset(early ? 0.7 : 0.3);
+    tick();
+    ticks(3);
+    release_reset();
+    ahb_wait(request);
+    if (request_refused[request] || request_resp[request] !== 1'b0)
+      fail($sformatf("%s met by rst_n in its last cycle: hresp %b, expected OKAY", what, request_resp[request]));
+    ticks(8);
+    $display("rst_n falls %s the last cycle of a %s: hresp %b, hrdata %h", early ? "early in" : "at the end of", what,
+             request_resp[request], request_rdata[request]);
   endtask
 
   task automatic run_table_reset();
     int n;
     int request;
+    int written;
+    int kept;
     logic [31:0] old_entry;
     logic [31:0] new_entry;
     logic [31:0] value;
@@ -2037,16 +2205,25 @@
     bring_up();
     pool_n = 64;
     for (int i = 0; i < 64; i++) pool[i] = i;
-    for (int iteration = 0; iteration < 14; iteration++) begin
+    written = 0;
+    kept = 0;
+
+    // Writes whose master is reset with the fabric, then writes and reads whose master keeps running
+    for (int iteration = 0; iteration < 22; iteration++) begin
       int offset;
-      offset = iteration < 13 ? iteration : 0;
+      bit write;
+      string what;
+      master_kept = iteration >= 14;
+      write = iteration < 18;
+      offset = iteration < 13 ? iteration : iteration == 13 ? 0 : 3 * ((iteration - 14) % 4);
+      what = write ? "table write" : "table read";
       new_entry = ~old_entry;
       new_entry[31] = 1'b1;
       if (new_entry[15:0] == 16'h0) new_entry[15:0] = 16'h8001;
       start_traffic(TRAFFIC_RANDOM, 50, 4);
       cell_times(2);
       ticks(random_below(32));
-      request = ahb_push(0, 1, ADDR_TABLE + 12'(4 * n), new_entry, 3'd2, CHECK_NONE, 0);
+      request = ahb_push(0, write, ADDR_TABLE + 12'(4 * n), new_entry, 3'd2, write ? CHECK_NONE : CHECK_MODEL, 0);
       if (iteration == 13) begin
         ahb_wait(request);
         if (request_cut[request]) fail("completed table write marked as cut");
@@ -2054,17 +2231,23 @@
         while (request_accept_tick[request] < 0 && !request_done[request]) tick();
         ticks(offset);
       end
-      assert_reset(0.05 + 0.06 * real'(iteration % 15));
+      assert_reset(iteration < 14 ? 0.05 + 0.06 * real'(iteration) : 0.2 + 0.2 * real'((iteration - 14) % 4));
       ticks(3);
       release_reset();
       ticks(6);
+      if (master_kept && !request_done[request]) fail($sformatf("%s met by rst_n never ended", what));
+
+      // The entry is written exactly when the write completed or reached the table before rst_n fell
       reg_read(ADDR_TABLE + 12'(4 * n), value);
-      if (value !== checked(old_entry) && value !== checked(new_entry))
-        fail($sformatf("table entry after a reset in its write is %h, neither %h nor %h", value, checked(old_entry), checked(new_entry)));
+      if (value !== model_table[n])
+        fail($sformatf("%s with rst_n low %0d cycles into it: entry reads %h, expected %h (old %h, new %h)", what, offset, value,
+                       model_table[n], checked(old_entry), checked(new_entry)));
       if (iteration == 13 && value !== checked(new_entry)) fail("a table write completed before the reset was lost");
-      model_table[n] = value;
-      model_known[n] = 1;
-      $display("reset %0d cycles into a table write: entry %s", offset, value === checked(new_entry) ? "written" : "kept");
+      if (write && value === checked(new_entry)) written++;
+      else if (write) kept++;
+      $display("reset %0d cycles into a %s, master kept %b: hresp %b, entry %s", offset, what, master_kept,
+               request_resp[request], value === checked(new_entry) ? "written" : "kept");
+      master_kept = 0;
 
       // Links of both copies route the entry alike
       bring_up();
@@ -2078,17 +2261,30 @@
       check_counters();
       old_entry = value;
     end
+    if (written < 2 || kept < 2) fail($sformatf("table writes met by rst_n: %0d written and %0d kept, expected both", written, kept));
   endtask
 
   // Transfer of one kind whose address phase is driven in cycle at, on a shared bus whose
   // master keeps running. rst_n is low at the edges that end cycles 0 to 3 and rises in
-  // cycle 4, so the fabric leaves reset at the edge that ends cycle 6.
-  task automatic shared_case(int kind, int at);
+  // cycle 4, so the fabric leaves reset at the edge that ends cycle 6. A second reset
+  // (again) meets a transfer held in reset before the fabric leaves it: 1 asserted just
+  // before the edge that ends cycle 5, 2 just after it, 3 a pulse before the edge that ends
+  // cycle 6. A second assertion is released in cycle 9. With drop, the master is reset with
+  // the fabric at the second assertion. Kinds 4 and 5 are a QUEUE_LIMIT write of 16 bits and
+  // a TABLE read of 8 bits.
+  task automatic shared_case(int kind, int at, int again, bit drop);
     int request;
     int zero;
+    int last;
     int n;
+    int error_at;
     bit write;
     bit table_access;
+    bit wrong;
+    bit refused;
+    bit held;
+    bit met;
+    logic [2:0] size;
     logic [11:0] addr;
     logic [31:0] old_value;
     logic [31:0] new_value;
@@ -2097,43 +2293,69 @@
     string taken;
 
     n = CONN_MULTI;
-    write = kind < 2;
+    write = kind % 4 < 2;
     table_access = kind % 2 == 1;
+    wrong = kind >= 4;
+    size = !wrong ? 3'd2 : table_access ? 3'd0 : 3'd1;
     addr = table_access ? ADDR_TABLE + 12'(4 * n) : ADDR_QUEUE_LIMIT;
     old_value = table_access ? model_table[n] : 32'd48;
     new_value = table_access ? (old_value[15:0] == 16'h0020 ? 32'h8001_0400 : 32'h8002_0020) : 32'd7;
     what = table_access ? "TABLE" : "QUEUE_LIMIT";
     if (write) what = {what, " write"};
     else what = {what, " read"};
+    if (wrong) what = $sformatf("%s of size %0d", what, size);
     if (at < 0) taken = "before rst_n falls";
     else if (at < 4) taken = "with rst_n low";
     else if (at < 6) taken = "in reset with rst_n high";
     else taken = "at the edge that ends the reset";
+    case (again)
+      1: taken = {taken, ", rst_n low again before the edge that ends cycle 5"};
+      2: taken = {taken, ", rst_n low again after the edge that ends cycle 5"};
+      3: taken = {taken, ", a pulse on rst_n in cycle 6"};
+      default: ;
+    endcase
+    if (drop) taken = {taken, ", master reset with it"};
 
     // Drive the address phase in cycle at, assert rst_n in cycle 0 and release it in cycle 4
     ahb_wait_all();
     ticks(2);
     zero = cycle + 3;
-    while (cycle < zero + 6) begin
+    last = again == 0 ? 6 : 9;
+    while (cycle < zero + last) begin
       tick();
       if (cycle == zero + at - 1)
-        request = ahb_push(0, write, addr, new_value, 3'd2, write ? CHECK_NONE : CHECK_MODEL, 0);
+        request = ahb_push(0, write, addr, new_value, size, write ? CHECK_NONE : CHECK_MODEL, 0);
       if (cycle == zero) assert_reset(0.3);
       if (cycle == zero + 3) release_reset();
+      if (drop && cycle == zero + 5) master_kept = 0;
+      if (cycle == zero + 5 && again == 1) assert_reset(0.3);
+      if (cycle == zero + 5 && again == 2) assert_reset(0.7);
+      if (cycle == zero + 6 && again == 3) pulse_reset();
+      if (cycle == zero + 8 && (again == 1 || again == 2)) release_reset();
     end
     ahb_wait(request);
+    master_kept = 1;
     if (!request_done[request]) finish_run();
 
+    // Before the fall a waiting transfer is met, or its ERROR is under way; with rst_n low or with a
+    // wrong size in reset it is refused; in reset with rst_n high it is held until a further fall
+    met = (at < 0 && !wrong) || again != 0;
+    held = (at == 4 || at == 5) && !wrong;
+    refused = at < 4 || (wrong && at < 6) || again != 0;
+    if (at < 0) error_at = wrong ? 0 : 1;
+    else if (again != 0) error_at = again == 1 ? 6 : 7;
+    else error_at = at + 2;
     if (request_accept_tick[request] != zero + at + 1)
       fail($sformatf("%s driven in cycle %0d was taken at cycle %0d, not %0d", what, at, request_accept_tick[request] - zero - 1, at));
-    if (request_refused[request] != (at >= 0 && at < 4) || request_held[request] != (at == 4 || at == 5) ||
-        request_cut[request] != (at < 0))
-      fail($sformatf("%s driven in cycle %0d: the bench took it as refused %b held %b cut %b", what, at,
-                     request_refused[request], request_held[request], request_cut[request]));
+    if (request_refused[request] != refused || request_held[request] != held || request_met[request] != met ||
+        request_cut[request] != drop)
+      fail($sformatf("%s driven in cycle %0d: the bench took it as refused %b held %b met %b cut %b", what, at,
+                     request_refused[request], request_held[request], request_met[request], request_cut[request]));
+    if (refused && request_error_tick[request] != zero + error_at)
+      fail($sformatf("%s taken %s: ERROR due in cycle %0d, not %0d", what, taken, request_error_tick[request] - zero, error_at));
 
-    // Read back: a write acts only when taken with rst_n high, and a cut table write may have acted
+    // Read back: a write acts only when it completes with OKAY
     reg_read(addr, value);
-    if (table_access && write && request_cut[request] && value === checked(new_value)) model_table[n] = value;
     if (value !== model_read(addr))
       fail($sformatf("%s taken %s: %h reads %h, expected %h", what, taken, addr, value, model_read(addr)));
     $display("shared bus, %s taken %s: hresp %b, %h reads %h", what, taken, request_resp[request], addr, value);
@@ -2144,8 +2366,20 @@
     load_multicast(16);
     bring_up();
     master_kept = 1;
-    for (int kind = 0; kind < 4; kind++)
-      for (int at = -1; at <= 6; at++) shared_case(kind, at);
+    for (int kind = 0; kind < 6; kind++)
+      for (int at = -1; at <= 6; at++) shared_case(kind, at, 0, 0);
+
+    // Held transfers met by a second reset, with the master kept or reset with the fabric
+    for (int kind = 0; kind < 4; kind++) begin
+      shared_case(kind, 4, 1, 0);
+      shared_case(kind, 4, 2, 0);
+      shared_case(kind, 5, 2, 0);
+      shared_case(kind, 4, 3, 0);
+      shared_case(kind, 5, 3, 0);
+      shared_case(kind, 4, 1, 1);
+      shared_case(kind, 5, 2, 1);
+      shared_case(kind, 5, 3, 1);
+    end
 
     $display("traffic after the resets");
     bring_up();
@@ -2184,9 +2418,9 @@
     master_kept = kept;
   endtask
 
-  // Pulse rst_n in data-phase cycle d of one transfer on a bus with this slave alone.
-  // Kinds: 0 TABLE write, 1 TABLE read, 2 register write.
-  task automatic pulse_case(int kind, int n, int d);
+  // Pulse rst_n in data-phase cycle d of one transfer of length data-phase cycles on a bus with
+  // this slave alone. Kinds: 0 TABLE write, 1 TABLE read, 2 register write.
+  task automatic pulse_case(int kind, int n, int d, int length);
     int request;
     int next;
     int limit;
@@ -2207,7 +2441,7 @@
       end
       1: begin
         what = "TABLE read";
-        request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * n), 0, 3'd2, CHECK_NONE, 0);
+        request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * n), 0, 3'd2, CHECK_MODEL, 0);
       end
       default: begin
         what = "register write";
@@ -2230,12 +2464,18 @@
     pipeline_on = 1;
     next = ahb_push(0, 0, ADDR_TABLE + 12'(4 * (n + 1)), 0, 3'd2, CHECK_MODEL, 0);
     if (master_kept) ahb_wait(request);
-    if (!request_cut[request] || !request_done[request]) begin
+    if (!request_done[request]) begin
       fail($sformatf("%s with a pulse in data-phase cycle %0d did not end", what, d));
       pipeline_on = 0;
       recover();
       return;
     end
+
+    // In its last cycle the transfer completes with OKAY; before that it gets the ERROR response
+    if (master_kept && (request_refused[request] == (d == length) || request_resp[request] !== (d != length)))
+      fail($sformatf("%s with a pulse in data-phase cycle %0d of %0d: hresp %b", what, d, length, request_resp[request]));
+    if (!master_kept && !request_cut[request])
+      fail($sformatf("%s with a pulse in data-phase cycle %0d was not dropped by its master", what, d));
     request = next;
     ahb_wait(request);
     pipeline_on = 0;
@@ -2244,19 +2484,22 @@
       recover();
       return;
     end
-    if (request_accept_tick[request] != release_tick + 4)
+    if (request_accept_tick[request] != release_tick + (d == length ? 4 : 3))
       fail($sformatf("the transfer after a pulse in data-phase cycle %0d was taken at cycle %0d, not %0d", d,
-                     request_accept_tick[request], release_tick + 4));
+                     request_accept_tick[request], release_tick + (d == length ? 4 : 3)));
 
     // The pulse reset the registers
     reg_expect(ADDR_QUEUE_LIMIT, 48, "QUEUE_LIMIT after a pulse on rst_n");
 
-    // The entry holds its old value or the written one, in both copies
+    // A TABLE write goes to the table path at the edge that ends its first data-phase cycle, and
+    // with no cell mark on the ingress pins as rst_n falls it then reaches both copies
     reg_read(ADDR_TABLE + 12'(4 * n), value);
-    if (kind == 0 && value === checked(new_entry)) model_table[n] = value;
     if (value !== model_table[n])
-      fail($sformatf("%s cut in data-phase cycle %0d: entry %0d reads %h, expected %h%s", what, d, n, value, model_table[n],
-                     kind == 0 ? $sformatf(" or %h", checked(new_entry)) : ""));
+      fail($sformatf("%s with a pulse in data-phase cycle %0d: entry %0d reads %h, expected %h", what, d, n, value,
+                     model_table[n]));
+    if (kind == 0 && (value === checked(new_entry)) != (d >= 2))
+      fail($sformatf("%s with a pulse in data-phase cycle %0d: entry %0d %s", what, d, n,
+                     d >= 2 ? "not written" : "written"));
     if (kind != 0) $display("pulse in data-phase cycle %0d of a %s, master kept %b: ended, next transfer served", d, what, master_kept);
     else if (value === checked(old_entry)) $display("pulse in data-phase cycle %0d of a %s, master kept %b: entry %0d kept", d, what, master_kept, n);
     else if (value === checked(new_entry)) $display("pulse in data-phase cycle %0d of a %s, master kept %b: entry %0d written", d, what, master_kept, n);
@@ -2290,13 +2533,61 @@
         ahb_wait(request);
         length = cycle - request_accept_tick[request];
         $display("master kept %0d, transfer kind %0d: %0d data-phase cycles uncut", kept, kind, length);
-        for (int d = 1; d <= length; d++) pulse_case(kind, n, d);
+        for (int d = 1; d <= length; d++) pulse_case(kind, n, d, length);
       end
     end
     bus_single = 0;
     master_kept = 0;
   endtask
 
+  // Power-up on a bus with this slave alone, its master on the same reset. rst_n has been low
+  // since time 0 and rises in cycle 0, after 3 rising edges for an idle master and 4 for one
+  // that reads QUEUE_LIMIT from cycle 1. With exactly 3 edges, cycle 0 may still show the last
+  // cycle of an ERROR response that the power-up contents started.
+  task automatic run_power_up(bit read);
+    int edges;
+    int zero;
+    int request;
+    logic [1:0] expected;
+    logic [31:0] data;
+    string master;
+    if (cycle != 0) begin
+      fail("a power-up test must open its run");
+      return;
+    end
+    edges = read ? 4 : 3;
+    master = read ? "reading QUEUE_LIMIT from cycle 1" : "idle";
+    $display("power-up with rst_n low for %0d edges, master %s", edges, master);
+    bus_single = 1;
+    ticks(edges - 1);
+    release_reset();
+    tick();
+    zero = cycle;
+    judge = 1;
+    request = -1;
+
+    // Ready low until the fabric leaves reset at the edge that ends cycle 2
+    for (int c = 0; c <= 8; c++) begin
+      if (c > 0) tick();
+      if (read && c == 0) request = ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 32'h30);
+      expected = (c < 3 || (read && c == 4)) ? 2'b00 : 2'b10;
+      data = (read && c == 5) ? 32'h30 : 32'h0;
+      if ({now_hreadyout, now_hresp} !== expected && !(c == 0 && edges == 3 && {now_hreadyout, now_hresp} === 2'b11))
+        fail($sformatf("power-up cycle %0d: hreadyout %b hresp %b, expected %b %b", c, now_hreadyout, now_hresp,
+                       expected[1], expected[0]));
+      if (now_hrdata !== data) fail($sformatf("power-up cycle %0d: hrdata %h, expected %h", c, now_hrdata, data));
+    end
+
+    // The read is taken at the edge that ends cycle 3
+    if (read && request_accept_tick[request] != zero + 4)
+      fail($sformatf("QUEUE_LIMIT read after power-up taken at the edge that ends cycle %0d, not 3",
+                     request_accept_tick[request] - zero - 1));
+    if (read && !request_done[request]) fail("QUEUE_LIMIT read after power-up did not complete");
+    if (read) $display("power-up: hreadyout low in cycles 0 to 2 and 4, read of %h completed in cycle 5", request_rdata[request]);
+    else $display("power-up: hreadyout low in cycles 0 to 2, high from cycle 3");
+    bus_single = 0;
+  endtask
+
   // Scan shift entered with cells in flight; the design's assertions stay quiet in test mode
   task automatic run_scan_traffic();
     load_unicast();
@@ -3025,10 +3316,15 @@
     reset_requested = 0;
     release_requested = 0;
     pulse_requested = 0;
-    assert_tick = 0;
+    low_edge = 0;
+    fall_before_edge = 0;
+    meet_due = 0;
+    dropped_request = -1;
+    dropped_error_tick = 0;
     release_tick = 0;
     active_tick = 0;
     ready_tick = 1 << 30;
+    accept_ready_tick = 1 << 30;
     reset_falls = 0;
     edge_falls = 0;
     seen_falls = 0;
@@ -3129,8 +3425,9 @@
     max_ticks = 60000;
 
     // Pins before the clock starts
+    power_up = test_name.substr(0, 7) == "power_up";
     clk = 1'b0;
-    rst_n = 1'b1;
+    rst_n = !power_up;
     test_mode = 1'b0;
     scan_en = 1'b0;
     scan_in = 8'h0;
@@ -3146,10 +3443,13 @@
     ahb_hwdata = '0;
 
     // Give the asynchronous resets an edge before the first clock edge, since
-    // registers power up in any state and an assertion may see them first
-    #(period_ns / 4.0);
-    rst_n = 1'b0;
-    #(period_ns / 4.0);
+    // registers power up in any state and an assertion may see them first. A power-up
+    // run starts the clock at time 0 with rst_n low, so the first edges see that state.
+    if (!power_up) begin
+      #(period_ns / 4.0);
+      rst_n = 1'b0;
+      #(period_ns / 4.0);
+    end
     fork
       forever #(period_ns / 2.0) clk = ~clk;
     join_none
@@ -3164,15 +3464,17 @@
       end
     join_none
 
-    // Power-on reset, judged once it has acted
+    // Power-on reset, judged once it has acted; a power-up test does its own
     $display("run %s, clock %0.2f ns", test_name, period_ns);
     running = 1;
-    tick();
-    tick();
-    judge = 1;
-    ticks(4);
-    release_reset();
-    ticks(8);
+    if (!power_up) begin
+      tick();
+      tick();
+      judge = 1;
+      ticks(4);
+      release_reset();
+      ticks(8);
+    end
 
     // A run may name several tests, separated by commas, run one after another
     for (int first = 0; first < test_name.len(); ) begin
@@ -3201,6 +3503,8 @@
         "reset_shared": run_reset_shared();
         "reset_pulse": run_reset_pulse();
         "scan_traffic": run_scan_traffic();
+        "power_up": run_power_up(0);
+        "power_up_read": run_power_up(1);
         default: fail({"unknown test ", name});
       endcase
     end
