// Output-group partition
module msf_group
  import msf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [255:0] band_data,
  input  logic [15:0]  band_valid,
  input  logic [15:0]  band_soc,
  input  logic [127:0] band_map,
  input  logic [31:0]  band_prio,
  input  logic [7:0]   queue_limit,
  output logic [3:0]   drop_pulse,

  output logic [255:0] fwd_data,
  output logic [15:0]  fwd_valid,
  output logic [15:0]  fwd_soc,
  output logic [63:0]  fwd_map,
  output logic [31:0]  fwd_prio,

  output logic [63:0]  out_data,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_soc,
  input  logic [3:0]   out_ready
);

  localparam int L = CONC_OUTPUTS;

  // Leave scan to the flow, which stitches the chains
  logic [3:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Register the boundary reset, bypassed in scan test
  logic rst_q;
  logic rst_n_int;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // Pass the assertion straight through as well, so that the partition is in
  // reset from power-up whether or not its register has seen an edge yet
  assign rst_n_int = test_mode ? rst_n : (rst_q & rst_n);

  // Register the band
  logic [255:0] band_data_q;
  logic [15:0]  band_valid_q;
  logic [63:0]  own_map;
  logic [31:0]  band_prio_q;
  logic         tag_clk;

  always_ff @(posedge clk) begin
    band_data_q <= band_data;
  end

  // Load the tag with band_soc, and in reset to clear the valid flags in simulation
  msf_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (band_soc[0] || !rst_n_int),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      band_valid_q <= '0;
    end else begin
      band_valid_q <= band_valid;
    end
  end

  always_ff @(posedge tag_clk) begin
    for (int i = 0; i < LINKS; i++) begin
      own_map[4*i +: 4] <= band_map[8*i +: 4];
    end
    band_prio_q <= band_prio;
  end

  // Forward copy of the band register, placed toward the south edge so that
  // the band register stays beside the knockout and the column carries only
  // the forwarded wires
  logic [255:0] fwd_data_q;
  logic [15:0]  fwd_valid_q;
  logic [15:0]  fwd_soc_q;
  logic [63:0]  fwd_map_q;
  logic [31:0]  fwd_prio_q;
  logic         fwd_tag_clk;

  always_ff @(posedge clk) begin
    fwd_data_q <= band_data;
  end

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      fwd_soc_q <= '0;
    end else begin
      fwd_soc_q <= band_soc;
    end
  end

  msf_clock_gate u_fwd_tag_gate (
    .clk     (clk),
    .enable  (band_soc[0] || !rst_n_int),
    .scan_en (scan_en),
    .gclk    (fwd_tag_clk)
  );

  always_ff @(posedge fwd_tag_clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      fwd_valid_q <= '0;
    end else begin
      fwd_valid_q <= band_valid;
    end
  end

  always_ff @(posedge fwd_tag_clk) begin
    for (int i = 0; i < LINKS; i++) begin
      fwd_map_q[4*i +: 4] <= band_map[8*i+4 +: 4];
    end
    fwd_prio_q <= band_prio;
  end

  assign fwd_data = fwd_data_q;
  assign fwd_valid = fwd_valid_q;
  assign fwd_soc = fwd_soc_q;
  assign fwd_map = fwd_map_q;
  assign fwd_prio = fwd_prio_q;

  // Count the partition phase from band_soc
  logic [4:0] pp;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      pp <= '0;
    end else if (band_soc[0]) begin
      pp <= '0;
    end else begin
      pp <= pp + 5'd1;
    end
  end

  // Rank and admit
  logic [L*WORD_BITS-1:0]            xbar_word;
  logic [L-1:0]                      win_given;
  logic [L*CELL_BITS-1:0]            win_cell;
  logic [L*GROUP_OUTPUTS-1:0]        win_copies;
  logic [GROUP_OUTPUTS*5-1:0]        drop_count;
  logic [GROUP_OUTPUTS*COUNT_BITS-1:0] queue_count;
  logic [GROUP_OUTPUTS-1:0]          next_held;
  logic [3:0]                        free_count;
  logic [L*CELL_BITS-1:0]            free_cells;

  msf_knockout u_knockout (
    .clk         (clk),
    .rst_n       (rst_n_int),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pp          (pp),
    .queue_limit (queue_limit),
    .tag_valid   (band_valid_q),
    .tag_map     (own_map),
    .tag_prio    (band_prio_q),
    .band_word   (band_data_q),
    .queue_count (queue_count),
    .next_held   (next_held),
    .free_count  (free_count),
    .free_cells  (free_cells),
    .xbar_word   (xbar_word),
    .win_given   (win_given),
    .win_cell    (win_cell),
    .win_copies  (win_copies),
    .drop_count  (drop_count)
  );

  // Pack bank words
  logic [L-1:0]           write_valid;
  logic [L*CELL_BITS-1:0] write_cell;
  logic [L*64-1:0]        write_data;

  for (genvar r = 0; r < L; r++) begin : gen_writer
    msf_writer #(
      .INDEX (r)
    ) u_writer (
      .clk         (clk),
      .rst_n       (rst_n_int),
      .scan_en     (scan_en),
      .pp          (pp),
      .xbar_word   (xbar_word[WORD_BITS*r +: WORD_BITS]),
      .win_given   (win_given[r]),
      .win_cell    (win_cell[CELL_BITS*r +: CELL_BITS]),
      .write_valid (write_valid[r]),
      .write_cell  (write_cell[CELL_BITS*r +: CELL_BITS]),
      .write_data  (write_data[64*r +: 64])
    );
  end

  // Store cells
  logic [GROUP_OUTPUTS-1:0]   read_valid;
  logic [GROUP_OUTPUTS*8-1:0] read_addr;
  logic [GROUP_OUTPUTS-1:0]   read_last;
  logic [BANKS*64-1:0]        read_data;

  msf_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n_int),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pp          (pp),
    .write_valid (write_valid),
    .write_cell  (write_cell),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_last   (read_last),
    .read_data   (read_data),
    .win_given   (win_given),
    .win_cell    (win_cell),
    .win_copies  (win_copies),
    .free_count  (free_count),
    .free_cells  (free_cells)
  );

  // Queue descriptors
  logic [GROUP_OUTPUTS-1:0]           take;
  logic [GROUP_OUTPUTS-1:0]           next_valid;
  logic [GROUP_OUTPUTS*CELL_BITS-1:0] next_cell;

  msf_desc_queue u_desc_queue (
    .clk         (clk),
    .rst_n       (rst_n_int),
    .test_mode   (test_mode),
    .pp          (pp),
    .win_cell    (win_cell),
    .win_copies  (win_copies),
    .take        (take),
    .next_valid  (next_valid),
    .next_cell   (next_cell),
    .queue_count (queue_count),
    .next_held   (next_held)
  );

  // Send cells
  for (genvar o = 0; o < GROUP_OUTPUTS; o++) begin : gen_egress
    msf_egress #(
      .OUTPUT (o)
    ) u_egress (
      .clk        (clk),
      .rst_n      (rst_n_int),
      .test_mode  (test_mode),
      .pp         (pp[3:0]),
      .next_valid (next_valid[o]),
      .next_cell  (next_cell[CELL_BITS*o +: CELL_BITS]),
      .take       (take[o]),
      .read_valid (read_valid[o]),
      .read_addr  (read_addr[8*o +: 8]),
      .read_last  (read_last[o]),
      .read_data  (read_data),
      .out_data   (out_data[WORD_BITS*o +: WORD_BITS]),
      .out_valid  (out_valid[o]),
      .out_soc    (out_soc[o]),
      .out_ready  (out_ready[o])
    );
  end

  // Pulse once per dropped copy from pp 4
  logic [GROUP_OUTPUTS-1:0][4:0] drop_left;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      drop_left <= '0;
      drop_pulse <= '0;
    end else begin
      for (int o = 0; o < GROUP_OUTPUTS; o++) begin
        if (pp == 5'd3) begin
          drop_left[o] <= drop_count[5*o +: 5];
          drop_pulse[o] <= drop_count[5*o +: 5] != '0;
        end else begin
          drop_left[o] <= drop_left[o] - {4'd0, drop_left[o] != '0};
          drop_pulse[o] <= drop_left[o] > 5'd1;
        end
      end
    end
  end

endmodule
