// Akaroa-MSF top level
module msf_top
  import msf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [255:0] in_data,
  input  logic [15:0]  in_valid,
  input  logic [15:0]  in_soc,

  output logic [255:0] out_data,
  output logic [15:0]  out_valid,
  output logic [15:0]  out_soc,
  input  logic [15:0]  out_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  logic                                  rst_sync_n;
  logic                                  rst_top_n;
  logic                                  rst_table_n;

  logic                                  locked;
  logic                                  phase_start;
  logic                                  phase_hec;
  logic                                  phase_tag;
  logic                                  enable;
  logic [7:0]                            queue_limit;

  logic [LINKS-1:0][CONN_BITS-1:0]       conn;
  logic [LINKS-1:0]                      lookup_valid;
  logic [LINKS-1:0]                      entry_ok;
  logic [LINKS-1:0][LINKS-1:0]           entry_map;
  logic [LINKS-1:0][PRIO_BITS-1:0]       entry_prio;
  logic [LINKS-1:0]                      tag_valid;
  logic [LINKS-1:0][WORD_BITS-1:0]       delay_data;
  logic [LINKS-1:0]                      header_drop;

  logic [255:0]                          band_data;
  logic [15:0]                           band_soc;
  logic [15:0]                           band_valid;
  logic [31:0]                           band_prio;
  logic [127:0]                          band_map_west;
  logic [127:0]                          band_map_east;

  logic [255:0]                          fwd_data_west;
  logic [15:0]                           fwd_valid_west;
  logic [15:0]                           fwd_soc_west;
  logic [63:0]                           fwd_map_west;
  logic [31:0]                           fwd_prio_west;
  logic [255:0]                          fwd_data_east;
  logic [15:0]                           fwd_valid_east;
  logic [15:0]                           fwd_soc_east;
  logic [63:0]                           fwd_map_east;
  logic [31:0]                           fwd_prio_east;
  logic [127:0]                          south_map_west;
  logic [127:0]                          south_map_east;
  logic [GROUPS-1:0][GROUP_OUTPUTS-1:0]  drop_pulse;

  logic [9:0]                            access_addr;
  logic                                  access_write;
  logic                                  register_strobe;
  logic                                  table_start;
  logic                                  access_done;
  logic [31:0]                           access_rdata;
  logic                                  tab_req;
  logic                                  tab_write;
  logic [CONN_BITS-1:0]                  tab_index;
  logic [31:0]                           tab_wdata;
  logic                                  tab_ack;
  logic [31:0]                           tab_rdata;
  logic                                  table_error;
  logic                                  error_copy;
  logic [CONN_BITS-1:0]                  error_entry;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset
  msf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n),
    .rst_top_n   (rst_top_n),
    .rst_table_n (rst_table_n)
  );

  // Ingress controllers, link 8m + s in lookup slot s of table copy m
  msf_ingress #(
    .SLOT (0)
  ) u_ingress0 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[15:0]),
    .in_valid     (in_valid[0]),
    .in_soc       (in_soc[0]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[0]),
    .lookup_valid (lookup_valid[0]),
    .entry_ok     (entry_ok[0]),
    .tag_valid    (tag_valid[0]),
    .delay_data   (delay_data[0]),
    .header_drop  (header_drop[0])
  );

  msf_ingress #(
    .SLOT (1)
  ) u_ingress1 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[31:16]),
    .in_valid     (in_valid[1]),
    .in_soc       (in_soc[1]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[1]),
    .lookup_valid (lookup_valid[1]),
    .entry_ok     (entry_ok[1]),
    .tag_valid    (tag_valid[1]),
    .delay_data   (delay_data[1]),
    .header_drop  (header_drop[1])
  );

  msf_ingress #(
    .SLOT (2)
  ) u_ingress2 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[47:32]),
    .in_valid     (in_valid[2]),
    .in_soc       (in_soc[2]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[2]),
    .lookup_valid (lookup_valid[2]),
    .entry_ok     (entry_ok[2]),
    .tag_valid    (tag_valid[2]),
    .delay_data   (delay_data[2]),
    .header_drop  (header_drop[2])
  );

  msf_ingress #(
    .SLOT (3)
  ) u_ingress3 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[63:48]),
    .in_valid     (in_valid[3]),
    .in_soc       (in_soc[3]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[3]),
    .lookup_valid (lookup_valid[3]),
    .entry_ok     (entry_ok[3]),
    .tag_valid    (tag_valid[3]),
    .delay_data   (delay_data[3]),
    .header_drop  (header_drop[3])
  );

  msf_ingress #(
    .SLOT (4)
  ) u_ingress4 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[79:64]),
    .in_valid     (in_valid[4]),
    .in_soc       (in_soc[4]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[4]),
    .lookup_valid (lookup_valid[4]),
    .entry_ok     (entry_ok[4]),
    .tag_valid    (tag_valid[4]),
    .delay_data   (delay_data[4]),
    .header_drop  (header_drop[4])
  );

  msf_ingress #(
    .SLOT (5)
  ) u_ingress5 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[95:80]),
    .in_valid     (in_valid[5]),
    .in_soc       (in_soc[5]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[5]),
    .lookup_valid (lookup_valid[5]),
    .entry_ok     (entry_ok[5]),
    .tag_valid    (tag_valid[5]),
    .delay_data   (delay_data[5]),
    .header_drop  (header_drop[5])
  );

  msf_ingress #(
    .SLOT (6)
  ) u_ingress6 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[111:96]),
    .in_valid     (in_valid[6]),
    .in_soc       (in_soc[6]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[6]),
    .lookup_valid (lookup_valid[6]),
    .entry_ok     (entry_ok[6]),
    .tag_valid    (tag_valid[6]),
    .delay_data   (delay_data[6]),
    .header_drop  (header_drop[6])
  );

  msf_ingress #(
    .SLOT (7)
  ) u_ingress7 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[127:112]),
    .in_valid     (in_valid[7]),
    .in_soc       (in_soc[7]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[7]),
    .lookup_valid (lookup_valid[7]),
    .entry_ok     (entry_ok[7]),
    .tag_valid    (tag_valid[7]),
    .delay_data   (delay_data[7]),
    .header_drop  (header_drop[7])
  );

  msf_ingress #(
    .SLOT (0)
  ) u_ingress8 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[143:128]),
    .in_valid     (in_valid[8]),
    .in_soc       (in_soc[8]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[8]),
    .lookup_valid (lookup_valid[8]),
    .entry_ok     (entry_ok[8]),
    .tag_valid    (tag_valid[8]),
    .delay_data   (delay_data[8]),
    .header_drop  (header_drop[8])
  );

  msf_ingress #(
    .SLOT (1)
  ) u_ingress9 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[159:144]),
    .in_valid     (in_valid[9]),
    .in_soc       (in_soc[9]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[9]),
    .lookup_valid (lookup_valid[9]),
    .entry_ok     (entry_ok[9]),
    .tag_valid    (tag_valid[9]),
    .delay_data   (delay_data[9]),
    .header_drop  (header_drop[9])
  );

  msf_ingress #(
    .SLOT (2)
  ) u_ingress10 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[175:160]),
    .in_valid     (in_valid[10]),
    .in_soc       (in_soc[10]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[10]),
    .lookup_valid (lookup_valid[10]),
    .entry_ok     (entry_ok[10]),
    .tag_valid    (tag_valid[10]),
    .delay_data   (delay_data[10]),
    .header_drop  (header_drop[10])
  );

  msf_ingress #(
    .SLOT (3)
  ) u_ingress11 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[191:176]),
    .in_valid     (in_valid[11]),
    .in_soc       (in_soc[11]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[11]),
    .lookup_valid (lookup_valid[11]),
    .entry_ok     (entry_ok[11]),
    .tag_valid    (tag_valid[11]),
    .delay_data   (delay_data[11]),
    .header_drop  (header_drop[11])
  );

  msf_ingress #(
    .SLOT (4)
  ) u_ingress12 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[207:192]),
    .in_valid     (in_valid[12]),
    .in_soc       (in_soc[12]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[12]),
    .lookup_valid (lookup_valid[12]),
    .entry_ok     (entry_ok[12]),
    .tag_valid    (tag_valid[12]),
    .delay_data   (delay_data[12]),
    .header_drop  (header_drop[12])
  );

  msf_ingress #(
    .SLOT (5)
  ) u_ingress13 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[223:208]),
    .in_valid     (in_valid[13]),
    .in_soc       (in_soc[13]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[13]),
    .lookup_valid (lookup_valid[13]),
    .entry_ok     (entry_ok[13]),
    .tag_valid    (tag_valid[13]),
    .delay_data   (delay_data[13]),
    .header_drop  (header_drop[13])
  );

  msf_ingress #(
    .SLOT (6)
  ) u_ingress14 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[239:224]),
    .in_valid     (in_valid[14]),
    .in_soc       (in_soc[14]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[14]),
    .lookup_valid (lookup_valid[14]),
    .entry_ok     (entry_ok[14]),
    .tag_valid    (tag_valid[14]),
    .delay_data   (delay_data[14]),
    .header_drop  (header_drop[14])
  );

  msf_ingress #(
    .SLOT (7)
  ) u_ingress15 (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .in_data      (in_data[255:240]),
    .in_valid     (in_valid[15]),
    .in_soc       (in_soc[15]),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .enable       (enable),
    .conn         (conn[15]),
    .lookup_valid (lookup_valid[15]),
    .entry_ok     (entry_ok[15]),
    .tag_valid    (tag_valid[15]),
    .delay_data   (delay_data[15]),
    .header_drop  (header_drop[15])
  );

  // Cell timer and connection table
  msf_lookup u_lookup (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .rst_table_n  (rst_table_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_soc       (in_soc),
    .locked       (locked),
    .phase_start  (phase_start),
    .phase_hec    (phase_hec),
    .phase_tag    (phase_tag),
    .conn         (conn),
    .lookup_valid (lookup_valid),
    .entry_ok     (entry_ok),
    .entry_map    (entry_map),
    .entry_prio   (entry_prio),
    .tab_req      (tab_req),
    .tab_write    (tab_write),
    .tab_index    (tab_index),
    .tab_wdata    (tab_wdata),
    .tab_ack      (tab_ack),
    .tab_rdata    (tab_rdata),
    .table_error  (table_error),
    .error_copy   (error_copy),
    .error_entry  (error_entry)
  );

  // Band toward the north partitions
  msf_band u_band (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .phase_tag     (phase_tag),
    .tag_valid     (tag_valid),
    .entry_map     (entry_map),
    .entry_prio    (entry_prio),
    .delay_data    (delay_data),
    .band_data     (band_data),
    .band_soc      (band_soc),
    .band_valid    (band_valid),
    .band_prio     (band_prio),
    .band_map_west (band_map_west),
    .band_map_east (band_map_east)
  );

  // AHB-Lite slave
  msf_ahb_port u_ahb_port (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .rst_sync_n      (rst_sync_n),
    .rst_pin_n       (rst_n),
    .rst_table_n     (rst_table_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .register_strobe (register_strobe),
    .table_start     (table_start),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // Registers and drop counters
  msf_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .scan_en         (scan_en),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .register_strobe (register_strobe),
    .table_start     (table_start),
    .write_data      (ahb_hwdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .tab_req         (tab_req),
    .tab_write       (tab_write),
    .tab_index       (tab_index),
    .tab_wdata       (tab_wdata),
    .tab_ack         (tab_ack),
    .tab_rdata       (tab_rdata),
    .locked          (locked),
    .enable          (enable),
    .queue_limit     (queue_limit),
    .header_drop     (header_drop),
    .contention_drop (drop_pulse),
    .table_error     (table_error),
    .error_copy      (error_copy),
    .error_entry     (error_entry)
  );

  // South partitions take the group-below nibbles, upper nibbles tied low
  for (genvar i = 0; i < LINKS; i++) begin : g_south_map
    assign south_map_west[2*GROUP_OUTPUTS*i +: 2*GROUP_OUTPUTS] = {{GROUP_OUTPUTS{1'b0}}, fwd_map_west[GROUP_OUTPUTS*i +: GROUP_OUTPUTS]};
    assign south_map_east[2*GROUP_OUTPUTS*i +: 2*GROUP_OUTPUTS] = {{GROUP_OUTPUTS{1'b0}}, fwd_map_east[GROUP_OUTPUTS*i +: GROUP_OUTPUTS]};
  end

  // Output groups: north-west, links 0-3
  msf_group u_group0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .band_data   (band_data),
    .band_valid  (band_valid),
    .band_soc    (band_soc),
    .band_map    (band_map_west),
    .band_prio   (band_prio),
    .queue_limit (queue_limit),
    .drop_pulse  (drop_pulse[0]),
    .fwd_data    (fwd_data_west),
    .fwd_valid   (fwd_valid_west),
    .fwd_soc     (fwd_soc_west),
    .fwd_map     (fwd_map_west),
    .fwd_prio    (fwd_prio_west),
    .out_data    (out_data[63:0]),
    .out_valid   (out_valid[3:0]),
    .out_soc     (out_soc[3:0]),
    .out_ready   (out_ready[3:0])
  );

  // North-east, links 4-7
  msf_group u_group1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .band_data   (band_data),
    .band_valid  (band_valid),
    .band_soc    (band_soc),
    .band_map    (band_map_east),
    .band_prio   (band_prio),
    .queue_limit (queue_limit),
    .drop_pulse  (drop_pulse[1]),
    .fwd_data    (fwd_data_east),
    .fwd_valid   (fwd_valid_east),
    .fwd_soc     (fwd_soc_east),
    .fwd_map     (fwd_map_east),
    .fwd_prio    (fwd_prio_east),
    .out_data    (out_data[127:64]),
    .out_valid   (out_valid[7:4]),
    .out_soc     (out_soc[7:4]),
    .out_ready   (out_ready[7:4])
  );

  // South-west, links 8-11, fed by the north-west forward
  msf_group u_group2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .band_data   (fwd_data_west),
    .band_valid  (fwd_valid_west),
    .band_soc    (fwd_soc_west),
    .band_map    (south_map_west),
    .band_prio   (fwd_prio_west),
    .queue_limit (queue_limit),
    .drop_pulse  (drop_pulse[2]),
    .fwd_data    (),
    .fwd_valid   (),
    .fwd_soc     (),
    .fwd_map     (),
    .fwd_prio    (),
    .out_data    (out_data[191:128]),
    .out_valid   (out_valid[11:8]),
    .out_soc     (out_soc[11:8]),
    .out_ready   (out_ready[11:8])
  );

  // South-east, links 12-15, fed by the north-east forward
  msf_group u_group3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .band_data   (fwd_data_east),
    .band_valid  (fwd_valid_east),
    .band_soc    (fwd_soc_east),
    .band_map    (south_map_east),
    .band_prio   (fwd_prio_east),
    .queue_limit (queue_limit),
    .drop_pulse  (drop_pulse[3]),
    .fwd_data    (),
    .fwd_valid   (),
    .fwd_soc     (),
    .fwd_map     (),
    .fwd_prio    (),
    .out_data    (out_data[255:192]),
    .out_valid   (out_valid[15:12]),
    .out_soc     (out_soc[15:12]),
    .out_ready   (out_ready[15:12])
  );

endmodule
