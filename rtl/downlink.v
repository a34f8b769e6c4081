module downlink #(
  parameter BUFFER_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         iq_in_valid,
  output wire         iq_in_ready,
  input  wire [191:0] iq_in_data,
  input  wire         iq_in_last,
  output wire         mac_tx_valid,
  input  wire         mac_tx_ready,
  output wire [127:0] mac_tx_data,
  output wire         mac_tx_last,
  output wire [3:0]   mac_tx_empty,
  input  wire         sym_strobe,
  input  wire [7:0]   sym_frame,
  input  wire [3:0]   sym_subframe,
  input  wire [5:0]   sym_slot,
  input  wire [3:0]   sym_symbol,
  input  wire         cfg_dl_enable,
  input  wire         cfg_cp_enable,
  input  wire         cfg_vlan_enable,
  input  wire [47:0]  cfg_eth_dst,
  input  wire [47:0]  cfg_eth_src,
  input  wire [15:0]  cfg_vlan_tci,
  input  wire [15:0]  cfg_eaxc_id,
  output wire         tbl_req,
  output wire [7:0]   tbl_addr,
  input  wire         tbl_gnt,
  input  wire [63:0]  tbl_rdata,
  output wire         ev_dl_prb,
  output wire         ev_dl_uplane,
  output wire         ev_dl_cplane,
  output wire         ev_dl_short,
  output wire         ev_dl_extra,
  output wire         ev_dl_cplane_lost
);

  wire         symbol_start;
  wire         symbol_release;
  wire         prb_valid;
  wire [218:0] prb_data;
  wire         prb_last;
  wire         head_valid;
  wire [218:0] head_data;
  wire         head_last;
  wire         head_pop;

  wire         up_want;
  wire [7:0]   up_addr;
  wire         up_granted;
  wire         cp_want;
  wire [7:0]   cp_addr;
  wire         cp_granted;
  wire         up_entry_valid;
  wire         cp_entry_valid;
  wire [7:0]   entry_addr;
  wire [63:0]  entry_data;

  wire         cp_valid;
  wire         cp_ready;
  wire [127:0] cp_data;
  wire         cp_last;
  wire [3:0]   cp_empty;
  wire         up_valid;
  wire         up_ready;
  wire [127:0] up_data;
  wire         up_last;
  wire [3:0]   up_empty;

  // the compressed PRB register is a one-cycle pulse per PRB
  assign ev_dl_prb = prb_valid;

  dl_compress #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_compress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_dl_enable  (cfg_dl_enable),
    .iq_in_valid    (iq_in_valid),
    .iq_in_ready    (iq_in_ready),
    .iq_in_data     (iq_in_data),
    .iq_in_last     (iq_in_last),
    .symbol_start   (symbol_start),
    .prb_release    (head_pop),
    .symbol_release (symbol_release),
    .prb_valid      (prb_valid),
    .prb_data       (prb_data),
    .prb_last       (prb_last)
  );

  prb_buffer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (prb_valid),
    .write_data (prb_data),
    .write_last (prb_last),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last)
  );

  up_builder u_up_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_vlan_enable (cfg_vlan_enable),
    .cfg_eth_dst     (cfg_eth_dst),
    .cfg_eth_src     (cfg_eth_src),
    .cfg_vlan_tci    (cfg_vlan_tci),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .sym_frame       (sym_frame),
    .sym_subframe    (sym_subframe),
    .sym_slot        (sym_slot),
    .sym_symbol      (sym_symbol),
    .symbol_start    (symbol_start),
    .symbol_release  (symbol_release),
    .prb_valid       (prb_valid),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .read_want       (up_want),
    .read_addr       (up_addr),
    .read_granted    (up_granted),
    .entry_valid     (up_entry_valid),
    .entry_addr      (entry_addr),
    .entry_data      (entry_data),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_data         (up_data),
    .up_last         (up_last),
    .up_empty        (up_empty),
    .ev_dl_short     (ev_dl_short),
    .ev_dl_extra     (ev_dl_extra)
  );

  cp_builder u_cp_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_cp_enable   (cfg_cp_enable),
    .cfg_vlan_enable (cfg_vlan_enable),
    .cfg_eth_dst     (cfg_eth_dst),
    .cfg_eth_src     (cfg_eth_src),
    .cfg_vlan_tci    (cfg_vlan_tci),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .sym_strobe      (sym_strobe),
    .sym_frame       (sym_frame),
    .sym_subframe    (sym_subframe),
    .sym_slot        (sym_slot),
    .sym_symbol      (sym_symbol),
    .read_want       (cp_want),
    .read_addr       (cp_addr),
    .read_granted    (cp_granted),
    .entry_valid     (cp_entry_valid),
    .entry_addr      (entry_addr),
    .entry_data      (entry_data),
    .cp_valid        (cp_valid),
    .cp_ready        (cp_ready),
    .cp_data         (cp_data),
    .cp_last         (cp_last),
    .cp_empty        (cp_empty),
    .ev_cplane_lost  (ev_dl_cplane_lost)
  );

  table_merge u_table_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .up_want        (up_want),
    .up_addr        (up_addr),
    .up_granted     (up_granted),
    .cp_want        (cp_want),
    .cp_addr        (cp_addr),
    .cp_granted     (cp_granted),
    .tbl_req        (tbl_req),
    .tbl_addr       (tbl_addr),
    .tbl_gnt        (tbl_gnt),
    .tbl_rdata      (tbl_rdata),
    .up_entry_valid (up_entry_valid),
    .cp_entry_valid (cp_entry_valid),
    .entry_addr     (entry_addr),
    .entry_data     (entry_data)
  );

  egress_mux u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cp_valid     (cp_valid),
    .cp_ready     (cp_ready),
    .cp_data      (cp_data),
    .cp_last      (cp_last),
    .cp_empty     (cp_empty),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_data      (up_data),
    .up_last      (up_last),
    .up_empty     (up_empty),
    .mac_tx_valid (mac_tx_valid),
    .mac_tx_ready (mac_tx_ready),
    .mac_tx_data  (mac_tx_data),
    .mac_tx_last  (mac_tx_last),
    .mac_tx_empty (mac_tx_empty),
    .ev_dl_uplane (ev_dl_uplane),
    .ev_dl_cplane (ev_dl_cplane)
  );

endmodule
