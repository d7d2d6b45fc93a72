// Reset synchronizer
module msf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_top_n,
  output logic rst_table_n
);

  logic [1:0] release_stage;
  logic       top_stage;
  logic [2:0] table_stage;

  // Release synchronizer, cleared at once by rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Re-register for the top's own logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_stage <= 1'b0;
    end else begin
      top_stage <= release_stage[1];
    end
  end

  // The table path's enables must never change between edges. Its copy of the reset
  // is cleared at once in the first stage alone, so that it sees every assertion of
  // rst_n, however short, and its last stage falls at the second edge after the
  // assertion and rises with rst_top_n, at the third edge after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage[0] <= 1'b0;
    end else begin
      table_stage[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    table_stage[2:1] <= table_stage[1:0];
  end

  // Take rst_n straight from the pin in scan test
  assign rst_sync_n = test_mode ? rst_n : release_stage[1];
  assign rst_top_n = test_mode ? rst_n : top_stage;
  assign rst_table_n = test_mode ? rst_n : table_stage[2];

endmodule
