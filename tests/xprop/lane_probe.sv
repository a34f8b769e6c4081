module lane_probe (
  input wire core_clk,
  input wire mac_tx_valid,
  input wire mac_tx_last,
  input wire mac_rx_ready,
  input wire iq_in_ready,
  input wire iq_out_valid,
  input wire iq_out_last,
  input wire hub_ack,
  input wire cap_out_valid
);

  import xprop_pkg::*;

  // ports are checked on the copy with scan_in unknown alone
  string copy;
  string scope;

  initial split_path($sformatf("%m"), copy, scope);

  always @(negedge core_clk) begin
    if (copy != REFERENCE_COPY) begin
      if (core_in_reset) begin
        check($sformatf("%m"), "mac_tx_valid", mac_tx_valid);
        check($sformatf("%m"), "mac_rx_ready", mac_rx_ready);
        check($sformatf("%m"), "iq_in_ready", iq_in_ready);
        check($sformatf("%m"), "iq_out_valid", iq_out_valid);
        check($sformatf("%m"), "hub_ack", hub_ack);
        check($sformatf("%m"), "cap_out_valid", cap_out_valid);
      end
      if (core_released) begin
        check($sformatf("%m"), "mac_tx_last", mac_tx_last);
        check($sformatf("%m"), "iq_out_last", iq_out_last);
      end
    end
  end

endmodule

bind fhl_lane lane_probe u_xprop_probe (
  .core_clk      (core_clk),
  .mac_tx_valid  (mac_tx_valid),
  .mac_tx_last   (mac_tx_last),
  .mac_rx_ready  (mac_rx_ready),
  .iq_in_ready   (iq_in_ready),
  .iq_out_valid  (iq_out_valid),
  .iq_out_last   (iq_out_last),
  .hub_ack       (hub_ack),
  .cap_out_valid (cap_out_valid)
);
