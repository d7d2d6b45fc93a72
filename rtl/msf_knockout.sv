// Filter and knockout concentrator
module msf_knockout
  import msf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [4:0]                            pp,           // partition phase
  input  logic [7:0]                            queue_limit,
  input  logic [LINKS-1:0]                      tag_valid,    // band tag
  input  logic [LINKS*GROUP_OUTPUTS-1:0]        tag_map,      // own map nibbles
  input  logic [LINKS*PRIO_BITS-1:0]            tag_prio,
  input  logic [LINKS*WORD_BITS-1:0]            band_word,    // band data
  input  logic [GROUP_OUTPUTS*COUNT_BITS-1:0]   queue_count,  // queued descriptors
  input  logic [GROUP_OUTPUTS-1:0]              next_held,    // next register kept after takes
  input  logic [3:0]                            free_count,   // cells on hand
  input  logic [CONC_OUTPUTS*CELL_BITS-1:0]     free_cells,   // prefetch, first out lowest
  output logic [CONC_OUTPUTS*WORD_BITS-1:0]     xbar_word,    // crossbar register
  output logic [CONC_OUTPUTS-1:0]               win_given,    // winner got a cell
  output logic [CONC_OUTPUTS*CELL_BITS-1:0]     win_cell,
  output logic [CONC_OUTPUTS*GROUP_OUTPUTS-1:0] win_copies,   // admitted copies
  output logic [GROUP_OUTPUTS*5-1:0]            drop_count    // valid at pp 3
);

  localparam int L = CONC_OUTPUTS;
  localparam int PAIRS = LINKS * (LINKS - 1) / 2;

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] oct [2];
    for (int n = 0; n < 8; n++) begin
      pair[n] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
    end
    for (int n = 0; n < 4; n++) begin
      quad[n] = {1'b0, pair[2*n]} + {1'b0, pair[2*n+1]};
    end
    for (int n = 0; n < 2; n++) begin
      oct[n] = {1'b0, quad[2*n]} + {1'b0, quad[2*n+1]};
    end
    return {1'b0, oct[0]} + {1'b0, oct[1]};
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int n = 0; n < 4; n++) begin
      pair[n] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
    end
    for (int n = 0; n < 2; n++) begin
      quad[n] = {1'b0, pair[2*n]} + {1'b0, pair[2*n+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // Unpack the inputs
  logic [LINKS-1:0][GROUP_OUTPUTS-1:0]      map;
  logic [LINKS-1:0][PRIO_BITS-1:0]          prio;
  logic [LINKS-1:0][WORD_BITS-1:0]          word;
  logic [GROUP_OUTPUTS-1:0][COUNT_BITS-1:0] queued;
  logic [L-1:0][CELL_BITS-1:0]              prefetch;

  assign map = tag_map;
  assign prio = tag_prio;
  assign word = band_word;
  assign queued = queue_count;
  assign prefetch = free_cells;

  // Gate each stage to its phase. The gates also run in reset, because a simulator
  // applies an asynchronous reset only at its edge and the internal reset may have
  // none at power-up.
  logic stage1_clk;
  logic stage2_clk;
  logic result_clk;
  logic recency_clk;

  msf_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  ((pp == 5'd0) || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  msf_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  ((pp == 5'd1) || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  msf_clock_gate u_result_gate (
    .clk     (clk),
    .enable  ((pp == 5'd2) || !rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  msf_clock_gate u_recency_gate (
    .clk     (clk),
    .enable  ((pp == 5'd3) || !rst_n),
    .scan_en (scan_en),
    .gclk    (recency_clk)
  );

  // Keep the recency order, a bit per lane pair, set while the lower lane is less recent
  logic [PAIRS-1:0] older_q;
  logic [PAIRS-1:0] older_next;

  // Flag contenders and order each pair
  logic [LINKS-1:0] contend;
  logic [PAIRS-1:0] order;
  logic [LINKS-1:0] contend_q;
  logic [PAIRS-1:0] order_q;

  always_comb begin
    int k;
    k = 0;
    for (int j = 0; j < LINKS; j++) begin
      contend[j] = tag_valid[j] && (map[j] != '0);
    end
    for (int i = 0; i < LINKS; i++) begin
      for (int j = i + 1; j < LINKS; j++) begin
        order[k] = (prio[i] > prio[j]) || ((prio[i] == prio[j]) && older_q[k]);
        k++;
      end
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      contend_q <= '0;
    end else begin
      contend_q <= contend;
    end
  end

  always_ff @(posedge stage1_clk) begin
    order_q <= order;
  end

  // Rank lanes and pick the winners
  logic [LINKS-1:0][LINKS-1:0]     ahead;
  logic [LINKS-1:0][4:0]           rank;
  logic [L-1:0][LINKS-1:0]         select;
  logic [L-1:0][GROUP_OUTPUTS-1:0] winner_map;
  logic [GROUP_OUTPUTS-1:0][4:0]   contenders;
  logic [GROUP_OUTPUTS-1:0][3:0]   room;

  always_comb begin
    int k;
    k = 0;
    ahead = '0;
    for (int i = 0; i < LINKS; i++) begin
      for (int j = i + 1; j < LINKS; j++) begin
        ahead[j][i] = contend_q[i] && order_q[k];
        ahead[i][j] = contend_q[j] && !order_q[k];
        k++;
      end
    end
    for (int j = 0; j < LINKS; j++) begin
      rank[j] = count16(ahead[j]);
    end
    for (int r = 0; r < L; r++) begin
      for (int j = 0; j < LINKS; j++) begin
        select[r][j] = contend_q[j] && (rank[j] == 5'(r));
      end
    end
    for (int r = 0; r < L; r++) begin
      winner_map[r] = '0;
      for (int j = 0; j < LINKS; j++) begin
        winner_map[r] = winner_map[r] | (map[j] & {GROUP_OUTPUTS{select[r][j]}});
      end
    end
  end

  // Count contenders per output
  always_comb begin
    for (int o = 0; o < GROUP_OUTPUTS; o++) begin
      logic [LINKS-1:0] column;
      for (int j = 0; j < LINKS; j++) begin
        column[j] = contend_q[j] && map[j][o];
      end
      contenders[o] = count16(column);
    end
  end

  // Work out queue room, with the next register as the carry in
  logic [7:0] limit_q;

  always_comb begin
    for (int o = 0; o < GROUP_OUTPUTS; o++) begin
      logic [8:0] space;
      space = {1'b0, limit_q} + {1'b1, ~queued[o]} + {8'd0, !next_held[o]};
      if (space[8] || (space == '0)) begin
        room[o] = '0;
      end else if (space > 9'(L)) begin
        room[o] = 4'(L);
      end else begin
        room[o] = space[3:0];
      end
    end
  end

  logic [L-1:0][LINKS-1:0]         select_q;
  logic [L-1:0][GROUP_OUTPUTS-1:0] winner_map_q;
  logic [GROUP_OUTPUTS-1:0][4:0]   contenders_q;
  logic [GROUP_OUTPUTS-1:0][3:0]   room_q;

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      winner_map_q <= '0;
      contenders_q <= '0;
      room_q <= '0;
    end else begin
      select_q <= select;
      winner_map_q <= winner_map;
      contenders_q <= contenders;
      room_q <= room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_q <= 8'(QUEUE_LIMIT_RESET);
    end else begin
      limit_q <= queue_limit;
    end
  end

  // Load the crossbar every cycle
  logic [L-1:0][WORD_BITS-1:0] xbar_next;
  logic [L-1:0][WORD_BITS-1:0] xbar_q;

  always_comb begin
    for (int r = 0; r < L; r++) begin
      xbar_next[r] = '0;
      for (int j = 0; j < LINKS; j++) begin
        xbar_next[r] = xbar_next[r] | (word[j] & {WORD_BITS{select_q[r][j]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    xbar_q <= xbar_next;
  end

  assign xbar_word = xbar_q;

  // Admit copies in rank order
  logic [L-1:0][GROUP_OUTPUTS-1:0] admit;
  logic [L-1:0]                    need;
  logic [L-1:0]                    given;
  logic [L-1:0][GROUP_OUTPUTS-1:0] copies;
  logic [L-1:0][CELL_BITS-1:0]     award;

  always_comb begin
    for (int r = 0; r < L; r++) begin
      for (int o = 0; o < GROUP_OUTPUTS; o++) begin
        logic [7:0] earlier;
        earlier = '0;
        for (int e = 0; e < r; e++) begin
          earlier[e] = winner_map_q[e][o];
        end
        admit[r][o] = winner_map_q[r][o] && (count8(earlier) < room_q[o]);
      end
      need[r] = admit[r] != '0;
    end
    for (int r = 0; r < L; r++) begin
      logic [7:0] earlier;
      logic [3:0] slot;
      earlier = '0;
      for (int e = 0; e < r; e++) begin
        earlier[e] = need[e];
      end
      slot = count8(earlier);
      given[r] = need[r] && (slot < free_count);
      copies[r] = admit[r] & {GROUP_OUTPUTS{given[r]}};
      award[r] = '0;
      for (int n = 0; n < L; n++) begin
        award[r] = award[r] | (prefetch[n] & {CELL_BITS{slot == 4'(n)}});
      end
    end
  end

  logic [L-1:0]                    given_q;
  logic [L-1:0][GROUP_OUTPUTS-1:0] copies_q;
  logic [L-1:0][CELL_BITS-1:0]     award_q;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      given_q <= '0;
      copies_q <= '0;
    end else begin
      given_q <= given;
      copies_q <= copies;
    end
  end

  always_ff @(posedge result_clk) begin
    award_q <= award;
  end

  assign win_given = given_q;
  assign win_copies = copies_q;
  assign win_cell = award_q;

  // Count dropped copies
  logic [GROUP_OUTPUTS-1:0][4:0] dropped;

  always_comb begin
    for (int o = 0; o < GROUP_OUTPUTS; o++) begin
      logic [7:0] column;
      column = '0;
      for (int r = 0; r < L; r++) begin
        column[r] = copies_q[r][o];
      end
      dropped[o] = contenders_q[o] - {1'b0, count8(column)};
    end
  end

  assign drop_count = dropped;

  // Move lanes given a cell to most recent
  logic [LINKS-1:0] lane_given;

  always_comb begin
    int k;
    for (int j = 0; j < LINKS; j++) begin
      lane_given[j] = 1'b0;
      for (int r = 0; r < L; r++) begin
        lane_given[j] = lane_given[j] | (given_q[r] && select_q[r][j]);
      end
    end
    k = 0;
    for (int i = 0; i < LINKS; i++) begin
      for (int j = i + 1; j < LINKS; j++) begin
        if (lane_given[i] && !lane_given[j]) begin
          older_next[k] = 1'b0;
        end else if (lane_given[j] && !lane_given[i]) begin
          older_next[k] = 1'b1;
        end else begin
          older_next[k] = older_q[k];
        end
        k++;
      end
    end
  end

  always_ff @(posedge recency_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= '1;
    end else begin
      older_q <= older_next;
    end
  end

  // Check the drop count, outside scan test, where gated registers take any state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (!test_mode && (pp == 5'd3)) begin
      for (int o = 0; o < GROUP_OUTPUTS; o++) begin
        assert (dropped[o] <= contenders_q[o]);
      end
    end
  end

endmodule
