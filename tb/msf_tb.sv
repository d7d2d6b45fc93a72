// Akaroa-MSF top-level testbench
module msf_tb;
  import msf_upset_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 16;
  localparam int WORDS = 32;
  localparam int L = msf_pkg::CONC_OUTPUTS;
  localparam int BUFFER_CELLS = 128;
  localparam int PREFETCH = 8;
  localparam int RING = 16384;
  localparam int QDEPTH = 256;
  localparam int REQUESTS = 256;
  localparam int BAND_DELAY = 13;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QUEUE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_TABLE_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_HDROP = 12'h100;
  localparam logic [11:0] ADDR_CDROP = 12'h140;
  localparam logic [11:0] ADDR_TABLE = 12'h800;

  // Connection plan
  localparam int CONN_MULTI = 300;
  localparam int CONN_BROADCAST = 200;
  localparam int CONN_INVALID = 201;
  localparam int CONN_EMPTY = 202;
  localparam int CONN_PROBE = 204;
  localparam int CONN_LANE = 220;
  localparam int CONN_SPARE = 400;

  // Request checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_MODEL = 2;
  localparam int CHECK_WINDOW = 3;

  // Generator modes
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_PERMUTATION = 2;
  localparam int TRAFFIC_DIRECTED = 3;
  localparam int TRAFFIC_MIXED = 4;

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_P16_GOOD = 3;
  localparam int READY_P16_BAD = 4;
  localparam int READY_P32_FIRST = 5;
  localparam int READY_P32_SECOND = 6;
  localparam int READY_DIP_AT_EDGE = 7;
  localparam int READY_DIP_AFTER_EDGE = 8;

  // Fabric ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [255:0] in_data;
  logic [15:0] in_valid;
  logic [15:0] in_soc;
  logic [255:0] out_data;
  logic [15:0] out_valid;
  logic [15:0] out_soc;
  logic [15:0] out_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // AHB bus with another slave: ready comes from the slave that owns the data phase.
  // On a bus with this slave alone, ready is its own ready at every edge.
  logic bus_ours;
  logic other_ready;
  bit bus_single;
  assign ahb_hready = (bus_single || bus_ours) ? ahb_hreadyout : other_ready;

  msf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_soc(in_soc),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_soc(out_soc),
    .out_ready(out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // Loop bounds held in variables, so that loops stay loops when inlined
  int n_links;
  int n_groups;
  int n_outputs;
  int n_words;
  int n_cells;
  int n_ring;
  int n_requests;
  int n_entries;
  int n_counters;
  int n_snaps;

  // Run control
  bit running;
  event stepped;
  string test_name;
  real period_ns;
  int cycle;
  int max_ticks;
  int errors;
  int shown_errors;
  string first_error;
  bit judge;
  bit egress_judged;
  int unsigned random_state;

  // Reset tracking
  bit reset_low;
  bit reset_requested;
  bit release_requested;
  bit pulse_requested;
  int assert_tick;
  int release_tick;
  int active_tick;
  int ready_tick;
  int reset_falls;
  int edge_falls;
  int seen_falls;
  logic edge_rst_n;

  // AHB master kept running through a reset, rather than reset with the fabric
  bit master_kept;

  // Sampled outputs of this cycle and the previous one
  logic [15:0] now_valid;
  logic [15:0] now_soc;
  logic [255:0] now_data;
  logic now_hreadyout;
  logic now_hresp;
  logic [31:0] now_hrdata;
  logic last_hreadyout;
  logic last_hresp;
  logic [31:0] last_hrdata;
  logic last_bus_ours;
  logic last_other_ready;

  // Model registers and table
  bit model_enable;
  int model_queue_limit;
  bit model_locked;
  int model_base;
  logic [31:0] model_table [512];
  bit model_known [512];
  logic [31:0] upset_mask [2][512];
  bit model_error;
  bit model_error_copy;
  int model_error_entry;
  bit error_found;
  bit found_copy;
  int found_entry;
  bit error_pending;
  bit pending_copy;
  int pending_entry;
  bit clear_pending;
  longint header_drops [LINKS];
  longint contention_drops [LINKS];
  int last_drop_tick;
  int last_clear_tick [32];
  longint snapshot [8][32];
  int snapshot_index;

  // Cell store
  logic [15:0] cell_words [RING][WORDS];
  int cell_lane [RING];
  int cell_arrival [RING];
  bit cell_seen [RING];
  int next_id;

  // Model ingress and band tags
  int started_cell [LINKS];
  int started_at [LINKS];
  bit tag_valid [LINKS];
  logic [15:0] tag_map [LINKS];
  logic [1:0] tag_prio [LINKS];
  int tag_cell [LINKS];
  bit tags_ready [4];

  // Model partitions
  int recency [4][LINKS];
  bit free_map [4][BUFFER_CELLS];
  int free_count [4];
  int late_free [4];
  int copies [4][BUFFER_CELLS];
  int cell_of [4][BUFFER_CELLS];
  bit sole_free [4][BUFFER_CELLS];
  int queue_cells [LINKS][QDEPTH];
  int queue_head [LINKS];
  int queue_count [LINKS];
  int next_reg [LINKS];
  int busy_until [LINKS];
  int send_number [LINKS];
  int send_free_at [LINKS];

  // Expected egress cells
  int due_cell [LINKS][4];
  int due_at [LINKS][4];
  int due_head [LINKS];
  int due_count [LINKS];

  // Observations at the pins
  int sent_cells [LINKS];
  int sent_from [LINKS][LINKS];
  int last_soc [LINKS];
  int offered [LINKS];
  bit window_on;
  longint window_busy;
  longint window_cycles;
  int latency_max;
  int latency_count;

  // Traffic generator
  bit traffic_on;
  int traffic_mode;
  int traffic_load;
  int boundary;
  int pool [256];
  int pool_n;
  int directed [LINKS];
  int hec_error_pct;
  logic [15:0] hec_error_lanes;
  bit hec_keep_connection;
  bit noise_on;
  int drive_cell [LINKS];
  int drive_word [LINKS];
  int shot_tick;
  logic [15:0] shot_mask;
  int shot_connection;
  int pulse_tick;
  int pulse_last;
  logic [15:0] pulse_mask;
  int ready_mode [LINKS];

  // AHB master
  bit request_other [REQUESTS];
  bit request_write [REQUESTS];
  logic [11:0] request_addr [REQUESTS];
  logic [31:0] request_wdata [REQUESTS];
  logic [2:0] request_size [REQUESTS];
  int request_wait [REQUESTS];
  int request_check [REQUESTS];
  logic [31:0] request_expect [REQUESTS];
  bit request_done [REQUESTS];
  bit request_cut [REQUESTS];
  bit request_in_reset [REQUESTS];
  bit request_refused [REQUESTS];
  bit request_held [REQUESTS];
  logic [31:0] request_rdata [REQUESTS];
  logic request_resp [REQUESTS];
  int request_accept_tick [REQUESTS];
  int request_tail;
  int request_next;
  int address_request;
  int data_request;
  int data_cycles;
  bit error_first;
  bit pipeline_on;

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= shown_errors) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random_word() % n);
  endfunction

  function automatic logic [7:0] crc8(logic [23:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ bytes[i]) crc = {crc[6:0], 1'b0} ^ 8'h07;
      else crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [7:0] hec(logic [15:0] word0, logic [15:0] word1);
    return crc8({word0, word1[15:8]}) ^ 8'h55;
  endfunction

  function automatic int group_delay(int g);
    return BAND_DELAY + (g >= 2 ? 1 : 0);
  endfunction

  function automatic int conn_unicast(int k, int prio);
    return prio * 16 + k;
  endfunction

  function automatic longint bump(longint value, int amount);
    longint result;
    result = value + longint'(amount);
    if (result > 64'hFFFF_FFFF) result = 64'hFFFF_FFFF;
    return result;
  endfunction

  // Store an entry as the port does, with an even number of ones
  function automatic logic [31:0] checked(logic [31:0] value);
    value[30] = ^{value[31], value[29:0]};
    return value;
  endfunction

  function automatic logic [31:0] stored(int copy, int n);
    return model_table[n] ^ upset_mask[copy][n];
  endfunction

  function automatic logic [31:0] table_error_word();
    logic [31:0] value;
    value = 32'h0;
    value[0] = model_error;
    value[1] = model_error_copy;
    value[24:16] = 9'(model_error_entry);
    return value;
  endfunction

  // Record one edge; a clear at the same edge keeps the new error
  function automatic void table_error_edge();
    if (error_pending) begin
      if (!model_error || clear_pending) begin
        model_error_copy = pending_copy;
        model_error_entry = pending_entry;
      end
      model_error = 1;
    end else if (clear_pending) begin
      model_error = 0;
    end
    clear_pending = 0;

    // Errors found at tp = 10 are recorded at the end of tp = 11
    error_pending = error_found;
    pending_copy = found_copy;
    pending_entry = found_entry;
    error_found = 0;
  endfunction

  // Model state after a reset
  function automatic void model_reset();
    model_enable = 0;
    model_queue_limit = 48;
    model_locked = 0;
    model_base = 0;
    model_error = 0;
    model_error_copy = 0;
    model_error_entry = 0;
    error_found = 0;
    error_pending = 0;
    clear_pending = 0;
    last_drop_tick = cycle;
    for (int i = 0; i < n_links; i++) begin
      header_drops[i] = 0;
      contention_drops[i] = 0;
      started_cell[i] = -1;
      started_at[i] = 0;
      tag_valid[i] = 0;
      queue_head[i] = 0;
      queue_count[i] = 0;
      next_reg[i] = -1;
      busy_until[i] = 0;
      send_number[i] = -1;
      send_free_at[i] = -1;
      due_head[i] = 0;
      due_count[i] = 0;
      offered[i] = 0;
      sent_cells[i] = 0;
    end
    for (int i = 0; i < n_counters; i++) last_clear_tick[i] = cycle;
    for (int g = 0; g < n_groups; g++) begin
      tags_ready[g] = 0;
      free_count[g] = BUFFER_CELLS;
      late_free[g] = 0;
      for (int i = 0; i < n_links; i++) recency[g][i] = i;
      for (int n = 0; n < n_cells; n++) begin
        free_map[g][n] = 1;
        copies[g][n] = 0;
        cell_of[g][n] = -1;
        sole_free[g][n] = 0;
      end
    end
    for (int s = 0; s < n_snaps; s++)
      for (int i = 0; i < n_counters; i++) snapshot[s][i] = 0;
  endfunction

  function automatic int occupancy(int k);
    return queue_count[k] + (next_reg[k] >= 0 ? 1 : 0);
  endfunction

  function automatic void enqueue(int k, int number);
    if (next_reg[k] < 0 && queue_count[k] == 0) begin
      next_reg[k] = number;
    end else begin
      queue_cells[k][(queue_head[k] + queue_count[k]) % QDEPTH] = number;
      queue_count[k]++;
    end
  endfunction

  // Knockout, admission, cells and descriptors of one cell time
  function automatic void admit(int g);
    int n;
    int lanes [LINKS];
    int position [LINKS];
    int drops [4];
    int wanted [4];
    logic [3:0] admitted [L];
    int winners;
    int needing;
    int sure;
    int most;
    int taken;
    bit given [LINKS];
    int order [LINKS];
    int count;
    n = 0;
    for (int i = 0; i < n_links; i++) position[recency[g][i]] = i;
    for (int lane = 0; lane < n_links; lane++) begin
      given[lane] = 0;
      if (tag_valid[lane] && tag_map[lane][4 * g +: 4] != 4'h0) begin
        lanes[n] = lane;
        n++;
      end
    end

    // Rank by priority, then least recent first
    for (int i = 1; i < n; i++) begin
      for (int j = i; j > 0; j--) begin
        int a;
        int b;
        a = lanes[j];
        b = lanes[j - 1];
        if (tag_prio[a] > tag_prio[b] || (tag_prio[a] == tag_prio[b] && position[a] < position[b])) begin
          lanes[j] = b;
          lanes[j - 1] = a;
        end
      end
    end
    winners = n < L ? n : L;

    for (int o = 0; o < n_outputs; o++) begin
      drops[o] = 0;
      wanted[o] = 0;
    end
    for (int r = winners; r < n; r++)
      for (int o = 0; o < n_outputs; o++)
        if (tag_map[lanes[r]][4 * g + o]) drops[o]++;

    // Queue limit counts the copies wanted by earlier winners
    needing = 0;
    for (int r = 0; r < winners; r++) begin
      admitted[r] = 4'h0;
      for (int o = 0; o < n_outputs; o++) begin
        if (tag_map[lanes[r]][4 * g + o]) begin
          if (occupancy(4 * g + o) + wanted[o] < model_queue_limit) admitted[r][o] = 1'b1;
          else drops[o]++;
          wanted[o]++;
        end
      end
      if (admitted[r] != 4'h0) needing++;
    end

    // Free cells on hand, where a cell freed from pp = 28 on may or may not count
    most = free_count[g] < PREFETCH ? free_count[g] : PREFETCH;
    sure = free_count[g] - late_free[g];
    if (sure > PREFETCH) sure = PREFETCH;
    if (needing > sure && most > sure)
      fail($sformatf("stimulus reached a free outcome: group %0d needs %0d cells, %0d to %0d on hand", g, needing, sure, most));
    late_free[g] = 0;

    taken = 0;
    for (int r = 0; r < winners; r++) begin
      if (admitted[r] == 4'h0) continue;
      if (taken >= sure) begin
        for (int o = 0; o < n_outputs; o++) if (admitted[r][o]) drops[o]++;
        continue;
      end
      taken++;
      for (int c = 0; c < n_cells; c++) begin
        if (free_map[g][c]) begin
          if (free_count[g] == 1) sole_free[g][c] = 1;
          free_map[g][c] = 0;
          free_count[g]--;
          copies[g][c] = 0;
          cell_of[g][c] = tag_cell[lanes[r]];
          for (int o = 0; o < n_outputs; o++) begin
            if (admitted[r][o]) begin
              copies[g][c]++;
              enqueue(4 * g + o, c);
            end
          end
          break;
        end
      end
      given[lanes[r]] = 1;
    end

    // Lanes given a cell become the most recent, keeping their order
    count = 0;
    for (int i = 0; i < n_links; i++) if (!given[recency[g][i]]) begin order[count] = recency[g][i]; count++; end
    for (int i = 0; i < n_links; i++) if (given[recency[g][i]]) begin order[count] = recency[g][i]; count++; end
    for (int i = 0; i < n_links; i++) recency[g][i] = order[i];

    for (int o = 0; o < n_outputs; o++) begin
      if (drops[o] != 0) last_drop_tick = cycle;
      contention_drops[4 * g + o] = bump(contention_drops[4 * g + o], drops[o]);
    end
  endfunction

  function automatic void release_cell(int g, int number, int pp);
    copies[g][number]--;
    if (copies[g][number] == 0) begin
      free_map[g][number] = 1;
      free_count[g]++;
      if (pp >= 28) late_free[g]++;
    end else if (copies[g][number] < 0) begin
      fail($sformatf("model copy count below zero in group %0d", g));
    end
  endfunction

  // Partition events of this cycle
  function automatic void group_step(int g);
    int pp;
    int start;
    start = model_base + group_delay(g);
    if (!model_locked || cycle < start) return;
    pp = (cycle - start) % WORDS;

    for (int o = 0; o < n_outputs; o++) begin
      int k;
      k = 4 * g + o;
      if (send_free_at[k] == cycle) begin
        release_cell(g, send_number[k], pp);
        send_free_at[k] = -1;
      end
    end

    if (pp == 2 && tags_ready[g]) begin
      tags_ready[g] = 0;
      admit(g);
    end

    // Refill next registers from the queue heads
    for (int o = 0; o < n_outputs; o++) begin
      int k;
      k = 4 * g + o;
      if (pp == 20 + (o & 1) && next_reg[k] < 0 && queue_count[k] > 0) begin
        next_reg[k] = queue_cells[k][queue_head[k]];
        queue_head[k] = (queue_head[k] + 1) % QDEPTH;
        queue_count[k]--;
      end
    end

    // Start decisions in frames 2 and 6, with ready sampled at the edge before
    for (int o = 0; o < n_outputs; o++) begin
      int k;
      k = 4 * g + o;
      if ((pp == 14 + o || pp == (30 + o) % WORDS) && cycle >= busy_until[k] && next_reg[k] >= 0 && out_ready[k]) begin
        if (due_count[k] >= 4) fail("model egress schedule overflow");
        due_cell[k][(due_head[k] + due_count[k]) % 4] = cell_of[g][next_reg[k]];
        due_at[k][(due_head[k] + due_count[k]) % 4] = cycle + 4;
        due_count[k]++;
        send_number[k] = next_reg[k];
        send_free_at[k] = cycle + 29;
        busy_until[k] = cycle + 32;
        next_reg[k] = -1;
      end
    end
  endfunction

  // Header check and lookup at tp = 10
  function automatic void lookup_step();
    if (!model_locked || cycle < model_base + 11 || (cycle - model_base) % WORDS != 11) return;
    for (int lane = 0; lane < n_links; lane++) begin
      int id;
      int n;
      logic [31:0] value;
      bit good;
      bit in_error;
      tag_valid[lane] = 0;
      if (started_cell[lane] < 0 || started_at[lane] != cycle - 11) continue;
      if (!model_enable) continue;
      id = started_cell[lane] % RING;
      n = int'(cell_words[id][0][8:0]);
      value = stored(lane / 8, n);
      in_error = ^value;
      good = cell_words[id][1][7:0] == hec(cell_words[id][0], cell_words[id][1]);
      if (good && !model_known[n]) fail($sformatf("bench sent connection %0d, never written", n));

      // Record the lowest link in error, whatever else the cell fails
      if (in_error && !error_found) begin
        error_found = 1;
        found_copy = lane >= 8;
        found_entry = n;
      end
      good = good && value[31] && value[15:0] != 16'h0 && !in_error;
      if (!good) begin
        header_drops[lane] = bump(header_drops[lane], 1);
        last_drop_tick = cycle;
        continue;
      end
      tag_valid[lane] = 1;
      tag_map[lane] = value[15:0];
      tag_prio[lane] = value[17:16];
      tag_cell[lane] = started_cell[lane];
      for (int k = 0; k < n_links; k++) if (value[k]) offered[k]++;
    end
    for (int g = 0; g < n_groups; g++) tags_ready[g] = 1;
  endfunction

  // Egress comparison with the model, word by word
  function automatic void monitor();
    for (int k = 0; k < n_links; k++) begin
      bit due_valid;
      bit due_soc;
      logic [15:0] due_data;
      logic [15:0] data;
      data = now_data[16 * k +: 16];
      due_valid = 0;
      due_soc = 0;
      due_data = 16'h0;
      while (due_count[k] > 0 && cycle >= due_at[k][due_head[k]] + WORDS) begin
        due_head[k] = (due_head[k] + 1) % 4;
        due_count[k]--;
      end
      if (due_count[k] > 0 && cycle >= due_at[k][due_head[k]]) begin
        int w;
        w = cycle - due_at[k][due_head[k]];
        due_valid = 1;
        due_soc = w == 0;
        due_data = cell_words[due_cell[k][due_head[k]] % RING][w];
      end
      if (judge && egress_judged && (now_valid[k] !== due_valid || now_soc[k] !== due_soc || (due_valid && data !== due_data))) begin
        if (due_valid)
          fail($sformatf("output %0d: valid %b soc %b data %h, expected word %0d of cell %0d (lane %0d): %h",
                         k, now_valid[k], now_soc[k], data, cycle - due_at[k][due_head[k]], due_cell[k][due_head[k]],
                         cell_lane[due_cell[k][due_head[k]] % RING], due_data));
        else
          fail($sformatf("output %0d: valid %b soc %b data %h where no cell is due", k, now_valid[k], now_soc[k], data));
      end

      // Pin statistics
      if (now_valid[k] === 1'b1 && now_soc[k] === 1'b1) begin
        last_soc[k] = cycle;
        sent_cells[k]++;
      end
      if (now_valid[k] === 1'b1 && cycle == last_soc[k] + 2) begin
        int id;
        id = int'(data) % RING;
        if (cell_words[id][2] == data) begin
          cell_seen[id] = 1;
          sent_from[k][cell_lane[id]]++;
          if (cycle - 2 - cell_arrival[id] > latency_max) latency_max = cycle - 2 - cell_arrival[id];
          latency_count++;
        end
      end
    end
    if (window_on) begin
      window_busy += $countones(now_valid);
      window_cycles += longint'(LINKS);
    end
  endfunction

  // Cell construction
  function automatic int new_cell(int lane, int connection, bit bad_hec);
    int id;
    int index;
    logic [15:0] word0;
    logic [15:0] word1;
    id = next_id;
    next_id++;
    index = id % RING;
    word0 = {7'(random_word()), 9'(connection)};
    word1 = {8'(random_word()), 8'h00};
    word1[7:0] = hec(word0, word1);
    if (bad_hec) begin
      int bit_index;
      bit_index = random_below(32);
      if (hec_keep_connection && bit_index < 9) bit_index += 9;
      if (bit_index < 16) word0[bit_index] = ~word0[bit_index];
      else word1[bit_index - 16] = ~word1[bit_index - 16];
    end
    cell_words[index][0] = word0;
    cell_words[index][1] = word1;
    cell_words[index][2] = 16'(id);
    cell_words[index][3] = {4'(lane), 12'(cycle)};
    for (int w = 4; w < n_words; w++) cell_words[index][w] = 16'(random_word());
    cell_lane[index] = lane;
    cell_arrival[index] = cycle;
    cell_seen[index] = 0;
    return id;
  endfunction

  function automatic int pick_connection(int lane, int target);
    case (traffic_mode)
      TRAFFIC_RANDOM: begin
        if (random_below(100) >= traffic_load) return -1;
        return pool[random_below(pool_n)];
      end
      TRAFFIC_PERMUTATION: begin
        if (random_below(100) >= traffic_load) return -1;
        return conn_unicast(target, random_below(4));
      end
      TRAFFIC_DIRECTED: return directed[lane];
      TRAFFIC_MIXED: begin
        if (directed[lane] >= 0) return directed[lane];
        if (random_below(100) >= traffic_load) return -1;
        return pool[random_below(pool_n)];
      end
      default: return -1;
    endcase
  endfunction

  // Ingress pins and the model's cell timer
  function automatic void drive_ingress();
    int permutation [LINKS];
    bit at_boundary;
    at_boundary = traffic_on && cycle >= boundary && (cycle - boundary) % WORDS == 0;
    if (at_boundary && traffic_mode == TRAFFIC_PERMUTATION) begin
      for (int i = 0; i < n_links; i++) permutation[i] = i;
      for (int i = LINKS - 1; i > 0; i--) begin
        int j;
        int t;
        j = random_below(i + 1);
        t = permutation[i];
        permutation[i] = permutation[j];
        permutation[j] = t;
      end
    end
    for (int lane = 0; lane < n_links; lane++) begin
      logic [15:0] data;
      logic valid;
      logic soc;
      if (at_boundary && drive_word[lane] >= WORDS) begin
        int connection;
        connection = pick_connection(lane, permutation[lane]);
        if (connection >= 0) begin
          drive_cell[lane] = new_cell(lane, connection, random_below(100) < hec_error_pct || hec_error_lanes[lane]);
          drive_word[lane] = 0;
        end
      end
      if (cycle == shot_tick && shot_mask[lane] && drive_word[lane] >= WORDS) begin
        drive_cell[lane] = new_cell(lane, shot_connection, 0);
        drive_word[lane] = 0;
      end
      data = 16'(random_word());
      valid = noise_on ? 1'(random_word()) : 1'b0;
      soc = 1'b0;
      if (noise_on && !valid) soc = 1'(random_word() >> 3);
      if (drive_word[lane] < WORDS) begin
        data = cell_words[drive_cell[lane] % RING][drive_word[lane]];
        if (drive_word[lane] == 0) begin
          valid = 1'b1;
          soc = 1'b1;
        end else if (noise_on && valid) begin
          soc = 1'b0;
        end
        drive_word[lane]++;
      end else if (!noise_on) begin
        data = 16'h0;
      end
      if (cycle >= pulse_tick && cycle <= pulse_last && pulse_mask[lane]) begin
        valid = 1'b1;
        soc = 1'b1;
      end
      in_data[16 * lane +: 16] = data;
      in_valid[lane] = valid;
      in_soc[lane] = soc;

      // Cell start, lock or framing error
      if (valid && soc && !reset_low && cycle >= active_tick) begin
        if (!model_locked) begin
          model_locked = 1;
          model_base = cycle;
        end
        if ((cycle - model_base) % WORDS == 0) begin
          if (drive_word[lane] != 1) fail("bench drove a cell start that is not word 0");
          started_cell[lane] = drive_cell[lane];
          started_at[lane] = cycle;
        end else if (model_enable) begin
          header_drops[lane] = bump(header_drops[lane], 1);
          last_drop_tick = cycle;
        end
      end
    end
  endfunction

  function automatic bit ready_level(int k, int mode);
    int o;
    int d;
    int first;
    int second;
    int c;
    o = k % 4;
    d = k >= 8 ? 1 : 0;
    c = cycle - boundary;
    first = 26 + o + d;
    second = 10 + o + d;
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(100) < 60;
      READY_P16_GOOD: return ((c - second + 4 + 64) % 16) < 8;
      READY_P16_BAD: return ((c - second + 4 + 64) % 16) >= 8;
      READY_P32_FIRST: return ((c - first + 8 + 64) % 32) < 16;
      READY_P32_SECOND: return ((c - first + 8 + 64) % 32) >= 16;
      READY_DIP_AT_EDGE: return ((c - second + 64) % 16) != 0;
      READY_DIP_AFTER_EDGE: return ((c - second + 64) % 16) != 1;
      default: return 1'b1;
    endcase
  endfunction

  // AHB master
  function automatic void ahb_complete(int request, logic [31:0] rdata, logic resp);
    logic [31:0] expected;
    bit expect_error;
    request_done[request] = 1;
    request_rdata[request] = rdata;
    request_resp[request] = resp;
    if (request_other[request]) return;
    expect_error = request_size[request] != 3'd2 || request_refused[request];
    if (resp !== expect_error)
      fail($sformatf("AHB %s of %h size %0d%s: response %b", request_write[request] ? "write" : "read", request_addr[request],
                     request_size[request], request_refused[request] ? ", taken with rst_n low" : "", resp));
    if (expect_error) return;

    // A transfer cut by a reset is not carried out, and a cut read returns zero
    if (request_cut[request]) begin
      if (!request_write[request] && rdata !== 32'h0)
        fail($sformatf("AHB read of %h cut by a reset returned %h", request_addr[request], rdata));
      return;
    end
    if (request_write[request]) begin
      logic [31:0] value;
      value = request_wdata[request];
      if (request_addr[request] == ADDR_CONTROL) model_enable = value[0];
      if (request_addr[request] == ADDR_QUEUE_LIMIT && value >= 1 && value <= 128) model_queue_limit = int'(value);
      if (request_addr[request] >= ADDR_HDROP && request_addr[request] < ADDR_HDROP + 64) begin
        header_drops[(request_addr[request] - ADDR_HDROP) >> 2] = 0;
        last_clear_tick[(request_addr[request] - ADDR_HDROP) >> 2] = cycle;
      end
      if (request_addr[request] >= ADDR_CDROP && request_addr[request] < ADDR_CDROP + 64) begin
        contention_drops[(request_addr[request] - ADDR_CDROP) >> 2] = 0;
        last_clear_tick[16 + ((request_addr[request] - ADDR_CDROP) >> 2)] = cycle;
      end
      if (request_addr[request] >= ADDR_TABLE) begin
        model_table[request_addr[request][10:2]] = checked(value);
        model_known[request_addr[request][10:2]] = 1;
        upset_mask[0][request_addr[request][10:2]] = 32'h0;
        upset_mask[1][request_addr[request][10:2]] = 32'h0;
      end
      if (request_addr[request] == ADDR_TABLE_ERROR && request_in_reset[request]) model_error = 0;
      return;
    end
    case (request_check[request])
      CHECK_VALUE: begin
        if (rdata !== request_expect[request])
          fail($sformatf("AHB read of %h gave %h, expected %h", request_addr[request], rdata, request_expect[request]));
      end
      CHECK_MODEL: begin
        expected = model_read(request_addr[request]);
        if (request_addr[request] >= ADDR_TABLE && !model_known[request_addr[request][10:2]]) expected = rdata;
        if (rdata !== expected)
          fail($sformatf("AHB read of %h gave %h, expected %h", request_addr[request], rdata, expected));
      end
      CHECK_WINDOW: begin
        int index;
        longint low;
        longint high;
        index = request_addr[request] < ADDR_CDROP ? (request_addr[request] - ADDR_HDROP) >> 2 : 16 + ((request_addr[request] - ADDR_CDROP) >> 2);
        high = index < 16 ? header_drops[index] : contention_drops[index - 16];
        low = snapshot[(snapshot_index + 3) % 8][index];
        if (cycle - last_clear_tick[index] > 160 && (longint'(rdata) > high || longint'(rdata) < low))
          fail($sformatf("counter %h read %0d during traffic, outside %0d to %0d", request_addr[request], rdata, low, high));
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    if (addr == ADDR_CONTROL) return {31'h0, model_enable};
    if (addr == ADDR_STATUS) return {31'h0, model_locked};
    if (addr == ADDR_QUEUE_LIMIT) return 32'(model_queue_limit);
    if (addr >= ADDR_HDROP && addr < ADDR_HDROP + 64) return 32'(header_drops[(addr - ADDR_HDROP) >> 2]);
    if (addr >= ADDR_CDROP && addr < ADDR_CDROP + 64) return 32'(contention_drops[(addr - ADDR_CDROP) >> 2]);
    if (addr == ADDR_TABLE_ERROR) return table_error_word();
    if (addr >= ADDR_TABLE) return stored(0, int'(addr[10:2]));
    return 32'h0;
  endfunction

  // Apply CONTROL and TABLE_ERROR accesses at the end of the first data-phase cycle, as the registers do
  function automatic void register_access(int request);
    if (request_other[request] || request_refused[request] || request_size[request] != 3'd2) return;
    if (reset_low || cycle < ready_tick) return;
    if (request_write[request] && request_addr[request] == ADDR_CONTROL) model_enable = request_wdata[request][0];
    if (request_addr[request] != ADDR_TABLE_ERROR) return;
    if (request_write[request]) begin
      clear_pending = 1;
    end else if (request_check[request] == CHECK_MODEL) begin
      request_check[request] = CHECK_VALUE;
      request_expect[request] = table_error_word();
    end
  endfunction

  function automatic void ahb_step();
    bit edge_ready;
    bit our_data;
    edge_ready = (bus_single || last_bus_ours) ? last_hreadyout : last_other_ready;

    // The edge that began this cycle
    if (edge_ready === 1'b1) begin
      if (data_request >= 0) ahb_complete(data_request, last_hrdata, last_hresp);
      data_request = address_request;
      if (address_request >= 0) begin
        request_accept_tick[address_request] = cycle;

        // Taken with rst_n low: refused; taken in reset with rst_n high: held until the release
        if (!request_other[address_request]) begin
          if (edge_rst_n !== 1'b1) request_refused[address_request] = 1;
          else if (cycle < ready_tick) request_held[address_request] = 1;
        end
        register_access(address_request);
      end
      address_request = -1;
      data_cycles = 0;
    end
    if (data_request >= 0) data_cycles++;
    if (data_cycles == 1) error_first = 0;
    our_data = data_request >= 0 && !request_other[data_request];
    if (our_data && (reset_low || cycle < ready_tick)) request_in_reset[data_request] = 1;

    // Data-phase responses of this cycle
    if (judge && !reset_low && cycle >= ready_tick) begin
      bit read_done;
      bit error_due;
      error_due = our_data && (request_size[data_request] != 3'd2 || request_refused[data_request]);
      read_done = our_data && !request_write[data_request] && now_hreadyout === 1'b1 && !error_due && !request_cut[data_request];
      if (!read_done && now_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata is %h outside a read's last cycle", now_hrdata));
      if (!our_data && now_hreadyout !== 1'b1 && cycle == release_tick + 3) fail("ahb_hreadyout is not high three edges after rst_n rises");
      else if (!our_data && now_hreadyout !== 1'b1) fail("ahb_hreadyout is low with no transfer in its data phase");
      if (!error_due && now_hresp !== 1'b0) fail("ahb_hresp is high on a 32-bit transfer");
      if (our_data && request_in_reset[data_request]) reset_response(data_request, cycle - ready_tick);
      if (our_data && !request_in_reset[data_request]) begin
        if (request_size[data_request] != 3'd2) begin
          // Wait states may come first; the ERROR response itself is two cycles
          if (data_cycles == 1 && now_hreadyout !== 1'b0) fail($sformatf("size %0d transfer has no wait state", request_size[data_request]));
          if (error_first && (now_hresp !== 1'b1 || now_hreadyout !== 1'b1))
            fail($sformatf("size %0d transfer: hresp %b hreadyout %b after the ERROR response's first cycle", request_size[data_request], now_hresp, now_hreadyout));
          if (!error_first && now_hreadyout === 1'b1) fail($sformatf("size %0d transfer completes without the ERROR response's first cycle", request_size[data_request]));
          if (data_cycles > 40 && now_hreadyout !== 1'b1) fail($sformatf("size %0d transfer takes more than 40 cycles", request_size[data_request]));
          error_first = now_hresp === 1'b1 && now_hreadyout === 1'b0;
        end else begin
          if (data_cycles == 1 && now_hreadyout !== 1'b0) fail($sformatf("transfer to %h has no wait state", request_addr[data_request]));
          if (data_cycles == 2 && request_addr[data_request] < 12'h100 && now_hreadyout !== 1'b1)
            fail($sformatf("register access to %h does not complete in the second data-phase cycle", request_addr[data_request]));
          if (data_cycles > 40 && now_hreadyout !== 1'b1) fail($sformatf("access to %h takes more than 40 cycles", request_addr[data_request]));
        end
      end
    end

    // Next address phase
    if (address_request < 0 && request_next != request_tail && (pipeline_on || data_request < 0)) begin
      address_request = request_next % REQUESTS;
      request_next++;
    end
    if (address_request >= 0) begin
      ahb_hsel = !request_other[address_request];
      ahb_htrans = 2'b10;
      ahb_haddr = request_other[address_request] ? 12'(random_word()) : request_addr[address_request];
      ahb_hwrite = request_write[address_request];
      ahb_hsize = request_size[address_request];
    end else begin
      ahb_hsel = 1'(random_word());
      ahb_htrans = {1'b0, 1'(random_word())};
      ahb_haddr = 12'(random_word());
      ahb_hwrite = 1'(random_word());
      ahb_hsize = 3'd2;
    end
    if (data_request >= 0 && request_write[data_request]) ahb_hwdata = request_wdata[data_request];
    else ahb_hwdata = random_word();
    bus_ours = data_request >= 0 && !request_other[data_request];
    other_ready = !(data_request >= 0 && request_other[data_request] && data_cycles <= request_wait[data_request]);
  endfunction

  // Response after the release to a transfer whose data phase met a reset, k cycles out of reset
  function automatic void reset_response(int request, int k);
    string what;
    what = $sformatf("%s of %h", request_write[request] ? "write" : "read", request_addr[request]);
    if (request_refused[request]) begin
      if (k == 0 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b0))
        fail($sformatf("%s taken with rst_n low: hreadyout %b hresp %b in the first cycle out of reset, expected a wait state",
                       what, now_hreadyout, now_hresp));
      if (k == 1 && (now_hreadyout !== 1'b0 || now_hresp !== 1'b1))
        fail($sformatf("%s taken with rst_n low: hreadyout %b hresp %b, expected the first ERROR cycle", what, now_hreadyout,
                       now_hresp));
      if (k == 2 && (now_hreadyout !== 1'b1 || now_hresp !== 1'b1))
        fail($sformatf("%s taken with rst_n low: hreadyout %b hresp %b, expected the last ERROR cycle", what, now_hreadyout,
                       now_hresp));
      if (k == 3) fail($sformatf("%s taken with rst_n low is still in its data phase", what));
    end else if (request_cut[request]) begin
      if (k == 0 && now_hreadyout !== 1'b1) fail($sformatf("%s cut by a reset does not end in the first cycle out of reset", what));
      if (k == 1) fail($sformatf("%s cut by a reset is still in its data phase", what));
    end else if (request_held[request]) begin
      if (k == 0 && now_hreadyout !== 1'b0) fail($sformatf("%s taken in reset completes with no cycle out of reset", what));
      if (k == 1 && request_addr[request] < ADDR_TABLE && now_hreadyout !== 1'b1)
        fail($sformatf("%s taken in reset does not complete in its second cycle out of reset", what));
      if (k == 40 && now_hreadyout !== 1'b1) fail($sformatf("%s taken in reset takes more than 40 cycles out of reset", what));
    end
  endfunction

  function automatic int ahb_push(bit other, bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                                  int check, logic [31:0] expected);
    int request;
    request = request_tail % REQUESTS;
    request_tail++;
    request_other[request] = other;
    request_write[request] = write;
    request_addr[request] = addr;
    request_wdata[request] = data;
    request_size[request] = size;
    request_wait[request] = 1;
    request_check[request] = check;
    request_expect[request] = expected;
    request_done[request] = 0;
    request_cut[request] = 0;
    request_in_reset[request] = 0;
    request_refused[request] = 0;
    request_held[request] = 0;
    request_rdata[request] = 32'h0;
    request_resp[request] = 1'b0;
    request_accept_tick[request] = -1;
    return request;
  endfunction

  // Cut the transfers in flight when the reset is asserted
  function automatic void ahb_cut();
    if (data_request >= 0) begin
      request_cut[data_request] = 1;
      request_done[data_request] = 1;
    end
    if (address_request >= 0) begin
      request_cut[address_request] = 1;
      request_done[address_request] = 1;
    end
    while (request_next != request_tail) begin
      request_cut[request_next % REQUESTS] = 1;
      request_done[request_next % REQUESTS] = 1;
      request_next++;
    end
    data_request = -1;
    address_request = -1;
    data_cycles = 0;
    bus_ours = 0;
    other_ready = 1;
    last_bus_ours = 0;
    last_other_ready = 1;
  endfunction

  // A master that keeps running waits for the slave to end the transfer in its data phase
  function automatic void ahb_hold();
    if (data_request < 0 || request_other[data_request]) return;
    if (request_held[data_request]) request_refused[data_request] = 1;
    else if (!request_refused[data_request]) request_cut[data_request] = 1;
    request_in_reset[data_request] = 1;
  endfunction

  // One cycle: sample, compare, step the model, drive the inputs
  function automatic void cycle_work();
    cycle++;
    now_valid = out_valid;
    now_soc = out_soc;
    now_data = out_data;
    now_hreadyout = ahb_hreadyout;
    now_hresp = ahb_hresp;
    now_hrdata = ahb_hrdata;

    // A fall of rst_n before the last edge cleared ahb_hreadyout at that edge
    if (edge_falls != seen_falls) begin
      seen_falls = edge_falls;
      last_hreadyout = 1'b0;
    end

    // A pulse too short for any edge is over by now: asserted and released in the last cycle
    if (pulse_requested) begin
      pulse_requested = 0;
      assert_tick = cycle - 1;
      release_tick = cycle - 1;
      active_tick = release_tick + 6;
      ready_tick = release_tick + 3;
      model_reset();
      if (master_kept) ahb_hold();
      else ahb_cut();
    end
    if (reset_requested) begin
      reset_requested = 0;
      ready_tick = 1 << 30;
      model_reset();
      if (master_kept) ahb_hold();
      else ahb_cut();
    end
    if (release_requested) begin
      release_requested = 0;
      rst_n = 1'b1;
      reset_low = 0;
      release_tick = cycle;
      active_tick = cycle + 6;
      ready_tick = cycle + (test_mode ? 2 : 3);
    end

    // Reset behaviour at the AHB port
    if (judge && cycle > assert_tick && (reset_low || (cycle < release_tick + 3 && !test_mode)) && now_hreadyout !== 1'b0)
      fail("ahb_hreadyout is high before the fabric has left reset");
    if (judge && reset_low && now_hrdata !== 32'h0)
      fail($sformatf("ahb_hrdata is %h while rst_n is low", now_hrdata));
    if (judge && !reset_low && test_mode && cycle == release_tick + 2 && data_request < 0 && now_hreadyout !== 1'b1)
      fail("ahb_hreadyout is not high soon after rst_n rises in test mode");

    monitor();
    for (int g = 0; g < n_groups; g++) group_step(g);
    lookup_step();
    drive_ingress();
    for (int k = 0; k < n_links; k++) out_ready[k] = ready_level(k, ready_mode[k]);
    ahb_step();
    table_error_edge();

    last_hreadyout = now_hreadyout;
    last_hresp = now_hresp;
    last_hrdata = now_hrdata;
    last_bus_ours = bus_ours;
    last_other_ready = other_ready;

    if (cycle % 16 == 0) begin
      snapshot_index = (snapshot_index + 1) % 8;
      for (int i = 0; i < n_links; i++) begin
        snapshot[snapshot_index][i] = header_drops[i];
        snapshot[snapshot_index][16 + i] = contention_drops[i];
      end
    end
  endfunction

  // Level of rst_n at each edge, and the falls that came before it
  always @(negedge rst_n) reset_falls++;

  always @(posedge clk) begin
    edge_rst_n = rst_n;
    edge_falls = reset_falls;
  end

  // The run waits for the cycle's work, so it always acts between two cycles
  always @(negedge clk) begin
    if (running) begin
      cycle_work();
      if (cycle > max_ticks) begin
        fail("watchdog: the run took too many cycles");
        finish_run();
      end
      -> stepped;
    end
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic ticks(int n);
    for (int i = 0; i < n; i++) tick();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // AHB convenience
  task automatic ahb_wait(int request);
    int limit;
    limit = cycle + 400;
    while (!request_done[request] && cycle < limit) tick();
    if (!request_done[request]) fail($sformatf("AHB transfer to %h never completed", request_addr[request]));
  endtask

  task automatic ahb_wait_all();
    int limit;
    limit = cycle + 4000;
    while ((request_next != request_tail || address_request >= 0 || data_request >= 0) && cycle < limit) tick();
    if (cycle >= limit) fail("AHB queue never drained");
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int request;
    request = ahb_push(0, 1, addr, data, 3'd2, CHECK_NONE, 0);
    ahb_wait(request);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int request;
    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_NONE, 0);
    ahb_wait(request);
    data = request_rdata[request];
  endtask

  task automatic reg_check(logic [11:0] addr);
    int request;
    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_MODEL, 0);
    ahb_wait(request);
  endtask

  task automatic table_write(int n, logic [31:0] value);
    void'(ahb_push(0, 1, ADDR_TABLE + 12'(4 * n), value, 3'd2, CHECK_NONE, 0));
  endtask

  function automatic logic [31:0] entry(logic [15:0] map, int prio);
    logic [31:0] value;
    value = {1'b1, 13'(random_word()), 2'(prio), map};
    return value;
  endfunction

  task automatic load_unicast();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < n_links; k++) table_write(conn_unicast(k, p), entry(16'(1 << k), p));
    ahb_wait_all();
  endtask

  task automatic load_special();
    logic [31:0] value;
    table_write(CONN_BROADCAST, entry(16'hFFFF, 1));
    value = entry(16'(random_word() | 1), 2);
    value[31] = 1'b0;
    table_write(CONN_INVALID, value);
    table_write(CONN_EMPTY, entry(16'h0000, 3));
    for (int o = 0; o < n_outputs; o++) table_write(CONN_PROBE + o, entry(16'h1111 << o, 0));
    ahb_wait_all();
  endtask

  task automatic load_multicast(int n);
    for (int j = 0; j < n; j++) begin
      logic [15:0] map;
      map = 16'(random_word()) & 16'(random_word());
      if (map == 16'h0) map = 16'(1 << random_below(16));
      table_write(CONN_MULTI + j, entry(map, random_below(4)));
    end
    ahb_wait_all();
  endtask

  // Traffic control
  task automatic start_traffic(int mode, int load, int delay);
    traffic_mode = mode;
    traffic_load = load;
    if (!traffic_on) begin
      if (model_locked) begin
        boundary = cycle + delay;
        boundary = boundary + ((model_base - boundary) % WORDS + WORDS) % WORDS;
      end else begin
        boundary = cycle + delay;
      end
    end
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_mode = 0;
  endtask

  task automatic cell_times(int n);
    ticks(n * WORDS);
  endtask

  task automatic wait_boundary(int offset);
    int limit;
    limit = cycle + 64;
    while (((cycle - boundary) % WORDS + WORDS) % WORDS != offset && cycle < limit) tick();
  endtask

  // Send the directed cells at the next boundary, then clear them
  task automatic emit_cell_time();
    wait_boundary(31);
    tick();
    for (int lane = 0; lane < n_links; lane++) directed[lane] = -1;
  endtask

  task automatic all_ready(int mode);
    for (int k = 0; k < n_links; k++) ready_mode[k] = mode;
  endtask

  function automatic bit model_idle();
    for (int k = 0; k < n_links; k++) begin
      if (queue_count[k] != 0 || next_reg[k] >= 0 || due_count[k] != 0 || send_free_at[k] >= 0) return 0;
    end
    for (int lane = 0; lane < n_links; lane++) if (drive_word[lane] < WORDS) return 0;
    return 1;
  endfunction

  // Stop the generator and wait until every queued cell has left
  task automatic drain(int cell_time_limit);
    int limit;
    stop_traffic();
    all_ready(READY_HIGH);
    cell_times(3);
    limit = cycle + cell_time_limit * WORDS;
    while (!model_idle() && cycle < limit) tick();
    if (!model_idle()) fail("cells still queued after the drain limit");
    ticks(2 * WORDS);
  endtask

  // Every drop counter against the model, after the pulses have settled
  task automatic check_counters();
    while (cycle - last_drop_tick < 64) tick();
    for (int i = 0; i < n_links; i++) begin
      void'(ahb_push(0, 0, ADDR_HDROP + 12'(4 * i), 0, 3'd2, CHECK_MODEL, 0));
      void'(ahb_push(0, 0, ADDR_CDROP + 12'(4 * i), 0, 3'd2, CHECK_MODEL, 0));
    end
    ahb_wait_all();
  endtask

  // Copies offered to an output = cells sent on it + its contention drops
  task automatic check_conservation();
    for (int k = 0; k < n_links; k++) begin
      logic [31:0] value;
      reg_read(ADDR_CDROP + 12'(4 * k), value);
      if (offered[k] != sent_cells[k] + int'(value))
        fail($sformatf("output %0d: %0d copies offered, %0d sent and %0d dropped", k, offered[k], sent_cells[k], value));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < n_links; i++) begin
      void'(ahb_push(0, 1, ADDR_HDROP + 12'(4 * i), random_word(), 3'd2, CHECK_NONE, 0));
      void'(ahb_push(0, 1, ADDR_CDROP + 12'(4 * i), random_word(), 3'd2, CHECK_NONE, 0));
    end
    ahb_wait_all();
    for (int k = 0; k < n_links; k++) begin
      offered[k] = 0;
      sent_cells[k] = 0;
    end
  endtask

  task automatic set_queue_limit(int value);
    reg_write(ADDR_QUEUE_LIMIT, 32'(value));
  endtask

  function automatic void clear_stats();
    for (int k = 0; k < n_links; k++) begin
      sent_cells[k] = 0;
      for (int i = 0; i < n_links; i++) sent_from[k][i] = 0;
    end
  endfunction

  // A master reset with the fabric drops its transfer at once, so the bus goes idle
  // and the write data changes
  function automatic void master_drop();
    ahb_htrans = 2'b00;
    ahb_hwdata = ~ahb_hwdata;
  endfunction

  // Reset: asserted between edges, released at a falling edge
  task automatic assert_reset(real fraction);
    fork
      begin
        #(period_ns * fraction);
        rst_n = 1'b0;
        reset_low = 1;
        if (!master_kept) master_drop();
      end
    join_none
    reset_requested = 1;
    assert_tick = cycle + 1;
    traffic_on = 0;
    traffic_mode = 0;
    for (int lane = 0; lane < n_links; lane++) drive_word[lane] = WORDS;
  endtask

  task automatic release_reset();
    release_requested = 1;
  endtask

  // Pulse rst_n low for 1 ns while clk is low, so that no rising edge samples it
  task automatic pulse_reset();
    fork
      begin
        #(period_ns * 0.1);
        rst_n = 1'b0;
        if (!master_kept) master_drop();
        #1;
        rst_n = 1'b1;
      end
    join_none
    pulse_requested = 1;
    traffic_on = 0;
    traffic_mode = 0;
    for (int lane = 0; lane < n_links; lane++) drive_word[lane] = WORDS;
  endtask

  // Reset the fabric with the bus quiet, which also unlocks the cell timer
  task automatic reset_fabric();
    assert_reset(0.2);
    tick();
    ticks(3);
    release_reset();
    ticks(8);
  endtask

  task automatic bring_up();
    reg_write(ADDR_CONTROL, 1);
    reg_check(ADDR_CONTROL);
  endtask

  // Fill every group's 128 cells with all outputs stalled, then drain them
  task automatic fill_buffer(bit multicast);
    set_queue_limit(128);
    all_ready(READY_LOW);
    start_traffic(TRAFFIC_DIRECTED, 100, 4);
    for (int t = 0; t < 18; t++) begin
      for (int lane = 0; lane < LINKS; lane++) directed[lane] = CONN_PROBE + (multicast ? 4 : 0) + (lane + t) % 4;
      emit_cell_time();
    end
    cell_times(2);
    for (int g = 0; g < n_groups; g++)
      if (free_count[g] != 0) fail($sformatf("capacity probe left %0d free cells in group %0d", free_count[g], g));
    drain(160);
  endtask

  // Fill with cells of one to four copies, then single copies, so that a cell never freed shows in the second fill
  task automatic capacity_probe();
    $display("capacity probe");
    drain(200);
    for (int o = 0; o < 4; o++) table_write(CONN_PROBE + o, entry(16'h1111 << o, 0));
    table_write(CONN_PROBE + 4, entry(16'h3333, 1));
    table_write(CONN_PROBE + 5, entry(16'h7777, 2));
    table_write(CONN_PROBE + 6, entry(16'hFFFF, 3));
    table_write(CONN_PROBE + 7, entry(16'hA5A5, 0));
    ahb_wait_all();
    fill_buffer(1);
    fill_buffer(0);
    check_counters();
    set_queue_limit(48);
  endtask

  // Runs
  task automatic run_unicast();
    load_unicast();
    bring_up();
    pool_n = 64;
    for (int i = 0; i < 64; i++) pool[i] = i;
    $display("random unicast, half load");
    start_traffic(TRAFFIC_RANDOM, 50, 6);
    cell_times(24);
    check_counters_during_traffic();

    $display("hot spots with a queue limit of 8");
    drain(60);
    set_queue_limit(8);
    pool_n = 0;
    for (int i = 0; i < 64; i++) begin
      pool[pool_n] = i;
      pool_n++;
      if (i % 16 == 0 || i % 16 == 5 || i % 16 == 10 || i % 16 == 15) begin
        for (int j = 0; j < 3; j++) begin
          pool[pool_n] = i;
          pool_n++;
        end
      end
    end
    start_traffic(TRAFFIC_RANDOM, 80, 4);
    cell_times(24);

    $display("queue limit of 1 at full load");
    drain(60);
    set_queue_limit(1);
    start_traffic(TRAFFIC_RANDOM, 100, 4);
    cell_times(8);

    $display("random ready at the limit of 48");
    drain(60);
    set_queue_limit(48);
    reg_check(ADDR_QUEUE_LIMIT);
    all_ready(READY_RANDOM);
    start_traffic(TRAFFIC_RANDOM, 40, 4);
    cell_times(24);
    drain(120);
    check_counters();
    check_conservation();
  endtask

  task automatic check_counters_during_traffic();
    for (int i = 0; i < n_links; i++) begin
      void'(ahb_push(0, 0, ADDR_HDROP + 12'(4 * i), 0, 3'd2, CHECK_WINDOW, 0));
      void'(ahb_push(0, 0, ADDR_CDROP + 12'(4 * i), 0, 3'd2, CHECK_WINDOW, 0));
    end
    ahb_wait_all();
  endtask

  task automatic run_multicast();
    load_unicast();
    load_multicast(64);
    load_special();
    bring_up();
    pool_n = 0;
    for (int j = 0; j < 64; j++) begin
      pool[pool_n] = CONN_MULTI + j;
      pool_n++;
    end
    for (int j = 0; j < 16; j++) begin
      pool[pool_n] = j * 4;
      pool_n++;
    end
    pool[pool_n] = CONN_BROADCAST;
    pool_n++;
    $display("random multicast");
    start_traffic(TRAFFIC_RANDOM, 35, 6);
    cell_times(30);

    $display("broadcast into idle outputs");
    drain(120);
    start_traffic(TRAFFIC_DIRECTED, 100, 4);
    for (int lane = 0; lane < n_links; lane++) directed[lane] = -1;
    directed[3] = CONN_BROADCAST;
    emit_cell_time();
    cell_times(3);
    directed[0] = CONN_BROADCAST;
    directed[9] = CONN_BROADCAST;
    directed[15] = CONN_PROBE + 2;
    emit_cell_time();
    cell_times(3);

    $display("heavy multicast with a queue limit of 16");
    drain(60);
    set_queue_limit(16);
    start_traffic(TRAFFIC_RANDOM, 80, 4);
    cell_times(20);
    drain(120);
    check_counters();
    check_conservation();
    capacity_probe();
  endtask

  task automatic run_knockout();
    int share_a;
    int share_b;
    load_unicast();
    load_multicast(32);
    bring_up();

    $display("twelve contenders for output 0, two of priority 3");
    start_traffic(TRAFFIC_DIRECTED, 100, 6);
    for (int lane = 0; lane < n_links; lane++) directed[lane] = lane < 12 ? conn_unicast(0, (lane == 10 || lane == 11) ? 3 : 0) : -1;
    cell_times(6);
    $display("sixteen contenders of mixed priority for output 5");
    for (int lane = 0; lane < n_links; lane++) directed[lane] = conn_unicast(5, random_below(4));
    cell_times(6);
    drain(80);
    check_counters();

    $display("sixteen contenders of equal priority in every group");
    for (int o = 0; o < 4; o++) table_write(CONN_PROBE + o, entry(16'h1111 << o, 1));
    ahb_wait_all();
    for (int lane = 0; lane < n_links; lane++) directed[lane] = CONN_PROBE + (lane * 5 / 4) % 4;
    cell_times(10);
    drain(80);
    check_counters();

    $display("two equal links on one congested output");
    set_queue_limit(4);
    for (int lane = 0; lane < n_links; lane++) directed[lane] = -1;
    directed[4] = conn_unicast(2, 1);
    directed[5] = conn_unicast(2, 1);
    directed[12] = conn_unicast(14, 1);
    directed[13] = conn_unicast(14, 1);
    directed[8] = conn_unicast(6, 2);
    directed[9] = conn_unicast(6, 2);
    directed[0] = conn_unicast(9, 0);
    directed[1] = conn_unicast(9, 0);
    start_traffic(TRAFFIC_DIRECTED, 100, 4);
    cell_times(16);
    for (int k = 0; k < n_links; k++) for (int i = 0; i < n_links; i++) sent_from[k][i] = 0;
    cell_times(64);
    share_a = sent_from[2][4];
    share_b = sent_from[2][5];
    $display("output 2: lane 4 took %0d places, lane 5 took %0d", share_a, share_b);
    if (share_a < 26 || share_b < 26) fail($sformatf("equal links share output 2 as %0d to %0d", share_a, share_b));
    share_a = sent_from[14][12];
    share_b = sent_from[14][13];
    $display("output 14: lane 12 took %0d places, lane 13 took %0d", share_a, share_b);
    if (share_a < 26 || share_b < 26) fail($sformatf("equal links share output 14 as %0d to %0d", share_a, share_b));
    if (sent_from[6][8] < 26 || sent_from[6][9] < 26) fail($sformatf("equal links share output 6 as %0d to %0d", sent_from[6][8], sent_from[6][9]));
    if (sent_from[9][0] < 26 || sent_from[9][1] < 26) fail($sformatf("equal links share output 9 as %0d to %0d", sent_from[9][0], sent_from[9][1]));

    $display("full load with random multicast and priorities");
    drain(80);
    set_queue_limit(48);
    pool_n = 0;
    for (int j = 0; j < n_counters; j++) begin
      pool[pool_n] = CONN_MULTI + j;
      pool_n++;
    end
    start_traffic(TRAFFIC_RANDOM, 100, 4);
    cell_times(16);
    drain(120);
    check_counters();
    check_conservation();
  endtask

  task automatic run_workload();
    real percent;
    load_unicast();
    bring_up();
    $display("full admissible load");
    start_traffic(TRAFFIC_PERMUTATION, 100, 6);
    cell_times(6);
    wait_boundary(0);
    window_busy = 0;
    window_cycles = 0;
    window_on = 1;
    cell_times(64);
    window_on = 0;
    percent = 100.0 * real'(window_busy) / real'(window_cycles);
    $display("FIGURE egress_throughput_pct %0.2f", percent);
    drain(40);
    check_counters();
  endtask

  task automatic run_latency();
    load_unicast();
    bring_up();
    $display("unicast cells into idle outputs, every lane to every output");
    latency_max = 0;
    latency_count = 0;
    start_traffic(TRAFFIC_DIRECTED, 100, 6);
    for (int t = 0; t < 16; t++) begin
      for (int lane = 0; lane < n_links; lane++) directed[lane] = conn_unicast((lane + t) % 16, random_below(4));
      emit_cell_time();
      cell_times(1);
    end
    drain(20);
    if (latency_count != 256) fail($sformatf("latency measured on %0d cells, not 256", latency_count));
    $display("FIGURE first_word_latency_max %0d", latency_max);
    check_counters();
  endtask

  task automatic run_errors();
    logic [31:0] value;
    load_unicast();
    load_special();
    reg_check(ADDR_STATUS);

    $display("cells and errors while ENABLE is clear");
    pool_n = 0;
    for (int i = 0; i < 16; i++) begin
      pool[pool_n] = i;
      pool_n++;
    end
    pool[pool_n] = CONN_INVALID;
    pool_n++;
    pool[pool_n] = CONN_EMPTY;
    pool_n++;
    hec_error_pct = 20;
    noise_on = 1;
    start_traffic(TRAFFIC_RANDOM, 60, 6);
    for (int t = 0; t < 6; t++) begin
      wait_boundary(7);
      pulse_tick = cycle + 1 + random_below(20);
      pulse_last = pulse_tick;
      pulse_mask = 16'(random_word());
    end
    reg_check(ADDR_STATUS);
    check_counters();

    $display("HEC errors, invalid entries, empty bitmaps and framing errors");
    reg_write(ADDR_CONTROL, 1);
    for (int t = 0; t < 24; t++) begin
      wait_boundary(3);
      pulse_tick = cycle + 1 + random_below(27);
      pulse_last = pulse_tick;
      pulse_mask = 16'(random_word()) & 16'(random_word());
    end
    drain(80);
    check_counters();
    check_conservation();

    $display("ENABLE cleared again");
    reg_write(ADDR_CONTROL, 0);
    reg_check(ADDR_CONTROL);
    start_traffic(TRAFFIC_RANDOM, 60, 4);
    for (int t = 0; t < 4; t++) begin
      wait_boundary(9);
      pulse_tick = cycle + 2;
      pulse_last = pulse_tick;
      pulse_mask = 16'(random_word());
    end
    drain(20);
    check_counters();
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_read(ADDR_CONTROL, value);
    if (value != 32'h1) fail($sformatf("CONTROL reads %h after writing all ones", value));
    hec_error_pct = 0;
    start_traffic(TRAFFIC_RANDOM, 50, 4);
    cell_times(6);
    drain(40);
    check_counters();
    reg_check(ADDR_STATUS);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    load_unicast();
    load_multicast(16);
    bring_up();

    $display("register and table access during traffic");
    start_traffic(TRAFFIC_PERMUTATION, 70, 6);
    cell_times(3);
    pipeline_on = 1;
    for (int i = 0; i < 24; i++) void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * random_below(64)), 0, 3'd2, CHECK_MODEL, 0));
    ahb_wait_all();
    for (int i = 0; i < 16; i++) begin
      int n;
      n = CONN_SPARE + random_below(100);
      void'(ahb_push(0, 1, ADDR_TABLE + 12'(4 * n), random_word(), 3'd2, CHECK_NONE, 0));
      void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * n), 0, 3'd2, CHECK_MODEL, 0));
      void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * random_below(64)), 0, 3'd2, CHECK_MODEL, 0));
      void'(ahb_push(0, 0, ADDR_STATUS, 0, 3'd2, CHECK_VALUE, 1));
    end
    ahb_wait_all();
    set_queue_limit(100);
    reg_check(ADDR_QUEUE_LIMIT);
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 100));
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 129, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 100));
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 255, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 100));
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 128, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 128));
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 1, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 1));
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 48, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 1, ADDR_STATUS, 0, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_STATUS, 0, 3'd2, CHECK_VALUE, 1));
    void'(ahb_push(0, 1, ADDR_CONTROL, 32'hFFFF_FFFF, 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_CONTROL, 0, 3'd2, CHECK_VALUE, 1));
    ahb_wait_all();

    $display("unused addresses and transfers of other sizes");
    for (int i = 0; i < n_snaps; i++) begin
      logic [11:0] unused;
      unused = i < 4 ? 12'h010 + 12'(4 * random_below(60)) : 12'h180 + 12'(4 * random_below(416));
      void'(ahb_push(0, 1, unused, random_word(), 3'd2, CHECK_NONE, 0));
      void'(ahb_push(0, 0, unused, 0, 3'd2, CHECK_VALUE, 0));
    end
    void'(ahb_push(0, 1, ADDR_CONTROL, 0, 3'd0, CHECK_NONE, 0));
    void'(ahb_push(0, 1, ADDR_CONTROL, 0, 3'd1, CHECK_NONE, 0));
    void'(ahb_push(0, 1, ADDR_QUEUE_LIMIT, 5, 3'd3, CHECK_NONE, 0));
    void'(ahb_push(0, 1, ADDR_TABLE + 12'(4 * 7), 0, 3'd1, CHECK_NONE, 0));
    void'(ahb_push(0, 1, ADDR_CDROP, 0, 3'd0, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_CONTROL, 0, 3'd0, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * 7), 0, 3'd4, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_CONTROL, 0, 3'd2, CHECK_VALUE, 1));
    void'(ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_VALUE, 48));
    void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * 7), 0, 3'd2, CHECK_MODEL, 0));
    ahb_wait_all();
    pipeline_on = 0;
    void'(ahb_push(1, 1, 0, random_word(), 3'd2, CHECK_NONE, 0));
    void'(ahb_push(0, 0, ADDR_CONTROL, 0, 3'd2, CHECK_VALUE, 1));
    ahb_wait_all();

    $display("counters read during traffic");
    load_special();
    pool_n = 0;
    for (int i = 0; i < 64; i++) begin
      pool[pool_n] = i;
      pool_n++;
    end
    pool[pool_n] = CONN_INVALID;
    pool_n++;
    hec_error_pct = 10;
    start_traffic(TRAFFIC_RANDOM, 90, 4);
    for (int i = 0; i < 4; i++) begin
      cell_times(2);
      check_counters_during_traffic();
    end
    hec_error_pct = 0;
    drain(80);
    check_counters();
    check_conservation();

    $display("contention counter cleared while counting");
    set_queue_limit(1);
    ready_mode[2] = READY_LOW;
    start_traffic(TRAFFIC_DIRECTED, 100, 4);
    directed[0] = conn_unicast(2, 0);
    emit_cell_time();
    cell_times(3);
    clear_sweep(0);
    $display("header counter cleared while counting");
    clear_sweep(1);
    ready_mode[2] = READY_HIGH;
    drain(20);
    clear_counters();
    model_clear_counters();
    set_queue_limit(48);
    start_traffic(TRAFFIC_PERMUTATION, 80, 4);
    cell_times(4);
    drain(40);
    check_counters();
  endtask

  // Clear a counter one cycle later in each trial, across a train of 16 counts
  task automatic clear_sweep(bit header);
    int values [64];
    int trials;
    int request;
    logic [11:0] addr;
    addr = header ? ADDR_HDROP + 12'(4 * 3) : ADDR_CDROP + 12'(4 * 2);
    trials = 36;
    for (int t = 0; t < trials; t++) begin
      wait_boundary(31);
      if (header) begin
        pulse_tick = cycle + 6;
        pulse_last = cycle + 21;
        pulse_mask = 16'h0008;
      end else begin
        for (int lane = 0; lane < LINKS; lane++) directed[lane] = conn_unicast(2, random_below(4));
      end
      tick();
      for (int lane = 0; lane < LINKS; lane++) directed[lane] = -1;
      ticks((header ? 0 : 6) + t);
      void'(ahb_push(0, 1, addr, random_word(), 3'd2, CHECK_NONE, 0));
      cell_times(2);
      wait_boundary(20);
      request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_NONE, 0);
      ahb_wait(request);
      values[t] = int'(request_rdata[request]);
    end
    if (values[0] != 16) fail($sformatf("counter %h: a clear before the counts leaves %0d, not 16", addr, values[0]));
    if (values[trials - 1] != 0) fail($sformatf("counter %h: a clear after the counts leaves %0d, not 0", addr, values[trials - 1]));
    for (int t = 1; t < trials; t++)
      if (values[t] > values[t - 1] || values[t - 1] - values[t] > 1)
        fail($sformatf("counter %h: clears one cycle apart leave %0d then %0d", addr, values[t - 1], values[t]));
    $display("counts kept by clears one cycle apart: %0d %0d %0d %0d %0d ... %0d", values[0], values[4], values[8],
             values[12], values[16], values[trials - 1]);
  endtask

  function automatic void model_clear_counters();
    for (int i = 0; i < n_links; i++) begin
      header_drops[i] = 0;
      contention_drops[i] = 0;
    end
  endfunction

  // Release with a write whose address phase follows another slave's transfer
  task automatic reset_release_access(int delay, int kind, int iteration);
    int request;
    int other;
    logic [31:0] value;
    logic [11:0] addr;
    case (kind)
      0: begin
        addr = ADDR_CONTROL;
        value = 1;
      end
      1: begin
        addr = ADDR_QUEUE_LIMIT;
        value = 32'(20 + iteration);
      end
      3: begin
        addr = ADDR_TABLE_ERROR;
        value = random_word();
      end
      default: begin
        addr = ADDR_TABLE + 12'(4 * (CONN_SPARE + iteration));
        value = entry(16'(1 << iteration), iteration % 4);
      end
    endcase
    pipeline_on = 1;
    if (delay == 0) begin
      other = ahb_push(1, 1, 0, random_word(), 3'd2, CHECK_NONE, 0);
      request_wait[other] = 1;
      tick();
      request = ahb_push(0, 1, addr, value, 3'd2, CHECK_NONE, 0);
      tick();
      release_reset();
      shot_tick = cycle + 1;
      shot_mask = 16'h8421;
      shot_connection = conn_unicast(iteration % 16, 0);
      tick();
    end else begin
      release_reset();
      tick();
      ticks(delay - 1);
      request = ahb_push(0, 1, addr, value, 3'd2, CHECK_NONE, 0);
    end
    ahb_wait(request);
    pipeline_on = 0;
    if (request_cut[request]) fail("write after the release was cut");
    if (delay == 0 && request_accept_tick[request] != release_tick + 1)
      fail($sformatf("address phase taken at cycle %0d, not at the first edge after rst_n rose (%0d)", request_accept_tick[request], release_tick + 1));
    if (kind == 2) value = checked(value);
    if (kind == 3) value = 32'h0;
    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_VALUE, value);
    ahb_wait(request);
    reg_check(ADDR_STATUS);
  endtask

  task automatic run_reset();
    int request;
    load_unicast();
    load_multicast(16);
    bring_up();
    pool_n = 0;
    for (int i = 0; i < 16; i++) begin
      pool[pool_n] = CONN_MULTI + i;
      pool_n++;
    end
    for (int iteration = 0; iteration < 6; iteration++) begin
      int delay;
      int kind;
      delay = iteration < 3 ? 0 : iteration - 2;
      kind = iteration % 3;
      $display("reset in mid-traffic, access %0d cycles after release", delay);
      start_traffic(TRAFFIC_RANDOM, 60, 4);
      ready_mode[1] = READY_LOW;
      cell_times(3 + iteration);
      ticks(random_below(32));
      assert_reset(0.1 + 0.1 * real'(iteration % 4));
      tick();
      if (delay > 0) void'(ahb_push(0, 1, iteration == 4 ? ADDR_CONTROL : ADDR_QUEUE_LIMIT, 5, 3'd2, CHECK_NONE, 0));
      ticks(3);
      all_ready(READY_HIGH);
      reset_release_access(delay, kind, iteration);
      if (kind != 0) reg_check(ADDR_CONTROL);
      if (kind != 1) reg_check(ADDR_QUEUE_LIMIT);
      check_counters();
      if (kind != 0) bring_up();
      start_traffic(TRAFFIC_RANDOM, 60, 11 + iteration);
      if ((boundary - release_tick) % WORDS == 0) boundary += 5;
      cell_times(4);
      drain(60);
      check_counters();
      check_conservation();
      set_queue_limit(48);
    end

    // In test mode the reset is taken straight from the pin
    $display("reset in test mode");
    start_traffic(TRAFFIC_RANDOM, 60, 4);
    cell_times(3);
    assert_reset(0.2);
    tick();
    test_mode = 1'b1;
    ticks(3);
    release_reset();
    ticks(8);
    reg_check(ADDR_STATUS);
    bring_up();
    start_traffic(TRAFFIC_RANDOM, 60, 7);
    cell_times(6);
    drain(60);
    check_counters();
    check_conservation();
    assert_reset(0.3);
    tick();
    test_mode = 1'b0;
    ticks(3);
    release_reset();
    ticks(8);
    reg_check(ADDR_CONTROL);

    // Assert rst_n just after the edge that completes a register read
    $display("reset as a register read completes");
    set_queue_limit(77);
    request = ahb_push(0, 0, ADDR_QUEUE_LIMIT, 0, 3'd2, CHECK_NONE, 0);
    for (int i = 0; i < 20 && !(data_request == request && data_cycles == 1); i++) tick();
    if (data_request != request) fail("read of QUEUE_LIMIT never reached its data phase");
    assert_reset(0.7);
    tick();
    if (!request_cut[request]) fail("read completing as rst_n fell was not cut");
    ticks(3);
    release_reset();
    ticks(8);
    reg_check(ADDR_QUEUE_LIMIT);
  endtask

  task automatic run_table_reset();
    int n;
    int request;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [31:0] value;
    load_unicast();
    n = CONN_SPARE + 7;
    old_entry = entry(16'h0F0F, 1);
    table_write(n, old_entry);
    ahb_wait_all();
    bring_up();
    pool_n = 64;
    for (int i = 0; i < 64; i++) pool[i] = i;
    for (int iteration = 0; iteration < 14; iteration++) begin
      int offset;
      offset = iteration < 13 ? iteration : 0;
      new_entry = ~old_entry;
      new_entry[31] = 1'b1;
      if (new_entry[15:0] == 16'h0) new_entry[15:0] = 16'h8001;
      start_traffic(TRAFFIC_RANDOM, 50, 4);
      cell_times(2);
      ticks(random_below(32));
      request = ahb_push(0, 1, ADDR_TABLE + 12'(4 * n), new_entry, 3'd2, CHECK_NONE, 0);
      if (iteration == 13) begin
        ahb_wait(request);
        if (request_cut[request]) fail("completed table write marked as cut");
      end else begin
        while (request_accept_tick[request] < 0 && !request_done[request]) tick();
        ticks(offset);
      end
      assert_reset(0.05 + 0.06 * real'(iteration % 15));
      ticks(3);
      release_reset();
      ticks(6);
      reg_read(ADDR_TABLE + 12'(4 * n), value);
      if (value !== checked(old_entry) && value !== checked(new_entry))
        fail($sformatf("table entry after a reset in its write is %h, neither %h nor %h", value, checked(old_entry), checked(new_entry)));
      if (iteration == 13 && value !== checked(new_entry)) fail("a table write completed before the reset was lost");
      model_table[n] = value;
      model_known[n] = 1;
      $display("reset %0d cycles into a table write: entry %s", offset, value === checked(new_entry) ? "written" : "kept");

      // Links of both copies route the entry alike
      bring_up();
      start_traffic(TRAFFIC_DIRECTED, 100, 5 + iteration);
      for (int lane = 0; lane < n_links; lane++) directed[lane] = (lane == 0 || lane == 7 || lane == 8 || lane == 15) ? n : -1;
      emit_cell_time();
      directed[2] = n;
      directed[10] = n;
      emit_cell_time();
      drain(20);
      check_counters();
      old_entry = value;
    end
  endtask

  // Transfer of one kind whose address phase is driven in cycle at, on a shared bus whose
  // master keeps running. rst_n is low at the edges that end cycles 0 to 3 and rises in
  // cycle 4, so the fabric leaves reset at the edge that ends cycle 6.
  task automatic shared_case(int kind, int at);
    int request;
    int zero;
    int n;
    bit write;
    bit table_access;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    string what;
    string taken;

    n = CONN_MULTI;
    write = kind < 2;
    table_access = kind % 2 == 1;
    addr = table_access ? ADDR_TABLE + 12'(4 * n) : ADDR_QUEUE_LIMIT;
    old_value = table_access ? model_table[n] : 32'd48;
    new_value = table_access ? (old_value[15:0] == 16'h0020 ? 32'h8001_0400 : 32'h8002_0020) : 32'd7;
    what = table_access ? "TABLE" : "QUEUE_LIMIT";
    if (write) what = {what, " write"};
    else what = {what, " read"};
    if (at < 0) taken = "before rst_n falls";
    else if (at < 4) taken = "with rst_n low";
    else if (at < 6) taken = "in reset with rst_n high";
    else taken = "at the edge that ends the reset";

    // Drive the address phase in cycle at, assert rst_n in cycle 0 and release it in cycle 4
    ahb_wait_all();
    ticks(2);
    zero = cycle + 3;
    while (cycle < zero + 6) begin
      tick();
      if (cycle == zero + at - 1)
        request = ahb_push(0, write, addr, new_value, 3'd2, write ? CHECK_NONE : CHECK_MODEL, 0);
      if (cycle == zero) assert_reset(0.3);
      if (cycle == zero + 3) release_reset();
    end
    ahb_wait(request);
    if (!request_done[request]) finish_run();

    if (request_accept_tick[request] != zero + at + 1)
      fail($sformatf("%s driven in cycle %0d was taken at cycle %0d, not %0d", what, at, request_accept_tick[request] - zero - 1, at));
    if (request_refused[request] != (at >= 0 && at < 4) || request_held[request] != (at == 4 || at == 5) ||
        request_cut[request] != (at < 0))
      fail($sformatf("%s driven in cycle %0d: the bench took it as refused %b held %b cut %b", what, at,
                     request_refused[request], request_held[request], request_cut[request]));

    // Read back: a write acts only when taken with rst_n high, and a cut table write may have acted
    reg_read(addr, value);
    if (table_access && write && request_cut[request] && value === checked(new_value)) model_table[n] = value;
    if (value !== model_read(addr))
      fail($sformatf("%s taken %s: %h reads %h, expected %h", what, taken, addr, value, model_read(addr)));
    $display("shared bus, %s taken %s: hresp %b, %h reads %h", what, taken, request_resp[request], addr, value);
  endtask

  task automatic run_reset_shared();
    load_unicast();
    load_multicast(16);
    bring_up();
    master_kept = 1;
    for (int kind = 0; kind < 4; kind++)
      for (int at = -1; at <= 6; at++) shared_case(kind, at);

    $display("traffic after the resets");
    bring_up();
    pool_n = 0;
    for (int i = 0; i < 16; i++) begin
      pool[pool_n] = CONN_MULTI + i;
      pool_n++;
    end
    start_traffic(TRAFFIC_RANDOM, 60, 9);
    cell_times(4);
    drain(60);
    check_counters();
    check_conservation();
    master_kept = 0;
  endtask

  // Cells on entry n from links of both table copies, which route them alike
  task automatic route_both_copies(int n, int delay);
    bring_up();
    start_traffic(TRAFFIC_DIRECTED, 100, delay);
    for (int lane = 0; lane < n_links; lane++) directed[lane] = (lane == 0 || lane == 5 || lane == 8 || lane == 13) ? n : -1;
    emit_cell_time();
    directed[3] = n;
    directed[11] = n;
    emit_cell_time();
    drain(20);
    check_counters();
  endtask

  // Bring the port back with a long reset after a transfer that never ended
  task automatic recover();
    bit kept;
    kept = master_kept;
    master_kept = 0;
    reset_fabric();
    master_kept = kept;
  endtask

  // Pulse rst_n in data-phase cycle d of one transfer on a bus with this slave alone.
  // Kinds: 0 TABLE write, 1 TABLE read, 2 register write.
  task automatic pulse_case(int kind, int n, int d);
    int request;
    int next;
    int limit;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [31:0] value;
    string what;

    if (model_locked) reset_fabric();
    set_queue_limit(20);
    ahb_wait_all();
    old_entry = model_table[n];
    new_entry = entry(~old_entry[15:0] == 16'h0 ? 16'h0101 : ~old_entry[15:0], (old_entry[17:16] + 1) % 4);
    case (kind)
      0: begin
        what = "TABLE write";
        request = ahb_push(0, 1, ADDR_TABLE + 12'(4 * n), new_entry, 3'd2, CHECK_NONE, 0);
      end
      1: begin
        what = "TABLE read";
        request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * n), 0, 3'd2, CHECK_NONE, 0);
      end
      default: begin
        what = "register write";
        request = ahb_push(0, 1, ADDR_QUEUE_LIMIT, 7, 3'd2, CHECK_NONE, 0);
      end
    endcase

    // Wait for data-phase cycle d, then pulse while clk is low
    limit = cycle + 60;
    while (!(data_request == request && data_cycles == d) && !request_done[request] && cycle < limit) tick();
    if (data_request != request || data_cycles != d) begin
      fail($sformatf("%s never reached data-phase cycle %0d", what, d));
      finish_run();
    end
    pulse_reset();
    tick();

    // Offer a TABLE read of another entry for the first edge out of reset, so that a late
    // acknowledge of the cut access would end it early with the wrong entry
    pipeline_on = 1;
    next = ahb_push(0, 0, ADDR_TABLE + 12'(4 * (n + 1)), 0, 3'd2, CHECK_MODEL, 0);
    if (master_kept) ahb_wait(request);
    if (!request_cut[request] || !request_done[request]) begin
      fail($sformatf("%s with a pulse in data-phase cycle %0d did not end", what, d));
      pipeline_on = 0;
      recover();
      return;
    end
    request = next;
    ahb_wait(request);
    pipeline_on = 0;
    if (!request_done[request]) begin
      fail($sformatf("no transfer served after a pulse in data-phase cycle %0d of a %s", d, what));
      recover();
      return;
    end
    if (request_accept_tick[request] != release_tick + 4)
      fail($sformatf("the transfer after a pulse in data-phase cycle %0d was taken at cycle %0d, not %0d", d,
                     request_accept_tick[request], release_tick + 4));

    // The pulse reset the registers
    reg_expect(ADDR_QUEUE_LIMIT, 48, "QUEUE_LIMIT after a pulse on rst_n");

    // The entry holds its old value or the written one, in both copies
    reg_read(ADDR_TABLE + 12'(4 * n), value);
    if (kind == 0 && value === checked(new_entry)) model_table[n] = value;
    if (value !== model_table[n])
      fail($sformatf("%s cut in data-phase cycle %0d: entry %0d reads %h, expected %h%s", what, d, n, value, model_table[n],
                     kind == 0 ? $sformatf(" or %h", checked(new_entry)) : ""));
    if (kind != 0) $display("pulse in data-phase cycle %0d of a %s, master kept %b: ended, next transfer served", d, what, master_kept);
    else if (value === checked(old_entry)) $display("pulse in data-phase cycle %0d of a %s, master kept %b: entry %0d kept", d, what, master_kept, n);
    else if (value === checked(new_entry)) $display("pulse in data-phase cycle %0d of a %s, master kept %b: entry %0d written", d, what, master_kept, n);
    if (kind == 0) route_both_copies(n, 5 + d);
  endtask

  task automatic run_reset_pulse();
    int n;
    load_unicast();
    n = CONN_SPARE + 60;
    table_write(n, entry(16'h0F0F, 1));
    table_write(n + 1, entry(16'h3C3C, 2));
    ahb_wait_all();
    bus_single = 1;
    for (int kept = 0; kept < 2; kept++) begin
      master_kept = kept;
      for (int step = 0; step < 3; step++) begin
        int request;
        int length;
        int kind;
        kind = (step + 2) % 3;

        // Time the transfer uncut, with the cell timer unlocked
        if (model_locked) reset_fabric();
        ahb_wait_all();
        case (kind)
          0: request = ahb_push(0, 1, ADDR_TABLE + 12'(4 * n), entry(16'h0F0F, 1), 3'd2, CHECK_NONE, 0);
          1: request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * n), 0, 3'd2, CHECK_MODEL, 0);
          default: request = ahb_push(0, 1, ADDR_QUEUE_LIMIT, 48, 3'd2, CHECK_NONE, 0);
        endcase
        ahb_wait(request);
        length = cycle - request_accept_tick[request];
        $display("master kept %0d, transfer kind %0d: %0d data-phase cycles uncut", kept, kind, length);
        for (int d = 1; d <= length; d++) pulse_case(kind, n, d);
      end
    end
    bus_single = 0;
    master_kept = 0;
  endtask

  // Scan shift entered with cells in flight; the design's assertions stay quiet in test mode
  task automatic run_scan_traffic();
    load_unicast();
    load_multicast(16);
    bring_up();
    pool_n = 0;
    for (int i = 0; i < 64; i++) begin
      pool[pool_n] = i;
      pool_n++;
    end
    for (int j = 0; j < 16; j++) begin
      pool[pool_n] = CONN_MULTI + j;
      pool_n++;
    end
    // The model's egress schedule is that of two writer groups, so smaller concentrators
    // are checked for assertions, registers and cells leaving, not word by word
    egress_judged = (L + 3) / 4 == 2;
    if (!egress_judged) $display("egress not compared with the model at a concentrator of %0d", L);
    $display("cells on every link for ten cell times, concentrator of %0d", L);
    start_traffic(TRAFFIC_RANDOM, 100, 6);
    cell_times(10);

    // Outputs are undefined from here until rst_n
    $display("scan shift for 300 cycles with cells in flight");
    judge = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 300; i++) begin
      scan_in = 8'(random_word());
      tick();
    end

    // Leave test mode inside a reset
    scan_en = 1'b0;
    scan_in = 8'h0;
    assert_reset(0.2);
    tick();
    judge = 1;
    test_mode = 1'b0;
    ticks(3);
    release_reset();
    ticks(8);

    $display("table reloaded and traffic after the reset");
    load_unicast();
    load_multicast(16);
    bring_up();
    start_traffic(TRAFFIC_RANDOM, 60, 7);
    cell_times(6);
    drain(60);
    if (egress_judged) begin
      check_counters();
      check_conservation();
    end else begin
      int sent;
      sent = 0;
      for (int k = 0; k < n_links; k++) sent += sent_cells[k];
      $display("%0d cells left the fabric after the reset", sent);
      if (sent == 0) fail("no cell left the fabric after the reset");
      reg_check(ADDR_QUEUE_LIMIT);
      reg_check(ADDR_TABLE + 12'(4 * CONN_MULTI));
    end
  endtask

  task automatic run_stall();
    int counts [LINKS];
    logic [15:0] maps [LINKS];
    load_unicast();
    for (int lane = 0; lane < n_links; lane++) maps[lane] = 16'h0;

    // Stall output 0, overload output 4, and both in group 2
    maps[0] |= 16'h0001;
    maps[1] |= 16'h0001;
    maps[2] |= 16'h0002;
    maps[3] |= 16'h0004;
    maps[4] |= 16'h0008;
    maps[0] |= 16'h0010;
    maps[1] |= 16'h0010;
    maps[2] |= 16'h0010;
    maps[3] |= 16'h0020;
    maps[4] |= 16'h0040;
    maps[5] |= 16'h0080;
    maps[0] |= 16'h0100;
    maps[1] |= 16'h0100;
    maps[2] |= 16'h0200;
    maps[3] |= 16'h0200;
    maps[4] |= 16'h0200;
    maps[5] |= 16'h0400;
    maps[6] |= 16'h0800;
    maps[0] |= 16'h1000;
    maps[1] |= 16'h2000;
    maps[2] |= 16'h4000;
    maps[3] |= 16'h8000;
    for (int lane = 0; lane < 7; lane++) table_write(CONN_LANE + lane, entry(maps[lane], random_below(4)));
    ahb_wait_all();
    bring_up();

    $display("output 0 and 8 stalled, outputs 4 and 9 overloaded");
    ready_mode[0] = READY_LOW;
    ready_mode[8] = READY_LOW;
    for (int lane = 0; lane < n_links; lane++) directed[lane] = lane < 7 ? CONN_LANE + lane : -1;
    start_traffic(TRAFFIC_DIRECTED, 100, 6);
    cell_times(30);
    wait_boundary(0);
    for (int k = 0; k < n_links; k++) counts[k] = sent_cells[k];
    cell_times(16);
    for (int k = 0; k < n_links; k++) counts[k] = sent_cells[k] - counts[k];
    for (int k = 0; k < n_links; k++) begin
      int wanted;
      wanted = (k == 0 || k == 8) ? 0 : 16;
      if (counts[k] != wanted) fail($sformatf("output %0d sent %0d cells in 16 cell times, not %0d", k, counts[k], wanted));
    end
    $display("other outputs kept one cell per cell time; stalled queues hold %0d and %0d", occupancy(0), occupancy(8));
    if (occupancy(0) != 48 || occupancy(8) != 48) fail("stalled outputs did not stop at the queue limit");
    drain(80);
    check_counters();
    check_conservation();
    capacity_probe();
  endtask

  // Free the cells of a full buffer one a cell time, so that each in turn is the only
  // free cell of its group, and have a new cell take it. A free list that misses one
  // cell drops that cell's taker.
  task automatic walk_free_list();
    int missed;
    $display("free list walk: every cell in turn the only free one");
    set_queue_limit(128);
    all_ready(READY_LOW);
    start_traffic(TRAFFIC_DIRECTED, 100, 4);
    for (int t = 0; t < 16; t++) begin
      for (int lane = 0; lane < L; lane++) directed[lane] = CONN_LANE;
      emit_cell_time();
    end
    cell_times(1);
    for (int g = 0; g < n_groups; g++) begin
      if (free_count[g] != 0) fail($sformatf("walk fill left %0d free cells in group %0d", free_count[g], g));
      for (int n = 0; n < n_cells; n++) sole_free[g][n] = 0;
    end

    // Release output 0 of every group and offer one cell a cell time
    for (int k = 0; k < n_links; k += 4) ready_mode[k] = READY_HIGH;
    for (int t = 0; t < n_cells + 4; t++) begin
      directed[t % n_links] = CONN_LANE;
      emit_cell_time();
      if (t % 32 == 31) $display("walk at cell time %0d", t + 1);
    end
    drain(160);
    missed = 0;
    for (int g = 0; g < n_groups; g++)
      for (int n = 0; n < n_cells; n++) if (!sole_free[g][n]) missed++;
    if (missed != 0) fail($sformatf("walk left %0d cells never taken as the only free cell", missed));
    check_counters();
    check_conservation();
  endtask

  task automatic run_reuse();
    load_unicast();
    for (int o = 1; o < n_outputs; o++) table_write(CONN_LANE + o, entry(16'h1111 << o, 0));
    table_write(CONN_LANE + 4, entry(16'hEEEE, 3));
    table_write(CONN_LANE, entry(16'h1111, 0));
    ahb_wait_all();
    bring_up();
    set_queue_limit(128);

    $display("fill 127 cells of every group behind stalled outputs");
    for (int k = 0; k < n_links; k++) ready_mode[k] = (k % 4 == 0) ? READY_HIGH : READY_LOW;
    start_traffic(TRAFFIC_DIRECTED, 100, 6);
    for (int t = 0; t < 16; t++) begin
      for (int lane = 0; lane < n_links; lane++) directed[lane] = (t < 15 || lane < 7) ? CONN_LANE + 1 + (lane + t) % 3 : -1;
      emit_cell_time();
    end
    cell_times(1);
    for (int g = 0; g < n_groups; g++) if (free_count[g] != 1) fail("fill did not leave exactly one free cell");
    set_queue_limit(40);

    // The last free cell goes to X, X is read and freed, then Y takes it
    for (int round = 0; round < 4; round++) begin
      $display("reuse of the last free cell, round %0d", round);
      directed[0] = CONN_LANE;
      emit_cell_time();
      directed[5] = CONN_LANE;
      emit_cell_time();
      if (round % 2 == 0) begin
        for (int lane = 1; lane < 6; lane++) directed[lane] = CONN_LANE + 4;
        directed[6 + round] = CONN_LANE;
      end else begin
        directed[14] = CONN_LANE;
      end
      emit_cell_time();
      cell_times(3);
    end
    drain(80);
    check_counters();
    check_conservation();
    walk_free_list();
    set_queue_limit(48);
  endtask

  task automatic run_ready_toggle();
    int counts [LINKS];
    int wanted [LINKS];
    load_unicast();
    bring_up();
    set_queue_limit(8);
    $display("out_ready toggling with periods of 16 and 32 cycles");
    start_traffic(TRAFFIC_PERMUTATION, 100, 6);
    cell_times(1);
    for (int k = 0; k < n_links; k++) begin
      case (k % 8)
        0: ready_mode[k] = READY_P16_GOOD;
        1: ready_mode[k] = READY_P16_BAD;
        2: ready_mode[k] = READY_P32_FIRST;
        3: ready_mode[k] = READY_P32_SECOND;
        4: ready_mode[k] = READY_DIP_AT_EDGE;
        5: ready_mode[k] = READY_DIP_AFTER_EDGE;
        6: ready_mode[k] = READY_P16_GOOD;
        default: ready_mode[k] = READY_RANDOM;
      endcase
      wanted[k] = (k % 8 == 1 || k % 8 == 4) ? 0 : 16;
    end
    cell_times(12);
    wait_boundary(0);
    for (int k = 0; k < n_links; k++) counts[k] = sent_cells[k];
    cell_times(16);
    for (int k = 0; k < n_links; k++) begin
      counts[k] = sent_cells[k] - counts[k];
      if (k % 8 != 7 && counts[k] != wanted[k])
        fail($sformatf("output %0d with ready pattern %0d sent %0d cells in 16 cell times, not %0d", k, ready_mode[k], counts[k], wanted[k]));
    end
    $display("cells sent in 16 cell times: %0d %0d %0d %0d %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3],
             counts[4], counts[5], counts[6], counts[7]);
    drain(40);
    check_counters();
    check_conservation();
  endtask

  function automatic logic [31:0] record_word(bit error, int copy, int n);
    logic [31:0] value;
    value = 32'h0;
    value[0] = error;
    value[1] = 1'(copy);
    value[24:16] = 9'(n);
    return value;
  endfunction

  // Read a register against the model once the drop pulses settle
  task automatic reg_settled(logic [11:0] addr, output logic [31:0] value);
    int request;
    int limit;
    limit = cycle + 200;
    while (cycle - last_drop_tick < 64 && cycle < limit) tick();
    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_MODEL, 0);
    ahb_wait(request);
    value = request_rdata[request];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_settled(addr, value);
    if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Tell the copies apart by a table read before the cell timer locks
  task automatic identify_copies();
    logic [31:0] value;
    if (model_locked) fail("copies identified with the cell timer locked");
    upset_claims = 0;
    upset_learning = 1;
    reg_read(ADDR_TABLE, value);
    upset_learning = 0;
    if (upset_claims != 1) fail($sformatf("%0d table copies took the read that marks copy 0", upset_claims));
    upset_ready = 1;
  endtask

  // Flip one stored bit of one copy at tp = 20, clear of every lookup
  task automatic upset(int copy, int n, int bit_index);
    int limit;
    wait_boundary(21);
    upset_copy = copy;
    upset_entry = n;
    upset_bit = bit_index;
    upset_request = 1;
    limit = cycle + 4;
    while (upset_request && cycle < limit) tick();
    if (upset_request) begin
      fail($sformatf("no table copy took the upset of entry %0d in copy %0d", n, copy));
      upset_request = 0;
    end
    upset_mask[copy][n][bit_index] = ~upset_mask[copy][n][bit_index];
  endtask

  task automatic wait_seen(int id, string what);
    int limit;
    limit = cycle + 12 * WORDS;
    while (!cell_seen[id % RING] && cycle < limit) tick();
    if (!cell_seen[id % RING]) fail($sformatf("%s: cell %0d never left the fabric", what, id));
  endtask

  task automatic expect_dropped(int id, string what);
    if (cell_seen[id % RING]) fail($sformatf("%s: cell %0d reached an output", what, id));
  endtask

  task automatic repair(int n);
    table_write(n, model_table[n]);
    ahb_wait_all();
  endtask

  // Send two cells against an upset entry and one on the other copy's link, then repair it
  task automatic upset_case(int copy, int n, int bit_index, int lane, int other, string field);
    int dropped [2];
    int kept;
    int id;
    logic [11:0] counter;
    $display("upset of %s bit %0d in copy %0d, entry %0d, link %0d", field, bit_index, copy, n, lane);
    counter = ADDR_HDROP + 12'(4 * lane);
    reg_write(ADDR_TABLE_ERROR, random_word());
    reg_write(counter, random_word());
    upset(copy, n, bit_index);
    for (int t = 0; t < 2; t++) begin
      directed[lane] = n;
      if (t == 0) directed[other] = n;
      emit_cell_time();
      dropped[t] = started_cell[lane];
      if (t == 0) kept = started_cell[other];
    end
    cell_times(3);
    reg_expect(counter, 2, "two cells on an entry in error");
    reg_expect(ADDR_TABLE_ERROR, record_word(1, copy, n), "record of the upset");
    expect_dropped(dropped[0], "entry in error");
    expect_dropped(dropped[1], "entry in error");
    wait_seen(kept, "same entry in the other copy");

    // Rewrite the entry and send again
    repair(n);
    reg_write(ADDR_TABLE_ERROR, 0);
    directed[lane] = n;
    emit_cell_time();
    id = started_cell[lane];
    wait_seen(id, "repaired entry");
    reg_expect(counter, 2, "repaired entry");
    reg_expect(ADDR_TABLE_ERROR, record_word(0, copy, n), "record after the clear");
  endtask

  // Send a cell and aim a register access at the end of one tp of its cell time. An access
  // pushed now is driven in the next cycle, taken at that cycle's edge, and acts at the end of
  // its first data-phase cycle.
  task automatic aimed_access(bit write, logic [11:0] addr, logic [31:0] data, int lane, int n, int phase,
                              output int request);
    int start;
    ahb_wait_all();
    directed[lane] = n;
    emit_cell_time();
    start = cycle;
    ticks(phase - 1);
    request = ahb_push(0, write, addr, data, 3'd2, write ? CHECK_NONE : CHECK_MODEL, 0);
    ahb_wait(request);
    if (request_accept_tick[request] != start + 1 + phase)
      fail($sformatf("access aimed at the end of tp = %0d was taken at cycle %0d, not %0d", phase,
                     request_accept_tick[request], start + 1 + phase));
  endtask

  // Sweep reads, then clears, across the end of tp = 11, where the error is recorded
  task automatic edge_sweep(int lane, int n, int old_lane, int old_n);
    logic [31:0] seen [6];
    int request;
    int last_clear;
    last_clear = 99;
    for (int i = 0; i < 6; i++) begin
      wait_boundary(20);
      reg_write(ADDR_TABLE_ERROR, 0);
      aimed_access(0, ADDR_TABLE_ERROR, 0, lane, n, 8 + i, request);
      seen[i] = request_rdata[request];
      if (seen[i][0] == 1'b0) last_clear = 8 + i;
    end
    $display("reads at the end of tp = 8 to 13 see ERROR %b %b %b %b %b %b", seen[0][0], seen[1][0], seen[2][0],
             seen[3][0], seen[4][0], seen[5][0]);
    for (int i = 0; i < 6; i++)
      if (seen[i][0] !== (8 + i > last_clear))
        fail($sformatf("a read at the end of tp = %0d sees ERROR %b", 8 + i, seen[i][0]));
    if (last_clear != 11)
      fail($sformatf("the last read without the error acts at the end of tp = %0d, not at the end of tp = 11", last_clear));
    $display("a read at the end of tp = %0d is the last without the error: the error is recorded at that edge", last_clear);

    for (int phase = 8; phase <= 13; phase++) begin
      logic [31:0] expected;
      wait_boundary(20);
      reg_write(ADDR_TABLE_ERROR, 0);
      directed[old_lane] = old_n;
      emit_cell_time();
      aimed_access(1, ADDR_TABLE_ERROR, random_word(), lane, n, phase, request);
      expected = phase <= 11 ? record_word(1, lane / 8, n) : record_word(0, old_lane / 8, old_n);
      reg_expect(ADDR_TABLE_ERROR, expected, $sformatf("clear at the end of tp = %0d", phase));
      if (phase == 11 || phase == 12) begin
        logic [31:0] value;
        reg_read(ADDR_TABLE_ERROR, value);
        $display("clear acting at cycle %0d, the end of tp = %0d: TABLE_ERROR reads %h", request_accept_tick[request],
                 (request_accept_tick[request] - model_base - 1) % WORDS, value);
      end
    end
  endtask

  // Write ENABLE at the end of tp = 9, 10 and 11 of cell times with a lookup in error.
  // The value during tp = 10 decides the drop and the record alike.
  task automatic enable_sweep(bit value, int lane, int n);
    int request;
    string action;
    action = value ? "set" : "cleared";
    for (int phase = 9; phase <= 11; phase++) begin
      logic [31:0] drops;
      logic [31:0] record;
      bit decided;
      wait_boundary(14);
      reg_write(ADDR_CONTROL, 32'(!value));
      reg_write(ADDR_TABLE_ERROR, 0);
      reg_write(ADDR_HDROP + 12'(4 * lane), 0);
      aimed_access(1, ADDR_CONTROL, 32'(value), lane, n, phase, request);
      reg_settled(ADDR_HDROP + 12'(4 * lane), drops);
      reg_settled(ADDR_TABLE_ERROR, record);
      decided = phase < 10 ? value : !value;
      $display("ENABLE %s at the end of tp = %0d: link %0d counts %0d drops, ERROR %b", action, phase, lane, drops,
               record[0]);
      if ((drops == 32'h1) !== record[0]) fail($sformatf("ENABLE written at the end of tp = %0d: %0d drops but ERROR %b",
                                                          phase, drops, record[0]));
      if (drops !== 32'(decided)) fail($sformatf("ENABLE written at the end of tp = %0d: %0d drops, expected %0d", phase,
                                                 drops, decided));
      if (decided && record !== record_word(1, lane / 8, n))
        fail($sformatf("ENABLE written at the end of tp = %0d: TABLE_ERROR reads %h, expected %h", phase, record,
                       record_word(1, lane / 8, n)));
    end
  endtask

  // Cut a TABLE read of an entry in error with rst_n low over one edge of its data phase, then
  // repair the entry and switch cells on it. The port registers the table request at the end of
  // the first data-phase cycle, so edge 2 is the one at which the table path takes it. Each pass
  // first times an uncut read: with the cell timer unlocked every slot is free, so the read takes
  // no wait and its length is the same every time.
  task automatic table_read_reset(int n, int lane, int other, int offset, inout int latency);
    int start;
    int request;
    int length;
    logic [11:0] addr;
    addr = ADDR_TABLE + 12'(4 * n);

    // Unlock the cell timer, then put the entry in error
    assert_reset(0.2);
    tick();
    ticks(3);
    release_reset();
    ticks(8);
    upset(0, n, 2 + offset);

    // Time an uncut read
    ahb_wait_all();
    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_VALUE, stored(0, n));
    ahb_wait(request);
    length = cycle - request_accept_tick[request];
    if (latency < 0) latency = length;
    if (length != latency) fail($sformatf("TABLE read with every slot free took %0d edges, earlier %0d", length, latency));
    if (offset >= latency) fail($sformatf("edge %0d is past the end of a %0d-edge TABLE read", offset, latency));

    // The address phase is taken two edges after the push. rst_n falls just before edge
    // offset of the data phase and rises at the falling edge after it.
    request = ahb_push(0, 0, addr, 0, 3'd2, CHECK_NONE, 0);
    start = cycle;
    ticks(1 + offset);
    assert_reset(0.45);
    release_reset();
    tick();
    if (request_accept_tick[request] != start + 2)
      fail($sformatf("TABLE read taken at cycle %0d, not %0d", request_accept_tick[request], start + 2));
    if (!request_cut[request] || cycle != request_accept_tick[request] + offset)
      fail($sformatf("TABLE read was not in flight at edge %0d of its data phase", offset));
    ticks(8);

    // Repair, switch, and read the record just after the first tp = 11
    repair(n);
    bring_up();
    start_traffic(TRAFFIC_DIRECTED, 100, 4);
    directed[other] = n;
    aimed_access(0, ADDR_TABLE_ERROR, 0, lane, n, 12, request);
    $display("rst_n low over edge %0d of a %0d-edge TABLE read of entry %0d in error: TABLE_ERROR %h at tp = 12",
             offset, latency, n, request_rdata[request]);
    if (request_rdata[request] !== 32'h0)
      fail($sformatf("TABLE read cut at edge %0d recorded %h", offset, request_rdata[request]));
    wait_seen(started_cell[lane], "repaired entry after the reset");
    wait_seen(started_cell[other], "repaired entry after the reset");
    check_counters();
    drain(20);
  endtask

  task automatic run_parity();
    int special [8];
    int id;
    int request;
    int latency;
    logic [31:0] value;
    logic [15:0] map;

    $display("TABLE_ERROR after power-on reset, and written while clear");
    reg_expect(ADDR_TABLE_ERROR, 32'h0, "reset value");
    reg_write(ADDR_TABLE_ERROR, 32'hFFFF_FFFF);
    reg_expect(ADDR_TABLE_ERROR, 32'h0, "all ones written while clear");

    // Write entries as software does, bit 30 random
    load_unicast();
    load_multicast(32);
    load_special();
    for (int j = 0; j < 32; j++) table_write(CONN_SPARE + 70 + j, random_word());
    for (int j = 0; j < 24; j++) begin
      map = 16'h0;
      while ($countones(map) < 2) map = 16'(random_word());
      table_write(CONN_SPARE + 10 + j, entry(map, random_below(4)));
    end
    value = entry(16'h00F0, 2);
    value[31] = 1'b0;
    table_write(CONN_SPARE + 40, value);
    ahb_wait_all();
    for (int j = 0; j < 8; j++) void'(ahb_push(0, 0, ADDR_TABLE + 12'(4 * (CONN_SPARE + 70 + j)), 0, 3'd2, CHECK_MODEL, 0));
    ahb_wait_all();
    identify_copies();
    bring_up();

    $display("table written as before, traffic on every kind of entry");
    pool_n = 0;
    for (int i = 0; i < 64; i++) begin
      pool[pool_n] = i;
      pool_n++;
    end
    for (int j = 0; j < 32; j++) begin
      pool[pool_n] = CONN_MULTI + j;
      pool_n++;
      pool[pool_n] = CONN_SPARE + 70 + j;
      pool_n++;
    end
    pool[pool_n] = CONN_BROADCAST;
    pool[pool_n + 1] = CONN_INVALID;
    pool[pool_n + 2] = CONN_EMPTY;
    pool_n += 3;
    start_traffic(TRAFFIC_MIXED, 25, 6);
    cell_times(20);
    reg_expect(ADDR_TABLE_ERROR, 32'h0, "table written through the port");
    drain(80);
    check_counters();

    // Keep light unicast traffic from here on
    pool_n = 64;
    start_traffic(TRAFFIC_MIXED, 40, 4);
    upset_case(0, CONN_SPARE + 10, 9, 0, 8, "map");
    upset_case(1, CONN_SPARE + 11, 3, 15, 7, "map");
    upset_case(0, CONN_SPARE + 12, 16, 7, 15, "prio");
    upset_case(1, CONN_SPARE + 13, 17, 8, 0, "prio");
    upset_case(0, CONN_SPARE + 14, 31, 7, 8, "valid");
    upset_case(1, CONN_SPARE + 15, 31, 15, 0, "valid");
    upset_case(0, CONN_SPARE + 16, 22, 0, 15, "reserved");
    upset_case(1, CONN_SPARE + 17, 29, 8, 7, "reserved");
    upset_case(0, CONN_SPARE + 18, 30, 7, 15, "check");
    upset_case(1, CONN_SPARE + 19, 30, 8, 0, "check");

    $display("two links in error in one cell time");
    for (int j = 0; j < 4; j++) special[j] = CONN_SPARE + 20 + j;
    upset(0, special[3], 4);
    upset(1, special[0], 11);
    upset(1, special[2], 20);
    upset(1, special[1], 1);
    reg_write(ADDR_TABLE_ERROR, 0);
    directed[7] = special[3];
    directed[8] = special[0];
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, special[3]), "links 7 and 8 in error");
    reg_write(ADDR_TABLE_ERROR, 0);
    directed[10] = special[2];
    directed[13] = special[1];
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 1, special[2]), "links 10 and 13 in error");

    $display("errors in later cell times while ERROR is set");
    reg_write(ADDR_HDROP, 0);
    for (int t = 0; t < 3; t++) begin
      directed[0] = special[3];
      directed[9] = special[0];
      emit_cell_time();
    end
    cell_times(1);
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 1, special[2]), "first record kept");
    reg_expect(ADDR_HDROP, 3, "later errors counted");
    for (int j = 0; j < 4; j++) repair(special[j]);

    $display("entry in error whose valid bit is clear");
    reg_write(ADDR_TABLE_ERROR, 0);
    reg_write(ADDR_HDROP + 12'(4 * 4), 0);
    directed[4] = CONN_SPARE + 40;
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_TABLE_ERROR, record_word(0, 1, special[2]), "invalid entry without error");
    upset(0, CONN_SPARE + 40, 5);
    directed[4] = CONN_SPARE + 40;
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_HDROP + 12'(4 * 4), 2, "one drop a cell on an invalid entry");
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 40), "invalid entry in error");
    repair(CONN_SPARE + 40);

    $display("entry in error and a wrong HEC in one cell");
    reg_write(ADDR_TABLE_ERROR, 0);
    reg_write(ADDR_HDROP + 12'(4 * 11), 0);
    upset(1, CONN_SPARE + 24, 25);
    hec_keep_connection = 1;
    hec_error_lanes = 16'h0800;
    directed[11] = CONN_SPARE + 24;
    emit_cell_time();
    cell_times(1);
    hec_error_lanes = 16'h0;
    id = started_cell[11];
    if (cell_words[id % RING][1][7:0] == hec(cell_words[id % RING][0], cell_words[id % RING][1]))
      fail("the cell meant to carry a wrong HEC has a correct one");
    reg_expect(ADDR_HDROP + 12'(4 * 11), 1, "wrong HEC and entry in error");
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 1, CONN_SPARE + 24), "wrong HEC and entry in error");

    $display("entry in error while ENABLE is clear");
    upset(0, CONN_SPARE + 25, 2);
    wait_boundary(14);
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_TABLE_ERROR, 0);
    reg_write(ADDR_HDROP + 12'(4 * 2), 0);
    directed[2] = CONN_SPARE + 25;
    directed[12] = CONN_SPARE + 24;
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_HDROP + 12'(4 * 2), 0, "error while ENABLE is clear");
    reg_expect(ADDR_TABLE_ERROR, record_word(0, 1, CONN_SPARE + 24), "error while ENABLE is clear");
    wait_boundary(14);
    bring_up();
    directed[2] = CONN_SPARE + 25;
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_HDROP + 12'(4 * 2), 1, "the same error with ENABLE set");
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 25), "the same error with ENABLE set");

    $display("TABLE reads of entries in error");
    reg_write(ADDR_TABLE_ERROR, 0);
    request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * (CONN_SPARE + 25)), 0, 3'd2, CHECK_VALUE, model_table[CONN_SPARE + 25] ^ 32'h4);
    ahb_wait(request);
    request = ahb_push(0, 0, ADDR_TABLE + 12'(4 * (CONN_SPARE + 24)), 0, 3'd2, CHECK_VALUE, model_table[CONN_SPARE + 24]);
    ahb_wait(request);
    cell_times(2);
    reg_expect(ADDR_TABLE_ERROR, record_word(0, 0, CONN_SPARE + 25), "after TABLE reads");
    repair(CONN_SPARE + 24);

    $display("TABLE_ERROR written at the edge that records an error");
    upset(0, CONN_SPARE + 26, 14);
    upset(1, CONN_SPARE + 27, 19);
    edge_sweep(3, CONN_SPARE + 26, 12, CONN_SPARE + 27);
    repair(CONN_SPARE + 26);
    repair(CONN_SPARE + 27);
    check_counters();

    $display("ENABLE written at the end of tp = 10");
    upset(0, CONN_SPARE + 29, 12);
    upset(1, CONN_SPARE + 30, 27);
    enable_sweep(0, 7, CONN_SPARE + 29);
    enable_sweep(1, 8, CONN_SPARE + 30);
    repair(CONN_SPARE + 29);
    repair(CONN_SPARE + 30);
    check_counters();

    // Reset late in tp = 11, after link 5's error is found and before it is recorded
    $display("rst_n alone in mid-traffic");
    upset(1, CONN_SPARE + 28, 7);
    directed[5] = CONN_SPARE + 25;
    cell_times(2);
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 25), "before the reset");
    wait_boundary(12);
    assert_reset(0.3);
    directed[5] = -1;
    tick();
    ticks(3);
    reset_release_access(0, 3, 0);
    reg_expect(ADDR_TABLE_ERROR, 32'h0, "after the reset");
    reg_check(ADDR_TABLE + 12'(4 * (CONN_SPARE + 25)));
    bring_up();
    start_traffic(TRAFFIC_MIXED, 40, 7);
    if ((boundary - release_tick) % WORDS == 0) boundary += 5;
    cell_times(3);
    reg_expect(ADDR_TABLE_ERROR, 32'h0, "the error cut by the reset is lost");
    reg_write(ADDR_HDROP + 12'(4 * 6), 0);
    directed[6] = CONN_SPARE + 25;
    directed[14] = CONN_SPARE + 28;
    emit_cell_time();
    cell_times(1);
    reg_expect(ADDR_HDROP + 12'(4 * 6), 1, "error kept through the reset");
    reg_expect(ADDR_TABLE_ERROR, record_word(1, 0, CONN_SPARE + 25), "error kept through the reset");
    repair(CONN_SPARE + 25);
    repair(CONN_SPARE + 28);

    $display("repaired table under traffic");
    reg_write(ADDR_TABLE_ERROR, 0);
    pool_n = 0;
    for (int j = 0; j < 24; j++) begin
      pool[pool_n] = CONN_SPARE + 10 + j;
      pool_n++;
    end
    traffic_load = 50;
    cell_times(12);
    reg_expect(ADDR_TABLE_ERROR, record_word(0, 0, CONN_SPARE + 25), "repaired table");
    drain(80);
    check_counters();
    check_conservation();

    $display("rst_n over one edge of a TABLE read of an entry in error");
    table_write(CONN_SPARE + 50, entry(16'h0C30, 1));
    ahb_wait_all();
    latency = -1;
    for (int offset = 1; offset <= 5; offset++) table_read_reset(CONN_SPARE + 50, 3, 12, offset, latency);
  endtask

  // Bench state, every variable set explicitly
  task automatic init_bench();
    errors = 0;
    first_error = "";
    egress_judged = 1;
    cycle = 0;
    judge = 0;
    reset_low = 1;
    reset_requested = 0;
    release_requested = 0;
    pulse_requested = 0;
    assert_tick = 0;
    release_tick = 0;
    active_tick = 0;
    ready_tick = 1 << 30;
    reset_falls = 0;
    edge_falls = 0;
    seen_falls = 0;
    edge_rst_n = 1'b0;
    master_kept = 0;
    bus_single = 0;
    next_id = 1;
    traffic_on = 0;
    traffic_mode = 0;
    traffic_load = 0;
    boundary = 0;
    pool_n = 0;
    hec_error_pct = 0;
    hec_error_lanes = 16'h0;
    hec_keep_connection = 0;
    noise_on = 0;
    shot_tick = -1;
    shot_mask = 16'h0;
    shot_connection = 0;
    pulse_tick = -1;
    pulse_last = -1;
    pulse_mask = 16'h0;
    window_on = 0;
    window_busy = 0;
    window_cycles = 0;
    latency_max = 0;
    latency_count = 0;
    snapshot_index = 0;
    request_tail = 0;
    request_next = 0;
    address_request = -1;
    data_request = -1;
    data_cycles = 0;
    error_first = 0;
    pipeline_on = 0;
    bus_ours = 0;
    other_ready = 1;
    last_bus_ours = 0;
    last_other_ready = 1;
    last_hreadyout = 0;
    last_hresp = 0;
    last_hrdata = 0;
    for (int i = 0; i < n_requests; i++) begin
      request_done[i] = 1;
      request_other[i] = 0;
    end
    for (int n = 0; n < n_entries; n++) begin
      model_table[n] = 32'h0;
      model_known[n] = 0;
      upset_mask[0][n] = 32'h0;
      upset_mask[1][n] = 32'h0;
    end
    upset_learning = 0;
    upset_ready = 0;
    upset_claims = 0;
    upset_request = 0;
    upset_copy = 0;
    upset_entry = 0;
    upset_bit = 0;
    for (int lane = 0; lane < n_links; lane++) begin
      drive_cell[lane] = 0;
      drive_word[lane] = WORDS;
      directed[lane] = -1;
      ready_mode[lane] = READY_HIGH;
      last_soc[lane] = -100;
    end
    for (int i = 0; i < n_ring; i++) begin
      cell_lane[i] = 0;
      cell_arrival[i] = 0;
      cell_seen[i] = 0;
      for (int w = 0; w < n_words; w++) cell_words[i][w] = 16'h0;
    end
    model_reset();
    clear_stats();
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mix";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("show_errors=%d", shown_errors)) shown_errors = 12;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len() && test_name[i] != ","; i++) random_state = random_state * 31 + 32'(test_name[i]);
    if (random_state == 0) random_state = 1;
    running = 0;
    n_links = LINKS;
    n_groups = 4;
    n_outputs = 4;
    n_words = WORDS;
    n_cells = BUFFER_CELLS;
    n_ring = RING;
    n_requests = REQUESTS;
    n_entries = 512;
    n_counters = 32;
    n_snaps = 8;
    init_bench();
    max_ticks = 60000;

    // Pins before the clock starts
    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    in_data = '0;
    in_valid = '0;
    in_soc = '0;
    out_ready = '1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // Give the asynchronous resets an edge before the first clock edge, since
    // registers power up in any state and an assertion may see them first
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Watchdog on simulated time, in case a wait never ends
    fork
      begin
        #(period_ns * real'(max_ticks + 2000));
        $display("BENCH FAIL watchdog: simulated time ran out at cycle %0d", cycle);
        $error("BENCH FAIL");
        $finish;
      end
    join_none

    // Power-on reset, judged once it has acted
    $display("run %s, clock %0.2f ns", test_name, period_ns);
    running = 1;
    tick();
    tick();
    judge = 1;
    ticks(4);
    release_reset();
    ticks(8);

    // A run may name several tests, separated by commas, run one after another
    for (int first = 0; first < test_name.len(); ) begin
      int last;
      string name;
      last = first;
      while (last < test_name.len() && test_name[last] != ",") last++;
      name = test_name.substr(first, last - 1);
      first = last + 1;
      case (name)
        "mix": begin
          run_unicast();
          run_multicast();
        end
        "knockout": run_knockout();
        "workload": run_workload();
        "latency": run_latency();
        "header": run_errors();
        "ahb": run_ahb();
        "reset": run_reset();
        "r1": run_stall();
        "r2": run_reuse();
        "r6": run_table_reset();
        "r7": run_ready_toggle();
        "parity": run_parity();
        "reset_shared": run_reset_shared();
        "reset_pulse": run_reset_pulse();
        "scan_traffic": run_scan_traffic();
        default: fail({"unknown test ", name});
      endcase
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
