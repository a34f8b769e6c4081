package fhl_model_pkg;

  localparam int GRID_PRBS = 273;
  localparam int READOUT_BEATS = 546;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int L_DL = 6;
  localparam int E_DL = 3;
  localparam int PARSE_TO_BANK = 16;
  localparam int PRB_BYTES = 28;
  localparam int UPLANE_HEADER_BYTES = 30;
  localparam int CPLANE_BYTES = 38;

  typedef bit [7:0] bytes_t [$];
  typedef int values_t [24];

  // deterministic random source, the same in every simulator

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1234_5678_9ABC_DEF1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // block floating point

  function automatic int bfp_exponent(values_t values);
    int exponent = 0;
    foreach (values[i]) begin
      while (exponent < 7 && (values[i] < -(256 <<< exponent) || values[i] >= (256 <<< exponent))) begin
        exponent++;
      end
    end
    return exponent;
  endfunction

  function automatic int bfp_mantissa(int value, int exponent);
    int mantissa;
    if (exponent == 0) begin
      mantissa = value;
    end else begin
      mantissa = (value + (1 <<< (exponent - 1))) >>> exponent;
    end
    if (mantissa > 255) begin
      mantissa = 255;
    end
    return mantissa;
  endfunction

  // byte 0 (udCompParam) in [223:216], then 24 mantissas of 9 bits, I0 first
  function automatic bit [223:0] bfp_compress(values_t values);
    bit [223:0] prb;
    int exponent;
    int mantissa;
    exponent = bfp_exponent(values);
    prb[223:216] = exponent[7:0];
    for (int i = 0; i < 24; i++) begin
      mantissa = bfp_mantissa(values[i], exponent);
      prb[215 - 9 * i -: 9] = mantissa[8:0];
    end
    return prb;
  endfunction

  function automatic values_t bfp_decompress(bit [223:0] prb);
    values_t values;
    int exponent;
    int mantissa;
    int value;
    bit [8:0] field;
    exponent = int'(prb[219:216]);
    for (int i = 0; i < 24; i++) begin
      field = prb[215 - 9 * i -: 9];
      mantissa = int'($signed(field));
      value = mantissa * (1 << exponent);
      if (value > 32767) begin
        value = 32767;
      end
      if (value < -32768) begin
        value = -32768;
      end
      values[i] = value;
    end
    return values;
  endfunction

  // iq beats, RE k in [32k+31:32k] with I above Q

  function automatic bit [191:0] iq_beat(values_t values, int half);
    bit [191:0] beat;
    int element;
    for (int k = 0; k < 6; k++) begin
      element = 6 * half + k;
      beat[32 * k + 16 +: 16] = values[2 * element][15:0];
      beat[32 * k +: 16] = values[2 * element + 1][15:0];
    end
    return beat;
  endfunction

  // readout pair as {second beat, first beat}
  function automatic bit [383:0] iq_pair(values_t values);
    return {iq_beat(values, 1), iq_beat(values, 0)};
  endfunction

  function automatic values_t iq_values(bit [383:0] pair);
    values_t values;
    bit [191:0] beat;
    bit [15:0] field;
    for (int element = 0; element < 12; element++) begin
      beat = element < 6 ? pair[191:0] : pair[383:192];
      field = beat[32 * (element % 6) + 16 +: 16];
      values[2 * element] = int'($signed(field));
      field = beat[32 * (element % 6) +: 16];
      values[2 * element + 1] = int'($signed(field));
    end
    return values;
  endfunction

  function automatic values_t zero_values();
    values_t values;
    foreach (values[i]) begin
      values[i] = 0;
    end
    return values;
  endfunction

  // iq test data with a chosen exponent, so every exponent is exercised
  function automatic values_t random_values(random_source source, int exponent);
    values_t values;
    int limit;
    int peak;
    limit = 256 <<< exponent;
    for (int i = 0; i < 24; i++) begin
      values[i] = source.range(-limit, limit - 1);
    end
    if (exponent > 0) begin
      peak = source.below(24);
      values[peak] = source.chance(50) ? source.range(limit / 2, limit - 1) : source.range(-limit, -limit / 2 - 1);
    end
    if (source.chance(10)) begin
      values[source.below(24)] = source.chance(50) ? limit - 1 : -limit;
    end
    return values;
  endfunction

  // symbol timing

  typedef struct packed {
    bit [7:0] frame;
    bit [3:0] subframe;
    bit [5:0] slot;
    bit [3:0] symbol;
  } symbol_time_t;

  function automatic symbol_time_t symbol_time(longint symbol_index, int slot_config);
    symbol_time_t time_fields;
    longint slots;
    longint subframes;
    int slots_per_subframe;
    slots_per_subframe = 1 << slot_config;
    time_fields.symbol = 4'(symbol_index % SYMBOLS_PER_SLOT);
    slots = symbol_index / SYMBOLS_PER_SLOT;
    time_fields.slot = 6'(slots % slots_per_subframe);
    subframes = slots / slots_per_subframe;
    time_fields.subframe = 4'(subframes % 10);
    time_fields.frame = 8'((subframes / 10) % 256);
    return time_fields;
  endfunction

  // section table

  typedef struct packed {
    bit        last;
    bit        enable;
    bit        downlink;
    bit [11:0] section_id;
    bit [9:0]  start_prb;
    bit [7:0]  num_prb;
    bit [3:0]  start_symbol;
    bit [3:0]  num_symbol;
    bit [11:0] re_mask;
    bit [10:0] beam_id;
  } section_t;

  function automatic bit section_applies(section_t entry, int symbol);
    return entry.enable && int'(entry.start_symbol) <= symbol && symbol < int'(entry.start_symbol) + int'(entry.num_symbol);
  endfunction

  function automatic int section_prbs(section_t entry);
    return entry.num_prb == 0 ? GRID_PRBS : int'(entry.num_prb);
  endfunction

  // ethernet and ecpri framing

  typedef struct packed {
    bit [47:0] destination;
    bit [47:0] source;
    bit        vlan;
    bit [15:0] vlan_tci;
    bit [15:0] eaxc_id;
  } eth_config_t;

  function automatic void push_bytes(ref bytes_t message, input longint unsigned value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      message.push_back(8'(value >> (8 * i)));
    end
  endfunction

  function automatic void push_prb(ref bytes_t message, input bit [223:0] prb);
    for (int i = 27; i >= 0; i--) begin
      message.push_back(prb[8 * i +: 8]);
    end
  endfunction

  // body_bytes counts what follows the o-ran common header
  function automatic bytes_t egress_header(eth_config_t settings, bit [7:0] message_type, bit [7:0] sequence_number,
                                           bit downlink, symbol_time_t time_fields, int body_bytes);
    bytes_t message;
    push_bytes(message, settings.destination, 6);
    push_bytes(message, settings.source, 6);
    if (settings.vlan) begin
      push_bytes(message, 16'h8100, 2);
      push_bytes(message, settings.vlan_tci, 2);
    end
    push_bytes(message, 16'hAEFE, 2);
    message.push_back(8'h10);
    message.push_back(message_type);
    push_bytes(message, 8 + body_bytes, 2);
    push_bytes(message, settings.eaxc_id, 2);
    message.push_back(sequence_number);
    message.push_back(8'h80);
    message.push_back({downlink, 3'd1, 4'd0});
    message.push_back(time_fields.frame);
    message.push_back({time_fields.subframe, time_fields.slot[5:2]});
    message.push_back({time_fields.slot[1:0], 2'b00, time_fields.symbol});
    return message;
  endfunction

  function automatic bytes_t uplane_message(eth_config_t settings, bit [7:0] sequence_number, symbol_time_t time_fields,
                                            section_t entry, bit [223:0] prbs[$]);
    bytes_t message;
    int body_bytes;
    body_bytes = 4 + PRB_BYTES * prbs.size();
    message = egress_header(settings, 8'h00, sequence_number, 1'b1, time_fields, body_bytes);
    push_bytes(message, {entry.section_id, 1'b0, 1'b0, entry.start_prb, entry.num_prb}, 4);
    foreach (prbs[i]) begin
      push_prb(message, prbs[i]);
    end
    return message;
  endfunction

  function automatic bytes_t cplane_message(eth_config_t settings, bit [7:0] sequence_number, symbol_time_t time_fields,
                                            section_t entry);
    bytes_t message;
    message = egress_header(settings, 8'h02, sequence_number, entry.downlink, time_fields, 12);
    message.push_back(8'd1);
    message.push_back(8'd1);
    message.push_back(8'h91);
    message.push_back(8'h00);
    push_bytes(message, {entry.section_id, 1'b0, 1'b0, entry.start_prb, entry.num_prb}, 4);
    push_bytes(message, {entry.re_mask, entry.num_symbol, 1'b0, 4'd0, entry.beam_id}, 4);
    return message;
  endfunction

  // uplink stimulus

  typedef struct packed {
    bit [47:0] destination;
    bit [47:0] source;
    bit [1:0]  vlan_tags;
    bit [15:0] ethertype;
    bit [3:0]  revision;
    bit [7:0]  message_type;
    bit        downlink;
    bit [2:0]  payload_version;
    bit [7:0]  frame;
    bit [3:0]  subframe;
    bit [5:0]  slot;
    bit [5:0]  symbol_id;
    bit [11:0] section_id;
    bit [9:0]  start_prb;
    bit [7:0]  num_prb;
  } uplink_header_t;

  function automatic uplink_header_t uplink_header(symbol_time_t time_fields, int symbol_id, int section_id,
                                                   int start_prb, int num_prb);
    uplink_header_t header;
    header.destination = 48'h02_00_00_00_00_01;
    header.source = 48'h02_00_00_00_00_02;
    header.vlan_tags = 0;
    header.ethertype = 16'hAEFE;
    header.revision = 4'd1;
    header.message_type = 8'h00;
    header.downlink = 1'b0;
    header.payload_version = 3'd1;
    header.frame = time_fields.frame;
    header.subframe = time_fields.subframe;
    header.slot = time_fields.slot;
    header.symbol_id = 6'(symbol_id);
    header.section_id = 12'(section_id);
    header.start_prb = 10'(start_prb);
    header.num_prb = 8'(num_prb == GRID_PRBS ? 0 : num_prb);
    return header;
  endfunction

  function automatic int uplink_header_bytes(uplink_header_t header);
    return 34 + 4 * int'(header.vlan_tags);
  endfunction

  function automatic bytes_t uplink_frame(uplink_header_t header, bit [223:0] prbs[$], int pad_bytes);
    bytes_t message;
    int payload_bytes;
    payload_bytes = 12 + PRB_BYTES * prbs.size() + pad_bytes;
    push_bytes(message, header.destination, 6);
    push_bytes(message, header.source, 6);
    for (int tag = 0; tag < int'(header.vlan_tags); tag++) begin
      push_bytes(message, 16'h8100, 2);
      push_bytes(message, 16'h0005 + tag, 2);
    end
    push_bytes(message, header.ethertype, 2);
    message.push_back({header.revision, 4'd0});
    message.push_back(header.message_type);
    push_bytes(message, payload_bytes, 2);
    push_bytes(message, 16'h0000, 2);
    message.push_back(8'h00);
    message.push_back(8'h80);
    message.push_back({header.downlink, header.payload_version, 4'd0});
    message.push_back(header.frame);
    message.push_back({header.subframe, header.slot[5:2]});
    message.push_back({header.slot[1:0], header.symbol_id});
    push_bytes(message, {header.section_id, 1'b0, 1'b0, header.start_prb, header.num_prb}, 4);
    foreach (prbs[i]) begin
      push_prb(message, prbs[i]);
    end
    for (int i = 0; i < pad_bytes; i++) begin
      message.push_back(8'(8'hA5 + i));
    end
    return message;
  endfunction

  function automatic string hex_bytes(bytes_t message, int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < message.size(); i++) begin
      text = {text, $sformatf("%02x", message[i])};
    end
    return text;
  endfunction

  // downlink expectations

  class expected_message;
    bytes_t  bytes;
    bytes_t  alternative;
    bit      has_alternative;
    longint  symbol_index;
    int      job;
    int      first_prb;
    int      section;

    function bit accepts(bytes_t received);
      return same(bytes, received) || (has_alternative && same(alternative, received));
    endfunction

    static function bit same(bytes_t expected, bytes_t received);
      if (expected.size() != received.size()) begin
        return 0;
      end
      foreach (expected[i]) begin
        if (expected[i] != received[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  class downlink_model;
    bit [63:0]        table_words[256];
    bit [63:0]        table_alternative[256];
    bit               has_alternative[256];
    eth_config_t      eth;
    int               slot_config;
    bit               cplane_enable;
    bit [31:0]        staged_low;
    bit [7:0]         uplane_sequence;
    bit [7:0]         cplane_sequence;
    expected_message  uplane[$];
    expected_message  cplane[$];
    longint           next_strobe;
    longint           prbs;
    longint           uplane_count;
    longint           cplane_count;
    longint           short_count;
    longint           extra_count;

    // c-plane walks, one under way and at most one strobe waiting behind it
    bit               cplane_walking;
    bit               cplane_waiting;
    longint           waiting_index;
    bit [31:0]        cplane_lost;

    function new();
      clear();
      foreach (table_words[i]) begin
        table_words[i] = 64'h0;
        has_alternative[i] = 0;
      end
    endfunction

    // the table is not reset, so it survives clear()
    function void clear();
      slot_config = 1;
      cplane_enable = 0;
      staged_low = 0;
      eth = '0;
      uplane_sequence = 0;
      cplane_sequence = 0;
      uplane.delete();
      cplane.delete();
      next_strobe = 0;
      prbs = 0;
      uplane_count = 0;
      cplane_count = 0;
      short_count = 0;
      extra_count = 0;
      cplane_walking = 0;
      cplane_waiting = 0;
      waiting_index = -1;
      cplane_lost = 0;
    endfunction

    // one staging register for the low halves of every entry
    function void table_half(int offset, bit [31:0] data);
      if (offset % 2 == 0) begin
        staged_low = data;
      end else begin
        table_words[offset / 2] = {data, staged_low};
      end
    endfunction

    function int walk_length();
      section_t entry;
      for (int e = 0; e < 256; e++) begin
        entry = section_t'(table_words[e]);
        if (entry.last) begin
          return e + 1;
        end
      end
      return 256;
    endfunction

    // one downlink symbol as accepted by the lane
    function void add_symbol(longint symbol_index, bit [223:0] symbol_prbs[$], int job);
      section_t entry;
      symbol_time_t time_fields;
      bit [223:0] section_prbs_list[$];
      int taken;
      int count;
      bit short_symbol;
      expected_message message;
      time_fields = symbol_time(symbol_index, slot_config);
      taken = 0;
      short_symbol = 0;
      prbs += symbol_prbs.size();
      for (int e = 0; e < walk_length(); e++) begin
        entry = section_t'(table_words[e]);
        if (entry.downlink && section_applies(entry, int'(time_fields.symbol))) begin
          count = section_prbs(entry);
          section_prbs_list.delete();
          for (int i = 0; i < count; i++) begin
            if (taken + i < symbol_prbs.size()) begin
              section_prbs_list.push_back(symbol_prbs[taken + i]);
            end else begin
              section_prbs_list.push_back(224'h0);
            end
          end
          message = new();
          message.bytes = uplane_message(eth, uplane_sequence, time_fields, entry, section_prbs_list);
          message.has_alternative = 0;
          message.symbol_index = symbol_index;
          message.job = job;
          message.first_prb = taken;
          message.section = e;
          uplane.push_back(message);
          uplane_sequence++;
          uplane_count++;
          taken += count;
        end
      end
      short_symbol = taken > symbol_prbs.size();
      if (short_symbol) begin
        short_count++;
      end
      if (taken < symbol_prbs.size()) begin
        extra_count += symbol_prbs.size() - taken;
      end
    endfunction

    // a strobe that finds the builder idle and whose walk ends before the next strobe
    function void add_strobe(longint symbol_index);
      if (cplane_enable) begin
        walk(symbol_index);
      end
    endfunction

    // a strobe taken by the lane. LANE_CTRL bit 2 is sampled here alone, and a strobe taken while it is 0
    // leaves the walk and the waiting strobe with its number as they are.
    function void take_strobe(longint symbol_index);
      if (!cplane_enable) begin
        return;
      end
      if (!cplane_walking) begin
        cplane_walking = 1;
        walk(symbol_index);
        return;
      end
      if (cplane_waiting) begin
        cplane_lost++;
      end
      cplane_waiting = 1;
      waiting_index = symbol_index;
    endfunction

    // the walk under way has ended and its last message has been built. a waiting strobe begins its walk
    // here, so a strobe taken in the same cycle is taken after this call and waits.
    function void walk_ended();
      if (cplane_waiting) begin
        cplane_waiting = 0;
        walk(waiting_index);
      end else begin
        cplane_walking = 0;
      end
    endfunction

    // a write of any value to DL_CPLANE_LOST. an event in the cycle of the write is taken after this call.
    function void clear_lost();
      cplane_lost = 0;
    endfunction

    // one walk, whatever LANE_CTRL bit 2 holds by the time it begins
    function void walk(longint symbol_index);
      section_t entry;
      section_t other;
      symbol_time_t time_fields;
      expected_message message;
      time_fields = symbol_time(symbol_index, slot_config);
      for (int e = 0; e < walk_length(); e++) begin
        entry = section_t'(table_words[e]);
        if (entry.enable && entry.start_symbol == time_fields.symbol) begin
          message = new();
          message.bytes = cplane_message(eth, cplane_sequence, time_fields, entry);
          message.has_alternative = has_alternative[e];
          if (has_alternative[e]) begin
            other = section_t'(table_alternative[e]);
            message.alternative = cplane_message(eth, cplane_sequence, time_fields, other);
          end
          message.symbol_index = symbol_index;
          message.job = -1;
          message.first_prb = 0;
          message.section = e;
          cplane.push_back(message);
          cplane_sequence++;
          cplane_count++;
        end
      end
    endfunction
  endclass

  // uplink grid expectations

  typedef enum int {ACCEPT_NO, ACCEPT_YES, ACCEPT_MAYBE} accept_t;

  class uplink_frame_info;
    int              id;
    bit              format_ok;
    int              symbol_id;
    int              start_prb;
    int              num_prb;
    int              prbs_whole;
    bit              error;
    bit              short_frame;
    bit [383:0]      readout[$];
    longint          header_cycle;
    longint          end_cycle;
    longint          target;
    longint          nominal;
    bit              has_target;
    accept_t         accept;
    bit              seen_data;
    bit              sent;

    function new();
      accept = ACCEPT_MAYBE;
      seen_data = 0;
      sent = 0;
      has_target = 0;
      error = 0;
      short_frame = 0;
      format_ok = 1;
    endfunction

    function bit fails();
      return error || short_frame;
    endfunction
  endclass

  class prb_claims;
    int frames[$];
  endclass

  typedef struct {
    int low;
    int high;
  } span_t;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int WAITING_READOUTS = 8;

  typedef enum int {OPEN_NO, OPEN_YES, OPEN_MAYBE} open_t;

  // one lane's grid, judged against what the bench saw at the ports
  class uplink_model;
    int                lane;
    longint            now;

    // timer runs since the last core reset. symbols are numbered from the first strobe after the reset on and
    // across every restart, so that each strobe asks for the readout of the number before its own.
    longint            run_base[$];
    longint            run_exact[$];
    longint            run_lo[$];
    longint            run_hi[$];
    int                run_period[$];
    longint            run_final[$];
    longint            delay_from[$];
    int                delay_value[$];

    // readouts, with times at the top port. a readout is known by the symbol whose set request it reads.
    longint            waiting[$];
    longint            discarded[longint];
    longint            next_request;
    longint            readout_ready[longint];
    longint            readout_offered[longint];
    longint            readout_last[longint];
    longint            readout_begin_lo[longint];
    longint            readout_begin_hi[longint];
    longint            readout_end_lo[longint];
    longint            readout_end_hi[longint];
    longint            previous_end;
    longint            previous_end_lo;
    longint            previous_end_hi;
    longint            begun_unjudged[$];
    int                discards_judged;
    int                doubts;
    string             doubt_text;
    open_t             open_memo[longint];
    longint            open_memo_lo[longint];
    longint            open_memo_hi[longint];
    bit                memo_final[longint];
    longint            memo_now;

    uplink_frame_info  frames[$];
    prb_claims         claims[longint];
    int                observed[longint];
    longint            observed_cycle[longint];
    longint            sample_lo[longint];
    int                errors;
    string             messages[$];

    // internal latencies the ports do not show, taken wide so that only clear cases are judged exactly
    int decide_min = 0;
    int decide_max = 12;
    int commit_min = 1;
    int commit_max = 40;
    int release_max = 40;
    int end_before = 4;
    int end_after = 8;
    int begin_before = 12;

    function new(int lane_number);
      lane = lane_number;
      errors = 0;
      clear();
    endfunction

    // a core reset
    function void clear();
      now = 0;
      run_base.delete();
      run_exact.delete();
      run_lo.delete();
      run_hi.delete();
      run_period.delete();
      run_final.delete();
      delay_from.delete();
      delay_value.delete();
      delay_from.push_back(-NEVER);
      delay_value.push_back(32);
      waiting.delete();
      discarded.delete();
      next_request = 0;
      readout_ready.delete();
      readout_offered.delete();
      readout_last.delete();
      readout_begin_lo.delete();
      readout_begin_hi.delete();
      readout_end_lo.delete();
      readout_end_hi.delete();
      previous_end = NEVER;
      previous_end_lo = NEVER;
      previous_end_hi = NEVER;
      begun_unjudged.delete();
      discards_judged = 0;
      doubts = 0;
      doubt_text = "";
      forget();
      frames.delete();
      claims.delete();
      observed.delete();
      observed_cycle.delete();
      sample_lo.delete();
    endfunction

    function void fail(string text);
      errors++;
      messages.push_back($sformatf("lane %0d: %s", lane, text));
    endfunction

    function void doubt(string text);
      doubts++;
      if (doubt_text == "") begin
        doubt_text = text;
      end
    endfunction

    // timer runs

    // a run whose first strobe is on sym_strobe in cycle first, known to a cycle from the TIMER_CTRL write
    function void timer_start(longint first, int symbol_period);
      longint base;
      base = 0;
      if (run_base.size() > 0) begin
        if (run_final[$] == NEVER) begin
          fail("the timer was started again while it ran");
          run_final[$] = (first - run_exact[$]) / run_period[$];
        end
        base = run_base[$] + run_final[$] + 1;
      end
      run_base.push_back(base);
      run_exact.push_back(first);
      run_lo.push_back(first);
      run_hi.push_back(first);
      run_period.push_back(symbol_period);
      run_final.push_back(NEVER);
    endfunction

    // bounds on the current run's strobes that the frame windows are judged with
    function void timer_window(longint earliest, longint latest);
      run_lo[$] = earliest;
      run_hi[$] = latest;
    endfunction

    // index of the current run's last strobe, -1 when it had none
    function void timer_stop(longint last);
      run_final[$] = last;
    endfunction

    function void delay_change(longint from, int value);
      delay_from.push_back(from);
      delay_value.push_back(value);
    endfunction

    function int delay_at(longint at);
      for (int i = delay_from.size() - 1; i > 0; i--) begin
        if (delay_from[i] <= at) begin
          return delay_value[i];
        end
      end
      return delay_value[0];
    endfunction

    function int run_of(longint symbol);
      for (int r = run_base.size() - 1; r >= 0; r--) begin
        if (symbol >= run_base[r]) begin
          if (run_final[r] == NEVER || symbol <= run_base[r] + run_final[r]) begin
            return r;
          end
          return -1;
        end
      end
      return -1;
    endfunction

    // the strobe that starts a symbol, on the lane's sym_strobe
    function longint strobe_exact(longint symbol);
      int r;
      r = run_of(symbol);
      return r < 0 ? NEVER : run_exact[r] + (symbol - run_base[r]) * run_period[r];
    endfunction

    function longint strobe_early(longint symbol);
      int r;
      r = run_of(symbol);
      return r < 0 ? NEVER : run_lo[r] + (symbol - run_base[r]) * run_period[r];
    endfunction

    function longint strobe_late(longint symbol);
      int r;
      r = run_of(symbol);
      return r < 0 ? NEVER : run_hi[r] + (symbol - run_base[r]) * run_period[r];
    endfunction

    function int symbol_id(longint symbol);
      int r;
      r = run_of(symbol);
      return r < 0 ? -1 : int'((symbol - run_base[r]) % SYMBOLS_PER_SLOT);
    endfunction

    function int set_of(longint symbol);
      return symbol_id(symbol) < 0 ? -1 : symbol_id(symbol) % 2;
    endfunction

    function string symbol_name(longint symbol);
      int r;
      r = run_of(symbol);
      if (symbol < 0) begin
        return "-1 (none since rst_n)";
      end
      if (r < 0 || r == run_base.size() - 1) begin
        return $sformatf("%0d", r < 0 ? symbol : symbol - run_base[r]);
      end
      return $sformatf("%0d of an earlier timer run", symbol - run_base[r]);
    endfunction

    static function longint key(longint symbol, int prb);
      return (symbol + 16) * 512 + prb;
    endfunction

    // the next strobe that asks for the same set, NEVER while none is known
    function longint next_same_set(longint symbol);
      for (longint other = symbol + 1; other <= symbol + 4; other++) begin
        if (run_of(other) < 0) begin
          return NEVER;
        end
        if (set_of(other) == set_of(symbol)) begin
          return other;
        end
      end
      return NEVER;
    endfunction

    function longint previous_same_set(longint symbol);
      for (longint other = symbol - 1; other >= 0 && other >= symbol - 4; other--) begin
        if (set_of(other) == set_of(symbol)) begin
          return other;
        end
      end
      return -1;
    endfunction

    // the first later strobe after which the symbol is neither the current one nor the one before
    function longint window_end(longint symbol);
      int id;
      int other_id;
      id = symbol_id(symbol);
      for (longint other = symbol + 1; other <= symbol + 3; other++) begin
        if (run_of(other) < 0) begin
          return NEVER;
        end
        other_id = symbol_id(other);
        if (id != other_id && id != (other_id + SYMBOLS_PER_SLOT - 1) % SYMBOLS_PER_SLOT) begin
          return other;
        end
      end
      return NEVER;
    endfunction

    // set opening

    // results that depend on the cycle or on the frames sent so far are kept only until either changes
    function void forget();
      open_memo.delete();
      open_memo_lo.delete();
      open_memo_hi.delete();
      memo_final.delete();
    endfunction

    function void forget_transient();
      foreach (open_memo[symbol]) begin
        if (!memo_final[symbol]) begin
          open_memo.delete(symbol);
          open_memo_lo.delete(symbol);
          open_memo_hi.delete(symbol);
          memo_final.delete(symbol);
        end
      end
    endfunction

    function open_t remember(longint symbol, open_t state, longint lo, longint hi, bit settled);
      open_memo[symbol] = state;
      open_memo_lo[symbol] = lo;
      open_memo_hi[symbol] = hi;
      memo_final[symbol] = settled;
      return state;
    endfunction

    // whether the set of a symbol opened for its request, and in which cycle at the lane. the request is placed
    // when the lane takes the strobe, a cycle after it is on sym_strobe. it can open from the cycle after the last
    // beat of the set's last holder was transferred, once that holder's frames are committed, and never in or
    // after the cycle in which a later strobe for the set is taken or its own readout begins.
    function open_t open_state(longint symbol, output longint lo, output longint hi);
      longint holders[$];
      longint holder;
      longint free_lo;
      longint free_hi;
      longint held_lo;
      longint held_hi;
      longint opening;
      longint replaced;
      longint deadline_lo;
      longint deadline_hi;
      bit sure;
      open_t state;
      if (memo_now != now) begin
        forget_transient();
        memo_now = now;
      end
      if (open_memo.exists(symbol)) begin
        lo = open_memo_lo[symbol];
        hi = open_memo_hi[symbol];
        return open_memo[symbol];
      end
      lo = NEVER;
      hi = NEVER;
      if (symbol < 0 || run_of(symbol) < 0 || strobe_exact(symbol) >= now) begin
        return OPEN_NO;
      end
      free_lo = NEVER;
      free_hi = -NEVER;
      sure = 0;
      holder = previous_same_set(symbol);
      while (holder >= 0 && !sure) begin
        state = open_state(holder, held_lo, held_hi);
        if (state != OPEN_NO) begin
          holders.push_back(holder);
          if (readout_end_lo.exists(holder)) begin
            free_lo = readout_end_lo[holder] + 1 < free_lo ? readout_end_lo[holder] + 1 : free_lo;
            free_hi = readout_end_hi[holder] + 1 > free_hi ? readout_end_hi[holder] + 1 : free_hi;
          end else begin
            free_lo = now - 2 < free_lo ? now - 2 : free_lo;
            free_hi = NEVER;
          end
          sure = state == OPEN_YES;
        end
        holder = previous_same_set(holder);
      end
      if (!sure) begin
        free_lo = -NEVER;
      end
      lo = strobe_exact(symbol) + 1 > free_lo ? strobe_exact(symbol) + 1 : free_lo;
      hi = strobe_exact(symbol) + 2 > free_hi ? strobe_exact(symbol) + 2 : free_hi;

      // only frames of an old holder that began before the set could open can hold it
      opening = hi;
      if (hi < NEVER) begin
        foreach (frames[i]) begin
          foreach (holders[k]) begin
            if (frames[i].has_target && frames[i].nominal == holders[k] && frames[i].header_cycle < opening
                && frames[i].end_cycle + commit_max > hi) begin
              hi = frames[i].end_cycle + commit_max;
            end
          end
        end
      end

      if (readout_begin_lo.exists(symbol)) begin
        deadline_lo = readout_begin_lo[symbol];
        deadline_hi = readout_begin_hi[symbol];
      end else begin
        deadline_lo = now - begin_before;
        deadline_hi = NEVER;
      end
      replaced = next_same_set(symbol);
      if (replaced != NEVER && strobe_exact(replaced) + 1 < deadline_lo) begin
        deadline_lo = strobe_exact(replaced) + 1;
      end
      if (replaced != NEVER && strobe_exact(replaced) < now && strobe_exact(replaced) + 1 < deadline_hi) begin
        deadline_hi = strobe_exact(replaced) + 1;
      end
      if (hi < deadline_lo) begin
        return remember(symbol, OPEN_YES, lo, hi, hi < now - end_after);
      end
      if (lo >= deadline_hi) begin
        lo = NEVER;
        hi = NEVER;
        return remember(symbol, OPEN_NO, lo, hi, 1);
      end
      return remember(symbol, OPEN_MAYBE, lo, hi, 0);
    endfunction

    function longint close_early(longint symbol);
      if (readout_last.exists(symbol)) begin
        return readout_last[symbol] - end_before;
      end
      return NEVER;
    endfunction

    function longint close_late(longint symbol);
      if (readout_last.exists(symbol)) begin
        return readout_last[symbol] + end_after;
      end
      return NEVER;
    endfunction

    // readout requests

    // a readout of zeros, as seen by the request of a strobe: its set neither holds nor waits to open for it
    function bit zeros_at(longint symbol, longint strobe);
      longint replacing;
      longint lo;
      longint hi;
      open_t state;
      if (symbol < 0) begin
        return 1;
      end
      replacing = next_same_set(symbol);
      // a strobe's replacement of a waiting request applies before its own readout request is placed
      if (replacing == NEVER || replacing > strobe) begin
        return 0;
      end
      state = open_state(symbol, lo, hi);
      if (state == OPEN_MAYBE) begin
        doubt($sformatf("whether the set opened for symbol %s before strobe %s", symbol_name(symbol), symbol_name(strobe)));
      end
      return state != OPEN_YES;
    endfunction

    // a request that finds eight readouts waiting is discarded if it is one of zeros, and the newest waiting
    // readout of zeros otherwise
    function void enqueue(longint symbol, longint strobe);
      int newest;
      if (waiting.size() >= WAITING_READOUTS) begin
        if (zeros_at(symbol, strobe)) begin
          discarded[symbol] = strobe;
          return;
        end
        newest = -1;
        for (int i = waiting.size() - 1; i >= 0 && newest < 0; i--) begin
          if (zeros_at(waiting[i], strobe)) begin
            newest = i;
          end
        end
        if (newest < 0) begin
          fail($sformatf("model: eight readouts wait at strobe %s and none of them is a readout of zeros", symbol_name(strobe)));
          return;
        end
        discarded[waiting[newest]] = strobe;
        waiting.delete(newest);
      end
      waiting.push_back(symbol);
    endfunction

    // every strobe up to cycle limit asks for the readout of the request before its own, with the UL_READ_DELAY
    // that the register holds in the cycle after the strobe
    function void take_requests(longint limit);
      longint strobe_cycle;
      while (run_of(next_request) >= 0 && strobe_exact(next_request) <= limit) begin
        strobe_cycle = strobe_exact(next_request);
        readout_ready[next_request - 1] = strobe_cycle + 9 + delay_at(strobe_cycle + 1);
        enqueue(next_request - 1, next_request);
        next_request++;
      end
    endfunction

    function int discards();
      return discarded.size();
    endfunction

    // where the first beat of the symbol's readout may be offered at the top port: t + 9 + d, or 8 cycles after
    // the lane transferred the last beat of the readout before, and never before the top port has sent that beat
    function void readout_window(longint symbol, output longint earliest, output longint latest);
      longint ready;
      ready = readout_ready[symbol];
      earliest = ready;
      latest = ready;
      if (previous_end != NEVER) begin
        earliest = previous_end_lo + 8 > earliest ? previous_end_lo + 8 : earliest;
        latest = previous_end_hi + 8 > latest ? previous_end_hi + 8 : latest;
        earliest = previous_end + 1 > earliest ? previous_end + 1 : earliest;
        latest = previous_end + 1 > latest ? previous_end + 1 : latest;
      end
    endfunction

    function string readout_rule(longint symbol);
      longint strobe_cycle;
      strobe_cycle = strobe_exact(symbol + 1);
      if (previous_end == NEVER) begin
        return $sformatf("strobe on sym_strobe in cycle %0d, UL_READ_DELAY %0d", strobe_cycle,
                         delay_at(strobe_cycle + 1));
      end
      return $sformatf("strobe on sym_strobe in cycle %0d, UL_READ_DELAY %0d, last beat of the readout before at the top in cycle %0d, at the lane in %s",
                       strobe_cycle, delay_at(strobe_cycle + 1), previous_end,
                       previous_end_lo == previous_end_hi ? $sformatf("cycle %0d", previous_end_lo)
                                                          : $sformatf("cycles %0d to %0d", previous_end_lo, previous_end_hi));
    endfunction

    // a readout whose first beat is offered at the top port in cycle offered. returns 0 when no strobe asked for it.
    // it began 7 cycles before, unless the top port still held the last beat of the readout before.
    function bit readout_begins(longint offered, output longint symbol, output longint earliest, output longint latest);
      take_requests(offered - 9);
      if (waiting.size() == 0) begin
        return 0;
      end
      symbol = waiting.pop_front();
      readout_window(symbol, earliest, latest);
      readout_offered[symbol] = offered;
      readout_begin_hi[symbol] = offered - 7;
      readout_begin_lo[symbol] = previous_end == NEVER || offered > previous_end + 1 ? offered - 7 : previous_end_lo + 1;
      begun_unjudged.push_back(symbol);
      return 1;
    endfunction

    // the last beat of a readout, transferred at the top port in cycle top and at the lane's port between
    // cycles lane_lo and lane_hi
    function void readout_ended(longint symbol, longint top, longint lane_lo, longint lane_hi);
      readout_last[symbol] = top;
      readout_end_lo[symbol] = lane_lo;
      readout_end_hi[symbol] = lane_hi;
      previous_end = top;
      previous_end_lo = lane_lo;
      previous_end_hi = lane_hi;
    endfunction

    // readouts that strobes asked for and that have not begun
    function bit readouts_pending();
      int r;
      take_requests(now - 12);
      if (waiting.size() > 0) begin
        return 1;
      end
      r = run_of(next_request);
      return r >= 0 && (run_final[r] != NEVER || strobe_exact(next_request) < now);
    endfunction

    function int waiting_count();
      return waiting.size();
    endfunction

    // the strobe whose request discarded the symbol's readout, -1 when it was not discarded
    function longint discarded_by(longint symbol);
      return discarded.exists(symbol) ? discarded[symbol] : -1;
    endfunction

    // what the symbol's readout gave for a PRB: a frame, -1 for zeros, -2 for data of no frame, -3 when not read
    function int seen_at(longint symbol, int prb);
      return observed.exists(key(symbol, prb)) ? observed[key(symbol, prb)] : -3;
    endfunction

    // frames

    // symbol whose sections a header names, if any could be accepted
    function bit target_symbol(int symbol_id_field, longint header_cycle, output longint target);
      longint current;
      longint index;
      current = -1;
      for (int r = run_base.size() - 1; r >= 0 && current < 0; r--) begin
        if (header_cycle >= run_lo[r] && run_final[r] != -1) begin
          index = (header_cycle - run_lo[r]) / run_period[r];
          if (run_final[r] != NEVER && index > run_final[r]) begin
            index = run_final[r];
          end
          current = run_base[r] + index;
        end
      end
      if (current < 0) begin
        return 0;
      end
      for (longint candidate = current - 2; candidate <= current + 1; candidate++) begin
        if (candidate >= 0 && symbol_id(candidate) == symbol_id_field) begin
          target = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // called when the frame's last beat has been transferred
    function void frame_sent(uplink_frame_info frame);
      frame.sent = 1;
      frame.id = frames.size();
      frames.push_back(frame);
      frame.has_target = 0;
      frame.accept = ACCEPT_MAYBE;
      forget();
      if (!frame.format_ok || frame.symbol_id > 13) begin
        return;
      end
      frame.has_target = target_symbol(frame.symbol_id, frame.header_cycle, frame.nominal);
      frame.target = frame.nominal;
    endfunction

    // a frame goes to the symbol that the set of its symbolId holds when its header is decided, which can be an
    // older symbol with the same symbolId, and is taken while that symbolId is the current one or the one before
    function accept_t acceptance(uplink_frame_info frame);
      longint decide_lo;
      longint decide_hi;
      longint ending;
      longint lo;
      longint hi;
      longint candidates[$];
      bit sure[$];
      bit window_in;
      bit window_out;
      open_t state;
      frame.target = frame.nominal;
      if (!frame.has_target) begin
        return ACCEPT_NO;
      end
      ending = window_end(frame.nominal);
      decide_lo = frame.header_cycle + decide_min;
      decide_hi = frame.header_cycle + decide_max;
      window_in = decide_lo >= strobe_late(frame.nominal) && (ending == NEVER || decide_hi < strobe_early(ending));
      window_out = decide_hi < strobe_early(frame.nominal) || (ending != NEVER && decide_lo >= strobe_late(ending));
      for (longint older = frame.nominal; older >= 0 && older >= frame.nominal - 8 * SYMBOLS_PER_SLOT; older--) begin
        if (symbol_id(older) == frame.symbol_id) begin
          state = open_state(older, lo, hi);
          if (state != OPEN_NO && lo <= decide_hi && close_late(older) > decide_lo) begin
            candidates.push_back(older);
            sure.push_back(state == OPEN_YES && hi <= decide_lo && close_early(older) > decide_hi);
          end
        end
      end
      if (window_out || candidates.size() == 0) begin
        return ACCEPT_NO;
      end
      frame.target = candidates[0];
      foreach (candidates[i]) begin
        if (sure[i]) begin
          frame.target = candidates[i];
        end
      end
      if (window_in && candidates.size() == 1 && sure[0]) begin
        return ACCEPT_YES;
      end
      return ACCEPT_MAYBE;
    endfunction

    // returns 0 when the PRB holds data that was never sent for it
    function bit observe(longint symbol_index, int prb, bit [383:0] pair, longint cycle, longint earliest_sample);
      longint prb_key;
      int found;
      prb_key = key(symbol_index, prb);
      observed_cycle[prb_key] = cycle;
      sample_lo[prb_key] = earliest_sample;
      if (pair == 384'h0) begin
        observed[prb_key] = -1;
        return 1;
      end
      // the frame is found by its data, and whether its set was this readout's is judged at the phase end
      found = -2;
      foreach (frames[f]) begin
        if (frames[f].start_prb <= prb && prb < frames[f].start_prb + frames[f].prbs_whole
            && frames[f].readout[prb - frames[f].start_prb] == pair) begin
          found = f;
        end
      end
      observed[prb_key] = found;
      if (found < 0) begin
        fail($sformatf("readout of symbol %s PRB %0d holds data that no frame carried", symbol_name(symbol_index), prb));
        return 0;
      end
      frames[found].seen_data = 1;
      return 1;
    endfunction

    // outcomes of one PRB over every resolution of the open races
    function void prb_paths(longint symbol_index, int prb, int index, int owner,
                            int late_sum, int dup_sum, ref int outcomes[$], ref int lates[$], ref int dups[$]);
      longint prb_key;
      uplink_frame_info frame;
      uplink_frame_info holder;
      int next_owner;
      prb_key = key(symbol_index, prb);
      if (index == claims[prb_key].frames.size()) begin
        settle(symbol_index, prb, owner, late_sum, dup_sum, outcomes, lates, dups);
        return;
      end
      frame = frames[claims[prb_key].frames[index]];
      if (frame.accept == ACCEPT_NO || (frame.accept == ACCEPT_MAYBE && !frame.seen_data)) begin
        prb_paths(symbol_index, prb, index + 1, owner, late_sum, dup_sum, outcomes, lates, dups);
      end
      if (frame.accept == ACCEPT_NO) begin
        return;
      end
      if (owner < 0) begin
        prb_paths(symbol_index, prb, index + 1, frame.id, late_sum, dup_sum, outcomes, lates, dups);
        return;
      end
      holder = frames[owner];
      if (!holder.fails()) begin
        prb_paths(symbol_index, prb, index + 1, owner, late_sum, dup_sum + 1, outcomes, lates, dups);
        return;
      end
      // a failed owner releases the PRB some cycles after its end
      if (frame.header_cycle > holder.end_cycle + release_max) begin
        prb_paths(symbol_index, prb, index + 1, frame.id, late_sum, dup_sum, outcomes, lates, dups);
      end else begin
        prb_paths(symbol_index, prb, index + 1, owner, late_sum, dup_sum + 1, outcomes, lates, dups);
        prb_paths(symbol_index, prb, index + 1, frame.id, late_sum, dup_sum, outcomes, lates, dups);
      end
    endfunction

    function void settle(longint symbol_index, int prb, int owner, int late_sum, int dup_sum,
                         ref int outcomes[$], ref int lates[$], ref int dups[$]);
      longint prb_key;
      longint commit_lo;
      longint commit_hi;
      longint sample_hi;
      uplink_frame_info frame;
      prb_key = key(symbol_index, prb);
      if (owner < 0 || frames[owner].fails()) begin
        outcomes.push_back(-1);
        lates.push_back(late_sum);
        dups.push_back(dup_sum);
        return;
      end
      frame = frames[owner];
      if (!observed.exists(prb_key)) begin
        outcomes.push_back(owner);
        lates.push_back(late_sum);
        dups.push_back(dup_sum);
        return;
      end
      commit_lo = frame.end_cycle + commit_min;
      commit_hi = frame.end_cycle + commit_max;
      sample_hi = observed_cycle[prb_key] - 1;
      if (commit_hi < sample_lo[prb_key]) begin
        outcomes.push_back(owner);
        lates.push_back(late_sum);
        dups.push_back(dup_sum);
      end else if (commit_lo > sample_hi) begin
        outcomes.push_back(-1);
        lates.push_back(late_sum + 1);
        dups.push_back(dup_sum);
      end else begin
        outcomes.push_back(owner);
        lates.push_back(late_sum);
        dups.push_back(dup_sum);
        outcomes.push_back(-1);
        lates.push_back(late_sum + 1);
        dups.push_back(dup_sum);
      end
    endfunction

    function string outcome_text(int outcome);
      if (outcome == -1) begin
        return "zeros";
      end
      if (outcome == -2) begin
        return "foreign data";
      end
      return $sformatf("frame %0d", outcome);
    endfunction

    // expected counter spans after every frame and readout has been seen
    function void judge(ref span_t late, ref span_t dup, ref span_t frames_committed, ref span_t window,
                        ref span_t symbol_drops, ref span_t format_drops, ref span_t prb_drops,
                        ref span_t error_frames, ref span_t zero_readouts, ref int exact_prbs, ref int data_prbs);
      int outcomes[$];
      int lates[$];
      int dups[$];
      int low;
      int high;
      int dup_low;
      int dup_high;
      bit any;
      string allowed;
      longint symbol_index;
      longint claim_key;
      int prb;
      open_t state;
      longint open_lo;
      longint open_hi;
      late = '{0, 0};
      dup = '{0, 0};
      frames_committed = '{0, 0};
      window = '{0, 0};
      symbol_drops = '{0, 0};
      format_drops = '{0, 0};
      prb_drops = '{0, 0};
      error_frames = '{0, 0};
      zero_readouts = '{0, 0};
      exact_prbs = 0;
      data_prbs = 0;
      foreach (frames[f]) begin
        frames[f].accept = acceptance(frames[f]);
        if (frames[f].accept == ACCEPT_MAYBE && frames[f].seen_data) begin
          frames[f].accept = ACCEPT_YES;
        end
        if (frames[f].accept == ACCEPT_NO && frames[f].seen_data) begin
          fail($sformatf("frame %0d (symbol %s, sent at cycle %0d) was outside its window but its data was read out",
                         f, symbol_name(frames[f].target), frames[f].header_cycle));
        end
      end
      claims.delete();
      foreach (frames[f]) begin
        for (int i = 0; i < frames[f].prbs_whole && frames[f].has_target; i++) begin
          if (frames[f].start_prb + i < GRID_PRBS) begin
            claim_key = key(frames[f].target, frames[f].start_prb + i);
            if (!claims.exists(claim_key)) begin
              claims[claim_key] = new();
            end
            claims[claim_key].frames.push_back(f);
          end
        end
      end
      foreach (observed[seen_key]) begin
        if (observed[seen_key] >= 0 && !claims.exists(seen_key)) begin
          fail($sformatf("readout of symbol %s PRB %0d gave frame %0d, which was written to symbol %s",
                         symbol_name(seen_key / 512 - 16), int'(seen_key % 512), observed[seen_key],
                         symbol_name(frames[observed[seen_key]].target)));
        end
      end
      foreach (frames[f]) begin
        if (!frames[f].format_ok) begin
          format_drops.low++;
          format_drops.high++;
        end else if (frames[f].symbol_id > 13) begin
          symbol_drops.low++;
          symbol_drops.high++;
        end else begin
          if (frames[f].accept == ACCEPT_NO) begin
            window.low++;
            window.high++;
          end else if (frames[f].accept == ACCEPT_MAYBE) begin
            window.high++;
          end
          add_span(frames_committed, frames[f].accept, frames[f].fails() ? 0 : 1);
          add_span(error_frames, frames[f].accept, frames[f].fails() ? 1 : 0);
          add_span(prb_drops, frames[f].accept, out_of_range(frames[f]));
        end
      end
      foreach (claims[prb_key]) begin
        symbol_index = prb_key / 512 - 16;
        prb = int'(prb_key % 512);
        outcomes.delete();
        lates.delete();
        dups.delete();
        prb_paths(symbol_index, prb, 0, -1, 0, 0, outcomes, lates, dups);
        any = 0;
        low = 1 << 30;
        high = 0;
        dup_low = 1 << 30;
        dup_high = 0;
        allowed = "";
        foreach (outcomes[i]) begin
          allowed = {allowed, " ", outcome_text(outcomes[i])};
          if (!observed.exists(prb_key) || observed[prb_key] == outcomes[i]) begin
            any = 1;
            low = lates[i] < low ? lates[i] : low;
            high = lates[i] > high ? lates[i] : high;
            dup_low = dups[i] < dup_low ? dups[i] : dup_low;
            dup_high = dups[i] > dup_high ? dups[i] : dup_high;
          end
        end
        if (!any) begin
          if (observed[prb_key] != -2) begin
            fail($sformatf("readout of symbol %s PRB %0d gave %s, expected one of:%s", symbol_name(symbol_index), prb,
                           outcome_text(observed[prb_key]), allowed));
          end
          continue;
        end
        late.low += low;
        late.high += high;
        dup.low += dup_low;
        dup.high += dup_high;
        if (observed.exists(prb_key)) begin
          if (outcomes.size() == 1) begin
            exact_prbs++;
          end
          if (observed[prb_key] >= 0) begin
            data_prbs++;
          end
        end
      end

      // a readout of a set that does not hold its symbol is sent as zeros, and a discarded one counts alike
      foreach (begun_unjudged[i]) begin
        symbol_index = begun_unjudged[i];
        state = open_state(symbol_index, open_lo, open_hi);
        if (symbol_index < 0 || state == OPEN_NO) begin
          zero_readouts.low++;
          zero_readouts.high++;
        end else if (state == OPEN_MAYBE) begin
          zero_readouts.high++;
        end
      end
      begun_unjudged.delete();
      zero_readouts.low += discards() - discards_judged;
      zero_readouts.high += discards() - discards_judged;
      discards_judged = discards();

      // a readout of a set that holds committed PRBs is never discarded
      foreach (frames[f]) begin
        if (frames[f].accept == ACCEPT_YES && !frames[f].fails() && discarded.exists(frames[f].target)) begin
          fail($sformatf("readout of symbol %s was discarded although frame %0d had committed PRBs to its set",
                         symbol_name(frames[f].target), f));
        end
      end
    endfunction

    static function void add_span(ref span_t span, input accept_t accept, input int amount);
      if (accept == ACCEPT_YES) begin
        span.low += amount;
        span.high += amount;
      end else if (accept == ACCEPT_MAYBE) begin
        span.high += amount;
      end
    endfunction

    // frames whose acceptance the bench could not decide from the port timing
    function string undecided();
      string text;
      text = "";
      foreach (frames[f]) begin
        if (frames[f].format_ok && frames[f].symbol_id <= 13 && frames[f].accept == ACCEPT_MAYBE) begin
          text = {text, $sformatf(" %0d(symbol %s PRB %0d+%0d)", f, symbol_name(frames[f].target), frames[f].start_prb, frames[f].prbs_whole)};
        end
      end
      return text;
    endfunction

    // frames whose PRBs came out partly as data and partly as zeros
    function int straddled();
      int count = 0;
      int data;
      int zeros;
      longint prb_key;
      foreach (frames[f]) begin
        data = 0;
        zeros = 0;
        if (frames[f].has_target && !frames[f].fails()) begin
          for (int i = 0; i < frames[f].prbs_whole; i++) begin
            prb_key = key(frames[f].target, frames[f].start_prb + i);
            if (observed.exists(prb_key)) begin
              if (observed[prb_key] == f) begin
                data++;
              end else if (observed[prb_key] == -1) begin
                zeros++;
              end
            end
          end
        end
        if (data > 0 && zeros > 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function int out_of_range(uplink_frame_info frame);
      int count = 0;
      for (int i = 0; i < frame.prbs_whole; i++) begin
        if (frame.start_prb + i >= GRID_PRBS) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage
