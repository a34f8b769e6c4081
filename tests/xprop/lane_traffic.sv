module lane_traffic #(
  parameter int LANE = 0
) (
  input  wire         core_clk,
  input  wire         enable,
  input  wire         sym_strobe,
  output reg          iq_in_valid,
  input  wire         iq_in_ready,
  output reg  [191:0] iq_in_data,
  output reg          iq_in_last,
  output reg          mac_rx_valid,
  input  wire         mac_rx_ready,
  output reg  [127:0] mac_rx_data,
  output reg          mac_rx_last,
  output reg  [3:0]   mac_rx_empty
);

  import fhl_model_pkg::*;
  import xprop_pkg::*;

  typedef struct {
    bit [191:0] data;
    bit         last;
    longint     not_before;
  } iq_beat_t;

  typedef struct {
    bit [127:0] data;
    bit         last;
    bit [3:0]   empty;
    longint     not_before;
  } rx_beat_t;

  random_source source;
  iq_beat_t     iq_beats [$];
  rx_beat_t     rx_beats [$];
  longint       cycle = 0;
  longint       symbol_index = -1;
  bit           iq_taken = 1'b0;
  bit           rx_taken = 1'b0;

  initial begin
    source = new(64'(LANE + 1));
    iq_in_valid = 1'b0;
    iq_in_data = '0;
    iq_in_last = 1'b0;
    mac_rx_valid = 1'b0;
    mac_rx_data = '0;
    mac_rx_last = 1'b0;
    mac_rx_empty = '0;
  end

  // one downlink symbol that fills both downlink sections exactly
  function automatic void add_symbol(longint start);
    iq_beat_t beat;
    bit [383:0] pair;
    int prbs;
    prbs = DL_SECTION_PRBS[0] + DL_SECTION_PRBS[1];
    for (int prb = 0; prb < prbs; prb++) begin
      pair = iq_pair(random_values(source, source.below(8)));
      for (int half = 0; half < 2; half++) begin
        beat.data = pair[192 * half +: 192];
        beat.last = prb == prbs - 1 && half == 1;
        beat.not_before = start;
        iq_beats.push_back(beat);
      end
    end
  endfunction

  // one uplink frame of the symbol, cut into beats in network order
  function automatic void add_frame(longint start, int section, int start_prb, int prbs);
    uplink_header_t header;
    bit [223:0] compressed [$];
    bytes_t bytes;
    rx_beat_t beat;
    int remaining;
    header = uplink_header(symbol_time(symbol_index, SLOT_SETTING), int'(symbol_index % SYMBOLS_PER_SLOT), section,
                           start_prb, prbs);
    for (int prb = 0; prb < prbs; prb++) begin
      compressed.push_back(bfp_compress(random_values(source, source.below(8))));
    end
    bytes = uplink_frame(header, compressed, 0);
    for (int offset = 0; offset < bytes.size(); offset += 16) begin
      beat.data = '0;
      for (int i = 0; i < 16 && offset + i < bytes.size(); i++) begin
        beat.data[127 - 8 * i -: 8] = bytes[offset + i];
      end
      remaining = bytes.size() - offset;
      beat.last = remaining <= 16;
      beat.empty = remaining <= 16 ? 4'(16 - remaining) : 4'd0;
      beat.not_before = start;
      rx_beats.push_back(beat);
    end
  endfunction

  // strobes are counted from the first, traffic for a symbol is queued at its strobe
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    iq_taken <= iq_in_valid && iq_in_ready === 1'b1;
    rx_taken <= mac_rx_valid && mac_rx_ready === 1'b1;
    if (sym_strobe === 1'b1) begin
      symbol_index = symbol_index + 1;
      if (enable) begin
        add_symbol(cycle + TRAFFIC_DELAY);
        for (int frame = 0; frame < 2; frame++) begin
          add_frame(cycle + TRAFFIC_DELAY, 16 * LANE + frame + 1, UL_FRAME_START[frame], UL_FRAME_PRBS[frame]);
        end
      end
    end
  end

  // sources hold a beat until it is taken, and idle for one cycle in eight at random
  always @(negedge core_clk) begin
    if (!iq_in_valid || iq_taken) begin
      if (iq_beats.size() > 0 && iq_beats[0].not_before <= cycle && $urandom_range(7, 0) != 0) begin
        iq_in_valid <= 1'b1;
        iq_in_data <= iq_beats[0].data;
        iq_in_last <= iq_beats[0].last;
        void'(iq_beats.pop_front());
      end else begin
        iq_in_valid <= 1'b0;
        iq_in_last <= 1'b0;
      end
    end
    if (!mac_rx_valid || rx_taken) begin
      if (rx_beats.size() > 0 && rx_beats[0].not_before <= cycle && $urandom_range(7, 0) != 0) begin
        mac_rx_valid <= 1'b1;
        mac_rx_data <= rx_beats[0].data;
        mac_rx_last <= rx_beats[0].last;
        mac_rx_empty <= rx_beats[0].empty;
        void'(rx_beats.pop_front());
      end else begin
        mac_rx_valid <= 1'b0;
        mac_rx_last <= 1'b0;
        mac_rx_empty <= 4'd0;
      end
    end
  end

endmodule
