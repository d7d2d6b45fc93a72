// Cell buffer and free list
module msf_buffer
  import msf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [4:0]                            pp,           // partition phase
  input  logic [CONC_OUTPUTS-1:0]               write_valid,  // writers
  input  logic [CONC_OUTPUTS*CELL_BITS-1:0]     write_cell,
  input  logic [CONC_OUTPUTS*64-1:0]            write_data,
  input  logic [GROUP_OUTPUTS-1:0]              read_valid,   // readers
  input  logic [GROUP_OUTPUTS*8-1:0]            read_addr,
  input  logic [GROUP_OUTPUTS-1:0]              read_last,    // read of bank word 7
  output logic [BANKS*64-1:0]                   read_data,    // capture register by bank
  input  logic [CONC_OUTPUTS-1:0]               win_given,    // admission results
  input  logic [CONC_OUTPUTS*CELL_BITS-1:0]     win_cell,
  input  logic [CONC_OUTPUTS*GROUP_OUTPUTS-1:0] win_copies,
  output logic [3:0]                            free_count,   // cells on hand
  output logic [CONC_OUTPUTS*CELL_BITS-1:0]     free_cells    // prefetch, first out lowest
);

  localparam int L = CONC_OUTPUTS;
  localparam int G = WRITER_GROUPS;

  // Unpack the inputs
  logic [L-1:0][CELL_BITS-1:0]     writer_cell;
  logic [L-1:0][63:0]              writer_data;
  logic [GROUP_OUTPUTS-1:0][7:0]   reader_addr;
  logic [L-1:0][CELL_BITS-1:0]     award;
  logic [L-1:0][GROUP_OUTPUTS-1:0] copies;

  assign writer_cell = write_cell;
  assign writer_data = write_data;
  assign reader_addr = read_addr;
  assign award = win_cell;
  assign copies = win_copies;

  // Find frame and phase of the next cycle, frame 0 starting at pp 7
  logic [4:0] slot_time;
  logic [2:0] frame;
  logic [1:0] phase;

  assign slot_time = pp + 5'd26;
  assign frame = slot_time[4:2];
  assign phase = slot_time[1:0];

  // Decode port owners of the next cycle
  logic [BANKS-1:0][L-1:0]             writer_turn;
  logic [BANKS-1:0][GROUP_OUTPUTS-1:0] reader_turn;
  logic [L-1:0]                        writer_high;

  always_comb begin
    for (int r = 0; r < L; r++) begin
      logic [2:0] word_index;
      word_index = frame - 3'(r / 4);
      writer_high[r] = word_index[2];
      for (int b = 0; b < BANKS; b++) begin
        writer_turn[b][r] = (word_index[1:0] == 2'(b)) && (phase == 2'(r % 4));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < GROUP_OUTPUTS; q++) begin
        reader_turn[b][q] = ((frame[1:0] - 2'(G)) == 2'(b)) && (phase == 2'(q));
      end
    end
  end

  // Load bank inputs in the cycle before each access
  logic [BANKS-1:0]       men_next;
  logic [BANKS-1:0]       wen_next;
  logic [BANKS-1:0]       ren_next;
  logic [BANKS-1:0][7:0]  addr_next;
  logic [BANKS-1:0][63:0] din_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wen_next[b] = 1'b0;
      ren_next[b] = 1'b0;
      addr_next[b] = '0;
      din_next[b] = '0;
      for (int r = 0; r < L; r++) begin
        wen_next[b] = wen_next[b] | (writer_turn[b][r] && write_valid[r]);
        addr_next[b] = addr_next[b] | ({writer_cell[r], writer_high[r]} & {8{writer_turn[b][r]}});
        din_next[b] = din_next[b] | (writer_data[r] & {64{writer_turn[b][r]}});
      end
      for (int q = 0; q < GROUP_OUTPUTS; q++) begin
        ren_next[b] = ren_next[b] | (reader_turn[b][q] && read_valid[q]);
        addr_next[b] = addr_next[b] | (reader_addr[q] & {8{reader_turn[b][q]}});
      end
      men_next[b] = wen_next[b] || ren_next[b];
    end
  end

  logic [BANKS-1:0]       bank_men;
  logic [BANKS-1:0]       bank_wen;
  logic [BANKS-1:0]       bank_ren;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_din;
  logic [BANKS-1:0][63:0] bank_dout;

  always_ff @(posedge clk) begin
    bank_men <= men_next;
    bank_wen <= wen_next;
    bank_ren <= ren_next;
    bank_addr <= addr_next;
    bank_din <= din_next;
  end

  // Place the banks
  msf_sram_256x64 u_bank0 (
    .clk  (clk),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (bank_din[0]),
    .dout (bank_dout[0])
  );

  msf_sram_256x64 u_bank1 (
    .clk  (clk),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (bank_din[1]),
    .dout (bank_dout[1])
  );

  msf_sram_256x64 u_bank2 (
    .clk  (clk),
    .men  (bank_men[2]),
    .wen  (bank_wen[2]),
    .ren  (bank_ren[2]),
    .addr (bank_addr[2]),
    .din  (bank_din[2]),
    .dout (bank_dout[2])
  );

  msf_sram_256x64 u_bank3 (
    .clk  (clk),
    .men  (bank_men[3]),
    .wen  (bank_wen[3]),
    .ren  (bank_ren[3]),
    .addr (bank_addr[3]),
    .din  (bank_din[3]),
    .dout (bank_dout[3])
  );

  // Capture read data at each bank
  logic [BANKS-1:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= bank_ren;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_capture
    logic capture_clk;
    logic [63:0] capture;

    msf_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_done[b]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= bank_dout[b];
    end

    assign read_data[64*b +: 64] = capture;
  end

  // Set copy counts, one winner a cycle from pp 3
  logic                 set_valid;
  logic [CELL_BITS-1:0] set_cell;
  logic [2:0]           set_value;

  always_comb begin
    set_valid = 1'b0;
    set_cell = '0;
    set_value = '0;
    for (int r = 0; r < L; r++) begin
      if (pp == 5'(3 + r)) begin
        set_valid = win_given[r];
        set_cell = award[r];
        set_value = '0;
        for (int o = 0; o < GROUP_OUTPUTS; o++) begin
          set_value = set_value + {2'd0, copies[r][o]};
        end
      end
    end
  end

  // Decrement on the read of bank word 7
  logic                 dec_valid;
  logic [CELL_BITS-1:0] dec_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= (read_valid & read_last) != '0;
    end
  end

  always_ff @(posedge clk) begin
    dec_cell <= '0;
    for (int q = 0; q < GROUP_OUTPUTS; q++) begin
      if (read_valid[q] && read_last[q]) begin
        dec_cell <= reader_addr[q][7:1];
      end
    end
  end

  // Update copy counts and free map
  logic [BUFFER_CELLS-1:0][2:0] copy_count;
  logic [BUFFER_CELLS-1:0]      free_map;
  logic [BUFFER_CELLS-1:0]      freed;
  logic [BUFFER_CELLS-1:0]      refilled;
  logic                         refill;
  logic [CELL_BITS-1:0]         lowest;
  logic                         any_free;

  always_comb begin
    for (int n = 0; n < BUFFER_CELLS; n++) begin
      freed[n] = dec_valid && (dec_cell == 7'(n)) && (copy_count[n] == 3'd1);
      refilled[n] = refill && (lowest == 7'(n));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_count <= '0;
      free_map <= '1;
    end else begin
      for (int n = 0; n < BUFFER_CELLS; n++) begin
        if (set_valid && (set_cell == 7'(n))) begin
          copy_count[n] <= set_value;
        end else if (dec_valid && (dec_cell == 7'(n))) begin
          copy_count[n] <= copy_count[n] - 3'd1;
        end
        free_map[n] <= (free_map[n] && !refilled[n]) || freed[n];
      end
    end
  end

  // Find the lowest free cell
  always_comb begin
    logic                 found [BUFFER_CELLS];
    logic [CELL_BITS-1:0] index [BUFFER_CELLS];
    for (int n = 0; n < BUFFER_CELLS; n++) begin
      found[n] = free_map[n];
      index[n] = 7'(n);
    end
    for (int width = BUFFER_CELLS / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        index[n] = found[2*n] ? index[2*n] : index[2*n+1];
        found[n] = found[2*n] || found[2*n+1];
      end
    end
    any_free = found[0];
    lowest = index[0];
  end

  // Refill the prefetch, except while pp 3 hands cells out. It holds L cells, as no
  // cell time takes more.
  logic [L-1:0][CELL_BITS-1:0] prefetch;
  logic [3:0]                  prefetch_count;
  logic [3:0]                  taken;

  always_comb begin
    taken = '0;
    for (int r = 0; r < L; r++) begin
      taken = taken + {3'd0, win_given[r]};
    end
  end

  assign refill = (pp != 5'd3) && (prefetch_count < 4'(L)) && any_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (pp == 5'd3) begin
      prefetch_count <= prefetch_count - taken;
    end else if (refill) begin
      prefetch_count <= prefetch_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pp == 5'd3) begin
      for (int k = 0; k < L; k++) begin
        for (int s = 0; s < L - k; s++) begin
          if (taken == 4'(s)) begin
            prefetch[k] <= prefetch[k + s];
          end
        end
      end
    end else if (refill) begin
      for (int k = 0; k < L; k++) begin
        if (prefetch_count == 4'(k)) begin
          prefetch[k] <= lowest;
        end
      end
    end
  end

  assign free_count = prefetch_count;
  assign free_cells = prefetch;

  // Check schedule and counts, outside scan test, where gated registers take any state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (!test_mode) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ((writer_turn[b] & (writer_turn[b] - 1'b1)) == '0);
        assert (!((writer_turn[b] != '0) && (reader_turn[b] != '0)));
      end
      assert (!(set_valid && dec_valid && (set_cell == dec_cell)));
      assert (!(dec_valid && (copy_count[dec_cell] == 3'd0)));
      assert (!(set_valid && (copy_count[set_cell] != 3'd0)));
      assert (!(set_valid && free_map[set_cell]));
      for (int q = 0; q < GROUP_OUTPUTS; q++) begin
        assert (!(read_valid[q] && (copy_count[reader_addr[q][7:1]] == 3'd0)));
      end
      assert (!((pp == 5'd3) && (taken > prefetch_count)));
    end
  end

endmodule
