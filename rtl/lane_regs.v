module lane_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         hub_req,
  input  wire         hub_we,
  input  wire [9:0]   hub_addr,
  input  wire [31:0]  hub_wdata,
  output reg          hub_ack,
  output reg  [31:0]  hub_rdata,

  output reg          cfg_dl_enable,
  output reg          cfg_ul_enable,
  output reg          cfg_cp_enable,
  output reg          cfg_vlan_enable,
  output reg  [47:0]  cfg_eth_dst,
  output reg  [47:0]  cfg_eth_src,
  output reg  [15:0]  cfg_vlan_tci,
  output reg  [15:0]  cfg_eaxc_id,
  output reg  [11:0]  cfg_ul_read_delay,

  input  wire         ev_ul_frame,
  input  wire         ev_ul_drop_format,
  input  wire         ev_ul_drop_window,
  input  wire         ev_ul_drop_symbol,
  input  wire         ev_ul_drop_prb,
  input  wire [8:0]   ev_ul_late_count,
  input  wire         ev_ul_error_frame,
  input  wire         ev_ul_dup_prb,
  input  wire         ev_ul_zero_readout,
  input  wire         ev_dl_prb,
  input  wire         ev_dl_uplane,
  input  wire         ev_dl_cplane,
  input  wire         ev_dl_short,
  input  wire         ev_dl_extra,
  input  wire         ev_dl_cplane_lost,

  input  wire [1:0]   st_set_open,
  input  wire         st_readout_active,

  output wire         tbl_ce,
  output wire         tbl_we,
  output wire [7:0]   tbl_sram_addr,
  output wire [63:0]  tbl_sram_wdata,
  input  wire [63:0]  tbl_sram_rdata,

  input  wire         tbl_req,
  input  wire [7:0]   tbl_addr,
  output wire         tbl_gnt,
  output wire [63:0]  tbl_rdata
);

  localparam [31:0] LANE_ID = 32'h464C4C01;
  localparam COUNTERS = 15;

  // hub command register
  reg        cmd_valid;
  reg        cmd_we;
  reg [9:0]  cmd_addr;
  reg [31:0] cmd_wdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= hub_req;
    end
  end

  always @(posedge clk) begin
    cmd_we    <= hub_we;
    cmd_addr  <= hub_addr;
    cmd_wdata <= hub_wdata;
  end

  // decode
  wire [8:0] offset      = cmd_addr[8:0];
  wire       table_space = cmd_addr[9];
  wire       reg_write   = cmd_valid & cmd_we & ~table_space;
  wire       low_write   = cmd_valid & cmd_we & table_space & ~cmd_addr[0];
  wire       port_access = cmd_valid & table_space & ~(cmd_we & ~cmd_addr[0]);
  wire       reg_done    = cmd_valid & ~port_access;

  // table port, taken by a register access one cycle after its decode
  reg        port_cycle;
  reg        port_we;
  reg        port_half;
  reg [7:0]  port_entry;
  reg [31:0] staged_low;
  reg [31:0] port_high;
  reg        port_done;
  reg        done_read;
  reg        done_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_cycle <= 1'b0;
      port_done  <= 1'b0;
    end else begin
      port_cycle <= port_access;
      port_done  <= port_cycle;
    end
  end

  always @(posedge clk) begin
    port_we    <= cmd_we;
    port_half  <= cmd_addr[0];
    port_entry <= cmd_addr[8:1];
    port_high  <= cmd_wdata;
    done_read  <= ~port_we;
    done_half  <= port_half;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      staged_low <= 32'd0;
    end else if (low_write) begin
      staged_low <= cmd_wdata;
    end
  end

  assign tbl_gnt        = tbl_req & ~port_cycle;
  assign tbl_ce         = port_cycle | tbl_req;
  assign tbl_we         = port_cycle & port_we;
  assign tbl_sram_addr  = port_cycle ? port_entry : tbl_addr;
  assign tbl_sram_wdata = {port_high, staged_low};
  assign tbl_rdata      = tbl_sram_rdata;

  // configuration registers
  // the lane starts disabled because reset leaves the section table as it was
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_dl_enable     <= 1'b0;
      cfg_ul_enable     <= 1'b0;
      cfg_cp_enable     <= 1'b0;
      cfg_vlan_enable   <= 1'b0;
      cfg_eth_dst       <= 48'd0;
      cfg_eth_src       <= 48'd0;
      cfg_vlan_tci      <= 16'd0;
      cfg_eaxc_id       <= 16'd0;
      cfg_ul_read_delay <= 12'd32;
    end else if (reg_write) begin
      case (offset)
        9'h001: begin
          cfg_dl_enable   <= cmd_wdata[0];
          cfg_ul_enable   <= cmd_wdata[1];
          cfg_cp_enable   <= cmd_wdata[2];
          cfg_vlan_enable <= cmd_wdata[3];
        end
        9'h002: cfg_eth_dst[47:32] <= cmd_wdata[15:0];
        9'h003: cfg_eth_dst[31:0]  <= cmd_wdata;
        9'h004: cfg_eth_src[47:32] <= cmd_wdata[15:0];
        9'h005: cfg_eth_src[31:0]  <= cmd_wdata;
        9'h006: cfg_vlan_tci       <= cmd_wdata[15:0];
        9'h007: cfg_eaxc_id        <= cmd_wdata[15:0];
        9'h008: cfg_ul_read_delay  <= cmd_wdata[11:0];
        default: ;
      endcase
    end
  end

  // event counters at offsets 0x010 to 0x01E
  wire [9*COUNTERS-1:0] increment = {
    8'd0, ev_dl_cplane_lost,
    8'd0, ev_dl_extra,
    8'd0, ev_dl_short,
    8'd0, ev_dl_cplane,
    8'd0, ev_dl_uplane,
    8'd0, ev_dl_prb,
    8'd0, ev_ul_zero_readout,
    8'd0, ev_ul_dup_prb,
    8'd0, ev_ul_error_frame,
    ev_ul_late_count,
    8'd0, ev_ul_drop_prb,
    8'd0, ev_ul_drop_symbol,
    8'd0, ev_ul_drop_window,
    8'd0, ev_ul_drop_format,
    8'd0, ev_ul_frame
  };

  wire counter_write = reg_write & (offset[8:4] == 5'h01);

  wire [32*COUNTERS-1:0] counters;

  // an event in the cycle of a clearing write is counted after the clear
  genvar i;
  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : count
      reg [31:0] value;

      wire clear = counter_write & (offset[3:0] == i);

      always @(posedge clk) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else begin
          value <= (clear ? 32'd0 : value) + {23'd0, increment[9*i +: 9]};
        end
      end

      assign counters[32*i +: 32] = value;
    end
  endgenerate

  // register read
  reg [31:0] read_value;

  always @(*) begin
    case (offset)
      9'h000: read_value = LANE_ID;
      9'h001: read_value = {28'd0, cfg_vlan_enable, cfg_cp_enable, cfg_ul_enable, cfg_dl_enable};
      9'h002: read_value = {16'd0, cfg_eth_dst[47:32]};
      9'h003: read_value = cfg_eth_dst[31:0];
      9'h004: read_value = {16'd0, cfg_eth_src[47:32]};
      9'h005: read_value = cfg_eth_src[31:0];
      9'h006: read_value = {16'd0, cfg_vlan_tci};
      9'h007: read_value = {16'd0, cfg_eaxc_id};
      9'h008: read_value = {20'd0, cfg_ul_read_delay};
      9'h009: read_value = {29'd0, st_readout_active, st_set_open};
      9'h010: read_value = counters[31:0];
      9'h011: read_value = counters[63:32];
      9'h012: read_value = counters[95:64];
      9'h013: read_value = counters[127:96];
      9'h014: read_value = counters[159:128];
      9'h015: read_value = counters[191:160];
      9'h016: read_value = counters[223:192];
      9'h017: read_value = counters[255:224];
      9'h018: read_value = counters[287:256];
      9'h019: read_value = counters[319:288];
      9'h01A: read_value = counters[351:320];
      9'h01B: read_value = counters[383:352];
      9'h01C: read_value = counters[415:384];
      9'h01D: read_value = counters[447:416];
      9'h01E: read_value = counters[479:448];
      default: read_value = 32'd0;
    endcase
  end

  // response, zero read data outside the acknowledge
  wire [31:0] table_half = done_half ? tbl_sram_rdata[63:32] : tbl_sram_rdata[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      hub_ack   <= 1'b0;
      hub_rdata <= 32'd0;
    end else begin
      hub_ack <= reg_done | port_done;
      if (reg_done & ~cmd_we & ~table_space) begin
        hub_rdata <= read_value;
      end else if (port_done & done_read) begin
        hub_rdata <= table_half;
      end else begin
        hub_rdata <= 32'd0;
      end
    end
  end

endmodule
