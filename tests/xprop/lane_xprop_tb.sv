`timescale 1ns/1ps

module lane_xprop_tb;

  import xprop_pkg::*;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime RESET_LENGTH = 16.0;
  localparam int CHECK_CYCLES = 5000;
  localparam int ACK_TIMEOUT = 8;

  reg core_clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b0;

  reg         hub_req = 1'b0;
  reg         hub_we = 1'b0;
  reg [9:0]   hub_addr = '0;
  reg [31:0]  hub_wdata = '0;
  wire        hub_ack;
  wire [31:0] hub_rdata;

  reg         sym_strobe = 1'b0;
  reg [7:0]   sym_frame = '0;
  reg [3:0]   sym_subframe = '0;
  reg [5:0]   sym_slot = '0;
  reg [3:0]   sym_symbol = '0;

  reg          mac_tx_ready = 1'b0;
  wire         mac_rx_valid;
  wire [127:0] mac_rx_data;
  wire         mac_rx_last;
  wire [3:0]   mac_rx_empty;
  wire         iq_in_valid;
  wire [191:0] iq_in_data;
  wire         iq_in_last;
  reg          iq_out_ready = 1'b0;
  reg          cap_in_valid = 1'b0;
  reg [15:0]   cap_in_tag = '0;
  reg [255:0]  cap_in_data = '0;
  wire         mac_tx_valid;
  wire         mac_rx_ready;
  wire         iq_in_ready;
  wire         iq_out_valid;

  // scan_in is unknown throughout, as mission mode allows (Interfaces of the lane array, Scan)
  fhl_lane u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       ({8{1'bx}}),
    .scan_out      (),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_data   (),
    .mac_tx_last   (),
    .mac_tx_empty  (),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_last   (mac_rx_last),
    .mac_rx_empty  (mac_rx_empty),
    .mac_rx_error  (1'b0),
    .iq_in_valid   (iq_in_valid),
    .iq_in_ready   (iq_in_ready),
    .iq_in_data    (iq_in_data),
    .iq_in_last    (iq_in_last),
    .iq_out_valid  (iq_out_valid),
    .iq_out_ready  (iq_out_ready),
    .iq_out_data   (),
    .iq_out_last   (),
    .hub_req       (hub_req),
    .hub_we        (hub_we),
    .hub_addr      (hub_addr),
    .hub_wdata     (hub_wdata),
    .hub_ack       (hub_ack),
    .hub_rdata     (hub_rdata),
    .sym_strobe    (sym_strobe),
    .sym_frame     (sym_frame),
    .sym_subframe  (sym_subframe),
    .sym_slot      (sym_slot),
    .sym_symbol    (sym_symbol),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (),
    .cap_out_tag   (),
    .cap_out_data  ()
  );

  // the same lane with scan_in at 0, whose known registers the lane with scan_in unknown must match
  fhl_lane u_reference (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .mac_tx_valid  (),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_data   (),
    .mac_tx_last   (),
    .mac_tx_empty  (),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_last   (mac_rx_last),
    .mac_rx_empty  (mac_rx_empty),
    .mac_rx_error  (1'b0),
    .iq_in_valid   (iq_in_valid),
    .iq_in_ready   (),
    .iq_in_data    (iq_in_data),
    .iq_in_last    (iq_in_last),
    .iq_out_valid  (),
    .iq_out_ready  (iq_out_ready),
    .iq_out_data   (),
    .iq_out_last   (),
    .hub_req       (hub_req),
    .hub_we        (hub_we),
    .hub_addr      (hub_addr),
    .hub_wdata     (hub_wdata),
    .hub_ack       (),
    .hub_rdata     (),
    .sym_strobe    (sym_strobe),
    .sym_frame     (sym_frame),
    .sym_subframe  (sym_subframe),
    .sym_slot      (sym_slot),
    .sym_symbol    (sym_symbol),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (),
    .cap_out_tag   (),
    .cap_out_data  ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // reset at the minimum length
  bit released = 1'b0;

  initial begin
    fork
      begin
        #5.25 rst_n = 1'b0;
        #(RESET_LENGTH) rst_n = 1'b1;
      end
      begin
        wait (rst_n === 1'b0);
        @(posedge core_clk) core_in_reset = 1'b1;
        wait (rst_n === 1'b1);
        @(posedge core_clk) core_released = 1'b1;
      end
    join

    // the lane leaves reset at the second edge after the release
    repeat (2) @(posedge core_clk);
    released = 1'b1;
  end

  // known traffic once the lane is set up. a strobe starts every symbol with its number, sinks take beats at random,
  // the capture bus carries random beats, and each strobe brings one downlink symbol and two uplink frames.
  bit traffic = 1'b0;
  int cycle = 0;
  longint strobes = 0;

  always @(negedge core_clk) begin
    fhl_model_pkg::symbol_time_t time_fields;
    mac_tx_ready <= $urandom_range(3, 0) != 0;
    iq_out_ready <= $urandom_range(7, 0) != 0;
    sym_strobe <= 1'b0;
    if (traffic) begin
      cycle <= cycle + 1;
      if (cycle % SYMBOL_PERIOD == 0) begin
        time_fields = fhl_model_pkg::symbol_time(strobes, SLOT_SETTING);
        sym_strobe <= 1'b1;
        sym_frame <= time_fields.frame;
        sym_subframe <= time_fields.subframe;
        sym_slot <= time_fields.slot;
        sym_symbol <= time_fields.symbol;
        strobes <= strobes + 1;
      end
      cap_in_valid <= $urandom_range(1, 0);
      cap_in_tag <= $urandom();
      for (int part = 0; part < 8; part++) begin
        cap_in_data[32 * part +: 32] <= $urandom();
      end
    end
  end

  lane_traffic u_traffic (
    .core_clk     (core_clk),
    .enable       (traffic),
    .sym_strobe   (sym_strobe),
    .iq_in_valid  (iq_in_valid),
    .iq_in_ready  (iq_in_ready),
    .iq_in_data   (iq_in_data),
    .iq_in_last   (iq_in_last),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_ready (mac_rx_ready),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_last  (mac_rx_last),
    .mac_rx_empty (mac_rx_empty)
  );

  // beats transferred
  int mac_tx_beats = 0;
  int mac_rx_beats = 0;
  int iq_in_beats = 0;
  int iq_out_beats = 0;

  always @(posedge core_clk) begin
    if (traffic) begin
      mac_tx_beats += mac_tx_valid === 1'b1 && mac_tx_ready;
      mac_rx_beats += mac_rx_valid && mac_rx_ready === 1'b1;
      iq_in_beats += iq_in_valid && iq_in_ready === 1'b1;
      iq_out_beats += iq_out_valid === 1'b1 && iq_out_ready;
    end
  end

  // register accesses over the hub port, one command at a time
  int failures = 0;
  bit accesses_done = 1'b0;

  task automatic access(input logic [9:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(negedge core_clk);
    hub_req = 1'b1;
    hub_we = write;
    hub_addr = address;
    hub_wdata = data;
    @(negedge core_clk);
    hub_req = 1'b0;
    while (hub_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (hub_ack !== 1'b1) begin
      $display("xprop: access to lane offset 0x%03h has no acknowledge after %0d cycles", address, ACK_TIMEOUT);
      failures++;
    end else if ($isunknown(hub_rdata)) begin
      $display("xprop: access to lane offset 0x%03h returned %h", address, hub_rdata);
      failures++;
    end
    read_data = hub_rdata;
  endtask

  // section table, then the lane settings with LANE_CTRL last
  initial begin
    logic [31:0] word;
    logic [63:0] entry;
    wait (released);
    for (int e = 0; e < SECTION_ENTRIES; e++) begin
      entry = section_entry(e);
      access(10'h200 + 2 * e, 1'b1, entry[31:0], word);
      access(10'h201 + 2 * e, 1'b1, entry[63:32], word);
    end
    for (int i = 0; i < SETTINGS; i++) begin
      access(SETTING_OFFSETS[i], 1'b1, setting_value(0, i), word);
    end
    traffic = 1'b1;
    for (int offset = 10'h000; offset <= 10'h01D; offset++) begin
      access(offset, 1'b0, 32'd0, word);
    end
    access(10'h200, 1'b0, 32'd0, word);
    access(10'h201, 1'b0, 32'd0, word);
    accesses_done = 1'b1;
  end

`ifdef XPROP_SCAN_EN_PULSE
  // scan_en high over one rising edge of core_clk, halfway through the traffic
  initial begin
    wait (traffic);
    repeat (CHECK_CYCLES / 2) @(negedge core_clk);
    scan_en = 1'b1;
    @(negedge core_clk);
    scan_en = 1'b0;
    $display("xprop: scan_en high from %0.3f to %0.3f ns", $realtime - CORE_PERIOD, $realtime);
  end
