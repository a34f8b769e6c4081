module cp_builder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cfg_cp_enable,
  input  wire         cfg_vlan_enable,
  input  wire [47:0]  cfg_eth_dst,
  input  wire [47:0]  cfg_eth_src,
  input  wire [15:0]  cfg_vlan_tci,
  input  wire [15:0]  cfg_eaxc_id,
  input  wire         sym_strobe,
  input  wire [7:0]   sym_frame,
  input  wire [3:0]   sym_subframe,
  input  wire [5:0]   sym_slot,
  input  wire [3:0]   sym_symbol,
  output wire         read_want,
  output wire [7:0]   read_addr,
  input  wire         read_granted,
  input  wire         entry_valid,
  input  wire [7:0]   entry_addr,
  input  wire [63:0]  entry_data,
  output reg          cp_valid,
  input  wire         cp_ready,
  output reg  [127:0] cp_data,
  output reg          cp_last,
  output reg  [3:0]   cp_empty,
  output wire         ev_cplane_lost
);

  // strobe waiting for its walk, with its numbers
  reg        strobe_pending;
  reg [21:0] pending_number;

  // walk
  reg        walk_active;
  reg        walk_stalled;
  reg [7:0]  walk_expect;
  reg [8:0]  walk_issue;
  reg [21:0] walk_number;

  // matched entry waiting for the message register
  reg        found_valid;
  reg [57:0] found_entry;

  // message
  reg        msg_valid;
  reg [1:0]  msg_beat;
  reg        msg_vlan;
  reg [57:0] msg_entry;
  reg [7:0]  sequence_number;

  wire take       = ~cp_valid | cp_ready;
  wire emit       = msg_valid & take;
  wire msg_done   = emit & (msg_beat == 2'd2);
  wire msg_free   = ~msg_valid | msg_done;
  wire promote    = found_valid & msg_free;
  wire found_free = ~found_valid | promote;
  wire walk_begin = strobe_pending & ~walk_active & ~found_valid & ~msg_valid;

  // only a strobe while C-plane is enabled is taken, and only a taken strobe loads the waiting number
  wire strobe_taken = sym_strobe & cfg_cp_enable;

  assign ev_cplane_lost = strobe_taken & strobe_pending & ~walk_begin;

  wire present     = walk_active & entry_valid & (entry_addr == walk_expect);
  wire hit         = entry_data[62] & (entry_data[30:27] == walk_number[3:0]);
  wire entry_final = entry_data[63] | (walk_expect == 8'd255);
  wire direct      = present & hit & msg_free & ~found_valid;
  wire load        = present & hit & ~direct & found_free;
  wire stall       = present & hit & ~direct & ~found_free;
  wire accept      = present & ~stall;

  // a stalled walk rereads its entry every cycle, so the next message follows without a gap
  wire       walk_active_next = walk_begin | (walk_active & ~(accept & entry_final));
  wire       hold_issue = stall | (walk_stalled & ~accept);
  wire [8:0] walk_issue_next = walk_begin ? 9'd0 : hold_issue ? {1'b0, walk_expect} : walk_issue + {8'd0, read_granted};

  assign read_want = walk_active_next & ~walk_issue_next[8];
  assign read_addr = walk_issue_next[7:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
      walk_active    <= 1'b0;
      walk_stalled   <= 1'b0;
      walk_expect    <= 8'd0;
      walk_issue     <= 9'd0;
    end else begin
      if (walk_begin) begin
        strobe_pending <= 1'b0;
      end
      if (strobe_taken) begin
        strobe_pending <= 1'b1;
      end
      walk_active  <= walk_active_next;
      walk_issue   <= walk_issue_next;
      walk_stalled <= (walk_stalled | stall) & ~accept;
      if (walk_begin) begin
        walk_expect <= 8'd0;
      end else if (accept) begin
        walk_expect <= walk_expect + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (strobe_taken) begin
      pending_number <= {sym_frame, sym_subframe, sym_slot, sym_symbol};
    end
    if (walk_begin) begin
      walk_number <= pending_number;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      found_valid     <= 1'b0;
      msg_valid       <= 1'b0;
      msg_beat        <= 2'd0;
      sequence_number <= 8'd0;
    end else begin
      if (promote) begin
        found_valid <= 1'b0;
      end
      if (load) begin
        found_valid <= 1'b1;
      end
      if (emit) begin
        msg_beat <= msg_beat + 2'd1;
      end
      if (msg_done) begin
        msg_valid       <= 1'b0;
        sequence_number <= sequence_number + 8'd1;
      end
      if (promote | direct) begin
        msg_valid <= 1'b1;
        msg_beat  <= 2'd0;
      end
    end
  end

  wire [57:0] entry_fields = {entry_data[61:31], entry_data[22:11], entry_data[26:23], entry_data[10:0]};

  always @(posedge clk) begin
    if (load) begin
      found_entry <= entry_fields;
    end
    if (promote | direct) begin
      msg_vlan  <= cfg_vlan_enable;
      msg_entry <= promote ? found_entry : entry_fields;
    end
  end

  // message bytes
  wire        downlink = msg_entry[57];
  wire [11:0] section_id = msg_entry[56:45];
  wire [9:0]  start_prb = msg_entry[44:35];
  wire [7:0]  num_prb = msg_entry[34:27];
  wire [11:0] re_mask = msg_entry[26:15];
  wire [3:0]  num_symbol = msg_entry[14:11];
  wire [10:0] beam_id = msg_entry[10:0];
  wire [7:0]  frame = walk_number[21:14];
  wire [3:0]  subframe = walk_number[13:10];
  wire [5:0]  slot = walk_number[9:4];
  wire [3:0]  symbol = walk_number[3:0];

  // bytes 12 to 37 as they stand without a VLAN tag
  wire [207:0] tail = {
    16'haefe, 8'h10, 8'h02, 16'd20, cfg_eaxc_id, sequence_number, 8'h80,
    downlink, 3'b001, 4'b0000, frame, subframe, slot, 2'b00, symbol,
    8'h01, 8'h01, 8'h91, 8'h00,
    section_id, 2'b00, start_prb, num_prb,
    re_mask, num_symbol, 1'b0, 4'b0000, beam_id
  };

  reg [127:0] beat;

  always @* begin
    case (msg_beat)
      2'd0:    beat = msg_vlan ? {cfg_eth_dst, cfg_eth_src, 16'h8100, cfg_vlan_tci} : {cfg_eth_dst, cfg_eth_src, tail[207:176]};
      2'd1:    beat = msg_vlan ? tail[207:80] : tail[175:48];
      default: beat = msg_vlan ? {tail[79:0], 48'd0} : {tail[47:0], 80'd0};
    endcase
  end

  // beat register
  wire beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (emit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always @(posedge beat_clk) begin
    cp_data <= beat;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
      cp_last  <= 1'b0;
      cp_empty <= 4'd0;
    end else if (emit) begin
      cp_valid <= 1'b1;
      cp_last  <= msg_done;
      cp_empty <= msg_vlan ? 4'd6 : 4'd10;
    end else if (cp_ready) begin
      cp_valid <= 1'b0;
    end
  end

endmodule
