`timescale 1ns/1ps

module top_xprop_tb;

  import xprop_pkg::*;

  localparam int LANES = 8;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime CTRL_PERIOD = 4.0;
  localparam realtime RESET_LENGTH = 16.0;
  localparam int CHECK_CYCLES = 5000;
  localparam int ACK_TIMEOUT = 64;

  reg core_clk = 1'b0;
  reg ctrl_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ctrl_rst_n = 1'b1;
  reg scan_en = 1'b0;

  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg [13:0]  reg_addr = '0;
  reg [31:0]  reg_wdata = '0;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  wire [LANES-1:0]     mac_tx_valid;
  reg  [LANES-1:0]     mac_tx_ready = '0;
  wire [LANES-1:0]     mac_tx_last;
  wire [LANES-1:0]     mac_rx_valid;
  wire [LANES-1:0]     mac_rx_ready;
  wire [LANES*128-1:0] mac_rx_data;
  wire [LANES-1:0]     mac_rx_last;
  wire [LANES*4-1:0]   mac_rx_empty;
  wire [LANES-1:0]     iq_in_valid;
  wire [LANES-1:0]     iq_in_ready;
  wire [LANES*192-1:0] iq_in_data;
  wire [LANES-1:0]     iq_in_last;
  wire [LANES-1:0]     iq_out_valid;
  reg  [LANES-1:0]     iq_out_ready = '0;
  wire [LANES-1:0]     iq_out_last;
  reg                  cap_in_valid = 1'b0;
  reg  [15:0]          cap_in_tag = '0;
  reg  [255:0]         cap_in_data = '0;
  wire                 cap_out_valid;

  // scan_in is unknown throughout, as mission mode allows (Interfaces of the lane array, Scan)
  fhl_top u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       ({68{1'bx}}),
    .scan_out      (),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_data   (),
    .mac_tx_last   (mac_tx_last),
    .mac_tx_empty  (),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_last   (mac_rx_last),
    .mac_rx_empty  (mac_rx_empty),
    .mac_rx_error  (8'd0),
    .iq_in_valid   (iq_in_valid),
    .iq_in_ready   (iq_in_ready),
    .iq_in_data    (iq_in_data),
    .iq_in_last    (iq_in_last),
    .iq_out_valid  (iq_out_valid),
    .iq_out_ready  (iq_out_ready),
    .iq_out_data   (),
    .iq_out_last   (iq_out_last),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_tag   (),
    .cap_out_data  ()
  );

  // the same array with scan_in at 0, whose known registers the array with scan_in unknown must match
  fhl_top u_reference (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (68'd0),
    .scan_out      (),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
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
    .mac_rx_error  (8'd0),
    .iq_in_valid   (iq_in_valid),
    .iq_in_ready   (),
    .iq_in_data    (iq_in_data),
    .iq_in_last    (iq_in_last),
    .iq_out_valid  (),
    .iq_out_ready  (iq_out_ready),
    .iq_out_data   (),
    .iq_out_last   (),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (),
    .cap_out_tag   (),
    .cap_out_data  ()
  );

  // clocks, the control clock at a random phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #($urandom_range(3999, 0) / 1000.0);
    forever #(CTRL_PERIOD / 2) ctrl_clk = ~ctrl_clk;
  end

  // both resets at the minimum length, the control reset at a random offset
  realtime core_reset_start;
  realtime ctrl_reset_start;
  bit      released = 1'b0;

  initial begin
    core_reset_start = 5.25;
    ctrl_reset_start = core_reset_start + $urandom_range(8000, 0) / 1000.0;
    fork
      begin
        #(core_reset_start) rst_n = 1'b0;
        #(RESET_LENGTH) rst_n = 1'b1;
      end
      begin
        wait (rst_n === 1'b0);
        @(posedge core_clk) core_in_reset = 1'b1;
        wait (rst_n === 1'b1);
        @(posedge core_clk) core_released = 1'b1;
      end
      begin
        #(ctrl_reset_start) ctrl_rst_n = 1'b0;
        #(RESET_LENGTH) ctrl_rst_n = 1'b1;
      end
      begin
        wait (ctrl_rst_n === 1'b0);
        @(posedge ctrl_clk) ctrl_in_reset = 1'b1;
      end
    join
    $display("xprop: core reset %0.3f to %0.3f ns, control reset %0.3f to %0.3f ns",
             core_reset_start, core_reset_start + RESET_LENGTH, ctrl_reset_start, ctrl_reset_start + RESET_LENGTH);
    released = 1'b1;
  end

  // top outputs
  always @(negedge core_clk) begin
    if (core_in_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check("u_dut", $sformatf("mac_tx_valid[%0d]", lane), mac_tx_valid[lane]);
        check("u_dut", $sformatf("mac_rx_ready[%0d]", lane), mac_rx_ready[lane]);
        check("u_dut", $sformatf("iq_in_ready[%0d]", lane), iq_in_ready[lane]);
        check("u_dut", $sformatf("iq_out_valid[%0d]", lane), iq_out_valid[lane]);
      end
      check("u_dut", "cap_out_valid", cap_out_valid);
    end
    if (core_released) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check("u_dut", $sformatf("mac_tx_last[%0d]", lane), mac_tx_last[lane]);
        check("u_dut", $sformatf("iq_out_last[%0d]", lane), iq_out_last[lane]);
      end
    end
  end

  always @(negedge ctrl_clk) begin
    if (ctrl_in_reset) begin
      check("u_dut", "reg_ack", reg_ack);
    end
  end

  // known traffic once the lanes are set up. sinks take beats at random, the capture bus carries random beats, and
  // every lane gets one downlink symbol and two uplink frames at each strobe that the reference copy's lanes see.
  bit traffic = 1'b0;
  wire sym_strobe = u_reference.u_lane0.sym_strobe;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      mac_tx_ready[lane] <= $urandom_range(3, 0) != 0;
      iq_out_ready[lane] <= $urandom_range(7, 0) != 0;
    end
    if (traffic) begin
      cap_in_valid <= $urandom_range(1, 0);
      cap_in_tag <= $urandom();
      for (int part = 0; part < 8; part++) begin
        cap_in_data[32 * part +: 32] <= $urandom();
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_traffic
    lane_traffic #(
      .LANE(lane)
    ) u_traffic (
      .core_clk     (core_clk),
      .enable       (traffic),
      .sym_strobe   (sym_strobe),
      .iq_in_valid  (iq_in_valid[lane]),
      .iq_in_ready  (iq_in_ready[lane]),
      .iq_in_data   (iq_in_data[lane*192 +: 192]),
      .iq_in_last   (iq_in_last[lane]),
      .mac_rx_valid (mac_rx_valid[lane]),
      .mac_rx_ready (mac_rx_ready[lane]),
      .mac_rx_data  (mac_rx_data[lane*128 +: 128]),
      .mac_rx_last  (mac_rx_last[lane]),
      .mac_rx_empty (mac_rx_empty[lane*4 +: 4])
    );
  end

  // beats transferred
  int mac_tx_beats = 0;
  int mac_rx_beats = 0;
  int iq_in_beats = 0;
  int iq_out_beats = 0;

  always @(posedge core_clk) begin
    if (traffic) begin
      mac_tx_beats += $countones(mac_tx_valid & mac_tx_ready);
      mac_rx_beats += $countones(mac_rx_valid & mac_rx_ready);
      iq_in_beats += $countones(iq_in_valid & iq_in_ready);
      iq_out_beats += $countones(iq_out_valid & iq_out_ready);
    end
  end

  // register accesses, each acknowledged within the timeout
  int failures = 0;
  bit accesses_done = 1'b0;

  task automatic access(input logic [13:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(negedge ctrl_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge ctrl_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("xprop: access to 0x%04h has no acknowledge after %0d control cycles", address, ACK_TIMEOUT);
      failures++;
    end else if ($isunknown(reg_rdata)) begin
      $display("xprop: access to 0x%04h returned %h", address, reg_rdata);
      failures++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
  endtask

  function automatic logic [13:0] lane_address(int lane, int offset);
    return 14'h2000 + 14'h0400 * lane + 14'(offset);
  endfunction

  // section tables, then the lane settings with LANE_CTRL last, then the symbol timer
  realtime set_up_time;

  initial begin
    logic [31:0] word;
    logic [63:0] entry;
    wait (released);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < SECTION_ENTRIES; e++) begin
        entry = section_entry(e);
        access(lane_address(lane, 10'h200 + 2 * e), 1'b1, entry[31:0], word);
        access(lane_address(lane, 10'h201 + 2 * e), 1'b1, entry[63:32], word);
      end
      for (int i = 0; i < SETTINGS; i++) begin
        access(lane_address(lane, SETTING_OFFSETS[i]), 1'b1, setting_value(lane, i), word);
      end
    end
    access(14'h0003, 1'b1, SLOT_SETTING, word);
    access(14'h0002, 1'b1, SYMBOL_PERIOD, word);
    set_up_time = $realtime;
    traffic = 1'b1;
    access(14'h0001, 1'b1, 32'd1, word);
    access(14'h0000, 1'b0, 32'd0, word);
    access(14'h0004, 1'b0, 32'd0, word);
    for (int lane = 0; lane < LANES; lane++) begin
      access(lane_address(lane, 10'h000), 1'b0, 32'd0, word);
      access(lane_address(lane, 10'h009), 1'b0, 32'd0, word);
    end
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
    $display("xprop: lanes set up by %0.3f ns", set_up_time);
    $display("xprop: beats transferred on mac_tx %0d, mac_rx %0d, iq_in %0d, iq_out %0d",
             mac_tx_beats, mac_rx_beats, iq_in_beats, iq_out_beats);
    if (!accesses_done) begin
      $display("xprop: register accesses still open after %0d cycles", CHECK_CYCLES);
      failures++;
    end else if (unknowns > 0) begin
      $display("xprop: counters not read, since the run has already failed");
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] counts [COUNTERS];
        for (int i = 0; i < COUNTERS; i++) begin
          access(lane_address(lane, COUNTER_OFFSETS[i]), 1'b0, 32'd0, counts[i]);
        end
        failures += counter_failures($sformatf("lane %0d", lane), counts);
      end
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
