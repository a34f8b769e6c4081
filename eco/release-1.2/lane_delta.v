module lane_delta (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        reset_stage_qn,
  input  wire        strobe,
  input  wire        strobe_qn,
  input  wire        pending_qn,
  input  wire        walk_active_qn,
  input  wire        found_valid_qn,
  input  wire        msg_valid_qn,
  input  wire        cp_enable_qn,
  input  wire        cmd_valid_qn,
  input  wire        cmd_we_qn,
  input  wire [9:0]  cmd_addr_qn,
  input  wire [31:0] rdata_next,
  output wire [31:0] rdata_d,
  output wire        strobe_taken,
  output wire        strobe_taken_n
);

  // the frozen netlist's registers drive only QN, so each arrives inverted; the strobe comes from the buffered tree
  // of strobe_q in both polarities, one near the pending_number selects and one near the event term
  wire       lane_rst_n  = ~reset_stage_qn | test_mode;
  wire       pending     = ~pending_qn;
  wire       walk_active = ~walk_active_qn;
  wire       found_valid = ~found_valid_qn;
  wire       msg_valid   = ~msg_valid_qn;
  wire       cp_enable   = ~cp_enable_qn;
  wire       cmd_valid   = ~cmd_valid_qn;
  wire       cmd_we      = ~cmd_we_qn;
  wire [9:0] cmd_addr    = ~cmd_addr_qn;

  // strobe rules
  wire walk_begin = pending & ~walk_active & ~found_valid & ~msg_valid;
  wire lost       = ~strobe_qn & cp_enable & pending & ~walk_begin;

  assign strobe_taken   = strobe & cp_enable;
  assign strobe_taken_n = ~strobe_taken;

  // DL_CPLANE_LOST at offset 0x01E
  wire at_counter = cmd_valid & ~cmd_addr[9] & (cmd_addr[8:0] == 9'h01E);
  wire clear      = at_counter & cmd_we;
  wire read       = at_counter & ~cmd_we & lane_rst_n;

  reg [31:0] value;

  // carries from the count alone
  wire [31:0] carry_mask;
  wire [31:0] stepped = value ^ (carry_mask & {32{lost}});

  assign carry_mask[0] = 1'b1;

  genvar i;
  generate
    for (i = 1; i < 32; i = i + 1) begin : carry
      assign carry_mask[i] = carry_mask[i-1] & value[i-1];
    end
  endgenerate

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      value <= 32'd0;
    end else begin
      value <= clear ? {31'd0, lost} : stepped;
    end
  end

  // the offset read zero before, so its value joins the read data by an OR
  assign rdata_d = rdata_next | ({32{read}} & value);

endmodule
