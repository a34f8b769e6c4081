module grid_write #(
  parameter WQ_DEPTH = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         sym_strobe,
  input  wire [3:0]   sym_symbol,

  input  wire         lookup_set,
  input  wire [8:0]   lookup_index,
  input  wire         frame_accept,
  input  wire         frame_accept_set,
  output wire         room_prb,
  output wire         room_prb_end,
  output reg  [1:0]   set_open,
  output reg  [3:0]   set_symbol_0,
  output reg  [3:0]   set_symbol_1,

  input  wire         prb_valid,
  input  wire [3:0]   prb_exponent,
  input  wire [215:0] prb_mantissa,
  input  wire         prb_set,
  input  wire [9:0]   prb_word,
  input  wire         end_valid,
  input  wire         end_ok,
  input  wire         end_set,
  input  wire [8:0]   end_first,
  input  wire [8:0]   end_stop,

  output wire [1:0]   set_waiting,
  output wire [1:0]   set_opening,
  input  wire [1:0]   set_cancel,
  input  wire         readout_close,
  input  wire         readout_set,
  input  wire         readout_reading,
  input  wire         read_west,
  input  wire         read_west_high,
  input  wire         read_east,
  input  wire         read_east_high,
  input  wire         sample_now,
  input  wire [8:0]   sample_pointer,
  input  wire [9:0]   sample_word,
  output wire         sample_valid,

  output wire         write_west,
  output wire         write_west_high,
  output wire         write_west_set,
  output wire [7:0]   write_west_row,
  output wire [127:0] write_west_data,
  output wire         write_east,
  output wire         write_east_high,
  output wire         write_east_set,
  output wire [7:0]   write_east_row,
  output wire [127:0] write_east_data,

  output reg          ev_ul_frame,
  output reg          ev_ul_dup_prb,
  output reg  [8:0]   ev_ul_late_count
);

  localparam PRBS = 273;

  integer i;
  genvar  entry;
  genvar  prb;

  // PRBs of committed frames, per set
  reg [PRBS-1:0] claimed_0;
  reg [PRBS-1:0] claimed_1;
  reg            duplicate;
  reg            fresh_prb;

  // frame at the queue head, from its first written PRB to its last
  reg            head_active;
  reg            head_set;
  reg [9:0]      head_low;
  reg [9:0]      head_high;
  reg [8:0]      late_count;

  // set state
  reg [1:0]      open_request;
  reg [3:0]      request_symbol_0;
  reg [3:0]      request_symbol_1;
  reg [3:0]      frames_0;
  reg [3:0]      frames_1;

  // write queue, a word holds its exponent and mantissas and a frame end its PRB range
  wire [75:0]    queue_payload [0:WQ_DEPTH-1];
  wire [9:0]     queue_address [0:WQ_DEPTH-1];
  wire           queue_set     [0:WQ_DEPTH-1];
  wire           queue_word    [0:WQ_DEPTH-1];
  wire           queue_flag    [0:WQ_DEPTH-1];
  reg            queue_fresh   [0:WQ_DEPTH-1];
  reg            queue_dead    [0:WQ_DEPTH-1];
  reg [2:0]      head;
  reg [3:0]      count;

  // a PRB enters the queue as it is parsed, and its words die a cycle later when it was already owned
  wire [3:0] enqueue_count = (prb_valid ? 4'd3 : 4'd0) + {3'd0, end_valid};

  wire [29:0] word_address = {prb_word + 10'd2, prb_word + 10'd1, prb_word};

  wire [3:0] tail_sum = {1'b0, head} + count;
  wire [2:0] tail = (tail_sum >= WQ_DEPTH) ? tail_sum[2:0] - WQ_DEPTH[2:0] : tail_sum[2:0];

  wire [WQ_DEPTH-1:0]   entry_valid;
  wire [WQ_DEPTH-1:0]   entry_load;
  wire [2*WQ_DEPTH-1:0] entry_slot;

  generate
    for (entry = 0; entry < WQ_DEPTH; entry = entry + 1) begin : g_entry
      wire [2:0] from_head = (entry >= head) ? entry - head : entry + WQ_DEPTH - head;
      wire [2:0] from_tail = (entry >= tail) ? entry - tail : entry + WQ_DEPTH - tail;
      assign entry_valid[entry] = ({1'b0, from_head} < count);
      assign entry_load[entry]  = ({1'b0, from_tail} < enqueue_count);
      assign entry_slot[2*entry +: 2] = from_tail[1:0];
    end
  endgenerate

  // each entry on its own gated clock, so the stored bits need no load multiplexer
  generate
    for (entry = 0; entry < WQ_DEPTH; entry = entry + 1) begin : g_store
      wire       entry_clock;
      wire [1:0] slot = entry_slot[2*entry +: 2];

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[entry] | !rst_n),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      reg [75:0] payload;
      reg [9:0]  address;
      reg        set;
      reg        word;
      reg        flag;

      always @(posedge entry_clock) begin
        if (prb_valid & (slot != 2'd3)) begin
          payload <= {prb_exponent, prb_mantissa[215 - 72 * slot -: 72]};
          address <= word_address[10 * slot +: 10];
          set     <= prb_set;
          word    <= 1'b1;
          flag    <= (slot == 2'd0);
        end else begin
          payload <= {58'd0, end_first, end_stop};
          set     <= end_set;
          word    <= 1'b0;
          flag    <= end_ok;
        end
      end

      assign queue_payload[entry] = payload;
      assign queue_address[entry] = address;
      assign queue_set[entry]     = set;
      assign queue_word[entry]    = word;
      assign queue_flag[entry]    = flag;
    end
  endgenerate

  always @(posedge clk) begin
    for (i = 0; i < WQ_DEPTH; i = i + 1) begin
      queue_fresh[i] <= entry_load[i] & prb_valid & (entry_slot[2*i +: 2] != 2'd3);
      if (entry_load[i]) begin
        queue_dead[i] <= 1'b0;
      end else if (queue_fresh[i] & duplicate) begin
        queue_dead[i] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fresh_prb <= 1'b0;
    end else begin
      fresh_prb <= prb_valid;
    end
  end

  // queue head
  wire [3:0] head_sum = {1'b0, head} + 4'd1;
  wire [2:0] head_next = (head_sum == WQ_DEPTH) ? 3'd0 : head_sum[2:0];

  wire       first_valid   = (count != 4'd0);
  wire       first_word    = queue_word[head];
  wire       first_set     = queue_set[head];
  wire [9:0] first_address = queue_address[head];
  wire       first_dead    = queue_dead[head] | (queue_fresh[head] & duplicate);
  wire       second_valid   = (count > 4'd1);
  wire       second_dead    = queue_dead[head_next] | (queue_fresh[head_next] & duplicate);
  wire       second_word    = queue_word[head_next];
  wire       second_set     = queue_set[head_next];
  wire [9:0] second_address = queue_address[head_next];

  // readout has priority, so a word waits while its macro is read
  wire first_busy = first_address[0] ? (read_east & (readout_set == first_set) & (read_east_high == first_address[1]))
                                     : (read_west & (readout_set == first_set) & (read_west_high == first_address[1]));
  wire second_busy = second_address[0] ? (read_east & (readout_set == second_set) & (read_east_high == second_address[1]))
                                       : (read_west & (readout_set == second_set) & (read_west_high == second_address[1]));

  // up to two entries a cycle with at most one frame end. Two live words next to each other always lie
  // in opposite halves, because the PRBs of a frame are consecutive and a frame end separates frames.
  wire first_write = first_word & !first_dead;
  wire first_go = first_valid & !(first_write & first_busy);
  wire second_fits = second_word ? (second_dead | !second_busy) : first_word;
  wire second_go = first_go & second_valid & second_fits;
  wire [3:0] dequeue_count = {3'd0, first_go} + {3'd0, second_go};

  wire [3:0] count_left = count - dequeue_count;
  wire [3:0] count_next = count_left + enqueue_count;
  assign room_prb     = (count_left + 4'd3 <= WQ_DEPTH);
  assign room_prb_end = (count_left + 4'd4 <= WQ_DEPTH);

  always @(posedge clk) begin
    if (!rst_n) begin
      head  <= 3'd0;
      count <= 4'd0;
    end else begin
      count <= count_next;
      if (second_go) begin
        head <= (head_next + 3'd1 == WQ_DEPTH) ? 3'd0 : head_next + 3'd1;
      end else if (first_go) begin
        head <= head_next;
      end
    end
  end

  // word decompression at the queue head
  wire [127:0] first_data;
  wire [127:0] second_data;

  ul_decompress u_decompress_first (
    .exponent (queue_payload[head][75:72]),
    .mantissa (queue_payload[head][71:0]),
    .word     (first_data)
  );

  ul_decompress u_decompress_second (
    .exponent (queue_payload[head_next][75:72]),
    .mantissa (queue_payload[head_next][71:0]),
    .word     (second_data)
  );

  // half write buses
  wire first_west  = first_go & first_write & !first_address[0];
  wire first_east  = first_go & first_write & first_address[0];
  wire second_west = second_go & second_word & !second_dead & !second_address[0];
  wire second_east = second_go & second_word & !second_dead & second_address[0];

  assign write_west      = first_west | second_west;
  assign write_west_high = first_west ? first_address[1] : second_address[1];
  assign write_west_set  = first_west ? first_set : second_set;
  assign write_west_row  = first_west ? first_address[9:2] : second_address[9:2];
  assign write_west_data = first_west ? first_data : second_data;
  assign write_east      = first_east | second_east;
  assign write_east_high = first_east ? first_address[1] : second_address[1];
  assign write_east_set  = first_east ? first_set : second_set;
  assign write_east_row  = first_east ? first_address[9:2] : second_address[9:2];
  assign write_east_data = first_east ? first_data : second_data;

  // frame commit at its end entry
  wire       commit_first = first_go & !first_word;
  wire       commit       = commit_first | (second_go & !second_word);
  wire       commit_ok    = commit_first ? queue_flag[head] : queue_flag[head_next];
  wire       commit_set   = commit_first ? first_set : second_set;
  wire [17:0] commit_range = commit_first ? queue_payload[head][17:0] : queue_payload[head_next][17:0];
  wire       merge = commit & commit_ok;

  // first word of a PRB written
  wire       start_first  = first_go & first_write & queue_flag[head];
  wire       start        = start_first | (second_go & second_word & !second_dead & queue_flag[head_next]);
  wire [9:0] start_address = start_first ? first_address : second_address;
  wire       start_set     = start_first ? first_set : second_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_active <= 1'b0;
    end else if (start) begin
      head_active <= 1'b1;
    end else if (commit) begin
      head_active <= 1'b0;
    end
    if (start & (!head_active | commit)) begin
      head_set <= start_set;
      head_low <= start_address;
    end
    if (start) begin
      head_high <= start_address + 10'd3;
    end
  end

  // readout sample
  wire query_claimed = readout_set ? claimed_1[sample_pointer] : claimed_0[sample_pointer];
  assign sample_valid = query_claimed;

  // late PRBs, written before or after the readout sampled them
  wire readout_hit   = readout_reading & (readout_set == start_set);
  wire start_sampled = !set_open[start_set] | (readout_hit & ((start_address < sample_word) | (sample_now & (start_address == sample_word))));
  wire late_start    = start & start_sampled;
  wire late_sample   = sample_now & head_active & (head_set == readout_set) & (sample_word >= head_low) & (sample_word < head_high) & !query_claimed;
  wire [8:0] late_total = late_count + {8'd0, late_sample};

  // ownership check for the PRB that the parser emits now
  reg range_hit;
  always @(*) begin
    range_hit = 1'b0;
    for (i = 0; i < WQ_DEPTH; i = i + 1) begin
      if (entry_valid[i] & !queue_word[i] & queue_flag[i] & (queue_set[i] == lookup_set)
          & (lookup_index >= queue_payload[i][17:9]) & (lookup_index < queue_payload[i][8:0])) begin
        range_hit = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    duplicate <= (lookup_set ? claimed_1[lookup_index] : claimed_0[lookup_index]) | range_hit;
  end

  // set opening
  // a set opens only once the readout of the symbol it holds has ended, and a strobe for the set
  // replaces a request that still waits, so that request cannot open in the strobe's cycle
  wire [1:0] replace = {sym_strobe & sym_symbol[0], sym_strobe & !sym_symbol[0]};
  wire [1:0] open_now;
  wire [1:0] held_close = {readout_close & readout_reading & readout_set, readout_close & readout_reading & !readout_set};

  assign open_now[0] = open_request[0] & !set_open[0] & (frames_0 == 4'd0) & !set_cancel[0] & !replace[0];
  assign open_now[1] = open_request[1] & !set_open[1] & (frames_1 == 4'd0) & !set_cancel[1] & !replace[1];
  assign set_waiting = open_request;
  assign set_opening = open_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      open_request     <= 2'b00;
      request_symbol_0 <= 4'd0;
      request_symbol_1 <= 4'd0;
      set_open         <= 2'b00;
      set_symbol_0     <= 4'd0;
      set_symbol_1     <= 4'd0;
    end else begin
      if (replace[0]) begin
        open_request[0]  <= 1'b1;
        request_symbol_0 <= sym_symbol;
      end else if (open_now[0] | set_cancel[0]) begin
        open_request[0] <= 1'b0;
      end
      if (replace[1]) begin
        open_request[1]  <= 1'b1;
        request_symbol_1 <= sym_symbol;
      end else if (open_now[1] | set_cancel[1]) begin
        open_request[1] <= 1'b0;
      end
      if (open_now[0]) begin
        set_open[0]  <= 1'b1;
        set_symbol_0 <= request_symbol_0;
      end else if (held_close[0]) begin
        set_open[0] <= 1'b0;
      end
      if (open_now[1]) begin
        set_open[1]  <= 1'b1;
        set_symbol_1 <= request_symbol_1;
      end else if (held_close[1]) begin
        set_open[1] <= 1'b0;
      end
    end
  end

  // frames accepted and not yet committed, per set
  always @(posedge clk) begin
    if (!rst_n) begin
      frames_0 <= 4'd0;
      frames_1 <= 4'd0;
    end else begin
      frames_0 <= frames_0 + {3'd0, frame_accept & !frame_accept_set} - {3'd0, commit & !commit_set};
      frames_1 <= frames_1 + {3'd0, frame_accept & frame_accept_set} - {3'd0, commit & commit_set};
    end
  end

  // claimed bits, set for a whole frame when it commits
  wire [17:0] first_above;
  wire [17:0] first_equal;
  wire [15:0] first_low;
  wire [17:0] stop_above;
  wire [17:0] stop_equal;
  wire [15:0] stop_low;

  generate
    for (prb = 0; prb < 18; prb = prb + 1) begin : g_range_high
      assign first_above[prb] = (commit_range[17:13] < prb);
      assign first_equal[prb] = (commit_range[17:13] == prb);
      assign stop_above[prb]  = (commit_range[8:4] > prb);
      assign stop_equal[prb]  = (commit_range[8:4] == prb);
    end
    for (prb = 0; prb < 16; prb = prb + 1) begin : g_range_low
      assign first_low[prb] = (commit_range[12:9] <= prb);
      assign stop_low[prb]  = (commit_range[3:0] > prb);
    end
    for (prb = 0; prb < PRBS; prb = prb + 1) begin : g_prb
      wire in_range = (first_above[prb / 16] | (first_equal[prb / 16] & first_low[prb % 16]))
                    & (stop_above[prb / 16] | (stop_equal[prb / 16] & stop_low[prb % 16]));
      always @(posedge clk) begin
        if (open_now[0]) begin
          claimed_0[prb] <= 1'b0;
        end else if (merge & !commit_set & in_range) begin
          claimed_0[prb] <= 1'b1;
        end
        if (open_now[1]) begin
          claimed_1[prb] <= 1'b0;
        end else if (merge & commit_set & in_range) begin
          claimed_1[prb] <= 1'b1;
        end
      end
    end
  endgenerate

  // events
  always @(posedge clk) begin
    if (!rst_n) begin
      late_count       <= 9'd0;
      ev_ul_frame      <= 1'b0;
      ev_ul_dup_prb    <= 1'b0;
      ev_ul_late_count <= 9'd0;
    end else begin
      if (commit) begin
        late_count <= {8'd0, late_start};
      end else begin
        late_count <= late_total + {8'd0, late_start};
      end
      ev_ul_frame      <= merge;
      ev_ul_dup_prb    <= fresh_prb & duplicate;
      ev_ul_late_count <= merge ? late_total : 9'd0;
    end
  end

endmodule
