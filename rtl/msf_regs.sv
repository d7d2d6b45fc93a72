// Registers, drop counters and table window
module msf_regs
  import msf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Access from the AHB port
  input  logic [9:0]            access_addr,
  input  logic                  access_write,
  input  logic                  register_strobe,
  input  logic                  table_start,
  input  logic [31:0]           write_data,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // Table access bus
  output logic                  tab_req,
  output logic                  tab_write,
  output logic [CONN_BITS-1:0]  tab_index,
  output logic [31:0]           tab_wdata,
  input  logic                  tab_ack,
  input  logic [31:0]           tab_rdata,

  // Control and status
  input  logic                  locked,
  output logic                  enable,
  output logic [7:0]            queue_limit,

  // Drop pulses
  input  logic [LINKS-1:0]      header_drop,
  input  logic [LINKS-1:0]      contention_drop,

  // Table check, at tp = 11
  input  logic                  table_error,
  input  logic                  error_copy,
  input  logic [CONN_BITS-1:0]  error_entry
);

  localparam int COUNTERS = 2 * LINKS;
  localparam logic [9:0] CONTROL_ADDR = 10'h000;
  localparam logic [9:0] STATUS_ADDR = 10'h001;
  localparam logic [9:0] QUEUE_LIMIT_ADDR = 10'h002;
  localparam logic [9:0] TABLE_ERROR_ADDR = 10'h003;
  localparam logic [4:0] COUNTER_BLOCK = 5'b00010;
  localparam logic [7:0] LIMIT_RESET = 8'(QUEUE_LIMIT_RESET);
  localparam logic [31:0] LIMIT_MAX = 32'(BUFFER_CELLS);

  logic                        table_window;
  logic                        is_counter;
  logic [4:0]                  counter_index;
  logic                        register_write;
  logic [LINKS-1:0]            header_q;
  logic [LINKS-1:0]            contention_q;
  logic [COUNTERS-1:0]         count;
  logic [COUNTERS-1:0]         clear;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [31:0]                 register_rdata;
  logic                        window_clk;
  logic                        enable_tag;
  logic                        error_set;
  logic                        error_clear;
  logic                        error_flag;
  logic                        error_copy_q;
  logic [CONN_BITS-1:0]        error_entry_q;

  // Decode: HDROP at 0x100, CDROP at 0x140, TABLE from 0x800
  assign table_window = access_addr[9];
  assign is_counter = access_addr[9:5] == COUNTER_BLOCK;
  assign counter_index = access_addr[4:0];
  assign register_write = register_strobe & access_write;

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_write && access_addr == CONTROL_ADDR) begin
      enable <= write_data[0];
    end
  end

  // Limits outside 1 to 128 are ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_limit <= LIMIT_RESET;
    end else if (register_write && access_addr == QUEUE_LIMIT_ADDR && write_data != '0 && write_data <= LIMIT_MAX) begin
      queue_limit <= write_data[7:0];
    end
  end

  // Table check record: sticky flag, cleared by any write; an error at the
  // clear's edge is kept, and the first error since the clear is recorded.
  // ENABLE counts as at tp = 10, where the header drops are decided.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_tag <= 1'b0;
    end else begin
      enable_tag <= enable;
    end
  end

  assign error_set = table_error & enable_tag;
  assign error_clear = register_write & (access_addr == TABLE_ERROR_ADDR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      error_copy_q <= 1'b0;
      error_entry_q <= '0;
    end else begin
      error_flag <= error_set | (error_flag & ~error_clear);
      if (error_set & (~error_flag | error_clear)) begin
        error_copy_q <= error_copy;
        error_entry_q <= error_entry;
      end
    end
  end

  // Register the drop pulses where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= '0;
      contention_q <= '0;
    end else begin
      header_q <= header_drop;
      contention_q <= contention_drop;
    end
  end

  assign count = {contention_q, header_q};

  // Saturating counters, cleared by any write; a count in the clear's cycle is kept
  for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    assign clear[j] = register_write & is_counter & (counter_index == 5'(j));

    msf_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (clear[j] | count[j]),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[j]) begin
        value <= {31'd0, count[j]};
      end else if (~&value) begin
        value <= value + 32'd1;
      end
    end

    assign counter[j] = value;
  end

  // Register reads
  always_comb begin
    register_rdata = '0;
    if (is_counter) begin
      register_rdata = counter[counter_index];
    end else if (access_addr == CONTROL_ADDR) begin
      register_rdata[0] = enable;
    end else if (access_addr == STATUS_ADDR) begin
      register_rdata[0] = locked;
    end else if (access_addr == QUEUE_LIMIT_ADDR) begin
      register_rdata[7:0] = queue_limit;
    end else if (access_addr == TABLE_ERROR_ADDR) begin
      register_rdata[0] = error_flag;
      register_rdata[1] = error_copy_q;
      register_rdata[16 +: CONN_BITS] = error_entry_q;
    end
  end

  // Registers answer at once, the table when the lookup acknowledges
  assign access_done = table_window ? tab_ack : 1'b1;
  assign access_rdata = table_window ? tab_rdata : register_rdata;

  // Table window, no reset: table_start is already held off by the table path's reset
  always_ff @(posedge clk) begin
    tab_req <= table_start;
  end

  msf_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (table_start),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    tab_write <= access_write;
    tab_index <= access_addr[CONN_BITS-1:0];
    tab_wdata <= write_data;
  end

endmodule
