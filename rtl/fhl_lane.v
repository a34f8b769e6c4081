module fhl_lane (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  output wire         mac_tx_valid,
  input  wire         mac_tx_ready,
  output wire [127:0] mac_tx_data,
  output wire         mac_tx_last,
  output wire [3:0]   mac_tx_empty,

  input  wire         mac_rx_valid,
  output wire         mac_rx_ready,
  input  wire [127:0] mac_rx_data,
  input  wire         mac_rx_last,
  input  wire [3:0]   mac_rx_empty,
  input  wire         mac_rx_error,

  input  wire         iq_in_valid,
  output wire         iq_in_ready,
  input  wire [191:0] iq_in_data,
  input  wire         iq_in_last,

  output wire         iq_out_valid,
  input  wire         iq_out_ready,
  output wire [191:0] iq_out_data,
  output wire         iq_out_last,

  input  wire         hub_req,
  input  wire         hub_we,
  input  wire [9:0]   hub_addr,
  input  wire [31:0]  hub_wdata,
  output wire         hub_ack,
  output wire [31:0]  hub_rdata,

  input  wire         sym_strobe,
  input  wire [7:0]   sym_frame,
  input  wire [3:0]   sym_subframe,
  input  wire [5:0]   sym_slot,
  input  wire [3:0]   sym_symbol,

  input  wire         cap_in_valid,
  input  wire [15:0]  cap_in_tag,
  input  wire [255:0] cap_in_data,
  output wire         cap_out_valid,
  output wire [15:0]  cap_out_tag,
  output wire [255:0] cap_out_data
);

  wire clk = core_clk;
  wire lane_rst_n;

  // core reset
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // symbol timing input register
  reg       strobe_q;
  reg [7:0] frame_q;
  reg [3:0] subframe_q;
  reg [5:0] slot_q;
  reg [3:0] symbol_q;

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      strobe_q   <= 1'b0;
      frame_q    <= 8'd0;
      subframe_q <= 4'd0;
      slot_q     <= 6'd0;
      symbol_q   <= 4'd0;
    end else begin
      strobe_q   <= sym_strobe;
      frame_q    <= sym_frame;
      subframe_q <= sym_subframe;
      slot_q     <= sym_slot;
      symbol_q   <= sym_symbol;
    end
  end

  // configuration, events and status
  wire        cfg_dl_enable;
  wire        cfg_ul_enable;
  wire        cfg_cp_enable;
  wire        cfg_vlan_enable;
  wire [47:0] cfg_eth_dst;
  wire [47:0] cfg_eth_src;
  wire [15:0] cfg_vlan_tci;
  wire [15:0] cfg_eaxc_id;
  wire [11:0] cfg_ul_read_delay;

  wire        ev_ul_frame;
  wire        ev_ul_drop_format;
  wire        ev_ul_drop_window;
  wire        ev_ul_drop_symbol;
  wire        ev_ul_drop_prb;
  wire [8:0]  ev_ul_late_count;
  wire        ev_ul_error_frame;
  wire        ev_ul_dup_prb;
  wire        ev_ul_zero_readout;
  wire        ev_dl_prb;
  wire        ev_dl_uplane;
  wire        ev_dl_cplane;
  wire        ev_dl_short;
  wire        ev_dl_extra;
  wire        ev_dl_cplane_lost;
  wire [1:0]  st_set_open;
  wire        st_readout_active;

  // section table
  wire        tbl_ce;
  wire        tbl_we;
  wire [7:0]  tbl_sram_addr;
  wire [63:0] tbl_sram_wdata;
  wire [63:0] tbl_sram_rdata;
  wire        tbl_req;
  wire [7:0]  tbl_addr;
  wire        tbl_gnt;
  wire [63:0] tbl_rdata;

  sram_256x64 u_section_table (
    .clk   (clk),
    .ce    (tbl_ce),
    .we    (tbl_we),
    .addr  (tbl_sram_addr),
    .wdata (tbl_sram_wdata),
    .rdata (tbl_sram_rdata)
  );

  lane_regs u_lane_regs (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .hub_req            (hub_req),
    .hub_we             (hub_we),
    .hub_addr           (hub_addr),
    .hub_wdata          (hub_wdata),
    .hub_ack            (hub_ack),
    .hub_rdata          (hub_rdata),
    .cfg_dl_enable      (cfg_dl_enable),
    .cfg_ul_enable      (cfg_ul_enable),
    .cfg_cp_enable      (cfg_cp_enable),
    .cfg_vlan_enable    (cfg_vlan_enable),
    .cfg_eth_dst        (cfg_eth_dst),
    .cfg_eth_src        (cfg_eth_src),
    .cfg_vlan_tci       (cfg_vlan_tci),
    .cfg_eaxc_id        (cfg_eaxc_id),
    .cfg_ul_read_delay  (cfg_ul_read_delay),
    .ev_ul_frame        (ev_ul_frame),
    .ev_ul_drop_format  (ev_ul_drop_format),
    .ev_ul_drop_window  (ev_ul_drop_window),
    .ev_ul_drop_symbol  (ev_ul_drop_symbol),
    .ev_ul_drop_prb     (ev_ul_drop_prb),
    .ev_ul_late_count   (ev_ul_late_count),
    .ev_ul_error_frame  (ev_ul_error_frame),
    .ev_ul_dup_prb      (ev_ul_dup_prb),
    .ev_ul_zero_readout (ev_ul_zero_readout),
    .ev_dl_prb          (ev_dl_prb),
    .ev_dl_uplane       (ev_dl_uplane),
    .ev_dl_cplane       (ev_dl_cplane),
    .ev_dl_short        (ev_dl_short),
    .ev_dl_extra        (ev_dl_extra),
    .ev_dl_cplane_lost  (ev_dl_cplane_lost),
    .st_set_open        (st_set_open),
    .st_readout_active  (st_readout_active),
    .tbl_ce             (tbl_ce),
    .tbl_we             (tbl_we),
    .tbl_sram_addr      (tbl_sram_addr),
    .tbl_sram_wdata     (tbl_sram_wdata),
    .tbl_sram_rdata     (tbl_sram_rdata),
    .tbl_req            (tbl_req),
    .tbl_addr           (tbl_addr),
    .tbl_gnt            (tbl_gnt),
    .tbl_rdata          (tbl_rdata)
  );

  // downlink and egress
  downlink u_downlink (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .iq_in_valid     (iq_in_valid),
    .iq_in_ready     (iq_in_ready),
    .iq_in_data      (iq_in_data),
    .iq_in_last      (iq_in_last),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_ready    (mac_tx_ready),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_last     (mac_tx_last),
    .mac_tx_empty    (mac_tx_empty),
    .sym_strobe      (strobe_q),
    .sym_frame       (frame_q),
    .sym_subframe    (subframe_q),
    .sym_slot        (slot_q),
    .sym_symbol      (symbol_q),
    .cfg_dl_enable   (cfg_dl_enable),
    .cfg_cp_enable   (cfg_cp_enable),
    .cfg_vlan_enable (cfg_vlan_enable),
    .cfg_eth_dst     (cfg_eth_dst),
    .cfg_eth_src     (cfg_eth_src),
    .cfg_vlan_tci    (cfg_vlan_tci),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .tbl_req         (tbl_req),
    .tbl_addr        (tbl_addr),
    .tbl_gnt         (tbl_gnt),
    .tbl_rdata       (tbl_rdata),
    .ev_dl_prb       (ev_dl_prb),
    .ev_dl_uplane    (ev_dl_uplane),
    .ev_dl_cplane    (ev_dl_cplane),
    .ev_dl_short     (ev_dl_short),
    .ev_dl_extra     (ev_dl_extra),
    .ev_dl_cplane_lost (ev_dl_cplane_lost)
  );

  // uplink and symbol grid
  wire [7:0]    bank_ce;
  wire [7:0]    bank_we;
  wire [63:0]   bank_addr;
  wire [1023:0] bank_wdata;
  wire [1023:0] bank_rdata;

  uplink u_uplink (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .mac_rx_valid       (mac_rx_valid),
    .mac_rx_ready       (mac_rx_ready),
    .mac_rx_data        (mac_rx_data),
    .mac_rx_last        (mac_rx_last),
    .mac_rx_empty       (mac_rx_empty),
    .mac_rx_error       (mac_rx_error),
    .iq_out_valid       (iq_out_valid),
    .iq_out_ready       (iq_out_ready),
    .iq_out_data        (iq_out_data),
    .iq_out_last        (iq_out_last),
    .sym_strobe         (strobe_q),
    .sym_symbol         (symbol_q),
    .cfg_ul_enable      (cfg_ul_enable),
    .cfg_ul_read_delay  (cfg_ul_read_delay),
    .ev_ul_frame        (ev_ul_frame),
    .ev_ul_drop_format  (ev_ul_drop_format),
    .ev_ul_drop_window  (ev_ul_drop_window),
    .ev_ul_drop_symbol  (ev_ul_drop_symbol),
    .ev_ul_drop_prb     (ev_ul_drop_prb),
    .ev_ul_late_count   (ev_ul_late_count),
    .ev_ul_error_frame  (ev_ul_error_frame),
    .ev_ul_dup_prb      (ev_ul_dup_prb),
    .ev_ul_zero_readout (ev_ul_zero_readout),
    .st_set_open        (st_set_open),
    .st_readout_active  (st_readout_active),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata)
  );

  // grid banks, set s bank b at index 4s + b
  sram_256x128 u_grid_s0_b0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[7:0]),   .wdata(bank_wdata[127:0]),   .rdata(bank_rdata[127:0]));
  sram_256x128 u_grid_s0_b1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[15:8]),  .wdata(bank_wdata[255:128]), .rdata(bank_rdata[255:128]));
  sram_256x128 u_grid_s0_b2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[23:16]), .wdata(bank_wdata[383:256]), .rdata(bank_rdata[383:256]));
  sram_256x128 u_grid_s0_b3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[31:24]), .wdata(bank_wdata[511:384]), .rdata(bank_rdata[511:384]));
  sram_256x128 u_grid_s1_b0 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[39:32]), .wdata(bank_wdata[639:512]), .rdata(bank_rdata[639:512]));
  sram_256x128 u_grid_s1_b1 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[47:40]), .wdata(bank_wdata[767:640]), .rdata(bank_rdata[767:640]));
  sram_256x128 u_grid_s1_b2 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[55:48]), .wdata(bank_wdata[895:768]), .rdata(bank_rdata[895:768]));
  sram_256x128 u_grid_s1_b3 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[63:56]), .wdata(bank_wdata[1023:896]), .rdata(bank_rdata[1023:896]));

  // capture bus
  cap_stage u_cap_stage (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_tag   (cap_out_tag),
    .cap_out_data  (cap_out_data)
  );

endmodule