`endif

  initial begin
    wait (traffic);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("xprop: beats transferred on mac_tx %0d, mac_rx %0d, iq_in %0d, iq_out %0d",
             mac_tx_beats, mac_rx_beats, iq_in_beats, iq_out_beats);
    if (!accesses_done) begin
      $display("xprop: register accesses still open after %0d cycles", CHECK_CYCLES);
      failures++;
    end else if (unknowns > 0) begin
      $display("xprop: counters not read, since the run has already failed");
    end else begin
      logic [31:0] counts [COUNTERS];
      for (int i = 0; i < COUNTERS; i++) begin
        access(COUNTER_OFFSETS[i], 1'b0, 32'd0, counts[i]);
      end
      failures += counter_failures("lane", counts);
    end
    $display("xprop: %0d of the samples are of registers known in %s, %0d unknown", register_samples,
             REFERENCE_COPY, register_unknowns);
    if (unknowns > 0 || failures > 0) begin
      $fatal(1, "xprop: FAIL, %0d unknown of %0d samples from reset to %0d cycles of traffic, %0d other failures",
             unknowns, samples, CHECK_CYCLES, failures);
    end
    $display("xprop: PASS, %0d samples from reset to %0d cycles of traffic, none unknown", samples, CHECK_CYCLES);
    $finish;
  end

endmodule
