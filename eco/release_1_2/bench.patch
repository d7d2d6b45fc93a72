diff --git a/tb/msf_table_sram.sv b/tb/msf_table_sram.sv
new file mode 100644
index 0000000..0db03cc
--- /dev/null
+++ b/tb/msf_table_sram.sv
@@ -0,0 +1,70 @@
+// Table SRAM with upsets
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [8:0]  A_ADDR,
+  input  logic [31:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [31:0] A_DOUT,
+  input  logic [31:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [8:0]  A_BIST_ADDR,
+  input  logic [31:0] A_BIST_DIN,
+  input  logic [31:0] A_BIST_BM
+);
+  import msf_upset_pkg::*;
+
+  logic [31:0] memory [512];
+  logic [31:0] read_data;
+  logic        clock;
+  logic        enable;
+  logic        write;
+  logic        read;
+  logic [8:0]  address;
+  logic [31:0] data;
+  logic [31:0] mask;
+  bit          copy_zero;
+
+  // Select the BIST port
+  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
+  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  assign A_DOUT = read_data;
+
+  always @(posedge clock) begin
+    // Claim copy 0, the only copy that serves table reads, while no lookup can run
+    if (!upset_learning && !upset_ready) begin
+      copy_zero <= 1'b0;
+    end else if (upset_learning && enable && read && !write && !copy_zero) begin
+      copy_zero <= 1'b1;
+      upset_claims = upset_claims + 1;
+      $display("table upsets: copy 0 is %m");
+    end
+
+    // Flip the requested bit; a write at the same edge wins
+    if (upset_request && upset_ready && upset_copy == (copy_zero ? 0 : 1)) begin
+      memory[upset_entry][upset_bit] <= ~memory[upset_entry][upset_bit];
+      upset_request = 1'b0;
+    end
+
+    // Write through the bit mask, reading the new word when both enables are set
+    if (enable && write) begin
+      memory[address] <= (memory[address] & ~mask) | (data & mask);
+      if (read) read_data <= (memory[address] & ~mask) | (data & mask);
+    end else if (enable && read) begin
+      read_data <= memory[address];
+    end
+  end
+
+endmodule
diff --git a/tb/msf_tb.sv b/tb/msf_tb.sv
index de84015..78eed0e 100644
--- a/tb/msf_tb.sv
+++ b/tb/msf_tb.sv
@@ -1,5 +1,6 @@
 // Akaroa-MSF top-level testbench
 module msf_tb;
+  import msf_upset_pkg::*;
   timeunit 1ns;
   timeprecision 1ps;
 
@@ -16,6 +17,7 @@ module msf_tb;
   localparam logic [11:0] ADDR_CONTROL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_QUEUE_LIMIT = 12'h008;
+  localparam logic [11:0] ADDR_TABLE_ERROR = 12'h00C;
   localparam logic [11:0] ADDR_HDROP = 12'h100;
   localparam logic [11:0] ADDR_CDROP = 12'h140;
   localparam logic [11:0] ADDR_TABLE = 12'h800;
@@ -39,6 +41,7 @@ module msf_tb;
   localparam int TRAFFIC_RANDOM = 1;
   localparam int TRAFFIC_PERMUTATION = 2;
   localparam int TRAFFIC_DIRECTED = 3;
+  localparam int TRAFFIC_MIXED = 4;
 
   // Ready patterns
   localparam int READY_HIGH = 0;
@@ -159,6 +162,17 @@ module msf_tb;
   int model_base;
   logic [31:0] model_table [512];
   bit model_known [512];
+  logic [31:0] upset_mask [2][512];
+  bit model_error;
+  bit model_error_copy;
+  int model_error_entry;
+  bit error_found;
+  bit found_copy;
+  int found_entry;
+  bit error_pending;
+  bit pending_copy;
+  int pending_entry;
+  bit clear_pending;
   longint header_drops [LINKS];
   longint contention_drops [LINKS];
   int last_drop_tick;
@@ -170,6 +184,7 @@ module msf_tb;
   logic [15:0] cell_words [RING][WORDS];
   int cell_lane [RING];
   int cell_arrival [RING];
+  bit cell_seen [RING];
   int next_id;
 
   // Model ingress and band tags
@@ -223,6 +238,8 @@ module msf_tb;
   int pool_n;
   int directed [LINKS];
   int hec_error_pct;
+  logic [15:0] hec_error_lanes;
+  bit hec_keep_connection;
   bit noise_on;
   int drive_cell [LINKS];
   int drive_word [LINKS];
@@ -304,12 +321,57 @@ module msf_tb;
     return result;
   endfunction
 
+  // Store an entry as the port does, with an even number of ones
+  function automatic logic [31:0] checked(logic [31:0] value);
+    value[30] = ^{value[31], value[29:0]};
+    return value;
+  endfunction
+
+  function automatic logic [31:0] stored(int copy, int n);
+    return model_table[n] ^ upset_mask[copy][n];
+  endfunction
+
+  function automatic logic [31:0] table_error_word();
+    logic [31:0] value;
+    value = 32'h0;
+    value[0] = model_error;
+    value[1] = model_error_copy;
+    value[24:16] = 9'(model_error_entry);
+    return value;
+  endfunction
+
+  // Record one edge; a clear at the same edge keeps the new error
+  function automatic void table_error_edge();
+    if (error_pending) begin
+      if (!model_error || clear_pending) begin
+        model_error_copy = pending_copy;
+        model_error_entry = pending_entry;
+      end
+      model_error = 1;
+    end else if (clear_pending) begin
+      model_error = 0;
+    end
+    clear_pending = 0;
+
+    // Errors found at tp = 10 are recorded at the end of tp = 11
+    error_pending = error_found;
+    pending_copy = found_copy;
+    pending_entry = found_entry;
+    error_found = 0;
+  endfunction
+
   // Model state after a reset
   function automatic void model_reset();
     model_enable = 0;
     model_queue_limit = 48;
     model_locked = 0;
     model_base = 0;
+    model_error = 0;
+    model_error_copy = 0;
+    model_error_entry = 0;
+    error_found = 0;
+    error_pending = 0;
+    clear_pending = 0;
     last_drop_tick = cycle;
     for (int i = 0; i < n_links; i++) begin
       header_drops[i] = 0;
@@ -534,16 +596,27 @@ module msf_tb;
     if (!model_locked || cycle < model_base + 11 || (cycle - model_base) % WORDS != 11) return;
     for (int lane = 0; lane < n_links; lane++) begin
       int id;
+      int n;
       logic [31:0] value;
       bit good;
+      bit in_error;
       tag_valid[lane] = 0;
       if (started_cell[lane] < 0 || started_at[lane] != cycle - 11) continue;
       if (!model_enable) continue;
       id = started_cell[lane] % RING;
-      value = model_table[cell_words[id][0][8:0]];
+      n = int'(cell_words[id][0][8:0]);
+      value = stored(lane / 8, n);
+      in_error = ^value;
       good = cell_words[id][1][7:0] == hec(cell_words[id][0], cell_words[id][1]);
-      if (good && !model_known[cell_words[id][0][8:0]]) fail($sformatf("bench sent connection %0d, never written", cell_words[id][0][8:0]));
-      good = good && value[31] && value[15:0] != 16'h0;
+      if (good && !model_known[n]) fail($sformatf("bench sent connection %0d, never written", n));
+
+      // Record the lowest link in error, whatever else the cell fails
+      if (in_error && !error_found) begin
+        error_found = 1;
+        found_copy = lane >= 8;
+        found_entry = n;
+      end
+      good = good && value[31] && value[15:0] != 16'h0 && !in_error;
       if (!good) begin
         header_drops[lane] = bump(header_drops[lane], 1);
         last_drop_tick = cycle;
@@ -598,6 +671,7 @@ module msf_tb;
         int id;
         id = int'(data) % RING;
         if (cell_words[id][2] == data) begin
+          cell_seen[id] = 1;
           sent_from[k][cell_lane[id]]++;
           if (cycle - 2 - cell_arrival[id] > latency_max) latency_max = cycle - 2 - cell_arrival[id];
           latency_count++;
@@ -625,6 +699,7 @@ module msf_tb;
     if (bad_hec) begin
       int bit_index;
       bit_index = random_below(32);
+      if (hec_keep_connection && bit_index < 9) bit_index += 9;
       if (bit_index < 16) word0[bit_index] = ~word0[bit_index];
       else word1[bit_index - 16] = ~word1[bit_index - 16];
     end
@@ -635,6 +710,7 @@ module msf_tb;
     for (int w = 4; w < n_words; w++) cell_words[index][w] = 16'(random_word());
     cell_lane[index] = lane;
     cell_arrival[index] = cycle;
+    cell_seen[index] = 0;
     return id;
   endfunction
 
@@ -649,6 +725,11 @@ module msf_tb;
         return conn_unicast(target, random_below(4));
       end
       TRAFFIC_DIRECTED: return directed[lane];
+      TRAFFIC_MIXED: begin
+        if (directed[lane] >= 0) return directed[lane];
+        if (random_below(100) >= traffic_load) return -1;
+        return pool[random_below(pool_n)];
+      end
       default: return -1;
     endcase
   endfunction
@@ -677,7 +758,7 @@ module msf_tb;
         int connection;
         connection = pick_connection(lane, permutation[lane]);
         if (connection >= 0) begin
-          drive_cell[lane] = new_cell(lane, connection, random_below(100) < hec_error_pct);
+          drive_cell[lane] = new_cell(lane, connection, random_below(100) < hec_error_pct || hec_error_lanes[lane]);
           drive_word[lane] = 0;
         end
       end
@@ -777,9 +858,12 @@ module msf_tb;
         last_clear_tick[16 + ((request_addr[request] - ADDR_CDROP) >> 2)] = cycle;
       end
       if (request_addr[request] >= ADDR_TABLE) begin
-        model_table[request_addr[request][10:2]] = value;
+        model_table[request_addr[request][10:2]] = checked(value);
         model_known[request_addr[request][10:2]] = 1;
+        upset_mask[0][request_addr[request][10:2]] = 32'h0;
+        upset_mask[1][request_addr[request][10:2]] = 32'h0;
       end
+      if (request_addr[request] == ADDR_TABLE_ERROR && request_in_reset[request]) model_error = 0;
       return;
     end
     case (request_check[request])
@@ -813,10 +897,25 @@ module msf_tb;
     if (addr == ADDR_QUEUE_LIMIT) return 32'(model_queue_limit);
     if (addr >= ADDR_HDROP && addr < ADDR_HDROP + 64) return 32'(header_drops[(addr - ADDR_HDROP) >> 2]);
     if (addr >= ADDR_CDROP && addr < ADDR_CDROP + 64) return 32'(contention_drops[(addr - ADDR_CDROP) >> 2]);
-    if (addr >= ADDR_TABLE) return model_table[addr[10:2]];
+    if (addr == ADDR_TABLE_ERROR) return table_error_word();
+    if (addr >= ADDR_TABLE) return stored(0, int'(addr[10:2]));
     return 32'h0;
   endfunction
 
+  // Apply CONTROL and TABLE_ERROR accesses at the end of the first data-phase cycle, as the registers do
+  function automatic void register_access(int request);
+    if (request_other[request] || request_noeffect[request] || request_size[request] != 3'd2) return;
+    if (reset_low || cycle < active_tick) return;
+    if (request_write[request] && request_addr[request] == ADDR_CONTROL) model_enable = request_wdata[request][0];
+    if (request_addr[request] != ADDR_TABLE_ERROR) return;
+    if (request_write[request]) begin
+      clear_pending = 1;
+    end else if (request_check[request] == CHECK_MODEL) begin
+      request_check[request] = CHECK_VALUE;
+      request_expect[request] = table_error_word();
+    end
+  endfunction
+
   function automatic void ahb_step();
     bit edge_ready;
     bit our_data;
@@ -826,7 +925,10 @@ module msf_tb;
     if (edge_ready === 1'b1) begin
       if (data_request >= 0) ahb_complete(data_request, last_hrdata, last_hresp);
       data_request = address_request;
-      if (address_request >= 0) request_accept_tick[address_request] = cycle;
+      if (address_request >= 0) begin
+        request_accept_tick[address_request] = cycle;
+        register_access(address_request);
+      end
       address_request = -1;
       data_cycles = 0;
     end
@@ -970,6 +1072,7 @@ module msf_tb;
     drive_ingress();
     for (int k = 0; k < n_links; k++) out_ready[k] = ready_level(k, ready_mode[k]);
     ahb_step();
+    table_error_edge();
 
     last_hreadyout = now_hreadyout;
     last_hresp = now_hresp;
@@ -1553,7 +1656,7 @@ module msf_tb;
     $display("unused addresses and transfers of other sizes");
     for (int i = 0; i < n_snaps; i++) begin
       logic [11:0] unused;
-      unused = i < 4 ? 12'h00C + 12'(4 * random_below(61)) : 12'h180 + 12'(4 * random_below(416));
+      unused = i < 4 ? 12'h010 + 12'(4 * random_below(60)) : 12'h180 + 12'(4 * random_below(416));
       void'(ahb_push(0, 1, unused, random_word(), 3'd2, CHECK_NONE, 0));
       void'(ahb_push(0, 0, unused, 0, 3'd2, CHECK_VALUE, 0));
     end
