module grid_read (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         sym_strobe,
  input  wire [3:0]   sym_symbol,
  input  wire [11:0]  cfg_ul_read_delay,
  input  wire [1:0]   set_open,
  input  wire [1:0]   set_waiting,
  input  wire [1:0]   set_opening,
  output wire [1:0]   set_cancel,

  output reg          readout_active,
  output reg          readout_set,
  output reg          readout_reading,
  output wire         readout_close,
  output wire         sample_now,
  output reg  [8:0]   sample_pointer,
  output reg  [9:0]   sample_word,
  input  wire         sample_valid,

  output reg          read_west,
  output reg          read_west_high,
  output reg  [7:0]   read_west_row,
  output reg          read_east,
  output reg          read_east_high,
  output reg  [7:0]   read_east_row,
  input  wire [1023:0] bank_rdata,

  output reg          iq_out_valid,
  input  wire         iq_out_ready,
  output reg  [191:0] iq_out_data,
  output reg          iq_out_last,

  output reg          ev_ul_zero_readout
);

  // issue and delivery pointers
  reg [8:0]  issue_pointer;
  reg [9:0]  word_base;
  reg        issue_phase;
  reg [8:0]  deliver_prb;
  reg        deliver_beat;
  reg        drop;
  reg        ready_seen;
  reg [3:0]  history;

  // read pipeline, one tag for each beat from issue to data
  reg        issue_valid;
  reg        issue_beat;
  reg        issue_first;
  reg [8:0]  issue_prb;
  reg        issue_swap;
  reg        issue_last;
  reg        stage1_valid;
  reg        stage1_beat;
  reg [8:0]  stage1_prb;
  reg        stage1_swap;
  reg        stage1_west_high;
  reg        stage1_east_high;
  reg        stage1_last;
  reg        stage1_sample;
  reg        stage2_valid;
  reg        stage2_beat;
  reg [8:0]  stage2_prb;
  reg        stage2_swap;
  reg        stage2_west_high;
  reg        stage2_east_high;
  reg        stage2_last;
  reg        stage2_sample;
  reg        stage2_set;
  reg        stage1_set;
  reg        stage3_valid;
  reg        stage3_beat;
  reg [8:0]  stage3_prb;
  reg        stage3_swap;
  reg        stage3_last;
  reg        stage3_sample;
  reg [63:0] hold_data;

  // readout requests, oldest first
  // a request reads a set that holds its symbol, waits on a set that is still to open for it, or sends zeros
  localparam WAITING = 8;
  localparam ZEROS   = 2'd0;
  localparam HELD    = 2'd1;
  localparam PENDING = 2'd2;

  integer i;

  reg [1:0]  request_kind      [0:WAITING-1];
  reg        request_set       [0:WAITING-1];
  reg [11:0] request_countdown [0:WAITING-1];
  reg [3:0]  request_count;
  reg        last_set;

  // a strobe for a set takes the place of the request that waits on it
  wire [1:0] replace = {sym_strobe & sym_symbol[0], sym_strobe & !sym_symbol[0]};

  reg [1:0]  kind_now [0:WAITING-1];
  reg [1:0]  held_claimed;
  reg [1:0]  wait_claimed;

  always @(*) begin
    held_claimed = {readout_active & readout_reading & readout_set, readout_active & readout_reading & !readout_set};
    wait_claimed = 2'b00;
    for (i = 0; i < WAITING; i = i + 1) begin
      kind_now[i] = request_kind[i];
      if (i < request_count) begin
        if ((request_kind[i] == PENDING) & replace[request_set[i]]) begin
          kind_now[i] = ZEROS;
        end
        if (request_kind[i] == HELD) begin
          held_claimed[request_set[i]] = 1'b1;
        end
        if (request_kind[i] == PENDING) begin
          wait_claimed[request_set[i]] = 1'b1;
        end
      end
    end
  end

  // readout start
  wire       start = (request_count != 4'd0) & (request_countdown[0] == 12'd0) & !readout_active;
  wire [1:0] head_kind = kind_now[0];
  wire       head_set = request_set[0];

  assign set_cancel = {start & (head_kind == PENDING) & head_set, start & (head_kind == PENDING) & !head_set};

  // the strobe asks for the readout of the symbol that the previous strobe started
  wire       new_held = set_open[last_set] & !held_claimed[last_set];
  wire       new_wait = set_waiting[last_set] & !wait_claimed[last_set] & !replace[last_set];
  wire [1:0] new_kind = new_held ? HELD : (new_wait ? (set_opening[last_set] ? HELD : PENDING) : ZEROS);

  // with eight waiting, the newest request for zeros is discarded
  wire [3:0] count_left = request_count - {3'd0, start};
  wire       full = (count_left == WAITING);
  wire       discard_new = sym_strobe & full & (new_kind == ZEROS);
  wire       evict = sym_strobe & full & (new_kind != ZEROS);
  wire       append = sym_strobe & !discard_new;

  reg [2:0]  evict_index;

  always @(*) begin
    evict_index = 3'd0;
    for (i = 0; i < WAITING; i = i + 1) begin
      if (kind_now[i] == ZEROS) begin
        evict_index = i;
      end
    end
  end

  wire [3:0] append_index = evict ? WAITING - 1 : count_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 4'd0;
      last_set      <= 1'b1;
    end else begin
      request_count <= count_left + {3'd0, append & !evict};
      if (sym_strobe) begin
        last_set <= sym_symbol[0];
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < WAITING; i = i + 1) begin
      if (append & (i == append_index)) begin
        request_kind[i]      <= new_kind;
        request_set[i]       <= last_set;
        request_countdown[i] <= cfg_ul_read_delay;
      end else if (start | (evict & (i >= evict_index))) begin
        if (i < WAITING - 1) begin
          request_kind[i]      <= ((kind_now[i + 1] == PENDING) & set_opening[request_set[i + 1]]) ? HELD : kind_now[i + 1];
          request_set[i]       <= request_set[i + 1];
          request_countdown[i] <= request_countdown[i + 1] - {11'd0, request_countdown[i + 1] != 12'd0};
        end
      end else begin
        request_kind[i]      <= ((kind_now[i] == PENDING) & set_opening[request_set[i]]) ? HELD : kind_now[i];
        request_countdown[i] <= request_countdown[i] - {11'd0, request_countdown[i] != 12'd0};
      end
    end
  end

  // issue decision, registered into the read requests of the next cycle
  wire [3:0] in_flight = {3'd0, issue_valid} + {3'd0, stage1_valid} + {3'd0, stage2_valid} + {3'd0, stage3_valid};
  wire [3:0] stored = {2'b0, skid_count} + {3'd0, iq_out_valid};
  wire [8:0] lead = issue_pointer - deliver_prb;
  wire       credit = (ready_seen | (in_flight + stored <= 4'd2)) & (lead <= 9'd2);
  wire       decide_first = readout_active & !drop & !issue_phase & (issue_pointer != 9'd273) & credit;
  wire       decide_second = readout_active & !drop & issue_phase;

  wire [9:0] word_1 = word_base + 10'd1;
  wire [9:0] word_2 = word_base + 10'd2;
  wire       first_odd = word_base[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_west   <= 1'b0;
      read_east   <= 1'b0;
    end else begin
      issue_valid <= decide_first | decide_second;
      read_west   <= readout_reading & (decide_first | (decide_second & !word_2[0]));
      read_east   <= readout_reading & (decide_first | (decide_second & word_2[0]));
    end
    issue_beat  <= decide_second;
    issue_first <= (issue_pointer == sample_pointer);
    issue_prb   <= issue_pointer;
    issue_last  <= (issue_pointer == 9'd272);
    if (decide_second) begin
      issue_swap     <= word_2[0];
      read_west_high <= word_2[1];
      read_west_row  <= word_2[9:2];
      read_east_high <= word_2[1];
      read_east_row  <= word_2[9:2];
    end else begin
      issue_swap     <= first_odd;
      read_west_high <= first_odd ? word_1[1] : word_base[1];
      read_west_row  <= first_odd ? word_1[9:2] : word_base[9:2];
      read_east_high <= first_odd ? word_base[1] : word_1[1];
      read_east_row  <= first_odd ? word_base[9:2] : word_1[9:2];
    end
  end

  // the valid bit is sampled when the first read of a PRB is issued
  assign sample_now = issue_valid & !issue_beat & issue_first & readout_reading;

  always @(posedge clk) begin
    if (sample_now) begin
      history[issue_prb[1:0]] <= sample_valid;
    end
  end

  // tag pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
    stage1_beat      <= issue_beat;
    stage1_prb       <= issue_prb;
    stage1_swap      <= issue_swap;
    stage1_west_high <= read_west_high;
    stage1_east_high <= read_east_high;
    stage1_last      <= issue_last & issue_beat;
    stage1_sample    <= readout_reading & (sample_now ? sample_valid : history[issue_prb[1:0]]);
    stage1_set       <= readout_set;
    stage2_set       <= stage1_set;
    stage2_beat      <= stage1_beat;
    stage2_prb       <= stage1_prb;
    stage2_swap      <= stage1_swap;
    stage2_west_high <= stage1_west_high;
    stage2_east_high <= stage1_east_high;
    stage2_last      <= stage1_last;
    stage2_sample    <= stage1_sample;
    stage3_beat      <= stage2_beat;
    stage3_prb       <= stage2_prb;
    stage3_swap      <= stage2_swap;
    stage3_last      <= stage2_last;
    stage3_sample    <= stage2_sample;
  end

  // SRAM outputs registered once for each half, the outer channel merged into the inner one
  reg  [127:0] west_bus;
  reg  [127:0] east_bus;
  wire [2:0]   west_bank = {stage2_set, stage2_west_high, 1'b0};
  wire [2:0]   east_bank = {stage2_set, stage2_east_high, 1'b1};

  always @(posedge clk) begin
    west_bus <= bank_rdata[128 * west_bank +: 128];
    east_bus <= bank_rdata[128 * east_bank +: 128];
  end

  // beat assembly from the two half read buses
  wire [127:0] near_word = stage3_swap ? east_bus : west_bus;
  wire [127:0] far_word = stage3_swap ? west_bus : east_bus;
  wire [191:0] beat = stage3_beat ? {near_word, hold_data} : {far_word[63:0], near_word};
  wire [191:0] candidate = stage3_sample ? beat : 192'd0;

  // wide registers on gated clocks, since every enabled bit would otherwise need a multiplexer
  wire hold_clock;
  wire output_clock;
  wire skid_clock_0;
  wire skid_clock_1;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((stage3_valid & !stage3_beat) | !rst_n),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always @(posedge hold_clock) begin
    hold_data <= far_word[127:64];
  end

  // output register and two skid entries, a beat that finds the skid full is dropped and read again
  reg [191:0] skid_data_0;
  reg [191:0] skid_data_1;
  reg         skid_last_0;
  reg         skid_last_1;
  reg         skid_head;
  reg         skid_tail;
  reg [1:0]   skid_count;

  wire expected   = stage3_valid & (stage3_prb == deliver_prb) & (stage3_beat == deliver_beat);
  wire skid_empty = (skid_count == 2'd0);
  wire accept     = expected & (skid_count != 2'd2);
  wire missed     = expected & (skid_count == 2'd2);
  wire out_free   = !iq_out_valid | iq_out_ready;
  wire pop        = out_free & !skid_empty;
  wire direct     = accept & skid_empty & out_free;
  wire push       = accept & !direct;

  assign readout_close = iq_out_valid & iq_out_ready & iq_out_last;

  clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      ((accept & !skid_tail) | !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clock_0)
  );

  clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      ((accept & skid_tail) | !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clock_1)
  );

  always @(posedge skid_clock_0) begin
    skid_data_0 <= candidate;
    skid_last_0 <= stage3_last;
  end

  always @(posedge skid_clock_1) begin
    skid_data_1 <= candidate;
    skid_last_1 <= stage3_last;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_free | !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always @(posedge output_clock) begin
    iq_out_data <= skid_empty ? candidate : (skid_head ? skid_data_1 : skid_data_0);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (pop) begin
        skid_head <= !skid_head;
      end
      if (push) begin
        skid_tail <= !skid_tail;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      iq_out_valid <= 1'b0;
      iq_out_last  <= 1'b0;
      ready_seen   <= 1'b0;
      drop         <= 1'b0;
    end else begin
      if (out_free) begin
        iq_out_valid <= !skid_empty | accept;
        iq_out_last  <= skid_empty ? (accept & stage3_last) : (skid_head ? skid_last_1 : skid_last_0);
      end
      ready_seen <= iq_out_ready;
      drop       <= missed;
    end
  end

  // readout state
  always @(posedge clk) begin
    if (!rst_n) begin
      readout_active     <= 1'b0;
      readout_set        <= 1'b0;
      readout_reading    <= 1'b0;
      issue_pointer      <= 9'd0;
      word_base          <= 10'd0;
      issue_phase        <= 1'b0;
      sample_pointer     <= 9'd0;
      sample_word        <= 10'd0;
      deliver_prb        <= 9'd0;
      deliver_beat       <= 1'b0;
      ev_ul_zero_readout <= 1'b0;
    end else begin
      ev_ul_zero_readout <= (start & (head_kind != HELD)) | discard_new | evict;
      if (start) begin
        readout_active  <= 1'b1;
        readout_set     <= head_set;
        readout_reading <= (head_kind == HELD);
        issue_pointer   <= 9'd0;
        word_base       <= 10'd0;
        issue_phase     <= 1'b0;
        sample_pointer  <= 9'd0;
        sample_word     <= 10'd0;
        deliver_prb     <= 9'd0;
        deliver_beat    <= 1'b0;
      end else begin
        if (readout_close) begin
          readout_active  <= 1'b0;
          readout_reading <= 1'b0;
        end
        if (drop) begin
          issue_pointer <= deliver_prb;
          word_base     <= {deliver_prb, 1'b0} + {1'b0, deliver_prb};
          issue_phase   <= 1'b0;
        end else if (decide_second) begin
          issue_pointer <= issue_pointer + 9'd1;
          word_base     <= word_base + 10'd3;
          issue_phase   <= 1'b0;
        end else if (decide_first) begin
          issue_phase <= 1'b1;
        end
        if (sample_now) begin
          sample_pointer <= sample_pointer + 9'd1;
          sample_word    <= sample_word + 10'd3;
        end
        if (accept) begin
          deliver_prb  <= deliver_prb + {8'd0, deliver_beat};
          deliver_beat <= !deliver_beat;
        end
      end
    end
  end

endmodule
