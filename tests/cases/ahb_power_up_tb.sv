// AHB port power-up
module ahb_power_up_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STATES = 256;
  localparam int LAST_CYCLE = 10;
  localparam int REPORT_LIMIT = 8;
  localparam int RESET_EDGES [2] = '{3, 8};
  localparam int RELEASE_CYCLE = 3;
  localparam logic [11:0] QUEUE_LIMIT_ADDR = 12'h008;
  localparam logic [31:0] QUEUE_LIMIT_RESET = 32'h0000_0030;

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  always #4 clk = ~clk;

  logic [255:0] in_data;
  logic [255:0] out_data;
  logic [15:0]  out_valid;
  logic [15:0]  out_soc;
  logic [7:0]   scan_out;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Bus with this slave alone
  assign ahb_hready = ahb_hreadyout;

  msf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_valid      (16'h0000),
    .in_soc        (16'h0000),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_soc       (out_soc),
    .out_ready     (16'hffff),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Power-up contents of the port's registers without reset
  logic [7:0] state;
  logic [8:0] address_rest;

  int failures = 0;
  int power_ups = 0;
  int group_failures;

  initial begin
    for (int i = 0; i < 8; i++) begin
      in_data[32*i +: 32] = $urandom;
    end
  end

  function automatic string state_text();
`ifdef AHB_ERROR_FIRST
    return $sformatf("valid %b error_first %b size_ok %b write %b issued %b addr[9] %b hreadyout %b hresp %b addr[8:0] 0x%03h",
                     state[0], state[1], state[2], state[3], state[4], state[5], state[6], state[7], address_rest);
`else
    return $sformatf("valid %b in_reset %b size_ok %b write %b issued %b addr[9] %b hreadyout %b hresp %b addr[8:0] 0x%03h",
                     state[0], state[1], state[2], state[3], state[4], state[5], state[6], state[7], address_rest);
`endif
  endfunction

  task automatic master_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = $urandom;
  endtask

  task automatic master_read();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = QUEUE_LIMIT_ADDR;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
  endtask

  // One power-up from the given state, checked in cycles 0 to LAST_CYCLE after the release
  task automatic power_up(input int reset_edges, input bit read);
    logic expect_ready;
    logic ready_at_edge;
    bit   pending;
    int   taken_cycle;
    string fault;
    string ready_trace;
    string response_trace;

    // Assert the reset between edges, master idle
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    master_idle();

    // Load the power-up state while rst_n is low. A register with an asynchronous
    // reset keeps the forced value up to the next edge, which the hardware never does.
    #1;
    force dut.u_ahb_port.capture_valid = state[0];
`ifdef AHB_ERROR_FIRST
    force dut.u_ahb_port.error_first = state[1];
    force dut.u_ahb_port.ahb_hrdata = {address_rest, 23'h5a5a5a};
`else
    force dut.u_ahb_port.capture_in_reset = state[1];
`endif
    force dut.u_ahb_port.capture_size_ok = state[2];
    force dut.u_ahb_port.capture_write = state[3];
    force dut.u_ahb_port.capture_issued = state[4];
    force dut.u_ahb_port.capture_addr = {state[5], address_rest};
    force dut.u_ahb_port.ahb_hreadyout = state[6];
    force dut.u_ahb_port.ahb_hresp = state[7];
    #1;
    release dut.u_ahb_port.capture_valid;
`ifdef AHB_ERROR_FIRST
    release dut.u_ahb_port.error_first;
    release dut.u_ahb_port.ahb_hrdata;
`else
    release dut.u_ahb_port.capture_in_reset;
`endif
    release dut.u_ahb_port.capture_size_ok;
    release dut.u_ahb_port.capture_write;
    release dut.u_ahb_port.capture_issued;
    release dut.u_ahb_port.capture_addr;
    release dut.u_ahb_port.ahb_hreadyout;
    release dut.u_ahb_port.ahb_hresp;

    // Release the reset between edges; cycle 0 starts at the last edge with rst_n low
    repeat (reset_edges) @(posedge clk);
    #2;
    rst_n = 1'b1;

    pending = 1'b0;
    taken_cycle = -1;
    ready_at_edge = 1'b0;
    fault = "";
    ready_trace = "";
    response_trace = "";
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #1;

        // Step the master: a transfer is taken at an edge at which ahb_hready is high
        if (pending && ready_at_edge === 1'b1) begin
          pending = 1'b0;
          taken_cycle = cycle - 1;
          master_idle();
        end
        if (read && cycle == 1) begin
          pending = 1'b1;
          master_read();
        end
      end

      // Check the response in the middle of the cycle
      @(negedge clk);
      ready_at_edge = ahb_hready;
      ready_trace = {ready_trace, $sformatf("%b", ahb_hreadyout)};
      response_trace = {response_trace, $sformatf("%b", ahb_hresp)};
      expect_ready = cycle >= RELEASE_CYCLE && !(read && cycle == RELEASE_CYCLE + 1);
      if (fault == "" && (ahb_hreadyout !== expect_ready || ahb_hresp !== 1'b0)) begin
        fault = $sformatf("cycle %0d: hreadyout %b hresp %b, expected %b 0", cycle, ahb_hreadyout, ahb_hresp, expect_ready);
      end
      if (fault == "" && read && cycle == RELEASE_CYCLE + 2 && ahb_hrdata !== QUEUE_LIMIT_RESET) begin
        fault = $sformatf("cycle %0d: hrdata 0x%08h, expected 0x%08h", cycle, ahb_hrdata, QUEUE_LIMIT_RESET);
      end
    end
    if (fault == "" && read && taken_cycle != RELEASE_CYCLE) begin
      fault = $sformatf("read taken at the edge ending cycle %0d, expected %0d", taken_cycle, RELEASE_CYCLE);
    end

    // Count and report a failing state
    power_ups++;
    if (fault != "") begin
      failures++;
      group_failures++;
      if (group_failures <= REPORT_LIMIT) begin
        $display("ahb_power_up: %0d-edge reset, %s master, %s: %s (hreadyout %s hresp %s from cycle 0)",
                 reset_edges, read ? "read" : "idle", state_text(), fault, ready_trace, response_trace);
      end
    end
  endtask

  // Every state for each reset length and master
  initial begin
    $display("ahb_power_up: %0d states, idle and read master, %0d and %0d edges of reset",
             STATES, RESET_EDGES[0], RESET_EDGES[1]);

    // Power on with rst_n low before the first edge, since the design's own
    // assertions see only unknown values until rst_n falls
    #1;
    rst_n = 1'b0;

    foreach (RESET_EDGES[r]) begin
      for (int read = 0; read < 2; read++) begin
        group_failures = 0;
        for (int i = 0; i < STATES; i++) begin
          state = 8'(i);
          address_rest = 9'($urandom);
          power_up(RESET_EDGES[r], read[0]);
        end
        $display("ahb_power_up: %0d-edge reset, %s master: %0d of %0d states fail",
                 RESET_EDGES[r], read ? "read" : "idle", group_failures, STATES);
      end
    end

    if (failures != 0) begin
      $error("ahb_power_up: FAIL, %0d of %0d power-ups give a response out of place", failures, power_ups);
    end else begin
      $display("ahb_power_up: PASS, %0d power-ups answered as specified in cycles 0 to %0d", power_ups, LAST_CYCLE);
    end
    $finish;
  end

endmodule