@@ -1672,6 +1775,10 @@ module msf_tb;
         addr = ADDR_QUEUE_LIMIT;
         value = 32'(20 + iteration);
       end
+      3: begin
+        addr = ADDR_TABLE_ERROR;
+        value = random_word();
+      end
       default: begin
         addr = ADDR_TABLE + 12'(4 * (CONN_SPARE + iteration));
         value = entry(16'(1 << iteration), iteration % 4);
@@ -1700,6 +1807,8 @@ module msf_tb;
     if (request_cut[request]) fail("write after the release was cut");
     if (delay == 0 && request_accept_tick[request] != release_tick + 1)
       fail($sformatf("address phase taken at cycle %0d, not at the first edge after rst_n rose (%0d)", request_accept_tick[request], release_tick + 1));
+    if (kind == 2) value = checked(value);
+    if (kind == 3) value = 32'h0;
     request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_VALUE, value);
     ahb_wait(request);
     reg_check(ADDR_STATUS);
@@ -1823,12 +1932,12 @@ module msf_tb;
       release_reset();
       ticks(6);
       reg_read(ADDR_TABLE + 12'(4 * n), value);
-      if (value !== old_entry && value !== new_entry)
-        fail($sformatf("table entry after a reset in its write is %h, neither %h nor %h", value, old_entry, new_entry));
-      if (iteration == 13 && value !== new_entry) fail("a table write completed before the reset was lost");
+      if (value !== checked(old_entry) && value !== checked(new_entry))
+        fail($sformatf("table entry after a reset in its write is %h, neither %h nor %h", value, checked(old_entry), checked(new_entry)));
+      if (iteration == 13 && value !== checked(new_entry)) fail("a table write completed before the reset was lost");
       model_table[n] = value;
       model_known[n] = 1;
-      $display("reset %0d cycles into a table write: entry %s", offset, value === new_entry ? "written" : "kept");
+      $display("reset %0d cycles into a table write: entry %s", offset, value === checked(new_entry) ? "written" : "kept");
 
       // Links of both copies route the entry alike
       bring_up();
@@ -2016,6 +2125,487 @@ module msf_tb;
     check_conservation();
   endtask
 
+  function automatic logic [31:0] record_word(bit error, int copy, int n);
+    logic [31:0] value;
+    value = 32'h0;
+    value[0] = error;
+    value[1] = 1'(copy);
+    value[24:16] = 9'(n);
+    return value;
+  endfunction
+
+  // Read a register against the model once the drop pulses settle
+  task automatic reg_settled(logic [11:0] addr, output logic [31:0] value);
+    int request;
+    int limit;
+    limit = cycle + 200;
+    while (cycle - last_drop_tick < 64 && cycle < limit) tick();
+    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_MODEL, 0);
+    ahb_wait(request);
+    value = request_rdata[request];
+  endtask
+
+  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
+    logic [31:0] value;
+    reg_settled(addr, value);
+    if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, addr, value, expected));
+  endtask
+
+  // Tell the copies apart by a table read before the cell timer locks
+  task automatic identify_copies();
+    logic [31:0] value;
+    if (model_locked) fail("copies identified with the cell timer locked");
+    upset_claims = 0;
+    upset_learning = 1;
+    reg_read(ADDR_TABLE, value);
+    upset_learning = 0;
+    if (upset_claims != 1) fail($sformatf("%0d table copies took the read that marks copy 0", upset_claims));
+    upset_ready = 1;
+  endtask
+
+  // Flip one stored bit of one copy at tp = 20, clear of every lookup
+  task automatic upset(int copy, int n, int bit_index);
+    int limit;
+    wait_boundary(21);
+    upset_copy = copy;
+    upset_entry = n;
+    upset_bit = bit_index;
+    upset_request = 1;
+    limit = cycle + 4;
+    while (upset_request && cycle < limit) tick();
+    if (upset_request) begin
+      fail($sformatf("no table copy took the upset of entry %0d in copy %0d", n, copy));
+      upset_request = 0;
+    end
+    upset_mask[copy][n][bit_index] = ~upset_mask[copy][n][bit_index];
+  endtask
+
+  task automatic wait_seen(int id, string what);
+    int limit;
+    limit = cycle + 12 * WORDS;
+    while (!cell_seen[id % RING] && cycle < limit) tick();
+    if (!cell_seen[id % RING]) fail($sformatf("%s: cell %0d never left the fabric", what, id));
+  endtask
+
+  task automatic expect_dropped(int id, string what);
+    if (cell_seen[id % RING]) fail($sformatf("%s: cell %0d reached an output", what, id));
+  endtask
+
+  task automatic repair(int n);
+    table_write(n, model_table[n]);
+    ahb_wait_all();
+  endtask
+
+  // Send two cells against an upset entry and one on the other copy's link, then repair it
+  task automatic upset_case(int copy, int n, int bit_index, int lane, int other, string field);
+    int dropped [2];
+    int kept;
+    int id;
+    logic [11:0] counter;
+    $display("upset of %s bit %0d in copy %0d, entry %0d, link %0d", field, bit_index, copy, n, lane);
+    counter = ADDR_HDROP + 12'(4 * lane);
+    reg_write(ADDR_TABLE_ERROR, random_word());
+    reg_write(counter, random_word());
+    upset(copy, n, bit_index);
+    for (int t = 0; t < 2; t++) begin
+      directed[lane] = n;
+      if (t == 0) directed[other] = n;
+      emit_cell_time();
+      dropped[t] = started_cell[lane];
+      if (t == 0) kept = started_cell[other];
+    end
+    cell_times(3);
+    reg_expect(counter, 2, "two cells on an entry in error");
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, copy, n), "record of the upset");
+    expect_dropped(dropped[0], "entry in error");
+    expect_dropped(dropped[1], "entry in error");
+    wait_seen(kept, "same entry in the other copy");
+
+    // Rewrite the entry and send again
+    repair(n);
+    reg_write(ADDR_TABLE_ERROR, 0);
+    directed[lane] = n;
+    emit_cell_time();
+    id = started_cell[lane];
+    wait_seen(id, "repaired entry");
+    reg_expect(counter, 2, "repaired entry");
+    reg_expect(ADDR_TABLE_ERROR, record_word(0, copy, n), "record after the clear");
+  endtask
+
+  // Send a cell and aim a register access at the end of one tp of its cell time. An access
+  // pushed now is driven in the next cycle, taken at that cycle's edge, and acts at the end of
+  // its first data-phase cycle.
+  task automatic aimed_access(bit write, logic [11:0] addr, logic [31:0] data, int lane, int n, int phase,
+                              output int request);
+    int start;
+    ahb_wait_all();
+    directed[lane] = n;
+    emit_cell_time();
+    start = cycle;
+    ticks(phase - 1);
+    request = ahb_push(0, write, addr, data, 3'd2, write ? CHECK_NONE : CHECK_MODEL, 0);
+    ahb_wait(request);
+    if (request_accept_tick[request] != start + 1 + phase)
+      fail($sformatf("access aimed at the end of tp = %0d was taken at cycle %0d, not %0d", phase,
+                     request_accept_tick[request], start + 1 + phase));
+  endtask
+
+  // Sweep reads, then clears, across the end of tp = 11, where the error is recorded
+  task automatic edge_sweep(int lane, int n, int old_lane, int old_n);
+    logic [31:0] seen [6];
+    int request;
+    int last_clear;
+    last_clear = 99;
+    for (int i = 0; i < 6; i++) begin
+      wait_boundary(20);
+      reg_write(ADDR_TABLE_ERROR, 0);
+      aimed_access(0, ADDR_TABLE_ERROR, 0, lane, n, 8 + i, request);
+      seen[i] = request_rdata[request];
+      if (seen[i][0] == 1'b0) last_clear = 8 + i;
+    end
+    $display("reads at the end of tp = 8 to 13 see ERROR %b %b %b %b %b %b", seen[0][0], seen[1][0], seen[2][0],
+             seen[3][0], seen[4][0], seen[5][0]);
+    for (int i = 0; i < 6; i++)
+      if (seen[i][0] !== (8 + i > last_clear))
+        fail($sformatf("a read at the end of tp = %0d sees ERROR %b", 8 + i, seen[i][0]));
+    if (last_clear != 11)
+      fail($sformatf("the last read without the error acts at the end of tp = %0d, not at the end of tp = 11", last_clear));
+    $display("a read at the end of tp = %0d is the last without the error: the error is recorded at that edge", last_clear);
+
+    for (int phase = 8; phase <= 13; phase++) begin
+      logic [31:0] expected;
+      wait_boundary(20);
+      reg_write(ADDR_TABLE_ERROR, 0);
+      directed[old_lane] = old_n;
+      emit_cell_time();
+      aimed_access(1, ADDR_TABLE_ERROR, random_word(), lane, n, phase, request);
+      expected = phase <= 11 ? record_word(1, lane / 8, n) : record_word(0, old_lane / 8, old_n);
+      reg_expect(ADDR_TABLE_ERROR, expected, $sformatf("clear at the end of tp = %0d", phase));
+      if (phase == 11 || phase == 12) begin
+        logic [31:0] value;
+        reg_read(ADDR_TABLE_ERROR, value);
+        $display("clear acting at cycle %0d, the end of tp = %0d: TABLE_ERROR reads %h", request_accept_tick[request],
+                 (request_accept_tick[request] - model_base - 1) % WORDS, value);
+      end
+    end
+  endtask
+
+  // Write ENABLE at the end of tp = 9, 10 and 11 of cell times with a lookup in error.
+  // The value during tp = 10 decides the drop and the record alike.
+  task automatic enable_sweep(bit value, int lane, int n);
+    int request;
+    string action;
+    action = value ? "set" : "cleared";
+    for (int phase = 9; phase <= 11; phase++) begin
+      logic [31:0] drops;
+      logic [31:0] record;
+      bit decided;
+      wait_boundary(14);
+      reg_write(ADDR_CONTROL, 32'(!value));
+      reg_write(ADDR_TABLE_ERROR, 0);
+      reg_write(ADDR_HDROP + 12'(4 * lane), 0);
+      aimed_access(1, ADDR_CONTROL, 32'(value), lane, n, phase, request);
+      reg_settled(ADDR_HDROP + 12'(4 * lane), drops);
+      reg_settled(ADDR_TABLE_ERROR, record);
+      decided = phase < 10 ? value : !value;
+      $display("ENABLE %s at the end of tp = %0d: link %0d counts %0d drops, ERROR %b", action, phase, lane, drops,
+               record[0]);
+      if ((drops == 32'h1) !== record[0]) fail($sformatf("ENABLE written at the end of tp = %0d: %0d drops but ERROR %b",
+                                                          phase, drops, record[0]));
+      if (drops !== 32'(decided)) fail($sformatf("ENABLE written at the end of tp = %0d: %0d drops, expected %0d", phase,
+                                                 drops, decided));
+      if (decided && record !== record_word(1, lane / 8, n))
+        fail($sformatf("ENABLE written at the end of tp = %0d: TABLE_ERROR reads %h, expected %h", phase, record,
+                       record_word(1, lane / 8, n)));
+    end
+  endtask
+
+  // Cut a TABLE read of an entry in error with rst_n low over one edge of its data phase, then
+  // repair the entry and switch cells on it. The port registers the table request at the end of
+  // the first data-phase cycle, so edge 2 is the one at which the table path takes it. Each pass
+  // first times an uncut read: with the cell timer unlocked every slot is free, so the read takes
+  // no wait and its length is the same every time.
+  task automatic table_read_reset(int n, int lane, int other, int offset, inout int latency);
+    int start;
+    int request;
+    int length;
+    logic [11:0] addr;
+    addr = ADDR_TABLE + 12'(4 * n);
+
+    // Unlock the cell timer, then put the entry in error
+    assert_reset(0.2);
+    tick();
+    ticks(3);
+    release_reset();
+    ticks(8);
+    upset(0, n, 2 + offset);
+
+    // Time an uncut read
+    ahb_wait_all();
+    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_VALUE, stored(0, n));
+    ahb_wait(request);
+    length = cycle - request_accept_tick[request];
+    if (latency < 0) latency = length;
+    if (length != latency) fail($sformatf("TABLE read with every slot free took %0d edges, earlier %0d", length, latency));
+    if (offset >= latency) fail($sformatf("edge %0d is past the end of a %0d-edge TABLE read", offset, latency));
+
+    // The address phase is taken two edges after the push. rst_n falls just before edge
+    // offset of the data phase and rises at the falling edge after it.
+    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_NONE, 0);
+    start = cycle;
+    ticks(1 + offset);
+    assert_reset(0.45);
+    release_reset();
+    tick();
+    if (request_accept_tick[request] != start + 2)
+      fail($sformatf("TABLE read taken at cycle %0d, not %0d", request_accept_tick[request], start + 2));
+    if (!request_cut[request] || cycle != request_accept_tick[request] + offset)
+      fail($sformatf("TABLE read was not in flight at edge %0d of its data phase", offset));
+    ticks(8);
+
+    // Repair, switch, and read the record just after the first tp = 11
+    repair(n);
+    bring_up();
+    start_traffic(TRAFFIC_DIRECTED, 100, 4);
+    directed[other] = n;
+    aimed_access(0, ADDR_TABLE_ERROR, 0, lane, n, 12, request);
+    $display("rst_n low over edge %0d of a %0d-edge TABLE read of entry %0d in error: TABLE_ERROR %h at tp = 12",
+             offset, latency, n, request_rdata[request]);
+    if (request_rdata[request] !== 32'h0)
+      fail($sformatf("TABLE read cut at edge %0d recorded %h", offset, request_rdata[request]));
+    wait_seen(started_cell[lane], "repaired entry after the reset");
+    wait_seen(started_cell[other], "repaired entry after the reset");
+    check_counters();
+    drain(20);
+  endtask
+
+  task automatic run_parity();
+    int special [8];
+    int id;
+    int request;
+    int latency;
+    logic [31:0] value;
+    logic [15:0] map;
+
+    $display("TABLE_ERROR after power-on reset, and written while clear");
+    reg_expect(ADDR_TABLE_ERROR, 32'h0, "reset value");
+    reg_write(ADDR_TABLE_ERROR, 32'hFFFF_FFFF);
+    reg_expect(ADDR_TABLE_ERROR, 32'h0, "all ones written while clear");
+
+    // Write entries as software does, bit 30 random
+    load_unicast();
+    load_multicast(32);
+    load_special();
+    for (int j = 0; j < 32; j++) table_write(CONN_SPARE + 70 + j, random_word());
+    for (int j = 0; j < 24; j++) begin
+      map = 16'h0;
+      while ($countones(map) < 2) map = 16'(random_word());
+      table_write(CONN_SPARE + 10 + j, entry(map, random_below(4)));
+    end
+    value = entry(16'h00F0, 2);
+    value[31] = 1'b0;
+    table_write(CONN_SPARE + 40, value);
+    ahb_wait_all();
+    for (int j = 0; j < 8; j++) void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * (CONN_SPARE + 70 + j)), 0, 3'd2, CHECK_MODEL, 0));
+    ahb_wait_all();
+    identify_copies();
+    bring_up();
+
+    $display("table written as before, traffic on every kind of entry");
+    pool_n = 0;
+    for (int i = 0; i < 64; i++) begin
+      pool[pool_n] = i;
+      pool_n++;
+    end
+    for (int j = 0; j < 32; j++) begin
+      pool[pool_n] = CONN_MULTI + j;
+      pool_n++;
+      pool[pool_n] = CONN_SPARE + 70 + j;
+      pool_n++;
+    end
+    pool[pool_n] = CONN_BROADCAST;
+    pool[pool_n + 1] = CONN_INVALID;
+    pool[pool_n + 2] = CONN_EMPTY;
+    pool_n += 3;
+    start_traffic(TRAFFIC_MIXED, 25, 6);
+    cell_times(20);
+    reg_expect(ADDR_TABLE_ERROR, 32'h0, "table written through the port");
+    drain(80);
+    check_counters();
+
+    // Keep light unicast traffic from here on
+    pool_n = 64;
+    start_traffic(TRAFFIC_MIXED, 40, 4);
+    upset_case(0, CONN_SPARE + 10, 9, 0, 8, "map");
+    upset_case(1, CONN_SPARE + 11, 3, 15, 7, "map");
+    upset_case(0, CONN_SPARE + 12, 16, 7, 15, "prio");
+    upset_case(1, CONN_SPARE + 13, 17, 8, 0, "prio");
+    upset_case(0, CONN_SPARE + 14, 31, 7, 8, "valid");
+    upset_case(1, CONN_SPARE + 15, 31, 15, 0, "valid");
+    upset_case(0, CONN_SPARE + 16, 22, 0, 15, "reserved");
+    upset_case(1, CONN_SPARE + 17, 29, 8, 7, "reserved");
+    upset_case(0, CONN_SPARE + 18, 30, 7, 15, "check");
+    upset_case(1, CONN_SPARE + 19, 30, 8, 0, "check");
+
+    $display("two links in error in one cell time");
+    for (int j = 0; j < 4; j++) special[j] = CONN_SPARE + 20 + j;
+    upset(0, special[3], 4);
+    upset(1, special[0], 11);
+    upset(1, special[2], 20);
+    upset(1, special[1], 1);
+    reg_write(ADDR_TABLE_ERROR, 0);
+    directed[7] = special[3];
+    directed[8] = special[0];
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, special[3]), "links 7 and 8 in error");
+    reg_write(ADDR_TABLE_ERROR, 0);
+    directed[10] = special[2];
+    directed[13] = special[1];
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 1, special[2]), "links 10 and 13 in error");
+
+    $display("errors in later cell times while ERROR is set");
+    reg_write(ADDR_HDROP, 0);
+    for (int t = 0; t < 3; t++) begin
+      directed[0] = special[3];
+      directed[9] = special[0];
+      emit_cell_time();
+    end
+    cell_times(1);
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 1, special[2]), "first record kept");
+    reg_expect(ADDR_HDROP, 3, "later errors counted");
+    for (int j = 0; j < 4; j++) repair(special[j]);
+
+    $display("entry in error whose valid bit is clear");
+    reg_write(ADDR_TABLE_ERROR, 0);
+    reg_write(ADDR_HDROP + 12'(4 * 4), 0);
+    directed[4] = CONN_SPARE + 40;
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_TABLE_ERROR, record_word(0, 1, special[2]), "invalid entry without error");
+    upset(0, CONN_SPARE + 40, 5);
+    directed[4] = CONN_SPARE + 40;
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_HDROP + 12'(4 * 4), 2, "one drop a cell on an invalid entry");
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 40), "invalid entry in error");
+    repair(CONN_SPARE + 40);
+
+    $display("entry in error and a wrong HEC in one cell");
+    reg_write(ADDR_TABLE_ERROR, 0);
+    reg_write(ADDR_HDROP + 12'(4 * 11), 0);
+    upset(1, CONN_SPARE + 24, 25);
+    hec_keep_connection = 1;
+    hec_error_lanes = 16'h0800;
+    directed[11] = CONN_SPARE + 24;
+    emit_cell_time();
+    cell_times(1);
+    hec_error_lanes = 16'h0;
+    id = started_cell[11];
+    if (cell_words[id % RING][1][7:0] == hec(cell_words[id % RING][0], cell_words[id % RING][1]))
+      fail("the cell meant to carry a wrong HEC has a correct one");
+    reg_expect(ADDR_HDROP + 12'(4 * 11), 1, "wrong HEC and entry in error");
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 1, CONN_SPARE + 24), "wrong HEC and entry in error");
+
+    $display("entry in error while ENABLE is clear");
+    upset(0, CONN_SPARE + 25, 2);
+    wait_boundary(14);
+    reg_write(ADDR_CONTROL, 0);
+    reg_write(ADDR_TABLE_ERROR, 0);
+    reg_write(ADDR_HDROP + 12'(4 * 2), 0);
+    directed[2] = CONN_SPARE + 25;
+    directed[12] = CONN_SPARE + 24;
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_HDROP + 12'(4 * 2), 0, "error while ENABLE is clear");
+    reg_expect(ADDR_TABLE_ERROR, record_word(0, 1, CONN_SPARE + 24), "error while ENABLE is clear");
+    wait_boundary(14);
+    bring_up();
+    directed[2] = CONN_SPARE + 25;
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_HDROP + 12'(4 * 2), 1, "the same error with ENABLE set");
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 25), "the same error with ENABLE set");
+
+    $display("TABLE reads of entries in error");
+    reg_write(ADDR_TABLE_ERROR, 0);
+    request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * (CONN_SPARE + 25)), 0, 3'd2, CHECK_VALUE, model_table[CONN_SPARE + 25] ^ 32'h4);
+    ahb_wait(request);
+    request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * (CONN_SPARE + 24)), 0, 3'd2, CHECK_VALUE, model_table[CONN_SPARE + 24]);
+    ahb_wait(request);
+    cell_times(2);
+    reg_expect(ADDR_TABLE_ERROR, record_word(0, 0, CONN_SPARE + 25), "after TABLE reads");
+    repair(CONN_SPARE + 24);
+
+    $display("TABLE_ERROR written at the edge that records an error");
+    upset(0, CONN_SPARE + 26, 14);
+    upset(1, CONN_SPARE + 27, 19);
+    edge_sweep(3, CONN_SPARE + 26, 12, CONN_SPARE + 27);
+    repair(CONN_SPARE + 26);
+    repair(CONN_SPARE + 27);
+    check_counters();
+
+    $display("ENABLE written at the end of tp = 10");
+    upset(0, CONN_SPARE + 29, 12);
+    upset(1, CONN_SPARE + 30, 27);
+    enable_sweep(0, 7, CONN_SPARE + 29);
+    enable_sweep(1, 8, CONN_SPARE + 30);
+    repair(CONN_SPARE + 29);
+    repair(CONN_SPARE + 30);
+    check_counters();
+
+    // Reset late in tp = 11, after link 5's error is found and before it is recorded
+    $display("rst_n alone in mid-traffic");
+    upset(1, CONN_SPARE + 28, 7);
+    directed[5] = CONN_SPARE + 25;
+    cell_times(2);
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 25), "before the reset");
+    wait_boundary(12);
+    assert_reset(0.3);
+    directed[5] = -1;
+    tick();
+    ticks(3);
+    reset_release_access(0, 3, 0);
+    reg_expect(ADDR_TABLE_ERROR, 32'h0, "after the reset");
+    reg_check(ADDR_TABLE + 12'(4 * (CONN_SPARE + 25)));
+    bring_up();
+    start_traffic(TRAFFIC_MIXED, 40, 7);
+    if ((boundary - release_tick) % WORDS == 0) boundary += 5;
+    cell_times(3);
+    reg_expect(ADDR_TABLE_ERROR, 32'h0, "the error cut by the reset is lost");
+    reg_write(ADDR_HDROP + 12'(4 * 6), 0);
+    directed[6] = CONN_SPARE + 25;
+    directed[14] = CONN_SPARE + 28;
+    emit_cell_time();
+    cell_times(1);
+    reg_expect(ADDR_HDROP + 12'(4 * 6), 1, "error kept through the reset");
+    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 25), "error kept through the reset");
+    repair(CONN_SPARE + 25);
+    repair(CONN_SPARE + 28);
+
+    $display("repaired table under traffic");
+    reg_write(ADDR_TABLE_ERROR, 0);
+    pool_n = 0;
+    for (int j = 0; j < 24; j++) begin
+      pool[pool_n] = CONN_SPARE + 10 + j;
+      pool_n++;
+    end
+    traffic_load = 50;
+    cell_times(12);
+    reg_expect(ADDR_TABLE_ERROR, record_word(0, 0, CONN_SPARE + 25), "repaired table");
+    drain(80);
+    check_counters();
+    check_conservation();
+
+    $display("rst_n over one edge of a TABLE read of an entry in error");
+    table_write(CONN_SPARE + 50, entry(16'h0C30, 1));
+    ahb_wait_all();
+    latency = -1;
+    for (int offset = 1; offset <= 5; offset++) table_read_reset(CONN_SPARE + 50, 3, 12, offset, latency);
+  endtask
+
   // Bench state, every variable set explicitly
   task automatic init_bench();
     errors = 0;
@@ -2035,6 +2625,8 @@ module msf_tb;
     boundary = 0;
     pool_n = 0;
     hec_error_pct = 0;
+    hec_error_lanes = 16'h0;
+    hec_keep_connection = 0;
     noise_on = 0;
     shot_tick = -1;
     shot_mask = 16'h0;
@@ -2069,7 +2661,16 @@ module msf_tb;
     for (int n = 0; n < n_entries; n++) begin
       model_table[n] = 32'h0;
       model_known[n] = 0;
-    end
+      upset_mask[0][n] = 32'h0;
+      upset_mask[1][n] = 32'h0;
+    end
+    upset_learning = 0;
+    upset_ready = 0;
+    upset_claims = 0;
+    upset_request = 0;
+    upset_copy = 0;
+    upset_entry = 0;
+    upset_bit = 0;
     for (int lane = 0; lane < n_links; lane++) begin
       drive_cell[lane] = 0;
       drive_word[lane] = WORDS;
@@ -2080,6 +2681,7 @@ module msf_tb;
     for (int i = 0; i < n_ring; i++) begin
       cell_lane[i] = 0;
       cell_arrival[i] = 0;
+      cell_seen[i] = 0;
       for (int w = 0; w < n_words; w++) cell_words[i][w] = 16'h0;
     end
     model_reset();
@@ -2169,6 +2771,7 @@ module msf_tb;
       "r2": run_reuse();
       "r6": run_table_reset();
       "r7": run_ready_toggle();
+      "parity": run_parity();
       default: fail({"unknown test ", test_name});
     endcase
     $display("FIGURE cycles %0d", cycle);
diff --git a/tb/msf_upset_pkg.sv b/tb/msf_upset_pkg.sv
new file mode 100644
index 0000000..17ef718
--- /dev/null
+++ b/tb/msf_upset_pkg.sv
@@ -0,0 +1,15 @@
+// Table upset requests
+package msf_upset_pkg;
+
+  // Identify copy 0 by a table read made before the cell timer locks
+  bit upset_learning;
+  bit upset_ready;
+  int upset_claims;
+
+  // Request one bit flip, taken by the named copy at its next clock edge
+  bit upset_request;
+  int upset_copy;
+  int upset_entry;
+  int upset_bit;
+
+endpackage
