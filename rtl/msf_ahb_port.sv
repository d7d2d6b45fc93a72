// AHB-Lite slave port
module msf_ahb_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        rst_pin_n,
  input  logic        rst_table_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Access to the registers and the table
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic        register_strobe,
  output logic        table_start,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [2:0] WORD_SIZE = 3'd2;

  logic capture_valid;
  logic capture_in_reset;
  logic capture_ok;
  logic capture_write;
  logic capture_size_ok;
  logic capture_issued;
  logic [9:0] capture_addr;
  logic refused;
  logic new_transfer;
  logic waiting;

  // The capture has no reset, so that it keeps a transfer taken while the logic
  // behind the port is in reset, and the port answers it after the release. A
  // transfer taken while the port was out of reset and then cut by a reset is dropped.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      capture_valid <= ahb_hsel & ahb_htrans[1];
      capture_in_reset <= ~rst_sync_n;
      capture_write <= ahb_hwrite;
      capture_addr <= ahb_haddr[11:2];
      capture_size_ok <= ahb_hsize == WORD_SIZE;
    end else if (~capture_ok & ~capture_in_reset) begin
      capture_valid <= 1'b0;
    end
  end

  // Set when a transfer is taken at an edge at which rst_n is high, and cleared at
  // once by every assertion of rst_n, however short, so that no edge has to see it.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      capture_ok <= 1'b0;
    end else if (ahb_hready) begin
      capture_ok <= 1'b1;
    end
  end

  // Table accesses go out once, from the table path's reset domain; an access that
  // the table path's reset cut is never acknowledged, so its mark goes with it.
  always_ff @(posedge clk) begin
    if (ahb_hready | ~rst_table_n) begin
      capture_issued <= 1'b0;
    end else if (table_start) begin
      capture_issued <= 1'b1;
    end
  end

  assign refused = ~capture_ok | ~capture_size_ok;
  assign table_start = capture_valid & capture_addr[9] & ~refused & ~capture_issued & rst_table_n;

  assign access_addr = capture_addr;
  assign access_write = capture_write;

  // Data phase
  assign new_transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign waiting = capture_valid & ~ahb_hreadyout;
  assign register_strobe = waiting & ~refused;

  // Ready rises in the cycle in which the logic behind the port leaves reset, so
  // its register is released one edge earlier and stays low while a transfer waits.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ahb_hreadyout <= 1'b0;
    end else if (!rst_n) begin
      ahb_hreadyout <= ~capture_valid & ~new_transfer;
    end else if (waiting & refused) begin
      ahb_hreadyout <= ahb_hresp;
    end else if (waiting) begin
      ahb_hreadyout <= access_done;
    end else begin
      ahb_hreadyout <= ~new_transfer;
    end
  end

  // Complete after at least one wait state, or give ERROR to a wrong size and to a
  // transfer taken in reset that rst_n did not let through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (waiting & refused) begin
      ahb_hresp <= 1'b1;
      ahb_hrdata <= '0;
    end else if (waiting) begin
      ahb_hresp <= 1'b0;
      ahb_hrdata <= (access_done & ~capture_write) ? access_rdata : '0;
    end else begin
      ahb_hresp <= new_transfer & (ahb_hsize != WORD_SIZE);
      ahb_hrdata <= '0;
    end
  end

endmodule
