interface fhl_reg_if (
  input logic ctrl_clk
);

  logic        ctrl_rst_n;
  logic        req;
  logic        we;
  logic [13:0] addr;
  logic [31:0] wdata;
  logic        ack;
  logic [31:0] rdata;
  longint      edges = 0;

  always @(posedge ctrl_clk) begin
    edges <= edges + 1;
  end

endinterface

package fhl_tb_pkg;

  import fhl_model_pkg::*;

  // one frame on mac_rx
  class rx_job;
    bytes_t            bytes;
    bit                error;
    longint            not_before;
    int                header_bytes;
    int                prb_count;
    uplink_frame_info  info;
    longint            symbol_index;
    bit                measured;
    longint            header_cycle;
    longint            end_cycle;
    int                offset;
    int                prbs_done;
    int                gap_before;
    bit                last_skidded;

    function new();
      error = 0;
      not_before = 0;
      measured = 0;
      last_skidded = 0;
      offset = 0;
      prbs_done = 0;
      gap_before = 0;
      header_cycle = -1;
      end_cycle = -1;
    endfunction
  endclass

  // one downlink symbol on iq_in
  class iq_job;
    bit [383:0]  pairs[$];
    bit [223:0]  compressed[$];
    bit          odd_end;
    longint      not_before;
    longint      symbol_index;
    bit          measured;
    bit          probe;
    int          id;
    longint      first_cycle;
    longint      second_cycles[$];
    int          beats_sent;
    int          beats_total;
    bit          placed;
    longint      idle_before;

    function new();
      odd_end = 0;
      not_before = 0;
      measured = 0;
      probe = 0;
      beats_sent = 0;
      placed = 0;
      first_cycle = -1;
    endfunction
  endclass

  // received egress message, with what the lane's egress and table port had seen before its first beat
  class tx_message;
    bytes_t  bytes;
    longint  first_cycle;
    longint  end_cycle;
    longint  previous_end;
    longint  cplane_end;
    longint  ready_low;
    longint  table_request;
    int      gaps;
    bit [127:0] pad;

    function new();
      gaps = 0;
    endfunction
  endclass

  // register port master, driving and sampling on falling edges clear of the rising edge that the port uses
  class register_master;
    virtual fhl_reg_if  bus;
    bit                 keep;
    bit                 open;
    bit                 answered;
    longint             ack_edge;
    longint             accesses;
    longint             longest;
    int                 timeout;
    bit                 timed_out;

    function new(virtual fhl_reg_if port);
      bus = port;
      keep = 0;
      open = 0;
      answered = 0;
      accesses = 0;
      longest = 0;
      timeout = 400;
    endfunction

    task access(input bit write, input int address, input bit [31:0] data,
                output bit [31:0] read_data, output bit acked);
      int waited;
      acked = 0;
      timed_out = 0;
      read_data = '0;
      if (!keep) begin
        @(negedge bus.ctrl_clk);
      end
      keep = 0;
      bus.req = 1'b1;
      bus.we = write;
      bus.addr = address[13:0];
      bus.wdata = data;
      open = 1;
      answered = 0;
      waited = 0;
      forever begin
        @(negedge bus.ctrl_clk);
        waited++;
        // an acknowledge seen here rose before any control reset that has fallen since
        if (bus.ack === 1'b1) begin
          read_data = bus.rdata;
          acked = 1;
          answered = 1;
          ack_edge = bus.edges - 1;
          break;
        end
        if (!bus.ctrl_rst_n) begin
          bus.req = 1'b0;
          open = 0;
          return;
        end
        if (waited > timeout) begin
          timed_out = 1;
          bus.req = 1'b0;
          open = 0;
          return;
        end
      end
      @(negedge bus.ctrl_clk);
      accesses++;
      if (waited > longest) begin
        longest = waited;
      end
      open = 0;
      bus.req = 1'b0;
    endtask
  endclass

  // per-symbol completion times for the throughput figures
  class prb_log;
    longint times[$];
  endclass

endpackage
