// Table SRAM with upsets
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  import msf_upset_pkg::*;

  logic [31:0] memory [512];
  logic [31:0] read_data;
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [31:0] data;
  logic [31:0] mask;
  bit          copy_zero;

  // Select the BIST port
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

  always @(posedge clock) begin
    // Claim copy 0, the only copy that serves table reads, while no lookup can run
    if (!upset_learning && !upset_ready) begin
      copy_zero <= 1'b0;
    end else if (upset_learning && enable && read && !write && !copy_zero) begin
      copy_zero <= 1'b1;
      upset_claims = upset_claims + 1;
      $display("table upsets: copy 0 is %m");
    end

    // Flip the requested bit; a write at the same edge wins
    if (upset_request && upset_ready && upset_copy == (copy_zero ? 0 : 1)) begin
      memory[upset_entry][upset_bit] <= ~memory[upset_entry][upset_bit];
      upset_request = 1'b0;
    end

    // Write through the bit mask, reading the new word when both enables are set
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) read_data <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

endmodule
