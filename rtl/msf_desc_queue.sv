// Output descriptor queues
module msf_desc_queue
  import msf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [4:0]                            pp,           // partition phase
  input  logic [CONC_OUTPUTS*CELL_BITS-1:0]     win_cell,     // admission results
  input  logic [CONC_OUTPUTS*GROUP_OUTPUTS-1:0] win_copies,
  input  logic [GROUP_OUTPUTS-1:0]              take,         // egress starts a cell
  output logic [GROUP_OUTPUTS-1:0]              next_valid,   // next registers
  output logic [GROUP_OUTPUTS*CELL_BITS-1:0]    next_cell,
  output logic [GROUP_OUTPUTS*COUNT_BITS-1:0]   queue_count,  // queued descriptors
  output logic [GROUP_OUTPUTS-1:0]              next_held     // next register kept after takes
);

  localparam int L = CONC_OUTPUTS;
  localparam int O = GROUP_OUTPUTS;
  localparam int QUEUE_CELLS = 128;

  // Unpack admission results
  logic [L-1:0][CELL_BITS-1:0] award;
  logic [L-1:0][O-1:0]         copies;

  assign award = win_cell;
  assign copies = win_copies;

  // Keep head, tail, count and next register per output
  logic [O-1:0][6:0]            head;
  logic [O-1:0][6:0]            tail;
  logic [O-1:0][COUNT_BITS-1:0] count;
  logic [O-1:0][CELL_BITS-1:0]  next_q;
  logic [O-1:0]                 next_valid_q;
  logic [O-1:0]                 refill_wait;
  logic [O-1:0]                 idle;

  // Sample idle outputs before the results arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= '0;
    end else if (pp == 5'd2) begin
      for (int o = 0; o < O; o++) begin
        idle[o] <= (count[o] == '0) && !next_valid_q[o];
      end
    end
  end

  // Bypass the first copy into an idle output, queue the rest
  logic [L-1:0][O-1:0]          queued;
  logic [O-1:0]                 bypass;
  logic [O-1:0][CELL_BITS-1:0]  bypass_cell;
  logic [O-1:0][3:0]            admitted;

  always_comb begin
    for (int o = 0; o < O; o++) begin
      logic seen;
      seen = 1'b0;
      bypass_cell[o] = '0;
      admitted[o] = '0;
      for (int r = 0; r < L; r++) begin
        bypass_cell[o] = bypass_cell[o] | (award[r] & {CELL_BITS{copies[r][o] && !seen}});
        queued[r][o] = copies[r][o] && (seen || !idle[o]);
        admitted[o] = admitted[o] + {3'd0, copies[r][o]};
        seen = seen || copies[r][o];
      end
      bypass[o] = idle[o] && seen;
    end
  end

  // Write at pp 4 + 2r + b and read at pp 20 + b, inputs loaded a cycle earlier
  logic [1:0]                 men_next;
  logic [1:0]                 wen_next;
  logic [1:0]                 ren_next;
  logic [1:0][7:0]            addr_next;
  logic [1:0][CELL_BITS-1:0]  din_next;
  logic [O-1:0]               write_now;
  logic [O-1:0]               refill_now;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      wen_next[m] = 1'b0;
      ren_next[m] = 1'b0;
      addr_next[m] = '0;
      din_next[m] = '0;
      for (int b = 0; b < 2; b++) begin
        write_now[2*m+b] = 1'b0;
        for (int r = 0; r < L; r++) begin
          if (pp == 5'(3 + 2 * r + b)) begin
            write_now[2*m+b] = queued[r][2*m+b];
            din_next[m] = award[r];
          end
        end
        refill_now[2*m+b] = (pp == 5'(19 + b)) && !next_valid_q[2*m+b] && (count[2*m+b] != '0);
        if (write_now[2*m+b]) begin
          wen_next[m] = 1'b1;
          addr_next[m] = {1'(b), tail[2*m+b]};
        end
        if (refill_now[2*m+b]) begin
          ren_next[m] = 1'b1;
          addr_next[m] = {1'(b), head[2*m+b]};
        end
      end
      men_next[m] = wen_next[m] || ren_next[m];
    end
  end

  logic [1:0]                desc_men;
  logic [1:0]                desc_wen;
  logic [1:0]                desc_ren;
  logic [1:0][7:0]           desc_addr;
  logic [1:0][CELL_BITS-1:0] desc_din;
  logic [1:0][31:0]          desc_dout;
  logic [1:0][CELL_BITS-1:0] capture;

  always_ff @(posedge clk) begin
    desc_men <= men_next;
    desc_wen <= wen_next;
    desc_ren <= ren_next;
    desc_addr <= addr_next;
    desc_din <= din_next;
  end

  // Store cell numbers in the low bits
  msf_sram_256x32 u_desc0 (
    .clk  (clk),
    .men  (desc_men[0]),
    .wen  (desc_wen[0]),
    .ren  (desc_ren[0]),
    .addr (desc_addr[0]),
    .din  ({{(32 - CELL_BITS){1'b0}}, desc_din[0]}),
    .dout (desc_dout[0])
  );

  msf_sram_256x32 u_desc1 (
    .clk  (clk),
    .men  (desc_men[1]),
    .wen  (desc_wen[1]),
    .ren  (desc_ren[1]),
    .addr (desc_addr[1]),
    .din  ({{(32 - CELL_BITS){1'b0}}, desc_din[1]}),
    .dout (desc_dout[1])
  );

  logic [1:0][31-CELL_BITS:0] dout_unused;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      capture[m] <= desc_dout[m][CELL_BITS-1:0];
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      dout_unused[m] = desc_dout[m][31:CELL_BITS];
    end
  end

  // Update pointers, counts and next registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      next_valid_q <= '0;
      refill_wait <= '0;
    end else begin
      for (int o = 0; o < O; o++) begin
        if (write_now[o]) begin
          tail[o] <= tail[o] + 7'd1;
        end
        if (refill_now[o]) begin
          head[o] <= head[o] + 7'd1;
          refill_wait[o] <= 1'b1;
        end
        if (pp == 5'd3) begin
          count[o] <= count[o] + {4'd0, admitted[o]} - {7'd0, bypass[o]};
          if (bypass[o]) begin
            next_valid_q[o] <= 1'b1;
          end
        end else if ((pp == 5'(22 + o % 2)) && refill_wait[o]) begin
          count[o] <= count[o] - 8'd1;
          next_valid_q[o] <= 1'b1;
          refill_wait[o] <= 1'b0;
        end else if (take[o]) begin
          next_valid_q[o] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < O; o++) begin
      if ((pp == 5'd3) && bypass[o]) begin
        next_q[o] <= bypass_cell[o];
      end else if ((pp == 5'(22 + o % 2)) && refill_wait[o]) begin
        next_q[o] <= capture[o / 2];
      end
    end
  end

  assign next_valid = next_valid_q;
  assign next_cell = next_q;

  assign queue_count = count;
  assign next_held = next_valid_q & ~take;

  // Check the queues, outside scan test, where gated registers take any state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (!test_mode) begin
      for (int o = 0; o < O; o++) begin
        assert (count[o] <= 8'(QUEUE_CELLS));
        assert (!(take[o] && !next_valid_q[o]));
        assert (!(take[o] && ((pp == 5'd3) || refill_wait[o])));
        assert (!(bypass[o] && (pp == 5'd3) && next_valid_q[o]));
      end
    end
  end

endmodule
