module tiny_lane (core_clk,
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
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_qn;
 wire f1_qn;
 wire f1_q;
 wire f2_qn;
 wire f3_qn;
 wire f3_d;
 wire gated_clk;
 wire lockup_q;
 wire scan_in_0;
 wire scan_out_0;
 wire scan_out_1;
 wire scan_en_0;
 wire scan_en_1;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(scan_in_0));
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk),
    .QN(f0_qn),
    .D(d),
    .SE(scan_en_0),
    .SI(scan_in_0));
 ICGx2_ASAP7_75t_L gate (.ENA(d),
    .GCLK(gated_clk),
    .SE(scan_en_0),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk),
    .QN(f1_qn),
    .D(f0_qn),
    .SE(scan_en_0),
    .SI(f0_qn));
 INVx1_ASAP7_75t_L inverter1 (.A(f1_qn),
    .Y(f1_q));
 BUFx2_ASAP7_75t_L output1 (.A(f1_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(ctrl_clk),
    .QN(f2_qn),
    .D(f1_qn),
    .SE(scan_en_1),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_L lockup (.CLK(ctrl_clk),
    .D(f2_qn),
    .Q(lockup_q));
 AND2x2_ASAP7_75t_L gate1 (.A(f2_qn),
    .B(d),
    .Y(f3_d));
 SDFHx1_ASAP7_75t_L f3 (.CLK(core_clk),
    .QN(f3_qn),
    .D(f3_d),
    .SE(scan_en_1),
    .SI(lockup_q));
 INVx1_ASAP7_75t_L inverter2 (.A(f3_qn),
    .Y(q));
 BUFx2_ASAP7_75t_L output2 (.A(f3_qn),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L scan_en_buffer1 (.A(scan_en),
    .Y(scan_en_0));
 BUFx2_ASAP7_75t_L scan_en_buffer2 (.A(scan_en),
    .Y(scan_en_1));
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
