package xprop_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // valids, readies and acknowledges are checked from the first clock edge in reset, lasts from the release
  bit core_in_reset;
  bit ctrl_in_reset;
  bit core_released;
  int samples;
  int unknowns;

  localparam int REPORT_LIMIT = 20;

  // lane traffic. the period leaves room for a readout of 546 beats with iq_out_ready high seven cycles in eight, so
  // that each uplink set has opened again before the next frames for it arrive.
  localparam int SYMBOL_PERIOD = 1000;
  localparam int SLOT_SETTING = 1;
  localparam int TRAFFIC_DELAY = 40;
  localparam int DL_SECTION_PRBS [2] = '{32, 16};
  localparam int UL_FRAME_START [2] = '{0, 100};
  localparam int UL_FRAME_PRBS [2] = '{24, 16};

  // reset leaves the section table as it was, so every lane's table is written before the lane is enabled: two
  // downlink sections on every symbol, then one uplink section for each of symbols 1 to 5, so that the C-plane
  // sends at every strobe of the run
  localparam int SECTION_ENTRIES = 7;

  function automatic fhl_model_pkg::section_t section_entry(int entry);
    fhl_model_pkg::section_t word;
    word = '0;
    word.last = entry == SECTION_ENTRIES - 1;
    word.enable = 1'b1;
    word.re_mask = 12'hfff;
    word.beam_id = 11'(entry + 1);
    if (entry < 2) begin
      word.downlink = 1'b1;
      word.section_id = 12'(entry + 1);
      word.start_prb = 10'(entry == 0 ? 0 : DL_SECTION_PRBS[0]);
      word.num_prb = 8'(DL_SECTION_PRBS[entry]);
      word.start_symbol = 4'd0;
      word.num_symbol = 4'd14;
    end else begin
      word.section_id = 12'(entry + 8);
      word.start_prb = 10'(UL_FRAME_START[0]);
      word.num_prb = 8'(UL_FRAME_PRBS[0]);
      word.start_symbol = 4'(entry - 1);
      word.num_symbol = 4'd1;
    end
    return word;
  endfunction

  // lane registers after the table, LANE_CTRL last. every lane runs downlink, uplink and C-plane, and the odd lanes
  // tag their egress.
  localparam int SETTINGS = 7;
  localparam int SETTING_OFFSETS [SETTINGS] = '{10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007, 10'h001};

  function automatic logic [31:0] setting_value(int lane, int index);
    case (index)
      0: return 32'h0200 | lane;
      1: return 32'h1122_3344 ^ (lane << 8);
      2: return 32'h0600 | lane;
      3: return 32'h5566_7788 ^ (lane << 8);
      4: return 32'hE000 | lane;
      5: return 32'h0A00 | lane;
      default: return {28'd0, lane % 2 == 1, 3'b111};
    endcase
  endfunction

  // counters read after the run. one with rule 1 must be above zero, so that its path carried traffic, and one with
  // rule 2 must be zero, so that the stimulus was well formed.
  localparam int COUNTERS = 8;
  localparam int COUNTER_OFFSETS [COUNTERS] = '{10'h010, 10'h011, 10'h012, 10'h019, 10'h01A, 10'h01B, 10'h01C,
                                               10'h01D};
  localparam string COUNTER_NAMES [COUNTERS] = '{"UL_FRAMES", "UL_DROP_FORMAT", "UL_DROP_WINDOW", "DL_PRBS",
                                                "DL_UPLANE", "DL_CPLANE", "DL_SHORT", "DL_EXTRA"};
  localparam int COUNTER_RULES [COUNTERS] = '{1, 2, 0, 1, 1, 1, 2, 2};

  function automatic int counter_failures(string where, logic [31:0] values [COUNTERS]);
    string text = "";
    int failures = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      text = {text, $sformatf(" %s %0d", COUNTER_NAMES[i], values[i])};
    end
    $display("xprop: %s%s", where, text);
    for (int i = 0; i < COUNTERS; i++) begin
      if ($isunknown(values[i])) begin
        $display("xprop: %s %s is unknown", where, COUNTER_NAMES[i]);
        failures++;
      end else if (COUNTER_RULES[i] == 1 && values[i] == 0) begin
        $display("xprop: %s %s is zero, so that path carried no traffic", where, COUNTER_NAMES[i]);
        failures++;
      end else if (COUNTER_RULES[i] == 2 && values[i] != 0) begin
        $display("xprop: %s %s is %0d, so the stimulus was not well formed", where, COUNTER_NAMES[i], values[i]);
        failures++;
      end
    end
    return failures;
  endfunction

  // register state of the copy with scan_in unknown, against the copy with scan_in at 0
  localparam string DUT_COPY = "u_dut";
  localparam string REFERENCE_COPY = "u_reference";
  localparam int PROBE_REGISTERS = 256;

  int scope_ids [string];
  bit [PROBE_REGISTERS-1:0] reference_known [int];
  int register_samples;
  int register_unknowns;

  function automatic int scope_id(string scope);
    if (!scope_ids.exists(scope)) begin
      scope_ids[scope] = scope_ids.num();
    end
    return scope_ids[scope];
  endfunction

  // a probe's path is the bench, the copy, then the scope inside the copy
  function automatic void split_path(string path, output string copy, output string scope);
    int first = -1;
    int second = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        if (first < 0) begin
          first = i;
        end else begin
          second = i;
          break;
        end
      end
    end
    copy = second > first + 1 ? path.substr(first + 1, second - 1) : "";
    scope = second > 0 ? path.substr(second + 1, path.len() - 1) : path;
  endfunction

  function automatic void check(string scope, string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xprop: %0.3f ns %s.%s is %b", $realtime, scope, name, value);
      end
    end
  endfunction

endpackage
