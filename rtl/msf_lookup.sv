// Cell timer and connection table
module msf_lookup
  import msf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                rst_table_n,
  input  logic                                scan_en,

  // Ingress pins, for the cell timer
  input  logic [LINKS-1:0]                    in_valid,
  input  logic [LINKS-1:0]                    in_soc,

  // Cell timer
  output logic                                locked,
  output logic                                phase_start,
  output logic                                phase_hec,
  output logic                                phase_tag,

  // Ingress controllers
  input  logic [LINKS-1:0][CONN_BITS-1:0]     conn,
  input  logic [LINKS-1:0]                    lookup_valid,

  // Entries toward the band
  output logic [LINKS-1:0]                    entry_ok,
  output logic [LINKS-1:0][LINKS-1:0]         entry_map,
  output logic [LINKS-1:0][PRIO_BITS-1:0]     entry_prio,

  // Table access bus
  input  logic                                tab_req,
  input  logic                                tab_write,
  input  logic [CONN_BITS-1:0]                tab_index,
  input  logic [31:0]                         tab_wdata,
  output logic                                tab_ack,
  output logic [31:0]                         tab_rdata,

  // Table check: lookups of this cell time found an entry in error, shown at
  // tp = 11 with the copy and entry of the lowest link in error
  output logic                                table_error,
  output logic                                error_copy,
  output logic [CONN_BITS-1:0]                error_entry
);

  localparam int PHASE_BITS = 5;
  localparam int COPIES = 2;
  localparam int SLOTS = LINKS / COPIES;
  localparam int SLOT_BITS = 3;
  localparam int VALID_BIT = 31;
  localparam int CHECK_BIT = 30;
  localparam int HOLD_PHASE = 3;
  localparam logic [PHASE_BITS-1:0] START_PHASE = 5'd0;
  localparam logic [PHASE_BITS-1:0] HEC_PHASE = 5'd1;
  localparam logic [PHASE_BITS-1:0] TAG_PHASE = 5'd10;

  logic [PHASE_BITS-1:0]             tp;
  logic [PHASE_BITS-1:0]             tp_next;
  logic                              locked_next;
  logic                              lookup_slot;
  logic [SLOT_BITS-1:0]              slot;
  logic                              slot_free;
  logic                              table_pending;
  logic                              table_go;
  logic [2:0]                        table_stage;
  logic [COPIES-1:0]                 sram_men;
  logic [COPIES-1:0]                 sram_wen;
  logic [COPIES-1:0]                 sram_ren;
  logic [COPIES-1:0][CONN_BITS-1:0]  sram_addr;
  logic [COPIES-1:0][31:0]           sram_din;
  logic [COPIES-1:0][31:0]           sram_dout;
  logic [COPIES-1:0][31:0]           capture;
  logic [SLOTS-2:0]                  hold_load;
  logic                              write_check;
  logic                              report_phase;
  logic [COPIES-1:0]                 capture_error;
  logic [COPIES-1:0]                 found;
  logic [COPIES-1:0][CONN_BITS-1:0]  found_entry;

  // Check bit of a table write: the stored entry holds an even number of ones
  assign write_check = ^{tab_wdata[VALID_BIT], tab_wdata[CHECK_BIT-1:0]};

  // Cell timer, locked by the first cell mark that the input registers will hold
  assign locked_next = locked | (|(in_soc & in_valid));
  assign tp_next = locked ? tp + 5'd1 : START_PHASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      tp <= START_PHASE;
      phase_start <= 1'b0;
      phase_hec <= 1'b0;
      phase_tag <= 1'b0;
    end else begin
      locked <= locked_next;
      tp <= tp_next;
      phase_start <= locked_next & (tp_next == START_PHASE);
      phase_hec <= locked_next & (tp_next == HEC_PHASE);
      phase_tag <= locked_next & (tp_next == TAG_PHASE);
    end
  end

  // Errors of a cell time are reported at tp = 11, when the header drops go out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_phase <= 1'b0;
    end else begin
      report_phase <= phase_tag;
    end
  end

  // Lookup slots: link SLOTS * m + s loads the address register at the end of tp = s
  assign lookup_slot = locked & (tp[PHASE_BITS-1:SLOT_BITS] == '0);
  assign slot = tp[SLOT_BITS-1:0];

  // Free slots for table access, registered without reset so that an asserted
  // reset cannot split a write between the copies.
  always_ff @(posedge clk) begin
    slot_free <= ~(locked_next & (tp_next[PHASE_BITS-1:SLOT_BITS] == '0));
  end

  // Table access waits for a free slot
  assign table_go = table_pending & slot_free;

  always_ff @(posedge clk) begin
    table_pending <= rst_table_n & (tab_req | (table_pending & ~table_go));
  end

  // Acknowledge when copy 0's capture holds the read
  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      table_stage <= '0;
    end else begin
      table_stage <= {table_stage[1:0], table_go};
    end
  end

  assign tab_ack = table_stage[2];
  assign tab_rdata = capture[0];

  // Table copies: copy 0 serves links 0-7 and table reads, copy 1 links 8-15
  for (genvar m = 0; m < COPIES; m++) begin : g_copy
    logic [SLOTS-1:0][CONN_BITS-1:0] copy_conn;
    logic [SLOTS-1:0]                copy_valid;
    logic                            read_slot;
    logic                            table_write;
    logic                            table_read;
    logic                            men_q;
    logic                            wen_q;
    logic                            ren_q;
    logic [CONN_BITS-1:0]            addr_q;
    logic [31:0]                     din_q;
    logic                            din_clk;
    logic                            read_done;
    logic                            capture_clk;
    logic [31:0]                     capture_q;
    logic                            table_read_done;
    logic                            lookup_done;
    logic                            captured_lookup;
    logic [CONN_BITS-1:0]            addr_d;
    logic [CONN_BITS-1:0]            captured_addr;
    logic                            hit;
    logic                            found_q;
    logic [CONN_BITS-1:0]            found_entry_q;

    assign copy_conn = conn[SLOTS*m +: SLOTS];
    assign copy_valid = lookup_valid[SLOTS*m +: SLOTS];
    assign read_slot = lookup_slot & copy_valid[slot];
    assign table_write = table_go & tab_write;

    if (m == 0) begin : g_read_copy
      assign table_read = table_go & ~tab_write;
      assign table_read_done = table_stage[1];
    end else begin : g_write_copy
      assign table_read = 1'b0;
      assign table_read_done = 1'b0;
    end

    // Enables, cleared only by the table path's reset
    always_ff @(posedge clk) begin
      men_q <= rst_table_n & (read_slot | table_write | table_read);
      wen_q <= rst_table_n & table_write;
      ren_q <= rst_table_n & (read_slot | table_read);
    end

    always_ff @(posedge clk) begin
      if (table_go) begin
        addr_q <= tab_index;
      end else if (read_slot) begin
        addr_q <= copy_conn[slot];
      end
    end

    // Write data, loaded only for table writes
    msf_clock_gate u_din_gate (
      .clk     (clk),
      .enable  (table_write),
      .scan_en (scan_en),
      .gclk    (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din_q <= {tab_wdata[VALID_BIT], write_check, tab_wdata[CHECK_BIT-1:0]};
    end

    assign sram_men[m] = men_q;
    assign sram_wen[m] = wen_q;
    assign sram_ren[m] = ren_q;
    assign sram_addr[m] = addr_q;
    assign sram_din[m] = din_q;

    // Capture at the macro in the cycle after each read
    always_ff @(posedge clk) begin
      read_done <= men_q & ren_q;
    end

    msf_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_done),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= sram_dout[m];
    end

    assign capture[m] = capture_q;

    // Check the captured entry; the SRAM's read leaves no time for it before the capture
    assign capture_error[m] = ^capture_q;

    // A read that no table access issued is a lookup; follow its address to the capture
    assign lookup_done = read_done & ~table_read_done;

    always_ff @(posedge clk) begin
      addr_d <= addr_q;
      captured_addr <= addr_d;
      captured_lookup <= lookup_done;
    end

    // First lookup in error of the cell time, from the lowest slot, cleared once reported.
    // Lookups run only with the timer locked: a table read cut by a reset of one
    // edge leaves read_done set with its table stage cleared, and must not count.
    assign hit = captured_lookup & capture_error[m] & locked;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        found_q <= 1'b0;
      end else if (report_phase) begin
        found_q <= 1'b0;
      end else if (hit) begin
        found_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (hit & ~found_q) begin
        found_entry_q <= captured_addr;
      end
    end

    assign found[m] = found_q;
    assign found_entry[m] = found_entry_q;

    // The last slot is held in the capture register at tp = 10
    assign entry_map[SLOTS*m+SLOTS-1] = capture_q[LINKS-1:0];
    assign entry_prio[SLOTS*m+SLOTS-1] = capture_q[LINKS+PRIO_BITS-1:LINKS];
    assign entry_ok[SLOTS*m+SLOTS-1] = capture_q[VALID_BIT] & ~capture_error[m] & (|capture_q[LINKS-1:0]);
  end

  // Errors of the cell time at tp = 11: copy 0 holds the lower links
  assign table_error = report_phase & (|found);
  assign error_copy = ~found[0];
  assign error_entry = found[0] ? found_entry[0] : found_entry[1];

  msf_sram_512x32 u_table0 (
    .clk  (clk),
    .men  (sram_men[0]),
    .wen  (sram_wen[0]),
    .ren  (sram_ren[0]),
    .addr (sram_addr[0]),
    .din  (sram_din[0]),
    .dout (sram_dout[0])
  );

  msf_sram_512x32 u_table1 (
    .clk  (clk),
    .men  (sram_men[1]),
    .wen  (sram_wen[1]),
    .ren  (sram_ren[1]),
    .addr (sram_addr[1]),
    .din  (sram_din[1]),
    .dout (sram_dout[1])
  );

  // Holding registers: slot s moves out of the capture register at the end of tp = s + 3
  for (genvar s = 0; s < SLOTS - 1; s++) begin : g_hold
    logic                               hold_clk;
    logic [COPIES-1:0][LINKS-1:0]       map_q;
    logic [COPIES-1:0][PRIO_BITS-1:0]   prio_q;
    logic [COPIES-1:0]                  ok_q;

    assign hold_load[s] = locked & (tp == PHASE_BITS'(HOLD_PHASE + s));

    msf_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (hold_load[s]),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int m = 0; m < COPIES; m++) begin
        map_q[m] <= capture[m][LINKS-1:0];
        prio_q[m] <= capture[m][LINKS+PRIO_BITS-1:LINKS];
        ok_q[m] <= capture[m][VALID_BIT] & ~capture_error[m] & (|capture[m][LINKS-1:0]);
      end
    end

    for (genvar m = 0; m < COPIES; m++) begin : g_lane
      assign entry_map[SLOTS*m+s] = map_q[m];
      assign entry_prio[SLOTS*m+s] = prio_q[m];
      assign entry_ok[SLOTS*m+s] = ok_q[m];
    end
  end

  // A table access never takes a lookup slot, outside scan test
  assert property (@(posedge clk) disable iff (test_mode) !(table_go && lookup_slot));

endmodule
