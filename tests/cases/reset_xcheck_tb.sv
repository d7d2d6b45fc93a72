// Reset from an unknown state
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  int   unknown_count = 0;

  always #4 clk = ~clk;

`ifdef XCHECK_TOP
`ifdef XCHECK_BUS_ALONE
  localparam string LEVEL = "msf_top, ahb_hready from ahb_hreadyout";
`else
  localparam string LEVEL = "msf_top, ahb_hready tied high";
`endif

  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [255:0] in_data;
  logic [15:0]  in_valid = '0;
  logic [15:0]  in_soc = '0;
  logic [255:0] out_data;
  logic [15:0]  out_valid;
  logic [15:0]  out_soc;
  logic [15:0]  out_ready = '1;
  logic [11:0]  ahb_haddr;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Bus with this slave alone, or with others that keep ahb_hready high
`ifdef XCHECK_BUS_ALONE
  assign ahb_hready = ahb_hreadyout;
`else
  assign ahb_hready = 1'b1;
`endif

  msf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_soc        (in_soc),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_soc       (out_soc),
    .out_ready     (out_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Fill the data inputs with defined values while every link is idle
  initial begin
    for (int i = 0; i < 8; i++) begin
      in_data[32*i +: 32] = $urandom;
    end
    ahb_haddr = 12'($urandom);
    ahb_hwdata = $urandom;
  end

  task automatic check_outputs(input int cycle);
    check("out_valid", out_valid, cycle);
    check("out_soc", out_soc, cycle);
    check("ahb_hreadyout", 16'(ahb_hreadyout), cycle);
    check("ahb_hresp", 16'(ahb_hresp), cycle);
    // scan_out carries the last chain flop in functional mode, which may have no reset
  endtask
`else
  localparam string LEVEL = "msf_group";

  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [255:0] band_data;
  logic [15:0]  band_valid = '0;
  logic [15:0]  band_soc = '0;
  logic [127:0] band_map;
  logic [31:0]  band_prio;
  logic [3:0]   drop_pulse;
  logic [255:0] fwd_data;
  logic [15:0]  fwd_valid;
  logic [15:0]  fwd_soc;
  logic [63:0]  fwd_map;
  logic [31:0]  fwd_prio;
  logic [63:0]  out_data;
  logic [3:0]   out_valid;
  logic [3:0]   out_soc;
  logic [3:0]   out_ready = '1;

  msf_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .band_data   (band_data),
    .band_valid  (band_valid),
    .band_soc    (band_soc),
    .band_map    (band_map),
    .band_prio   (band_prio),
    .queue_limit (8'd48),
    .drop_pulse  (drop_pulse),
    .fwd_data    (fwd_data),
    .fwd_valid   (fwd_valid),
    .fwd_soc     (fwd_soc),
    .fwd_map     (fwd_map),
    .fwd_prio    (fwd_prio),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_soc     (out_soc),
    .out_ready   (out_ready)
  );

  // Fill the data inputs with defined values while every lane is idle
  initial begin
    for (int i = 0; i < 8; i++) begin
      band_data[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 4; i++) begin
      band_map[32*i +: 32] = $urandom;
    end
    band_prio = $urandom;
  end

  task automatic check_outputs(input int cycle);
    check("out_valid", 16'(out_valid), cycle);
    check("out_soc", 16'(out_soc), cycle);
    check("drop_pulse", 16'(drop_pulse), cycle);
    check("fwd_valid", fwd_valid, cycle);
    check("fwd_soc", fwd_soc, cycle);
  endtask
`endif

  task automatic check(input string name, input logic [15:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("reset_xcheck: cycle %0d after release: %s = %b", cycle, name, value);
      end
    end
  endtask

  // Reset from an unknown state with the clock running, then watch the control outputs
  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("reset_xcheck: %s, %0d cycles of reset", LEVEL, RESET_CYCLES);

    // Assert the reset before the first clock edge, since the design's own assertions
    // see only unknown values until then, and release it between edges
    #2 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #2 rst_n = 1'b1;
    $display("reset_xcheck: reset released at %t", $realtime);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle % 50 == 49) begin
        $display("reset_xcheck: %0d cycles checked, %0d unknown values", cycle + 1, unknown_count);
      end
    end

    if (unknown_count != 0) begin
      $error("reset_xcheck: FAIL, %0d unknown control outputs after reset", unknown_count);
    end else begin
      $display("reset_xcheck: PASS, no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
