module tiny_top (core_clk,
    ctrl_clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input core_clk;
 input ctrl_clk;
 input scan_en;
 input d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire f0_qn;
 wire lane_q;
 wire lane_scan_in_0;
 wire lane_scan_out_1;
 wire scan_en_0;

 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk),
    .QN(f0_qn),
    .D(lane_q),
    .SE(scan_en_0),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L inverter1 (.A(f0_qn),
    .Y(q));
 BUFx2_ASAP7_75t_L output1 (.A(f0_qn),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[1]),
    .Y(lane_scan_in_0));
 tiny_lane u_lane0 (.core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .d(d),
    .q(lane_q),
    .scan_en(scan_en_0),
    .scan_in({scan_in[2],
    lane_scan_in_0}),
    .scan_out({lane_scan_out_1,
    scan_out[1]}));
 BUFx2_ASAP7_75t_L output2 (.A(lane_scan_out_1),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L scan_en_buffer1 (.A(scan_en),
    .Y(scan_en_0));
endmodule
