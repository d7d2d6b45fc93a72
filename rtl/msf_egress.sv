// Egress reader and serializer
module msf_egress
  import msf_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [3:0]           pp,          // partition phase, mod 16
  input  logic                 next_valid,  // descriptor waiting
  input  logic [CELL_BITS-1:0] next_cell,
  output logic                 take,        // descriptor leaves
  output logic                 read_valid,  // bank read for the next cycle
  output logic [7:0]           read_addr,
  output logic                 read_last,   // bank word 7
  input  logic [BANKS*64-1:0]  read_data,   // capture register by bank
  output logic [WORD_BITS-1:0] out_data,
  output logic                 out_valid,
  output logic                 out_soc,
  input  logic                 out_ready
);

  localparam logic [2:0] LAST_WORD = 3'(CELL_WORDS / 4 - 1);

  // Find frame and phase of the next cycle, frame 0 starting at pp 7
  logic [3:0] slot_time;
  logic [1:0] frame;
  logic [1:0] phase;
  logic [1:0] reader_bank;
  logic       slot;

  assign slot_time = pp + 4'd10;
  assign frame = slot_time[3:2];
  assign phase = slot_time[1:0];
  assign reader_bank = frame - 2'(WRITER_GROUPS);
  assign slot = phase == 2'(OUTPUT);

  // Decode the start chance a cycle early, for a short take path
  logic chance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chance <= 1'b0;
    end else begin
      chance <= (pp + 4'd1 == 4'(6 + 4 * WRITER_GROUPS + OUTPUT));
    end
  end

  // Sample ready every cycle
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
    end
  end

  // Read a bank word a frame
  logic                 busy;
  logic [2:0]           word;
  logic [CELL_BITS-1:0] cell_q;
  logic [1:0]           read_bank;

  assign take = chance && !busy && next_valid && ready_q;
  assign read_valid = take || (slot && busy);
  assign read_addr = take ? {next_cell, 1'b0} : {cell_q, word[2]};
  assign read_last = slot && busy && (word == LAST_WORD);
  assign read_bank = take ? 2'd0 : word[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
    end else if (take) begin
      busy <= 1'b1;
      word <= 3'd1;
    end else if (slot && busy) begin
      busy <= word != LAST_WORD;
      word <= word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cell_q <= next_cell;
    end
  end

  // Follow each read to its capture register
  logic [2:0]      pipe_valid;
  logic [2:0]      pipe_first;
  logic [2:0][1:0] pipe_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], read_valid};
      pipe_first <= {pipe_first[1:0], take};
    end
  end

  always_ff @(posedge clk) begin
    pipe_bank <= {pipe_bank[1:0], read_bank};
  end

  // Send four words of each bank word
  logic [BANKS-1:0][63:0] captured;
  logic [63:0]            bank_word;
  logic [47:0]            rest;
  logic [1:0]             left;

  assign captured = read_data;
  assign bank_word = captured[pipe_bank[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_soc <= 1'b0;
      left <= '0;
    end else if (pipe_valid[2]) begin
      out_valid <= 1'b1;
      out_soc <= pipe_first[2];
      left <= 2'd3;
    end else begin
      out_valid <= left != '0;
      out_soc <= 1'b0;
      left <= left - {1'b0, left != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[2]) begin
      out_data <= bank_word[15:0];
      rest <= bank_word[63:16];
    end else begin
      case (left)
        2'd3: out_data <= rest[15:0];
        2'd2: out_data <= rest[31:16];
        2'd1: out_data <= rest[47:32];
        default: out_data <= out_data;
      endcase
    end
  end

  // Check the reader against the schedule, outside scan test, where gated registers take any state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (!test_mode) begin
      assert (!(slot && busy && (word[1:0] != reader_bank)));
      assert (!(take && (pp[1:0] != 2'(OUTPUT + 2))));
    end
  end

endmodule
