module uplink #(
  parameter WQ_DEPTH = 5
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          mac_rx_valid,
  output wire          mac_rx_ready,
  input  wire [127:0]  mac_rx_data,
  input  wire          mac_rx_last,
  input  wire [3:0]    mac_rx_empty,
  input  wire          mac_rx_error,

  output wire          iq_out_valid,
  input  wire          iq_out_ready,
  output wire [191:0]  iq_out_data,
  output wire          iq_out_last,

  input  wire          sym_strobe,
  input  wire [3:0]    sym_symbol,
  input  wire          cfg_ul_enable,
  input  wire [11:0]   cfg_ul_read_delay,

  output wire          ev_ul_frame,
  output wire          ev_ul_drop_format,
  output wire          ev_ul_drop_window,
  output wire          ev_ul_drop_symbol,
  output wire          ev_ul_drop_prb,
  output wire          ev_ul_error_frame,
  output wire          ev_ul_dup_prb,
  output wire          ev_ul_zero_readout,
  output wire [8:0]    ev_ul_late_count,
  output wire [1:0]    st_set_open,
  output wire          st_readout_active,

  output wire [7:0]    bank_ce,
  output wire [7:0]    bank_we,
  output wire [63:0]   bank_addr,
  output wire [1023:0] bank_wdata,
  input  wire [1023:0] bank_rdata
);

  // parser to write queue
  wire         prb_valid;
  wire [3:0]   prb_exponent;
  wire [215:0] prb_mantissa;
  wire         prb_set;
  wire [9:0]   prb_word;
  wire         end_valid;
  wire         end_ok;
  wire         end_set;
  wire [8:0]   end_first;
  wire [8:0]   end_stop;
  wire         lookup_set;
  wire [8:0]   lookup_index;
  wire         frame_accept;
  wire         frame_accept_set;

  // set state
  wire         room_prb;
  wire         room_prb_end;
  wire [1:0]   set_open;
  wire [3:0]   set_symbol_0;
  wire [3:0]   set_symbol_1;

  // readout
  wire         readout_set;
  wire         readout_reading;
  wire         readout_close;
  wire [1:0]   set_waiting;
  wire [1:0]   set_opening;
  wire [1:0]   set_cancel;
  wire         sample_now;
  wire [8:0]   sample_pointer;
  wire [9:0]   sample_word;
  wire         sample_valid;

  // half buses
  wire         read_west;
  wire         read_west_high;
  wire [7:0]   read_west_row;
  wire         read_east;
  wire         read_east_high;
  wire [7:0]   read_east_row;
  wire         write_west;
  wire         write_west_high;
  wire         write_west_set;
  wire [7:0]   write_west_row;
  wire [127:0] write_west_data;
  wire         write_east;
  wire         write_east_high;
  wire         write_east_set;
  wire [7:0]   write_east_row;
  wire [127:0] write_east_data;

  assign st_set_open = set_open;

  ul_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mac_rx_valid      (mac_rx_valid),
    .mac_rx_ready      (mac_rx_ready),
    .mac_rx_data       (mac_rx_data),
    .mac_rx_last       (mac_rx_last),
    .mac_rx_empty      (mac_rx_empty),
    .mac_rx_error      (mac_rx_error),
    .cfg_ul_enable     (cfg_ul_enable),
    .sym_symbol        (sym_symbol),
    .set_open          (set_open),
    .set_symbol_0      (set_symbol_0),
    .set_symbol_1      (set_symbol_1),
    .room_prb          (room_prb),
    .room_prb_end      (room_prb_end),
    .lookup_set        (lookup_set),
    .lookup_index      (lookup_index),
    .frame_accept      (frame_accept),
    .frame_accept_set  (frame_accept_set),
    .prb_valid         (prb_valid),
    .prb_exponent      (prb_exponent),
    .prb_mantissa      (prb_mantissa),
    .prb_set           (prb_set),
    .prb_word          (prb_word),
    .end_valid         (end_valid),
    .end_ok            (end_ok),
    .end_set           (end_set),
    .end_first         (end_first),
    .end_stop          (end_stop),
    .ev_ul_drop_format (ev_ul_drop_format),
    .ev_ul_drop_window (ev_ul_drop_window),
    .ev_ul_drop_symbol (ev_ul_drop_symbol),
    .ev_ul_drop_prb    (ev_ul_drop_prb),
    .ev_ul_error_frame (ev_ul_error_frame)
  );

  grid_write #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_grid_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sym_strobe       (sym_strobe),
    .sym_symbol       (sym_symbol),
    .lookup_set       (lookup_set),
    .lookup_index     (lookup_index),
    .frame_accept     (frame_accept),
    .frame_accept_set (frame_accept_set),
    .room_prb         (room_prb),
    .room_prb_end     (room_prb_end),
    .set_open         (set_open),
    .set_symbol_0     (set_symbol_0),
    .set_symbol_1     (set_symbol_1),
    .prb_valid        (prb_valid),
    .prb_exponent     (prb_exponent),
    .prb_mantissa     (prb_mantissa),
    .prb_set          (prb_set),
    .prb_word         (prb_word),
    .end_valid        (end_valid),
    .end_ok           (end_ok),
    .end_set          (end_set),
    .end_first        (end_first),
    .end_stop         (end_stop),
    .set_waiting      (set_waiting),
    .set_opening      (set_opening),
    .set_cancel       (set_cancel),
    .readout_close    (readout_close),
    .readout_set      (readout_set),
    .readout_reading  (readout_reading),
    .read_west        (read_west),
    .read_west_high   (read_west_high),
    .read_east        (read_east),
    .read_east_high   (read_east_high),
    .sample_now       (sample_now),
    .sample_pointer   (sample_pointer),
    .sample_word      (sample_word),
    .sample_valid     (sample_valid),
    .write_west       (write_west),
    .write_west_high  (write_west_high),
    .write_west_set   (write_west_set),
    .write_west_row   (write_west_row),
    .write_west_data  (write_west_data),
    .write_east       (write_east),
    .write_east_high  (write_east_high),
    .write_east_set   (write_east_set),
    .write_east_row   (write_east_row),
    .write_east_data  (write_east_data),
    .ev_ul_frame      (ev_ul_frame),
    .ev_ul_dup_prb    (ev_ul_dup_prb),
    .ev_ul_late_count (ev_ul_late_count)
  );

  grid_read u_grid_read (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sym_strobe         (sym_strobe),
    .sym_symbol         (sym_symbol),
    .cfg_ul_read_delay  (cfg_ul_read_delay),
    .set_open           (set_open),
    .set_waiting        (set_waiting),
    .set_opening        (set_opening),
    .set_cancel         (set_cancel),
    .readout_active     (st_readout_active),
    .readout_set        (readout_set),
    .readout_reading    (readout_reading),
    .readout_close      (readout_close),
    .sample_now         (sample_now),
    .sample_pointer     (sample_pointer),
    .sample_word        (sample_word),
    .sample_valid       (sample_valid),
    .read_west          (read_west),
    .read_west_high     (read_west_high),
    .read_west_row      (read_west_row),
    .read_east          (read_east),
    .read_east_high     (read_east_high),
    .read_east_row      (read_east_row),
    .bank_rdata         (bank_rdata),
    .iq_out_valid       (iq_out_valid),
    .iq_out_ready       (iq_out_ready),
    .iq_out_data        (iq_out_data),
    .iq_out_last        (iq_out_last),
    .ev_ul_zero_readout (ev_ul_zero_readout)
  );

  // channel k serves bank k of both sets, even channels in the west half
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_channel
      wire east = (bank % 2 == 1);
      wire high = (bank / 2 == 1);
      wire [1:0] ce;
      wire [1:0] we;

      grid_channel u_channel (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_enable  (east ? (read_east & (read_east_high == high)) : (read_west & (read_west_high == high))),
        .read_set     (readout_set),
        .read_row     (east ? read_east_row : read_west_row),
        .write_enable (east ? (write_east & (write_east_high == high)) : (write_west & (write_west_high == high))),
        .write_set    (east ? write_east_set : write_west_set),
        .write_row    (east ? write_east_row : write_west_row),
        .write_data   (east ? write_east_data : write_west_data),
        .bank_ce      (ce),
        .bank_we      (we),
        .bank_addr_0  (bank_addr[8 * bank +: 8]),
        .bank_addr_1  (bank_addr[8 * (bank + 4) +: 8]),
        .bank_wdata   (bank_wdata[128 * bank +: 128])
      );

      assign bank_ce[bank]     = ce[0];
      assign bank_ce[bank + 4] = ce[1];
      assign bank_we[bank]     = we[0];
      assign bank_we[bank + 4] = we[1];
      assign bank_wdata[128 * (bank + 4) +: 128] = bank_wdata[128 * bank +: 128];
    end
  endgenerate

endmodule
