`timescale 1ns/1ps

module fhl_tb;

  import fhl_model_pkg::*;
  import fhl_tb_pkg::*;

  localparam int LANES = 8;
  localparam int LANE_BASE = 14'h2000;

  localparam int TOP_ID = 14'h0000;
  localparam int TIMER_CTRL = 14'h0001;
  localparam int SYM_PERIOD = 14'h0002;
  localparam int SLOT_CONFIG = 14'h0003;
  localparam int HUB_STALE = 14'h0004;
  localparam int SCRATCH = 14'h0005;

  localparam int LANE_ID = 10'h000;
  localparam int LANE_CTRL = 10'h001;
  localparam int ETH_DST_HI = 10'h002;
  localparam int ETH_DST_LO = 10'h003;
  localparam int ETH_SRC_HI = 10'h004;
  localparam int ETH_SRC_LO = 10'h005;
  localparam int VLAN_TCI = 10'h006;
  localparam int EAXC_ID = 10'h007;
  localparam int UL_READ_DELAY = 10'h008;
  localparam int LANE_STATUS = 10'h009;
  localparam int UL_FRAMES = 10'h010;
  localparam int UL_DROP_FORMAT = 10'h011;
  localparam int UL_DROP_WINDOW = 10'h012;
  localparam int UL_DROP_SYMBOL = 10'h013;
  localparam int UL_DROP_PRB = 10'h014;
  localparam int UL_LATE = 10'h015;
  localparam int UL_ERROR_FRAMES = 10'h016;
  localparam int UL_DUP_PRB = 10'h017;
  localparam int UL_ZERO_READOUT = 10'h018;
  localparam int DL_PRBS = 10'h019;
  localparam int DL_UPLANE = 10'h01A;
  localparam int DL_CPLANE = 10'h01B;
  localparam int DL_SHORT = 10'h01C;
  localparam int DL_EXTRA = 10'h01D;
  localparam int DL_CPLANE_LOST = 10'h01E;
  localparam int TABLE_BASE = 10'h200;

  // end-to-end downlink latency at the top ports: iq_in station, lane input register, L_DL, E_DL
  localparam int DL_END_TO_END = 1 + 1 + L_DL + E_DL;
  localparam int CAPTURE_HOPS = 8;

  // the hub writes a top register and puts a lane command on hub_req in the same cycle, HUB_DELAY cycles
  // after the register port takes the request. hub_* and sym_* then pass the same station stages to the lane,
  // and the first strobe leaves the timer a cycle after TIMER_CTRL is written.
  localparam int HUB_DELAY = 3;
  localparam int STATION_STAGES = 4;
  localparam int LANE_REQ = HUB_DELAY + STATION_STAGES;
  localparam int WRITE_ACTS = LANE_REQ + 1;
  localparam int FIRST_STROBE = HUB_DELAY + 1 + STATION_STAGES;

  // strobe to first C-plane beat, bounds assumed by the bench
  localparam int STROBE_LAG_MIN = 2;
  localparam int STROBE_LAG_MAX = 40;

  // latency samples stay clear of C-plane walks and of table accesses from the register port. an access
  // abandoned by ctrl_rst_n can still reach the table after its request has dropped.
  localparam int WALK_SETTLE = 16;
  localparam int TABLE_SETTLE = 32;

  // clocks and resets

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  real  core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // +ctrl_ps moves ctrl_clk off 4.0 ns, so that its edges drift across the core_clk cycle
  real  ctrl_period = 4.0;
  bit   ctrl_drift = 0;

  initial begin
    int ctrl_ps;
    if ($value$plusargs("ctrl_ps=%d", ctrl_ps)) begin
      ctrl_period = ctrl_ps / 1000.0;
      ctrl_drift = 1;
    end
    forever begin
      #(ctrl_period / 2.0);
      ctrl_clk = ~ctrl_clk;
    end
  end

  // an acknowledge at one of the first four ctrl_clk edges after rst_n falls is for an access done before it
  // (Interfaces of the lane array, Reset behaviour). reset_edge is the number of edges before the reset, so
  // the first edge after it has that index.
  function automatic bit acked_before_core_reset(bit acked, longint ack_edge, longint reset_edge);
    return acked && ack_edge - reset_edge < 4;
  endfunction

  // dut

  fhl_reg_if              reg_bus (.ctrl_clk(ctrl_clk));
  register_master         master;

  assign reg_bus.ctrl_rst_n = ctrl_rst_n;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [67:0]            scan_in = '0;
  wire  [67:0]            scan_out;
  wire  [LANES-1:0]       mac_tx_valid;
  logic [LANES-1:0]       mac_tx_ready = '0;
  wire  [128*LANES-1:0]   mac_tx_data;
  wire  [LANES-1:0]       mac_tx_last;
  wire  [4*LANES-1:0]     mac_tx_empty;
  logic [LANES-1:0]       mac_rx_valid = '0;
  wire  [LANES-1:0]       mac_rx_ready;
  logic [128*LANES-1:0]   mac_rx_data = '0;
  logic [LANES-1:0]       mac_rx_last = '0;
  logic [4*LANES-1:0]     mac_rx_empty = '0;
  logic [LANES-1:0]       mac_rx_error = '0;
  logic [LANES-1:0]       iq_in_valid = '0;
  wire  [LANES-1:0]       iq_in_ready;
  logic [192*LANES-1:0]   iq_in_data = '0;
  logic [LANES-1:0]       iq_in_last = '0;
  wire  [LANES-1:0]       iq_out_valid;
  logic [LANES-1:0]       iq_out_ready = '0;
  wire  [192*LANES-1:0]   iq_out_data;
  wire  [LANES-1:0]       iq_out_last;
  logic                   cap_in_valid = 1'b0;
  logic [15:0]            cap_in_tag = '0;
  logic [255:0]           cap_in_data = '0;
  wire                    cap_out_valid;
  wire  [15:0]            cap_out_tag;
  wire  [255:0]           cap_out_data;

  fhl_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .reg_req       (reg_bus.req),
    .reg_we        (reg_bus.we),
    .reg_addr      (reg_bus.addr),
    .reg_wdata     (reg_bus.wdata),
    .reg_ack       (reg_bus.ack),
    .reg_rdata     (reg_bus.rdata),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_data   (mac_tx_data),
    .mac_tx_last   (mac_tx_last),
    .mac_tx_empty  (mac_tx_empty),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_last   (mac_rx_last),
    .mac_rx_empty  (mac_rx_empty),
    .mac_rx_error  (mac_rx_error),
    .iq_in_valid   (iq_in_valid),
    .iq_in_ready   (iq_in_ready),
    .iq_in_data    (iq_in_data),
    .iq_in_last    (iq_in_last),
    .iq_out_valid  (iq_out_valid),
    .iq_out_ready  (iq_out_ready),
    .iq_out_data   (iq_out_data),
    .iq_out_last   (iq_out_last),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_tag   (cap_out_tag),
    .cap_out_data  (cap_out_data)
  );

  // bench state

  string         test_name;
  int            seed;
  int            errors = 0;
  longint        cycle = 0;
  random_source  rng;
  random_source  lane_rng[LANES];
  random_source  rx_rng[LANES];
  random_source  iq_rng[LANES];
  random_source  tx_rng[LANES];
  random_source  out_rng[LANES];
  downlink_model dl[LANES];
  uplink_model   ul[LANES];

  bit            timer_known = 0;
  bit            calibrating = 0;
  longint        strobe_lo = 0;
  longint        strobe_hi = 0;
  int            sym_period = 1000;
  int            slot_config = 1;
  int            read_delay[LANES];
  bit [3:0]      lane_ctrl[LANES];
  longint        timer_request = 0;
  longint        final_strobe = -1;
  bit            timer_stopped = 1;

  // stream drivers and sinks
  rx_job         rx_queue[LANES][$];
  rx_job         rx_current[LANES];
  rx_job         rx_ended[LANES];
  bit            rx_taken_before[LANES];
  int            rx_skid_beats[LANES];
  int            rx_idle_percent[LANES];
  longint        rx_last_end[LANES];
  iq_job         iq_queue[LANES][$];
  iq_job         iq_current[LANES];
  int            iq_idle_percent[LANES];
  longint        iq_last_valid[LANES];
  int            iq_job_count = 0;

  int            tx_ready_percent[LANES];
  int            tx_ready_every[LANES];
  longint        tx_hold_start[LANES];
  longint        tx_hold_end[LANES];
  int            out_ready_percent[LANES];
  int            out_ready_every[LANES];
  longint        out_hold_start[LANES];
  longint        out_hold_end[LANES];

  tx_message     tx_partial[LANES];
  tx_message     uplane_received[LANES][$];
  longint        tx_valid_since[LANES];
  longint        tx_last_end[LANES];
  longint        tx_ready_low_last[LANES];
  longint        tx_cplane_end[LANES];
  longint        table_request_last[LANES];
  bit            tx_prev_valid[LANES];
  bit            tx_prev_ready[LANES];
  bit            tx_prev_last[LANES];
  bit [127:0]    tx_prev_data[LANES];
  bit [3:0]      tx_prev_empty[LANES];
  longint        tx_uplane_after_strobe[LANES];
  longint        first_beat_after_start[LANES];
  longint        cplane_starts[LANES][$];

  bit            out_active[LANES];
  int            out_beat[LANES];
  longint        out_symbol[LANES];
  int            out_ready_high[LANES];
  longint        out_shown[LANES];
  longint        out_shown_before[LANES];
  int            readouts_seen[LANES];
  longint        out_first_cycle[LANES];
  longint        out_offered[LANES];
  longint        out_prb_cycle[LANES][GRID_PRBS];
  bit [191:0]    out_first_half[LANES];
  bit            out_slow[LANES];
  bit            out_prev_valid[LANES];
  bit            out_prev_ready[LANES];
  bit [191:0]    out_prev_data[LANES];
  bit            out_prev_last[LANES];
  bit            compare_readouts = 0;
  longint        readout_base[longint];
  int            readout_base_lane[longint];
  int            readouts_compared = 0;

  prb_log        dl_log[LANES][longint];
  prb_log        ul_log[LANES][longint];
  int            latency_samples[LANES][$];
  int            latency_entries[int];

  // capture bus
  bit            cap_hist_valid[16];
  bit [15:0]     cap_hist_tag[16];
  bit [255:0]    cap_hist_data[16];
  bit [15:0]     cap_tag_counter = 0;
  int            cap_latency_min = 1000;
  int            cap_latency_max = -1;
  longint        cap_checked = 0;

  // reset tracking
  int            rst_low_edges = 0;
  bit            powering_up = 1;
  int            after_release = 0;
  longint        core_reset_cycle = -100;
  longint        core_reset_edge = -1;
  int            ctrl_low_edges = 0;
  bit            ctrl_reset_acted = 0;
  int            core_low_at_ctrl = 0;

  // register port
  bit            reg_ack_prev = 0;
  int            acks_after_core_reset = 0;
  int            stale_total = 0;

  // uplink counters carried between phases
  span_t         ul_carry[LANES][9];
  int            ul_last_data[LANES];
  int            ul_last_straddled[LANES];
  bit            record_cplane = 0;
  bit            background_done = 1;
  int            error_print_limit = 60;
  bit            test_started = 0;
  longint        uplane_gaps = 0;
  bit            test_finished = 0;
  longint        test_begin_cycle = 0;
  longint        cplane_seen_cycle[$];
  longint        cplane_seen_symbol[$];
  span_t         ul_last_late[LANES];
  iq_job         iq_jobs_by_id[int];

  // register port issue and exact strobe timing
  longint        issue_cycle = -1;
  longint        issue_edge = -1;
  bit            req_at_edge = 0;
  bit [15:0]     issue_phases = 0;
  bit [15:0]     reset_phases = 0;
  bit            reset_in_access = 0;
  bit            reset_tests = 0;
  longint        timer_issue = -1;
  bit            timer_running = 0;
  int            period_register = 1000;
  int            run_period = 1000;
  bit            cplane_capture = 0;
  tx_message     cplane_captured[$];

  task automatic fail(string text);
    errors++;
    if (errors <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic note(string text);
    $display("NOTE  cycle %0d: %s", cycle, text);
  endtask

  function automatic longint strobe_early(longint symbol_index);
    return strobe_lo + symbol_index * sym_period;
  endfunction

  function automatic longint strobe_late(longint symbol_index);
    return strobe_hi + symbol_index * sym_period;
  endfunction

  // the last strobe that may have happened by a cycle
  function automatic longint latest_strobe(longint at_cycle);
    longint index;
    if (!timer_known || at_cycle < strobe_lo) begin
      return -1;
    end
    index = (at_cycle - strobe_lo) / sym_period;
    if (timer_stopped && final_strobe >= 0 && index > final_strobe) begin
      index = final_strobe;
    end
    return index;
  endfunction

  // clock edges seen, in ps. ctrl_slots holds for each ctrl_clk edge the core cycle that follows it.
  longint        ctrl_slots[$];
  longint        ctrl_edge_ps[$];
  longint        core_edge_ps = -1;
  longint        core_step_ps = 0;
  longint        core_edges_seen = 0;

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge core_clk) begin
    longint now;
    now = now_ps();
    if (core_edge_ps >= 0) begin
      core_step_ps = now - core_edge_ps;
    end
    core_edge_ps = now;
    core_edges_seen = cycle + 1;
    cycle <= cycle + 1;
  end

  // an edge not yet seen is placed from the last periods seen, which the bench's clocks keep exactly
  function automatic longint edge_ps(longint index);
    longint last;
    last = ctrl_edge_ps.size() - 1;
    if (index <= last) begin
      return ctrl_edge_ps[index];
    end
    return ctrl_edge_ps[last] + (index - last) * (ctrl_edge_ps[last] - ctrl_edge_ps[last - 1]);
  endfunction

  function automatic longint edge_slot(longint index);
    if (index < ctrl_slots.size()) begin
      return ctrl_slots[index];
    end
    return core_edges_seen + 1 + (edge_ps(index) - core_edge_ps) / core_step_ps;
  endfunction

  // ps from the last core_clk edge up to a ctrl_clk edge
  function automatic longint edge_phase(longint index);
    longint offset;
    offset = (edge_ps(index) - core_edge_ps) % core_step_ps;
    return offset < 0 ? offset + core_step_ps : offset;
  endfunction

  function automatic bit on_clock_edge(longint at);
    longint ctrl_step_ps;
    if (core_step_ps <= 0 || ctrl_edge_ps.size() < 2) begin
      return 0;
    end
    ctrl_step_ps = ctrl_edge_ps[$] - ctrl_edge_ps[$ - 1];
    return (at - core_edge_ps) % core_step_ps == 0 || (at - ctrl_edge_ps[$]) % ctrl_step_ps == 0;
  endfunction

  // a reset that changes on a rising clock edge would leave its order against the flops to the simulator,
  // so it is moved on by a picosecond
  task automatic clear_of_edges(real length_ns);
    real length_ps;
    length_ps = length_ns * 1000.0;
    while (on_clock_edge(now_ps()) || on_clock_edge(now_ps() + longint'(length_ps))) begin
      #0.001;
    end
  endtask

  // reset window at the top ports
  // outputs read at an edge were set by the edge before, so the window covers the
  // reads from the second edge after rst_n falls to the fifth edge after it rises.
  // at power-up a synchronizer that starts low sees no falling edge in simulation,
  // so the window is judged one edge later there.

  always @(posedge core_clk) begin
    bit quiet;
    quiet = rst_low_edges >= (powering_up ? 2 : 1) && (!rst_n || after_release < 5);
    if (quiet) begin
      if (mac_tx_valid !== '0 || iq_out_valid !== '0 || cap_out_valid !== 1'b0) begin
        fail($sformatf("valid output high during or just after rst_n (mac_tx %b iq_out %b cap %b)",
                       mac_tx_valid, iq_out_valid, cap_out_valid));
      end
      if (mac_rx_ready !== '0 || iq_in_ready !== '0) begin
        fail($sformatf("ready output high during or just after rst_n (mac_rx %b iq_in %b)", mac_rx_ready, iq_in_ready));
      end
    end
    if (!rst_n) begin
      after_release <= 0;
      core_reset_cycle <= cycle;
      rst_low_edges <= rst_low_edges + 1;
    end else begin
      if (after_release < 1000) begin
        after_release <= after_release + 1;
      end
      if (after_release >= 5) begin
        rst_low_edges <= 0;
        powering_up <= 0;
      end
    end
  end

  // reg_ack read here was set by the previous ctrl_clk edge. after rst_n falls it may
  // still rise at one of the next four edges, for an access already carried out.
  // at power-up the read at the first edge was set by no edge and holds the flop's
  // start value, so reg_ack is judged only after an edge with ctrl_rst_n low.
  always @(posedge ctrl_clk) begin
    if (ctrl_reset_acted) begin
      if (ctrl_low_edges >= 1 && reg_bus.ack !== 1'b0) begin
        fail($sformatf("reg_ack high during ctrl_rst_n (at %0t, address %h)", $realtime, reg_bus.addr));
      end
      if (!rst_n && core_low_at_ctrl >= 5 && reg_bus.ack !== 1'b0) begin
        fail($sformatf("reg_ack high more than four ctrl_clk edges into rst_n (at %0t, address %h)", $realtime, reg_bus.addr));
      end
      if (reg_bus.ack === 1'b1) begin
        if (reg_ack_prev) begin
          fail("reg_ack high for two cycles");
        end
        if (!reg_bus.req) begin
          fail("reg_ack without a request");
        end
        if (!master.open) begin
          fail("reg_ack for an access that is not open");
        end
      end
      if (reg_bus.ack !== 1'b0 && reg_bus.ack !== 1'b1 && ctrl_rst_n && rst_n && ctrl_low_edges == 0) begin
        fail("reg_ack unknown");
      end
    end
    reg_ack_prev <= (reg_bus.ack === 1'b1);
    ctrl_low_edges <= ctrl_rst_n ? 0 : ctrl_low_edges + 1;
    core_low_at_ctrl <= rst_n ? 0 : core_low_at_ctrl + 1;
    if (!ctrl_rst_n) begin
      ctrl_reset_acted <= 1;
    end
  end

  // last core cycle with a request open for a lane's section table
  always @(posedge core_clk) begin
    if (reg_bus.req === 1'b1 && reg_bus.addr[13] && reg_bus.addr[9]) begin
      table_request_last[reg_bus.addr[12:10]] <= cycle;
    end
  end

  // the core cycle that follows the ctrl_clk edge at which the register port takes a request. the port
  // takes it at the first edge that sees reg_req, provided the last acknowledge has settled.
  always @(posedge ctrl_clk) begin
    longint now;
    now = now_ps();
    if (core_step_ps > 0 && (now - core_edge_ps) % core_step_ps == 0) begin
      fail("ctrl_clk rises with core_clk, so the order of the crossing flops is the simulator's");
    end
    if (ctrl_slots.size() >= 2 && edge_slot(ctrl_slots.size()) != cycle + 1) begin
      fail($sformatf("ctrl_clk edge before core cycle %0d, placed before %0d", cycle + 1, edge_slot(ctrl_slots.size())));
    end
    ctrl_slots.push_back(cycle + 1);
    ctrl_edge_ps.push_back(now);
    if (reg_bus.req === 1'b1 && !req_at_edge) begin
      issue_cycle = cycle + 1;
      issue_edge = ctrl_slots.size() - 1;
      issue_phases[(now - core_edge_ps) * 16 / core_step_ps] = 1'b1;
      if (reg_bus.we === 1'b1) begin
        write_taken(int'(reg_bus.addr), reg_bus.wdata);
      end
    end
    req_at_edge = reg_bus.req === 1'b1;
  end

  // the uplink models follow the timer and UL_READ_DELAY from the cycle in which the port takes each write,
  // before any strobe that the write changes can reach a lane
  function automatic void write_taken(int address, bit [31:0] data);
    longint elapsed;
    longint last;
    if (address == SYM_PERIOD) begin
      period_register = int'(data[16:0]);
    end
    if (address == TIMER_CTRL && data[0] && !timer_running) begin
      timer_running = 1;
      timer_issue = issue_cycle;
      run_period = period_register;
      for (int lane = 0; lane < LANES; lane++) begin
        ul[lane].timer_start(issue_cycle + FIRST_STROBE, run_period);
      end
    end else if (address == TIMER_CTRL && !data[0] && timer_running) begin
      timer_running = 0;
      elapsed = issue_cycle - timer_issue - 1;
      last = elapsed < 0 ? -1 : elapsed / run_period;
      for (int lane = 0; lane < LANES; lane++) begin
        ul[lane].timer_stop(last);
      end
    end
    if (address[13] && address[9:0] == UL_READ_DELAY) begin
      ul[address[12:10]].delay_change(issue_cycle + WRITE_ACTS, int'(data[11:0]));
    end
  endfunction

  // bounds on the core cycles from the register port taking the last access to the hub's answer. the answer
  // is seen at the second ctrl_clk edge before reg_ack rises and missed at the third.
  function automatic longint answer_earliest();
    return ctrl_slots[master.ack_edge - 3] - ctrl_slots[issue_edge];
  endfunction

  function automatic longint answer_latest();
    return ctrl_slots[master.ack_edge - 2] - 1 - ctrl_slots[issue_edge];
  endfunction

  // capture bus

  always @(posedge core_clk) begin
    int slot;
    int latency;
    int source;
    bit [255:0] cap_word;
    slot = int'(cycle % 16);
    cap_hist_valid[slot] <= cap_in_valid;
    cap_hist_tag[slot] <= cap_in_tag;
    cap_hist_data[slot] <= cap_in_data;
    if (rst_n && after_release >= 3 && cycle - core_reset_cycle > 24) begin
      source = int'((cycle - CAPTURE_HOPS) % 16);
      if (cap_out_valid === 1'b1) begin
        latency = int'((cycle[15:0] - 16'd1 - cap_out_tag) & 16'hFFFF);
        if (latency < cap_latency_min) begin
          cap_latency_min = latency;
        end
        if (latency > cap_latency_max) begin
          cap_latency_max = latency;
        end
        if (!cap_hist_valid[source] || cap_hist_tag[source] != cap_out_tag || cap_hist_data[source] != cap_out_data) begin
          fail($sformatf("capture bus: output tag %h does not match the input %0d cycles earlier (latency by tag %0d)",
                         cap_out_tag, CAPTURE_HOPS, latency));
        end
        cap_checked++;
      end else if (cap_hist_valid[source]) begin
        fail("capture bus: a valid beat was lost");
      end
    end
    if (rst_n) begin
      cap_in_valid <= rng.chance(70);
    end else begin
      cap_in_valid <= 1'b0;
    end
    cap_in_tag <= cap_tag_counter;
    cap_tag_counter <= cap_tag_counter + 1;
    for (int part = 3; part >= 0; part--) begin
      cap_word[64 * part +: 64] = rng.next();
    end
    cap_in_data <= cap_word;
  end

  // mac_rx driver

  task automatic rx_step(int lane);
    rx_job job;
    bit transferred;
    bit [127:0] data;
    int remaining;
    transferred = mac_rx_valid[lane] && mac_rx_ready[lane] === 1'b1;

    // mac_rx_ready falls in the cycle after a beat that the parser could not take, which then waits in its skid entry
    if (rst_n && rx_ended[lane] != null && mac_rx_ready[lane] === 1'b0) begin
      rx_ended[lane].last_skidded = 1;
    end
    if (rst_n && rx_taken_before[lane] && mac_rx_ready[lane] === 1'b0) begin
      rx_skid_beats[lane]++;
    end
    rx_taken_before[lane] = transferred;
    rx_ended[lane] = null;
    if (!rst_n) begin
      rx_current[lane] = null;
      mac_rx_valid[lane] <= 1'b0;
      mac_rx_last[lane] <= 1'b0;
      mac_rx_error[lane] <= 1'b0;
      return;
    end
    if (transferred && rx_current[lane] != null) begin
      job = rx_current[lane];
      job.offset += 16;
      if (job.header_cycle < 0 && job.offset >= job.header_bytes) begin
        job.header_cycle = cycle;
      end
      while (job.prbs_done < job.prb_count && job.offset >= job.header_bytes + PRB_BYTES * (job.prbs_done + 1)) begin
        if (job.measured) begin
          ul_log[lane][job.symbol_index].times.push_back(cycle);
        end
        job.prbs_done++;
      end
      if (job.offset >= job.bytes.size()) begin
        job.end_cycle = cycle;
        if (job.header_cycle < 0) begin
          job.header_cycle = cycle;
        end
        if (job.info != null) begin
          job.info.header_cycle = job.header_cycle;
          job.info.end_cycle = cycle;
          ul[lane].frame_sent(job.info);
        end
        rx_ended[lane] = job;
        rx_current[lane] = null;
        rx_last_end[lane] = cycle;
      end
    end
    if (mac_rx_valid[lane] && !transferred) begin
      return;
    end
    if (rx_current[lane] == null && rx_queue[lane].size() > 0) begin
      if (rx_queue[lane][0].not_before <= cycle + 1 && rx_last_end[lane] + rx_queue[lane][0].gap_before <= cycle) begin
        rx_current[lane] = rx_queue[lane].pop_front();
        if (rx_current[lane].measured && !ul_log[lane].exists(rx_current[lane].symbol_index)) begin
          ul_log[lane][rx_current[lane].symbol_index] = new();
        end
      end
    end
    job = rx_current[lane];
    if (job == null || rx_rng[lane].chance(rx_idle_percent[lane])) begin
      mac_rx_valid[lane] <= 1'b0;
      mac_rx_last[lane] <= 1'b0;
      mac_rx_error[lane] <= 1'b0;
      return;
    end
    data = '0;
    for (int i = 0; i < 16; i++) begin
      if (job.offset + i < job.bytes.size()) begin
        data[127 - 8 * i -: 8] = job.bytes[job.offset + i];
      end
    end
    remaining = job.bytes.size() - job.offset;
    mac_rx_valid[lane] <= 1'b1;
    mac_rx_data[128 * lane +: 128] <= data;
    mac_rx_last[lane] <= remaining <= 16;
    mac_rx_empty[4 * lane +: 4] <= remaining <= 16 ? 4'(16 - remaining) : 4'd0;
    mac_rx_error[lane] <= remaining <= 16 ? job.error : 1'b0;
  endtask

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_step(lane);
    end
  end

  // iq_in driver

  task automatic place_job(int lane, iq_job job, longint upper);
    longint lower;
    longint symbol_index;
    lower = job.first_cycle + 1;
    job.placed = 1;
    if (!timer_known) begin
      symbol_index = 0;
    end else begin
      symbol_index = lower >= strobe_lo ? (lower - strobe_lo) / sym_period : 0;
      if (timer_stopped && final_strobe >= 0 && symbol_index > final_strobe) begin
        symbol_index = final_strobe;
      end
      if (lower < strobe_late(symbol_index) || (upper >= strobe_early(symbol_index + 1) && !(timer_stopped && symbol_index == final_strobe))) begin
        fail($sformatf("lane %0d: downlink symbol %0d started between cycles %0d and %0d, not clearly inside one symbol",
                       lane, job.symbol_index, lower, upper));
      end
    end
    if (symbol_index != job.symbol_index) begin
      fail($sformatf("lane %0d: downlink job planned for symbol %0d started in symbol %0d", lane, job.symbol_index, symbol_index));
    end
    dl[lane].add_symbol(symbol_index, job.compressed, job.id);
    match_uplane(lane);
  endtask

  task automatic iq_step(int lane);
    iq_job job;
    bit transferred;
    int pair_index;
    transferred = iq_in_valid[lane] && iq_in_ready[lane] === 1'b1;
    if (!rst_n) begin
      iq_current[lane] = null;
      iq_in_valid[lane] <= 1'b0;
      iq_in_last[lane] <= 1'b0;
      iq_last_valid[lane] = cycle;
      return;
    end
    if (iq_in_valid[lane]) begin
      iq_last_valid[lane] = cycle;
    end
    if (transferred && iq_current[lane] != null) begin
      job = iq_current[lane];
      job.beats_sent++;
      if (job.beats_sent == 1) begin
        job.first_cycle = cycle;
      end
      if (job.beats_sent % 2 == 0 || job.beats_sent == job.beats_total) begin
        job.second_cycles.push_back(cycle);
        if (job.measured) begin
          dl_log[lane][job.symbol_index].times.push_back(cycle);
        end
      end
      if (!job.placed && (job.beats_sent == 3 || job.beats_sent == job.beats_total)) begin
        place_job(lane, job, cycle);
      end
      if (job.beats_sent == job.beats_total) begin
        iq_current[lane] = null;
      end
    end
    if (iq_in_valid[lane] && !transferred) begin
      return;
    end
    if (iq_current[lane] == null && iq_queue[lane].size() > 0) begin
      if (iq_queue[lane][0].not_before <= cycle + 1) begin
        iq_current[lane] = iq_queue[lane].pop_front();
        iq_current[lane].idle_before = cycle + 1 - iq_last_valid[lane];
        if (iq_current[lane].measured && !dl_log[lane].exists(iq_current[lane].symbol_index)) begin
          dl_log[lane][iq_current[lane].symbol_index] = new();
        end
      end
    end
    job = iq_current[lane];
    if (job == null || (job.beats_sent > 0 && iq_rng[lane].chance(iq_idle_percent[lane]))) begin
      iq_in_valid[lane] <= 1'b0;
      iq_in_last[lane] <= 1'b0;
      return;
    end
    pair_index = job.beats_sent / 2;
    iq_in_valid[lane] <= 1'b1;
    iq_in_data[192 * lane +: 192] <= job.beats_sent % 2 == 0 ? job.pairs[pair_index][191:0] : job.pairs[pair_index][383:192];
    iq_in_last[lane] <= job.beats_sent == job.beats_total - 1;
  endtask

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      iq_step(lane);
    end
  end

  // mac_tx sink

  function automatic bit ready_next(random_source source, int percent, int every, longint hold_start, longint hold_end);
    longint next_cycle;
    next_cycle = cycle + 1;
    if (next_cycle >= hold_start && next_cycle < hold_end) begin
      return 1'b0;
    end
    if (every > 0) begin
      return next_cycle % every == 0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return source.chance(percent);
  endfunction

  function automatic int first_difference(bytes_t expected, bytes_t received);
    for (int i = 0; i < expected.size() && i < received.size(); i++) begin
      if (expected[i] != received[i]) begin
        return i;
      end
    end
    return expected.size() < received.size() ? expected.size() : received.size();
  endfunction

  task automatic report_mismatch(int lane, string plane, expected_message expected, tx_message received);
    int at;
    at = first_difference(expected.bytes, received.bytes);
    fail($sformatf("lane %0d: %s message (symbol %0d, section entry %0d) differs at byte %0d: expected %0d bytes %s..., got %0d bytes %s...",
                   lane, plane, expected.symbol_index, expected.section, at, expected.bytes.size(),
                   hex_bytes(expected.bytes, at, 12), received.bytes.size(), hex_bytes(received.bytes, at, 12)));
  endtask

  // sections after the first three entries are found one cycle an entry later
  function automatic int downlink_latency(int entry);
    return DL_END_TO_END + (entry > 2 ? entry - 2 : 0);
  endfunction

  // conditions of the fixed downlink latency
  // strobes are known only to a window, so a C-plane walk is taken to last from the latest possible strobe,
  // or from the last C-plane message, for four cycles an entry and WALK_SETTLE more
  function automatic bit latency_conditions(int lane, iq_job job, tx_message received);
    longint newest;
    longint walk_from;
    longint walk_span;
    if (!job.probe || job.idle_before < 20 || job.second_cycles.size() == 0 || job.second_cycles[0] != job.first_cycle + 1) begin
      return 0;
    end
    if (received.previous_end >= job.first_cycle || received.first_cycle <= job.first_cycle) begin
      return 0;
    end
    if (received.ready_low >= job.first_cycle || received.table_request + TABLE_SETTLE >= job.first_cycle) begin
      return 0;
    end
    if (calibrating && !timer_known) begin
      return 0;
    end
    walk_from = received.cplane_end;
    newest = latest_strobe(received.first_cycle);
    if (newest >= 0 && strobe_late(newest) > walk_from) begin
      walk_from = strobe_late(newest);
    end
    walk_span = 4 * dl[lane].walk_length() + WALK_SETTLE;
    return walk_from + walk_span < job.first_cycle;
  endfunction

  task automatic match_uplane(int lane);
    expected_message expected;
    tx_message received;
    iq_job job;
    int latency;
    int wanted;
    while (uplane_received[lane].size() > 0 && dl[lane].uplane.size() > 0) begin
      expected = dl[lane].uplane.pop_front();
      received = uplane_received[lane].pop_front();
      if (!expected.accepts(received.bytes)) begin
        report_mismatch(lane, "U-plane", expected, received);
        continue;
      end
      if (timer_known && received.first_cycle >= strobe_late(expected.symbol_index + 1)) begin
        tx_uplane_after_strobe[lane]++;
      end
      if (expected.first_prb == 0 && iq_jobs_by_id.exists(expected.job)) begin
        job = iq_jobs_by_id[expected.job];
        if (latency_conditions(lane, job, received)) begin
          latency = int'(received.first_cycle - job.second_cycles[0]);
          wanted = downlink_latency(expected.section);
          if (!latency_entries.exists(expected.section)) begin
            latency_entries[expected.section] = 0;
          end
          latency_entries[expected.section]++;
          if (expected.section <= 2) begin
            latency_samples[lane].push_back(latency);
          end
          if (latency != wanted) begin
            fail($sformatf("lane %0d: downlink latency %0d cycles from iq_in to the first mac_tx beat, expected %0d (symbol %0d, first section at table entry %0d)",
                           lane, latency, wanted, expected.symbol_index, expected.section));
          end
        end
      end
    end
  endtask

  task automatic match_cplane(int lane, tx_message received);
    expected_message expected;
    longint newest;
    newest = latest_strobe(received.end_cycle);
    while (dl[lane].cplane.size() == 0 && dl[lane].next_strobe <= newest) begin
      dl[lane].add_strobe(dl[lane].next_strobe);
      dl[lane].next_strobe++;
    end
    if (dl[lane].cplane.size() == 0) begin
      fail($sformatf("lane %0d: C-plane message that no strobe explains (%s...)", lane, hex_bytes(received.bytes, 0, 32)));
      return;
    end
    expected = dl[lane].cplane.pop_front();
    if (!expected.accepts(received.bytes)) begin
      report_mismatch(lane, "C-plane", expected, received);
    end
    if (record_cplane && lane == 0) begin
      cplane_seen_cycle.push_back(received.first_cycle);
      cplane_seen_symbol.push_back(expected.symbol_index);
    end
  endtask

  task automatic finish_message(int lane, tx_message message);
    int type_at;
    type_at = (message.bytes.size() > 13 && message.bytes[12] == 8'h81 && message.bytes[13] == 8'h00) ? 19 : 15;
    tx_last_end[lane] = message.end_cycle;
    if (message.bytes.size() <= type_at) begin
      fail($sformatf("lane %0d: egress frame of %0d bytes", lane, message.bytes.size()));
      return;
    end
    if (message.bytes[type_at] == 8'h02) begin
      if (message.gaps > 0) begin
        fail($sformatf("lane %0d: %0d cycles without a beat inside a C-plane message", lane, message.gaps));
      end
      if (message.pad != 0) begin
        fail($sformatf("lane %0d: pad bytes of a C-plane message are %h, expected zero", lane, message.pad));
      end
      cplane_starts[lane].push_back(message.first_cycle);
      tx_cplane_end[lane] = message.end_cycle;
      if (cplane_capture && lane == 0) begin
        cplane_captured.push_back(message);
      end else begin
        match_cplane(lane, message);
      end
    end else if (message.bytes[type_at] == 8'h00) begin
      uplane_gaps += message.gaps;
      uplane_received[lane].push_back(message);
      if (dl[lane].uplane.size() == 0) begin
        if (uplane_received[lane].size() > 4) begin
          fail($sformatf("lane %0d: U-plane messages that no downlink symbol explains", lane));
          uplane_received[lane].delete();
        end
      end
      match_uplane(lane);
    end else begin
      fail($sformatf("lane %0d: egress frame with eCPRI message type %h", lane, message.bytes[type_at]));
    end
  endtask

  task automatic tx_step(int lane);
    bit valid;
    bit ready;
    bit last;
    bit [127:0] data;
    bit [3:0] empty;
    int count;
    valid = mac_tx_valid[lane] === 1'b1;
    ready = mac_tx_ready[lane];
    data = mac_tx_data[128 * lane +: 128];
    last = mac_tx_last[lane];
    empty = mac_tx_empty[4 * lane +: 4];
    if (!rst_n) begin
      tx_partial[lane] = null;
      tx_prev_valid[lane] = 0;
    end else begin
      if (mac_tx_valid[lane] !== 1'b0 && mac_tx_valid[lane] !== 1'b1 && after_release >= 3) begin
        fail($sformatf("lane %0d: mac_tx_valid unknown", lane));
      end
      if (tx_prev_valid[lane] && !tx_prev_ready[lane]) begin
        if (!valid || data !== tx_prev_data[lane] || last !== tx_prev_last[lane] || (last && empty !== tx_prev_empty[lane])) begin
          fail($sformatf("lane %0d: mac_tx beat changed or withdrawn while not accepted", lane));
        end
      end
      if (tx_prev_valid[lane] && tx_prev_ready[lane] && !tx_prev_last[lane] && !valid && tx_partial[lane] != null) begin
        tx_partial[lane].gaps++;
      end
      if (valid && !(tx_prev_valid[lane] && !tx_prev_ready[lane])) begin
        tx_valid_since[lane] = cycle;
      end
      if (valid && ready) begin
        if (tx_partial[lane] == null) begin
          tx_partial[lane] = new();
          tx_partial[lane].first_cycle = tx_valid_since[lane];
          tx_partial[lane].previous_end = tx_last_end[lane];
          tx_partial[lane].cplane_end = tx_cplane_end[lane];
          tx_partial[lane].ready_low = tx_ready_low_last[lane];
          tx_partial[lane].table_request = table_request_last[lane];
        end
        count = last ? 16 - int'(empty) : 16;
        for (int i = 0; i < count; i++) begin
          tx_partial[lane].bytes.push_back(data[127 - 8 * i -: 8]);
        end
        if (last) begin
          tx_partial[lane].pad = data & ((128'h1 << (8 * int'(empty))) - 128'h1);
          tx_partial[lane].end_cycle = cycle;
          finish_message(lane, tx_partial[lane]);
          tx_partial[lane] = null;
        end
      end
      tx_prev_valid[lane] = valid;
      tx_prev_ready[lane] = ready;
      tx_prev_data[lane] = data;
      tx_prev_last[lane] = last;
      tx_prev_empty[lane] = empty;
      if (valid && first_beat_after_start[lane] < 0 && (calibrating || timer_known)) begin
        first_beat_after_start[lane] = cycle;
      end
      if (valid && calibrating && !timer_known) begin
        calibrate(cycle);
      end
    end
    if (!ready) begin
      tx_ready_low_last[lane] = cycle;
    end
    mac_tx_ready[lane] <= ready_next(tx_rng[lane], tx_ready_percent[lane], tx_ready_every[lane], tx_hold_start[lane], tx_hold_end[lane]);
  endtask

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tx_step(lane);
    end
  end

  // the first C-plane beat after the timer starts fixes the strobe phase
  task automatic calibrate(longint seen);
    timer_known = 1;
    calibrating = 0;
    strobe_hi = seen - STROBE_LAG_MIN;
    strobe_lo = seen - STROBE_LAG_MAX;
    if (strobe_lo < timer_request) begin
      strobe_lo = timer_request;
    end
    if (timer_issue + FIRST_STROBE < strobe_lo || timer_issue + FIRST_STROBE > strobe_hi) begin
      fail($sformatf("first C-plane beat in cycle %0d, so the strobe was not on sym_strobe in cycle %0d, %0d cycles after the TIMER_CTRL write",
                     seen, timer_issue + FIRST_STROBE, FIRST_STROBE));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ul[lane].timer_window(strobe_lo, strobe_hi);
    end
    note($sformatf("strobe of symbol 0 placed between cycles %0d and %0d", strobe_lo, strobe_hi));
  endtask

  // iq_out sink

  // the readout that the first beat offered in this cycle begins, in the order of the strobes that asked for
  // readouts and at the time that its own strobe and the readout before it allow
  task automatic readout_begins(int lane, longint offered);
    longint symbol;
    longint earliest;
    longint latest;
    readouts_seen[lane]++;
    if (!ul[lane].readout_begins(offered, symbol, earliest, latest)) begin
      fail($sformatf("lane %0d: readout offered in cycle %0d that no strobe asked for", lane, offered));
      out_symbol[lane] = -16;
      return;
    end
    out_symbol[lane] = symbol;
    if (offered < earliest || offered > latest) begin
      fail($sformatf("lane %0d: readout of symbol %s offered its first beat in cycle %0d, expected %s (%s)", lane,
                     ul[lane].symbol_name(symbol), offered,
                     earliest == latest ? $sformatf("cycle %0d", earliest) : $sformatf("cycles %0d to %0d", earliest, latest),
                     ul[lane].readout_rule(symbol)));
    end

    // a readout that did not wait for the one before starts at the same offset from its strobe plus
    // UL_READ_DELAY in every lane, since every lane sees the strobe in the same cycle
    if (compare_readouts && earliest == latest && earliest == ul[lane].readout_ready[symbol]) begin
      if (!readout_base.exists(symbol)) begin
        readout_base[symbol] = offered - read_delay[lane];
        readout_base_lane[symbol] = lane;
      end else begin
        readouts_compared++;
      end
      if (readout_base[symbol] != offered - read_delay[lane]) begin
        fail($sformatf("lane %0d: readout of symbol %s started at cycle %0d with UL_READ_DELAY %0d, %0d cycles off lane %0d",
                       lane, ul[lane].symbol_name(symbol), offered, read_delay[lane],
                       offered - read_delay[lane] - readout_base[symbol], readout_base_lane[symbol]));
      end
    end
  endtask

  task automatic out_step(int lane);
    bit valid;
    bit ready;
    bit [191:0] data;
    bit last;
    int prb;
    longint earliest;
    valid = iq_out_valid[lane] === 1'b1;
    ready = iq_out_ready[lane];
    data = iq_out_data[192 * lane +: 192];
    last = iq_out_last[lane];
    ul[lane].now = cycle;
    out_ready_high[lane] = ready ? out_ready_high[lane] + 1 : 0;
    if (!rst_n) begin
      out_active[lane] = 0;
      out_prev_valid[lane] = 0;
      out_offered[lane] = -1;
    end else begin
      if (iq_out_valid[lane] !== 1'b0 && iq_out_valid[lane] !== 1'b1 && after_release >= 3) begin
        fail($sformatf("lane %0d: iq_out_valid unknown", lane));
      end
      if (out_prev_valid[lane] && !out_prev_ready[lane]) begin
        if (!valid || data !== out_prev_data[lane] || last !== out_prev_last[lane]) begin
          fail($sformatf("lane %0d: iq_out beat changed or withdrawn while not accepted", lane));
        end
      end
      if (out_active[lane] && !ready) begin
        out_slow[lane] = 1;
      end

      // the cycles in which the last two beats appeared at the top bound the cycle in which the lane sent the last
      if (valid && !(out_prev_valid[lane] && !out_prev_ready[lane])) begin
        out_shown_before[lane] = out_shown[lane];
        out_shown[lane] = cycle;
      end

      // a readout begins when its first beat is offered, whatever iq_out_ready does
      if (valid && !out_active[lane] && out_offered[lane] < 0) begin
        out_offered[lane] = cycle;
        readout_begins(lane, cycle);
      end
      if (valid && ready) begin
        if (!out_active[lane]) begin
          out_active[lane] = 1;
          out_beat[lane] = 0;
          out_first_cycle[lane] = cycle;
          out_slow[lane] = out_offered[lane] < cycle;
        end
        prb = out_beat[lane] / 2;
        if (out_beat[lane] % 2 == 0) begin
          out_first_half[lane] = data;
          if (prb < GRID_PRBS) begin
            out_prb_cycle[lane][prb] = cycle;
          end
        end else begin
          earliest = out_offered[lane] - ul[lane].begin_before;
          if (prb >= 12 && out_prb_cycle[lane][prb - 12] > earliest) begin
            earliest = out_prb_cycle[lane][prb - 12];
          end
          if (prb < GRID_PRBS) begin
            // no PRB of one symbol may appear in another symbol's readout
            assert (ul[lane].observe(out_symbol[lane], prb, {data, out_first_half[lane]}, out_prb_cycle[lane][prb], earliest))
            else begin
              fail(ul[lane].messages.pop_back());
            end
          end
        end
        if (last && out_beat[lane] != READOUT_BEATS - 1) begin
          fail($sformatf("lane %0d: iq_out_last on beat %0d of a readout", lane, out_beat[lane]));
        end
        if (!last && out_beat[lane] == READOUT_BEATS - 1) begin
          fail($sformatf("lane %0d: readout beat %0d without iq_out_last", lane, out_beat[lane]));
        end
        if (last || out_beat[lane] == READOUT_BEATS - 1) begin
          out_active[lane] = 0;
          out_offered[lane] = -1;
          if (out_ready_high[lane] >= 3) begin
            ul[lane].readout_ended(out_symbol[lane], cycle, cycle - 1, cycle - 1);
          end else begin
            ul[lane].readout_ended(out_symbol[lane], cycle, out_shown_before[lane] - 1, out_shown[lane] - 1);
          end
          if (!out_slow[lane] && cycle - out_first_cycle[lane] != READOUT_BEATS - 1) begin
            fail($sformatf("lane %0d: readout with iq_out_ready high took %0d cycles, expected %0d",
                           lane, cycle - out_first_cycle[lane] + 1, READOUT_BEATS));
          end
        end
        out_beat[lane]++;
      end
      out_prev_valid[lane] = valid;
      out_prev_ready[lane] = ready;
      out_prev_data[lane] = data;
      out_prev_last[lane] = last;
    end
    iq_out_ready[lane] <= ready_next(out_rng[lane], out_ready_percent[lane], out_ready_every[lane], out_hold_start[lane], out_hold_end[lane]);
  endtask

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_step(lane);
    end
  end

  // register port

  task automatic reg_access(input bit write, input int address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acked);
    master.access(write, address, data, read_data, acked);
    if (master.timed_out) begin
      fail($sformatf("register access to %h not acknowledged after %0d ctrl_clk cycles", address, master.timeout));
    end
    if (acked && write && read_data != 0) begin
      fail($sformatf("write to %h acknowledged with reg_rdata %h, expected zero", address, read_data));
    end
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    bit acked;
    reg_access(1, address, data, ignored, acked);
    if (!acked) begin
      fail($sformatf("write to %h abandoned", address));
    end
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    bit acked;
    reg_access(0, address, 0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %h abandoned", address));
    end
  endtask

  task automatic reg_expect(int address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data & mask, expected & mask));
    end
  endtask

  function automatic int lane_address(int lane, int offset);
    return LANE_BASE + 16'h400 * lane + offset;
  endfunction

  task automatic lane_write(int lane, int offset, bit [31:0] data);
    reg_write(lane_address(lane, offset), data);
    if (offset >= TABLE_BASE) begin
      dl[lane].table_half(offset - TABLE_BASE, data);
    end
  endtask

  task automatic lane_read(int lane, int offset, output bit [31:0] data);
    reg_read(lane_address(lane, offset), data);
  endtask

  task automatic table_write(int lane, int entry, bit [63:0] word);
    lane_write(lane, TABLE_BASE + 2 * entry, word[31:0]);
    lane_write(lane, TABLE_BASE + 2 * entry + 1, word[63:32]);
  endtask

  task automatic set_lane_ctrl(int lane, bit [3:0] value);
    lane_write(lane, LANE_CTRL, value);
    lane_ctrl[lane] = value;
    dl[lane].cplane_enable = value[2];
    dl[lane].eth.vlan = value[3];
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // lane set-up

  function automatic section_t section(bit downlink, int id, int start_prb, int prbs, int start_symbol, int symbols);
    section_t entry;
    entry = '0;
    entry.enable = 1;
    entry.downlink = downlink;
    entry.section_id = 12'(id);
    entry.start_prb = 10'(start_prb);
    entry.num_prb = 8'(prbs == GRID_PRBS ? 0 : prbs);
    entry.start_symbol = 4'(start_symbol);
    entry.num_symbol = 4'(symbols);
    entry.re_mask = 12'(rng.below(4096) | 1);
    entry.beam_id = 11'(rng.below(2048));
    return entry;
  endfunction

  // sizes of at least 32 PRBs that add up to total
  function automatic void split_prbs(int total, int parts, ref int sizes[$]);
    int left;
    sizes.delete();
    for (int i = 0; i < parts; i++) begin
      sizes.push_back(32);
    end
    left = total - 32 * parts;
    while (left > 0) begin
      sizes[rng.below(parts)]++;
      left--;
    end
  endfunction

  task automatic write_table(int lane, section_t entries[$]);
    section_t entry;
    for (int e = 0; e < entries.size(); e++) begin
      entry = entries[e];
      entry.last = e == entries.size() - 1;
      table_write(lane, e, 64'(entry));
    end
  endtask

  task automatic set_eth(int lane, bit vlan);
    eth_config_t settings;
    settings.destination = {16'h0200 | 16'(lane), rng.next()};
    settings.source = {16'h0600 | 16'(lane), rng.next()};
    settings.vlan = vlan;
    settings.vlan_tci = 16'(rng.next());
    settings.eaxc_id = 16'(rng.next());
    lane_write(lane, ETH_DST_HI, {16'h0, settings.destination[47:32]});
    lane_write(lane, ETH_DST_LO, settings.destination[31:0]);
    lane_write(lane, ETH_SRC_HI, {16'h0, settings.source[47:32]});
    lane_write(lane, ETH_SRC_LO, settings.source[31:0]);
    lane_write(lane, EAXC_ID, {16'h0, settings.eaxc_id});
    if (vlan) begin
      lane_write(lane, VLAN_TCI, {16'h0, settings.vlan_tci});
    end
    dl[lane].eth = settings;
    dl[lane].eth.vlan = lane_ctrl[lane][3];
    if (!vlan) begin
      dl[lane].eth.vlan_tci = 0;
    end
  endtask

  // the table is written while the lane is disabled, then the lane is enabled
  task automatic enable_lane(int lane, bit vlan);
    set_lane_ctrl(lane, {vlan, 3'b111});
  endtask

  task automatic disable_lane(int lane);
    if (lane_ctrl[lane] != 0) begin
      set_lane_ctrl(lane, 0);
    end
  endtask

  task automatic set_read_delay(int lane, int delay);
    lane_write(lane, UL_READ_DELAY, delay);
    read_delay[lane] = delay;
  endtask

  // downlink sections covering all symbols, C-plane at symbol 0, plus uplink C-plane entries
  task automatic standard_table(int lane, int dl_total, int dl_parts, int ul_symbols[$]);
    section_t entries[$];
    int sizes[$];
    int start;
    split_prbs(dl_total, dl_parts, sizes);
    start = 0;
    foreach (sizes[i]) begin
      entries.push_back(section(1, 16 * lane + i + 1, start, sizes[i], 0, 14));
      start += sizes[i];
    end
    foreach (ul_symbols[i]) begin
      start = rng.below(200);
      entries.push_back(section(0, 200 + 16 * lane + i, start, 32 + rng.below(40), ul_symbols[i], 1));
    end
    write_table(lane, entries);
  endtask

  // timer

  // the strobe phase is taken from the first C-plane beat, or from the TIMER_CTRL write alone when no lane
  // sends C-plane messages
  task automatic start_timer(int period, int settings, bit from_cplane = 1);
    longint deadline;
    reg_write(SYM_PERIOD, period);
    reg_write(SLOT_CONFIG, settings);
    sym_period = period;
    slot_config = settings;
    for (int lane = 0; lane < LANES; lane++) begin
      dl[lane].slot_config = settings;
      dl[lane].next_strobe = 0;
    end
    timer_known = 0;
    calibrating = from_cplane;
    timer_stopped = 0;
    final_strobe = -1;
    timer_request = cycle;
    readout_base.delete();
    readout_base_lane.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      first_beat_after_start[lane] = -1;
      cplane_starts[lane].delete();
    end
    reg_write(TIMER_CTRL, 1);
    if (!from_cplane) begin
      strobe_lo = timer_issue + FIRST_STROBE;
      strobe_hi = strobe_lo;
      timer_known = 1;
      return;
    end
    deadline = cycle + 2 * period + 400;
    while (!timer_known && cycle < deadline) begin
      @(negedge core_clk);
    end
    if (!timer_known) begin
      fail("no C-plane message after the timer was started, so the strobe phase is unknown");
      calibrating = 0;
      timer_known = 1;
      strobe_lo = timer_request;
      strobe_hi = timer_request + 100;
      for (int lane = 0; lane < LANES; lane++) begin
        ul[lane].timer_window(strobe_lo, strobe_hi);
      end
    end
  endtask

  // wait for a point well inside a symbol, away from strobes
  task automatic wait_mid_symbol(int after);
    longint index;
    longint target;
    index = latest_strobe(cycle);
    target = strobe_late(index) + after;
    if (target < cycle) begin
      target = strobe_late(index + 1) + after;
    end
    wait_until(target);
  endtask

  task automatic stop_timer();
    longint requested;
    longint index;
    wait_mid_symbol(sym_period / 2 > 300 ? 300 : sym_period / 2);
    requested = cycle;
    index = latest_strobe(requested);
    reg_write(TIMER_CTRL, 0);
    if (cycle >= strobe_early(index + 1)) begin
      fail("timer stop was not acknowledged inside one symbol");
    end
    final_strobe = index;
    timer_stopped = 1;
  endtask

  // traffic builders

  function automatic bit [223:0] random_prb(random_source source, bit wide_exponent);
    bit [223:0] prb;
    bit [255:0] word;
    int exponent;
    for (int part = 3; part >= 0; part--) begin
      word[64 * part +: 64] = source.next();
    end
    prb = word[223:0];
    exponent = wide_exponent && source.chance(15) ? source.range(8, 15) : source.below(8);
    prb[223:216] = 8'(exponent);
    if (prb[215:207] == 9'h0) begin
      prb[215:207] = 9'h1;
    end
    return prb;
  endfunction

  function automatic rx_job make_frame(int lane, longint symbol_index, int symbol_id, int start_prb, int header_prbs,
                                       int whole_prbs, int partial_bytes, bit error);
    rx_job job;
    uplink_header_t header;
    bit [223:0] prbs[$];
    uplink_frame_info info;
    job = new();
    info = new();
    header = uplink_header(symbol_time(symbol_index < 0 ? 0 : symbol_index, slot_config), symbol_id,
                           lane_rng[lane].below(4096), start_prb, header_prbs);
    for (int i = 0; i < whole_prbs; i++) begin
      prbs.push_back(random_prb(lane_rng[lane], 1));
      info.readout.push_back(iq_pair(bfp_decompress(prbs[i])));
    end
    job.bytes = uplink_frame(header, prbs, 0);
    for (int i = 0; i < partial_bytes; i++) begin
      job.bytes.push_back(8'(lane_rng[lane].next()));
    end
    job.header_bytes = uplink_header_bytes(header);
    job.prb_count = whole_prbs;
    job.error = error;
    job.symbol_index = symbol_index;
    info.format_ok = 1;
    info.symbol_id = symbol_id;
    info.start_prb = start_prb;
    info.num_prb = header_prbs == 0 ? GRID_PRBS : header_prbs;
    info.prbs_whole = whole_prbs;
    info.error = error;
    info.short_frame = whole_prbs < info.num_prb;
    job.info = info;
    return job;
  endfunction

  function automatic rx_job good_frame(int lane, longint symbol_index, int start_prb, int prbs);
    return make_frame(lane, symbol_index, int'(symbol_index % SYMBOLS_PER_SLOT), start_prb, prbs, prbs, 0, 0);
  endfunction

  task automatic send_frame(int lane, rx_job job, longint not_before);
    job.not_before = not_before;
    rx_queue[lane].push_back(job);
  endtask

  // a symbol's uplink traffic in frames of at least 32 PRBs, in PRB order
  task automatic uplink_symbol(int lane, longint symbol_index, longint not_before, int total, int parts, bit measured);
    int sizes[$];
    int start;
    rx_job job;
    split_prbs(total, parts, sizes);
    start = 0;
    foreach (sizes[i]) begin
      job = good_frame(lane, symbol_index, start, sizes[i]);
      job.measured = measured;
      send_frame(lane, job, not_before);
      start += sizes[i];
    end
  endtask

  function automatic iq_job make_symbol(int lane, longint symbol_index, int prbs, bit odd_end);
    iq_job job;
    values_t values;
    job = new();
    for (int i = 0; i < prbs; i++) begin
      values = random_values(lane_rng[lane], lane_rng[lane].below(8));
      if (odd_end && i == prbs - 1) begin
        for (int k = 12; k < 24; k++) begin
          values[k] = 0;
        end
      end
      job.pairs.push_back(iq_pair(values));
      job.compressed.push_back(bfp_compress(values));
    end
    job.odd_end = odd_end;
    job.beats_total = 2 * prbs - (odd_end ? 1 : 0);
    job.symbol_index = symbol_index;
    job.id = iq_job_count;
    iq_job_count++;
    iq_jobs_by_id[job.id] = job;
    return job;
  endfunction

  task automatic downlink_symbol(int lane, longint symbol_index, longint not_before, int prbs, bit odd_end, bit measured);
    iq_job job;
    job = make_symbol(lane, symbol_index, prbs, odd_end);
    job.not_before = not_before;
    job.measured = measured;
    job.probe = 1;
    iq_queue[lane].push_back(job);
  endtask

  // phase end

  function automatic bit traffic_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_queue[lane].size() > 0 || rx_current[lane] != null || iq_queue[lane].size() > 0 || iq_current[lane] != null) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // the limit counts from the latest start that the queued stimulus asks for
  task automatic drain_traffic(longint limit);
    longint deadline;
    deadline = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (rx_queue[lane][i]) begin
        deadline = rx_queue[lane][i].not_before > deadline ? rx_queue[lane][i].not_before : deadline;
      end
      foreach (iq_queue[lane][i]) begin
        deadline = iq_queue[lane][i].not_before > deadline ? iq_queue[lane][i].not_before : deadline;
      end
    end
    deadline += limit;
    while (!traffic_idle() && cycle < deadline) begin
      @(negedge core_clk);
    end
    if (!traffic_idle()) begin
      fail("stimulus did not drain: the lane stopped taking mac_rx or iq_in traffic");
      for (int lane = 0; lane < LANES; lane++) begin
        rx_queue[lane].delete();
        iq_queue[lane].delete();
        if (rx_current[lane] != null || iq_current[lane] != null) begin
          note($sformatf("lane %0d: mac_rx %s, iq_in %s", lane, rx_current[lane] != null ? "stuck" : "idle",
                         iq_current[lane] != null ? "stuck" : "idle"));
        end
      end
    end
  endtask

  task automatic release_sinks();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_ready_percent[lane] = 100;
      tx_ready_every[lane] = 0;
      tx_hold_end[lane] = 0;
      out_ready_percent[lane] = 100;
      out_ready_every[lane] = 0;
      out_hold_end[lane] = 0;
    end
  endtask

  // wait until every readout that the strobes so far asked for has ended
  function automatic bit readout_pending(int lane);
    ul[lane].now = cycle;
    return out_active[lane] || out_offered[lane] >= 0 || ul[lane].readouts_pending();
  endfunction

  task automatic drain_readouts(longint limit);
    longint deadline;
    bit pending;
    deadline = cycle + limit;
    do begin
      @(negedge core_clk);
      pending = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (readout_pending(lane)) begin
          pending = 1;
        end
      end
    end while (pending && cycle < deadline);
    if (pending) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (readout_pending(lane)) begin
          fail($sformatf("lane %0d: %0d readouts asked for and not seen by cycle %0d", lane,
                         ul[lane].waiting_count() + (out_active[lane] || out_offered[lane] >= 0 ? 1 : 0), cycle));
        end
      end
    end
  endtask

  task automatic check_span(int lane, string name, longint value, span_t span);
    if (value < span.low || value > span.high) begin
      if (span.low == span.high) begin
        fail($sformatf("lane %0d: %s counted %0d, expected %0d", lane, name, value, span.low));
      end else begin
        fail($sformatf("lane %0d: %s counted %0d, expected %0d to %0d", lane, name, value, span.low, span.high));
      end
    end
  endtask

  function automatic span_t exact(longint value);
    span_t span;
    span.low = int'(value);
    span.high = int'(value);
    return span;
  endfunction

  task automatic read_counters(int lane, output longint values[16]);
    bit [31:0] data;
    for (int i = 0; i < 15; i++) begin
      lane_read(lane, UL_FRAMES + i, data);
      values[i] = data;
    end
  endtask

  // judge the uplink and downlink of every lane against the models and counters
  task automatic finish_phase(string label, bit check_counters);
    span_t late;
    span_t dup;
    span_t committed;
    span_t window;
    span_t symbol_drops;
    span_t format_drops;
    span_t prb_drops;
    span_t error_frames;
    span_t zero_readouts;
    span_t carried[9];
    int exact_prbs;
    int data_prbs;
    longint values[16];
    longint delta[16];
    longint newest;
    release_sinks();
    wait_cycles(200);
    check_strobe_alignment();
    for (int lane = 0; lane < LANES; lane++) begin
      newest = timer_stopped ? final_strobe : latest_strobe(cycle - 200);
      while (dl[lane].next_strobe <= newest) begin
        dl[lane].add_strobe(dl[lane].next_strobe);
        dl[lane].next_strobe++;
      end
      if (dl[lane].uplane.size() > 0) begin
        fail($sformatf("lane %0d: %0d expected U-plane messages never sent (first for symbol %0d)", lane,
                       dl[lane].uplane.size(), dl[lane].uplane[0].symbol_index));
        dl[lane].uplane.delete();
      end
      if (uplane_received[lane].size() > 0) begin
        fail($sformatf("lane %0d: %0d U-plane messages sent that no downlink symbol explains", lane, uplane_received[lane].size()));
        uplane_received[lane].delete();
      end
      if (dl[lane].cplane.size() > 0) begin
        fail($sformatf("lane %0d: %0d expected C-plane messages never sent (first for symbol %0d)", lane,
                       dl[lane].cplane.size(), dl[lane].cplane[0].symbol_index));
        dl[lane].cplane.delete();
      end
      ul[lane].now = cycle;
      ul[lane].judge(late, dup, committed, window, symbol_drops, format_drops, prb_drops, error_frames, zero_readouts,
                     exact_prbs, data_prbs);
      if (ul[lane].doubts > 0) begin
        note($sformatf("%s lane %0d: %0d readout decisions left open, first %s", label, lane, ul[lane].doubts,
                       ul[lane].doubt_text));
        ul[lane].doubts = 0;
        ul[lane].doubt_text = "";
      end
      foreach (ul[lane].messages[i]) begin
        fail(ul[lane].messages[i]);
      end
      ul[lane].messages.delete();
      carried[0] = add(ul_carry[lane][0], committed);
      carried[1] = add(ul_carry[lane][1], format_drops);
      carried[2] = add(ul_carry[lane][2], window);
      carried[3] = add(ul_carry[lane][3], symbol_drops);
      carried[4] = add(ul_carry[lane][4], prb_drops);
      carried[5] = add(ul_carry[lane][5], late);
      carried[6] = add(ul_carry[lane][6], error_frames);
      carried[7] = add(ul_carry[lane][7], dup);
      carried[8] = add(ul_carry[lane][8], zero_readouts);
      if (check_counters) begin
        read_counters(lane, values);
        check_span(lane, "UL_FRAMES", values[0], carried[0]);
        check_span(lane, "UL_DROP_FORMAT", values[1], carried[1]);
        check_span(lane, "UL_DROP_WINDOW", values[2], carried[2]);
        check_span(lane, "UL_DROP_SYMBOL", values[3], carried[3]);
        check_span(lane, "UL_DROP_PRB", values[4], carried[4]);
        check_span(lane, "UL_LATE", values[5], carried[5]);
        check_span(lane, "UL_ERROR_FRAMES", values[6], carried[6]);
        check_span(lane, "UL_DUP_PRB", values[7], carried[7]);
        check_span(lane, "UL_ZERO_READOUT", values[8], carried[8]);
        check_span(lane, "DL_PRBS", values[9], '{int'(dl[lane].prbs - dl[lane].extra_count), int'(dl[lane].prbs)});
        check_span(lane, "DL_UPLANE", values[10], exact(dl[lane].uplane_count));
        check_span(lane, "DL_CPLANE", values[11], exact(dl[lane].cplane_count));
        check_span(lane, "DL_SHORT", values[12], exact(dl[lane].short_count));
        check_span(lane, "DL_EXTRA", values[13], exact(dl[lane].extra_count));
        check_span(lane, "DL_CPLANE_LOST", values[14], exact(dl[lane].cplane_lost));
        for (int i = 0; i < 9; i++) begin
          ul_carry[lane][i] = exact(values[i]);
        end
      end else begin
        for (int i = 0; i < 9; i++) begin
          ul_carry[lane][i] = carried[i];
        end
      end
      note($sformatf("%s lane %0d: %0d frames, %0d readout PRBs with data (%0d judged exactly), late %0d..%0d, duplicates %0d..%0d, U-plane %0d, C-plane %0d",
                     label, lane, ul[lane].frames.size(), data_prbs, exact_prbs, late.low, late.high, dup.low, dup.high,
                     dl[lane].uplane_count, dl[lane].cplane_count));
      if (ul[lane].undecided() != "") begin
        note($sformatf("%s lane %0d: acceptance open for frames%s", label, lane, ul[lane].undecided()));
      end
      ul_last_data[lane] = data_prbs;
      ul_last_straddled[lane] = ul[lane].straddled();
      ul_last_late[lane] = late;
      ul[lane].frames.delete();
      ul[lane].claims.delete();
      ul[lane].observed.delete();
      ul[lane].observed_cycle.delete();
      ul[lane].sample_lo.delete();
    end
  endtask

  // lanes whose walk sends a C-plane message from entry 0 at the first strobe start it in the same cycle
  task automatic check_strobe_alignment();
    section_t entry;
    longint reference;
    int reference_lane;
    reference = -1;
    reference_lane = -1;
    if (!timer_known) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      entry = section_t'(dl[lane].table_words[0]);
      if (dl[lane].cplane_enable && entry.enable && entry.start_symbol == 0) begin
        if (first_beat_after_start[lane] < 0) begin
          fail($sformatf("lane %0d: no egress beat after the timer started", lane));
        end else if (reference < 0) begin
          reference = first_beat_after_start[lane];
          reference_lane = lane;
        end else if (first_beat_after_start[lane] != reference) begin
          fail($sformatf("lane %0d started its first C-plane message in cycle %0d, lane %0d in cycle %0d, so the strobe reached them apart",
                         lane, first_beat_after_start[lane], reference_lane, reference));
        end
      end
    end
  endtask

  // lanes with the same table, settings and back-pressure see the same strobes, so their C-plane messages start together
  task automatic compare_cplane_starts(int lane, int reference, string label);
    if (cplane_starts[lane].size() != cplane_starts[reference].size()) begin
      fail($sformatf("%s: lane %0d sent %0d C-plane messages, lane %0d %0d", label, lane, cplane_starts[lane].size(),
                     reference, cplane_starts[reference].size()));
      return;
    end
    foreach (cplane_starts[lane][i]) begin
      if (cplane_starts[lane][i] != cplane_starts[reference][i]) begin
        fail($sformatf("%s: C-plane message %0d of lane %0d started in cycle %0d, of lane %0d in cycle %0d", label, i, lane,
                       cplane_starts[lane][i], reference, cplane_starts[reference][i]));
        return;
      end
    end
  endtask

  function automatic span_t add(span_t first, span_t second);
    span_t sum;
    sum.low = first.low + second.low;
    sum.high = first.high + second.high;
    return sum;
  endfunction

  // resets

  task automatic clear_bench_state();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_queue[lane].delete();
      iq_queue[lane].delete();
      dl[lane].clear();
      ul[lane].clear();
      uplane_received[lane].delete();
      tx_partial[lane] = null;
      out_active[lane] = 0;
      read_delay[lane] = 32;
      lane_ctrl[lane] = 0;
      for (int i = 0; i < 9; i++) begin
        ul_carry[lane][i] = '{0, 0};
      end
    end
    timer_known = 0;
    calibrating = 0;
    timer_stopped = 1;
    final_strobe = -1;
    timer_running = 0;
    period_register = 1000;
  endtask

  // assert one or both resets for length_ns, from a time off every clock edge
  task automatic pulse_reset(bit core, bit control, real length_ns);
    clear_of_edges(length_ns);
    // reg_ack is a pulse, so an access counts as open only until its acknowledge rises
    reset_in_access = master.open && !master.answered && reg_bus.ack !== 1'b1;
    if (reset_in_access) begin
      reset_phases[(now_ps() - ctrl_edge_ps[$]) * 16 / (ctrl_edge_ps[$] - ctrl_edge_ps[$ - 1])] = 1'b1;
    end
    if (core) begin
      core_reset_edge = reg_bus.edges;
      rst_n = 1'b0;
      clear_bench_state();
    end
    if (control) begin
      ctrl_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (control) begin
      ctrl_rst_n = 1'b1;
    end
  endtask

  // first ctrl_clk cycle after the synchronized control reset has released
  task automatic wait_ctrl_release();
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    master.keep = 1;
  endtask

  task automatic default_sinks();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_ready_percent[lane] = 100;
      tx_ready_every[lane] = 0;
      tx_hold_start[lane] = 0;
      tx_hold_end[lane] = 0;
      out_ready_percent[lane] = 100;
      out_ready_every[lane] = 0;
      out_hold_start[lane] = 0;
      out_hold_end[lane] = 0;
      rx_idle_percent[lane] = 0;
      rx_last_end[lane] = 0;
      iq_idle_percent[lane] = 0;
      iq_last_valid[lane] = 0;
      tx_last_end[lane] = -100;
      tx_ready_low_last[lane] = -100;
      tx_cplane_end[lane] = -1000;
      tx_uplane_after_strobe[lane] = 0;
    end
  endtask

  // model self-check with values worked by hand from the block floating point rule

  task automatic check_prb(string name, values_t values, bit [223:0] expected);
    bit [223:0] prb;
    prb = bfp_compress(values);
    if (prb != expected) begin
      fail($sformatf("model: %s compresses to %h, worked value %h", name, prb, expected));
    end
  endtask

  task automatic model_selfcheck();
    values_t values;
    values_t back;
    bytes_t message;
    bytes_t worked;
    section_t entry;
    eth_config_t settings;
    symbol_time_t time_fields;
    values = zero_values();
    values[0] = 1000;
    values[1] = 3;
    values[2] = -3;
    values[3] = -2;
    values[4] = 2;
    values[5] = -6;
    values[6] = -7;
    check_prb("exponent 2 rounding", values, {8'h02, 8'h7D, 8'h00, 8'h7F, 8'hE0, 8'h00, 8'h0F, 8'hFF, 8'hFC, 152'h0});
    values = zero_values();
    values[0] = 32767;
    values[1] = -32768;
    values[2] = 511;
    check_prb("full scale with carry", values, {8'h07, 8'h7F, 8'hC0, 8'h00, 8'h80, 184'h0});
    values = zero_values();
    values[0] = 511;
    check_prb("carry past 255", values, {8'h01, 8'h7F, 8'h80, 200'h0});
    values = zero_values();
    values[0] = -512;
    check_prb("lowest at exponent 1", values, {8'h01, 8'h80, 208'h0});
    values = zero_values();
    values[5] = 255;
    values[9] = -256;
    if (bfp_exponent(values) != 0) begin
      fail("model: 255 and -256 need exponent 0");
    end
    values[9] = -257;
    if (bfp_exponent(values) != 1) begin
      fail("model: -257 needs exponent 1");
    end
    values = zero_values();
    values[0] = 256;
    if (bfp_exponent(values) != 1 || bfp_mantissa(256, 1) != 128 || bfp_mantissa(-7, 2) != -2 || bfp_mantissa(-6, 2) != -1) begin
      fail("model: mantissa rounding");
    end
    back = bfp_decompress({8'h0F, 9'h001, 9'h1FF, 9'h1FE, 189'h0});
    if (back[0] != 32767 || back[1] != -32768 || back[2] != -32768 || back[3] != 0) begin
      fail($sformatf("model: exponent 15 limits to %0d %0d %0d", back[0], back[1], back[2]));
    end
    back = bfp_decompress({8'h08, 9'd127, 9'h180, 9'h080, 189'h0});
    if (back[0] != 32512 || back[1] != -32768 || back[2] != 32767) begin
      fail($sformatf("model: exponent 8 gives %0d %0d %0d", back[0], back[1], back[2]));
    end
    back = bfp_decompress({8'h02, 8'h7D, 8'h00, 8'h7F, 8'hE0, 8'h00, 8'h0F, 8'hFF, 8'hFC, 152'h0});
    if (back[0] != 1000 || back[1] != 4 || back[2] != -4 || back[6] != -8) begin
      fail("model: decompression at exponent 2");
    end
    values = zero_values();
    values[0] = 16'sh1234;
    values[1] = -2;
    values[22] = 7;
    values[23] = -9;
    if (iq_pair(values)[31:0] != 32'h1234FFFE || iq_pair(values)[383:352] != 32'h0007FFF7) begin
      fail("model: IQ beat layout");
    end
    if (iq_values(iq_pair(values))[23] != -9) begin
      fail("model: IQ beat unpacking");
    end
    settings.destination = 48'h0A0B0C0D0E0F;
    settings.source = 48'h102030405060;
    settings.vlan = 0;
    settings.vlan_tci = 0;
    settings.eaxc_id = 16'h1234;
    time_fields.frame = 3;
    time_fields.subframe = 2;
    time_fields.slot = 1;
    time_fields.symbol = 7;
    entry = '0;
    entry.enable = 1;
    entry.downlink = 1;
    entry.section_id = 12'hABC;
    entry.start_prb = 10'h155;
    entry.num_prb = 8'h20;
    entry.start_symbol = 7;
    entry.num_symbol = 2;
    entry.re_mask = 12'hFFF;
    entry.beam_id = 11'h2AB;
    message = cplane_message(settings, 8'd5, time_fields, entry);
    worked = '{8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h20, 8'h30, 8'h40, 8'h50, 8'h60,
               8'hAE, 8'hFE, 8'h10, 8'h02, 8'h00, 8'h14, 8'h12, 8'h34, 8'h05, 8'h80,
               8'h90, 8'h03, 8'h20, 8'h47, 8'h01, 8'h01, 8'h91, 8'h00,
               8'hAB, 8'hC1, 8'h55, 8'h20, 8'hFF, 8'hF2, 8'h02, 8'hAB};
    if (!expected_message::same(worked, message)) begin
      fail($sformatf("model: C-plane message %s", hex_bytes(message, 0, 38)));
    end
    if (symbol_time(14 * 2 * 10 + 14 * 3 + 5, 1) != {8'd1, 4'd1, 6'd1, 4'd5}) begin
      fail("model: symbol numbering");
    end
  endtask

  // tests

  // both resets fall before the first clock edges, so that the asynchronous assertion acts
  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    clear_bench_state();
    default_sinks();
    #16.15;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_ctrl_release();
  endtask

  task automatic basic_lanes(int dl_total, int dl_parts, bit [LANES-1:0] vlan_lanes);
    int ul_symbols[$];
    ul_symbols = '{3, 8};
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      set_eth(lane, vlan_lanes[lane]);
      standard_table(lane, dl_total, dl_parts, ul_symbols);
      enable_lane(lane, vlan_lanes[lane]);
    end
  endtask

  task automatic figures();
    longint span;
    int value;
    int dl_best;
    int ul_best;
    int latency;
    dl_best = 1 << 30;
    ul_best = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) begin
      value = -1;
      foreach (dl_log[lane][symbol_index]) begin
        if (dl_log[lane][symbol_index].times.size() >= 220) begin
          span = dl_log[lane][symbol_index].times[219] - dl_log[lane][symbol_index].times[19];
          value = int'(200000 / span);
          if (value < dl_best) begin
            dl_best = value;
          end
        end
      end
      if (value < 0) begin
        fail($sformatf("lane %0d: no downlink symbol to measure throughput on", lane));
      end
      value = -1;
      foreach (ul_log[lane][symbol_index]) begin
        if (ul_log[lane][symbol_index].times.size() >= 220) begin
          span = ul_log[lane][symbol_index].times[219] - ul_log[lane][symbol_index].times[19];
          value = int'(200000 / span);
          if (value < ul_best) begin
            ul_best = value;
          end
        end
      end
      if (value < 0) begin
        fail($sformatf("lane %0d: no uplink symbol to measure throughput on", lane));
      end
    end
    latency = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (latency_samples[lane].size() == 0) begin
        fail($sformatf("lane %0d: no U-plane message qualified for the latency measurement", lane));
      end
      foreach (latency_samples[lane][i]) begin
        if (latency_samples[lane][i] > latency) begin
          latency = latency_samples[lane][i];
        end
      end
    end
    if (dl_best < 500) begin
      fail($sformatf("downlink throughput %0d PRBs per 1000 cycles, below one PRB every two cycles", dl_best));
    end
    if (ul_best < 500) begin
      fail($sformatf("uplink throughput %0d PRBs per 1000 cycles, below one PRB every two cycles", ul_best));
    end
    if (cap_latency_max != CAPTURE_HOPS || cap_latency_min != CAPTURE_HOPS || cap_checked == 0) begin
      fail($sformatf("capture latency %0d to %0d cycles over %0d beats, expected %0d", cap_latency_min, cap_latency_max,
                     cap_checked, CAPTURE_HOPS));
    end
    $display("FIGURE dl_prb_per_kcycle %0d", dl_best);
    $display("FIGURE ul_prb_per_kcycle %0d", ul_best);
    $display("FIGURE dl_latency_cycles %0d", latency - (1 + 1 + E_DL));
    $display("FIGURE cap_latency_cycles %0d", cap_latency_max);
  endtask

  task automatic test_workload();
    int symbols;
    symbols = 5;
    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(1000, 1);
    for (int symbol_index = 0; symbol_index < symbols; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, GRID_PRBS, 0, 1);
        uplink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, GRID_PRBS, 7, 1);
      end
    end
    wait_until(strobe_late(symbols) + 100);
    drain_traffic(4000);
    wait_until(strobe_late(symbols + 1) + 100);
    stop_timer();
    drain_readouts(3000);
    finish_phase("workload", 1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ul_last_data[lane] != symbols * GRID_PRBS) begin
        fail($sformatf("lane %0d: %0d PRBs read out with data, expected every one of %0d", lane, ul_last_data[lane],
                       symbols * GRID_PRBS));
      end
    end
    figures();
  endtask

  task automatic wait_background();
    while (!background_done) begin
      @(negedge core_clk);
    end
  endtask

  task automatic end_phase(string label, longint last_symbol, longint limit);
    drain_traffic(limit);
    if (cycle < strobe_late(last_symbol + 1) + 20) begin
      wait_until(strobe_late(last_symbol + 1) + 20);
    end
    stop_timer();
    drain_readouts(limit);
    finish_phase(label, 1);
  endtask

  task automatic wait_uplane_drained(longint limit);
    longint deadline;
    bit pending;
    deadline = cycle + limit;
    do begin
      @(negedge core_clk);
      pending = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dl[lane].uplane.size() > 0 || iq_current[lane] != null || iq_queue[lane].size() > 0) begin
          pending = 1;
        end
      end
    end while (pending && cycle < deadline);
  endtask

  function automatic rx_job frame_from(int lane, longint symbol_index, uplink_header_t header, int whole_prbs,
                                       int extra_bytes, bit error, bit format_ok);
    rx_job job;
    bit [223:0] prbs[$];
    uplink_frame_info info;
    job = new();
    info = new();
    for (int i = 0; i < whole_prbs; i++) begin
      prbs.push_back(random_prb(lane_rng[lane], 1));
      info.readout.push_back(iq_pair(bfp_decompress(prbs[i])));
    end
    job.bytes = uplink_frame(header, prbs, 0);
    for (int i = 0; i < extra_bytes; i++) begin
      job.bytes.push_back(8'(lane_rng[lane].next()));
    end
    job.header_bytes = uplink_header_bytes(header);
    job.prb_count = whole_prbs;
    job.error = error;
    job.symbol_index = symbol_index;
    info.format_ok = format_ok;
    info.symbol_id = int'(header.symbol_id);
    info.start_prb = int'(header.start_prb);
    info.num_prb = header.num_prb == 0 ? GRID_PRBS : int'(header.num_prb);
    info.prbs_whole = whole_prbs;
    info.error = error;
    info.short_frame = whole_prbs < info.num_prb;
    job.info = info;
    return job;
  endfunction

  function automatic uplink_header_t header_for(longint symbol_index, int start_prb, int prbs);
    return uplink_header(symbol_time(symbol_index, slot_config), int'(symbol_index % SYMBOLS_PER_SLOT),
                         rng.below(4096), start_prb, prbs);
  endfunction

  task automatic test_backpressure();
    int symbols;
    symbols = 4;
    basic_lanes(120, 3, 8'h55);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_ready_percent[lane] = 55 + 5 * lane;
      out_ready_percent[lane] = 75 + 3 * lane;
      rx_idle_percent[lane] = 20;
      iq_idle_percent[lane] = 20;
    end
    start_timer(1500, 1);
    for (int symbol_index = 0; symbol_index < symbols; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 2 && symbol_index == 2) begin
          // the U-plane of this symbol waits behind the next strobe
          downlink_symbol(lane, symbol_index, strobe_late(3) - 420, 120, 0, 0);
          tx_hold_start[lane] = strobe_late(3) - 400;
          tx_hold_end[lane] = strobe_late(3) + 150;
        end else begin
          downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, 120, lane == 4 && symbol_index == 1, 0);
        end
        uplink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, 160, 4, 0);
      end
    end
    end_phase("backpressure", symbols - 1, 8000);
    for (int lane = 0; lane < 2; lane++) begin
      if (tx_uplane_after_strobe[lane] == 0) begin
        fail($sformatf("lane %0d: no U-plane message of a symbol was sent after the next strobe, so the case was not reached", lane));
      end else begin
        note($sformatf("lane %0d: %0d U-plane messages kept their symbol number across the next strobe", lane,
                       tx_uplane_after_strobe[lane]));
      end
    end
  endtask

  task automatic check_table(int lane, int entry, bit [63:0] expected, string what);
    reg_expect(lane_address(lane, TABLE_BASE + 2 * entry), expected[31:0], '1, $sformatf("lane %0d table entry %0d low %s", lane, entry, what));
    reg_expect(lane_address(lane, TABLE_BASE + 2 * entry + 1), expected[63:32], '1, $sformatf("lane %0d table entry %0d high %s", lane, entry, what));
  endtask

  task automatic lane_registers(int lane, bit full);
    bit [31:0] value;
    bit [31:0] data;
    bit [63:0] word;
    bit [63:0] fresh;
    int entry;
    int other;
    int offsets[$];
    bit [31:0] masks[$];
    reg_expect(lane_address(lane, LANE_ID), 32'h464C4C01, '1, $sformatf("lane %0d LANE_ID", lane));
    reg_expect(lane_address(lane, LANE_CTRL), 0, 32'hF, $sformatf("lane %0d LANE_CTRL reset", lane));
    reg_expect(lane_address(lane, UL_READ_DELAY), 32, 32'hFFF, $sformatf("lane %0d UL_READ_DELAY reset", lane));
    reg_expect(lane_address(lane, LANE_STATUS), 0, 32'h7, $sformatf("lane %0d LANE_STATUS reset", lane));

    // a high half alone takes the staging register's reset value, and ends every walk at entry 0
    fresh = {rng.next()};
    fresh[63] = 1'b1;
    lane_write(lane, TABLE_BASE + 1, fresh[63:32]);
    check_table(lane, 0, {fresh[63:32], 32'h0}, "from a high half written after reset");

    if (full) begin
      offsets = '{ETH_DST_HI, ETH_DST_LO, ETH_SRC_HI, ETH_SRC_LO, VLAN_TCI, EAXC_ID};
      foreach (offsets[i]) begin
        reg_expect(lane_address(lane, offsets[i]), 0, '1, $sformatf("lane %0d offset %h reset", lane, offsets[i]));
      end
      for (int counter = UL_FRAMES; counter <= DL_CPLANE_LOST; counter++) begin
        reg_expect(lane_address(lane, counter), 0, '1, $sformatf("lane %0d counter %h reset", lane, counter));
      end
      offsets = '{10'h00A, 10'h00F, 10'h01F, 10'h0FF, 10'h1FF};
      foreach (offsets[i]) begin
        lane_write(lane, offsets[i], rng.next());
        reg_expect(lane_address(lane, offsets[i]), 0, '1, $sformatf("lane %0d unlisted offset %h", lane, offsets[i]));
      end
    end

    // table halves through the one staging register
    for (int i = 0; i < (full ? 4 : 1); i++) begin
      entry = i == 0 ? 255 : 1 + rng.below(255);
      other = 1 + (entry + rng.below(253)) % 255;
      word = {rng.next()};
      table_write(lane, entry, word);
      check_table(lane, entry, word, "after a write");
      fresh = {rng.next()};
      lane_write(lane, TABLE_BASE + 2 * entry, fresh[31:0]);
      check_table(lane, entry, word, "with only the low half written");
      if (full) begin
        word = {rng.next()};
        lane_write(lane, TABLE_BASE + 2 * other + 1, word[63:32]);
        check_table(lane, other, {word[63:32], fresh[31:0]}, "from its high half and another entry's low half");
      end
      lane_write(lane, TABLE_BASE + 2 * entry + 1, fresh[63:32]);
      check_table(lane, entry, fresh, "after both halves, the low one used before");
    end

    // entries that differ in one bit of their index each, so that an address bit lost on the way shows
    lane_write(lane, TABLE_BASE + 2 * 85, rng.next());
    for (int bit_index = -1; bit_index < 8; bit_index++) begin
      entry = bit_index < 0 ? 85 : 85 ^ (1 << bit_index);
      lane_write(lane, TABLE_BASE + 2 * entry + 1, rng.next());
    end
    for (int bit_index = -1; bit_index < 8; bit_index++) begin
      entry = bit_index < 0 ? 85 : 85 ^ (1 << bit_index);
      reg_expect(lane_address(lane, TABLE_BASE + 2 * entry + 1), dl[lane].table_words[entry][63:32], '1,
                 $sformatf("lane %0d table entry %0d high", lane, entry));
    end

    offsets = '{LANE_CTRL, ETH_DST_HI, ETH_DST_LO, ETH_SRC_HI, ETH_SRC_LO, VLAN_TCI, EAXC_ID, UL_READ_DELAY};
    masks = '{32'hF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFF};
    foreach (offsets[i]) begin
      if (full || i == 2 || i == 7) begin
        value = rng.next();
        if (offsets[i] == LANE_CTRL) begin
          set_lane_ctrl(lane, value[3:0]);
        end else begin
          lane_write(lane, offsets[i], value);
        end
        reg_expect(lane_address(lane, offsets[i]), value, masks[i], $sformatf("lane %0d offset %h after a write", lane, offsets[i]));
      end
    end
    set_lane_ctrl(lane, 0);
    lane_write(lane, UL_READ_DELAY, 32);
    lane_write(lane, LANE_ID, rng.next());
    reg_expect(lane_address(lane, LANE_ID), 32'h464C4C01, '1, $sformatf("lane %0d LANE_ID after a write", lane));
    lane_write(lane, LANE_STATUS, 32'h7);
    reg_expect(lane_address(lane, LANE_STATUS), 0, 32'h7, $sformatf("lane %0d LANE_STATUS after a write", lane));
    value = rng.next();
    lane_write(lane, EAXC_ID, value);
    master.keep = 1;
    lane_read(lane, EAXC_ID, data);
    if (data[15:0] != value[15:0]) begin
      fail($sformatf("lane %0d: read right after the write's acknowledge gave %h, expected %h", lane, data[15:0], value[15:0]));
    end
  endtask

  // bounds on the hub's answer to plain reads and table accesses of lane 1, taken in pairs
  longint        plain_bound;
  longint        table_bound;
  longint        pair_gap;
  longint        pair_phases[$];

  function automatic longint phase_distance(longint first, longint second);
    longint gap;
    gap = first > second ? first - second : second - first;
    return core_step_ps - gap < gap ? core_step_ps - gap : gap;
  endfunction

  // the request rises at the falling edge just before the ctrl_clk edge of the given index
  task automatic request_at_edge(longint target);
    while (ctrl_slots.size() < target) begin
      @(negedge ctrl_clk);
    end
    master.keep = 1;
  endtask

  // a plain read at the phase against core_clk farthest from the reads before, then a table access taken at
  // the edge nearest in phase to it. both answers are then bounded on the same grid of edges, and the reads
  // narrow the plain bound from every phase that the ratio of the clocks offers.
  task automatic table_after_plain(bit write, int offset, bit [31:0] value, output bit [31:0] data);
    bit [31:0] ignored;
    longint target;
    longint best;
    longint distance;
    longint apart;
    target = -1;
    best = 0;
    for (longint index = ctrl_slots.size() + 1; index < ctrl_slots.size() + 6; index++) begin
      distance = core_step_ps;
      foreach (pair_phases[i]) begin
        apart = phase_distance(edge_phase(index), pair_phases[i]);
        distance = apart < distance ? apart : distance;
      end
      if (target < 0 || distance > best) begin
        target = index;
        best = distance;
      end
    end
    request_at_edge(target);
    lane_read(1, EAXC_ID, ignored);
    if (issue_edge != target) begin
      fail($sformatf("plain read taken at ctrl_clk edge %0d, planned at %0d", issue_edge, target));
    end
    plain_bound = answer_latest() < plain_bound ? answer_latest() : plain_bound;
    pair_phases.push_back(edge_phase(issue_edge));

    target = -1;
    for (longint index = ctrl_slots.size() + 1; index < ctrl_slots.size() + 6; index++) begin
      distance = phase_distance(edge_phase(index), pair_phases[$]);
      if (target < 0 || distance < best) begin
        target = index;
        best = distance;
      end
    end
    request_at_edge(target);
    if (write) begin
      lane_write(1, offset, value);
    end else begin
      lane_read(1, offset, data);
    end
    if (issue_edge != target) begin
      fail($sformatf("table access to offset %h taken at ctrl_clk edge %0d, planned at %0d", offset, issue_edge, target));
    end
    table_bound = answer_earliest() > table_bound ? answer_earliest() : table_bound;
    pair_gap = best > pair_gap ? best : pair_gap;
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] data;
    int offsets[$];
    section_t entries[$];
    section_t entry;
    section_t version_a;
    section_t version_b;
    bit [15:0] phases;
    longint last_ack;
    int start_prb;
    int held_lanes[$];
    held_lanes = '{1, 6, 7};
    reg_expect(TOP_ID, 32'h464C0001, '1, "TOP_ID");
    reg_expect(TIMER_CTRL, 0, 32'h1, "TIMER_CTRL reset");
    reg_expect(SYM_PERIOD, 1000, 32'h1FFFF, "SYM_PERIOD reset");
    reg_expect(SLOT_CONFIG, 1, 32'h3, "SLOT_CONFIG reset");
    reg_expect(HUB_STALE, 0, '1, "HUB_STALE reset");
    reg_expect(SCRATCH, 0, '1, "SCRATCH reset");
    value = rng.next();
    reg_write(SCRATCH, value);
    master.keep = 1;
    reg_expect(SCRATCH, value, '1, "SCRATCH read right after its write");
    reg_write(TOP_ID, 32'h12345678);
    reg_expect(TOP_ID, 32'h464C0001, '1, "TOP_ID after a write");
    reg_write(HUB_STALE, 32'h5);
    reg_expect(HUB_STALE, 0, '1, "HUB_STALE after a write");
    value = rng.next() | 32'h10000;
    reg_write(SYM_PERIOD, value);
    reg_expect(SYM_PERIOD, value, 32'h1FFFF, "SYM_PERIOD with bit 16 set");
    value = rng.next();
    reg_write(SLOT_CONFIG, value);
    reg_expect(SLOT_CONFIG, value, 32'h3, "SLOT_CONFIG after a write");
    offsets = '{14'h0006, 14'h0010, 14'h0FFF, 14'h1FFF};
    foreach (offsets[i]) begin
      reg_write(offsets[i], rng.next());
      reg_expect(offsets[i], 0, '1, $sformatf("unmapped address %h", offsets[i]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_registers(lane, lane == 0 || lane == 7);
      set_eth(lane, 0);
      lane_write(lane, VLAN_TCI, 0);
    end

    // tables for the timer: one C-plane entry per symbol on lane 0, a long walk at symbol 5 on lane 1
    for (int symbol = 0; symbol < 14; symbol++) begin
      start_prb = rng.below(200);
      entries.push_back(section(0, 300 + symbol, start_prb, 32 + rng.below(60), symbol, 1));
    end
    write_table(0, entries);
    entries.delete();
    for (int e = 0; e < 16; e++) begin
      entries.push_back(section(0, 400 + e, rng.below(200), 32, 5, 1));
    end
    // strobe 6 comes while the held walk of symbol 5 is still under way, and must wait for it
    entries.push_back(section(0, 416, rng.below(200), 32, 6, 1));
    version_a = entries[7];
    version_a.section_id = 12'h111;
    version_a.beam_id = 11'h0AA;
    version_b = version_a;
    version_b.section_id = 12'h222;
    version_b.beam_id = 11'h055;
    version_b.re_mask = ~version_a.re_mask;
    entries[7] = version_a;
    write_table(1, entries);
    write_table(6, entries);
    write_table(7, entries);
    for (int lane = 2; lane < 6; lane++) begin
      entry = '0;
      entry.last = 1;
      table_write(lane, 0, 64'(entry));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      enable_lane(lane, 0);
    end
    record_cplane = 1;
    start_timer(700, 0);

    // table accesses while lane 1's walk is held by mac_tx, lanes 6 and 7 held alike without them
    foreach (held_lanes[i]) begin
      tx_hold_start[held_lanes[i]] = strobe_early(5) - 40;
      tx_hold_end[held_lanes[i]] = strobe_late(5) + 1250;
    end
    dl[1].table_alternative[7] = 64'(version_b);
    dl[1].has_alternative[7] = 1;
    wait_until(strobe_late(5) + 60);
    plain_bound = NEVER;
    table_bound = 0;
    pair_gap = 0;
    pair_phases.delete();
    for (int round = 0; round < 4; round++) begin
      version_b.last = version_a.last;
      lane_write(1, TABLE_BASE + 14, round % 2 == 0 ? 32'(64'(version_b)) : 32'(64'(version_a)));
      table_after_plain(1, TABLE_BASE + 15, round % 2 == 0 ? 32'(64'(version_b) >> 32) : 32'(64'(version_a) >> 32), data);
      dl[1].table_words[7] = 64'(version_a);
      table_after_plain(0, TABLE_BASE + 2 * (round + 2), 0, data);
      if (data != 32'(64'(entries[round + 2]))) begin
        fail($sformatf("lane 1 table entry %0d read during the walk gave %h", round + 2, data));
      end
    end
    last_ack = cycle;
    if (last_ack >= tx_hold_end[1]) begin
      fail("table accesses did not finish while mac_tx_ready was held low");
    end
    // a table access adds at most two core cycles to the hub's answer (Interfaces of the lane array, Section table)
    if (table_bound > plain_bound + 2) begin
      fail($sformatf("table access answered at least %0d cycles after the port took it during the walk, a plain register access within %0d",
                     table_bound, plain_bound));
    end
    phases = 0;
    foreach (pair_phases[i]) begin
      phases[pair_phases[i] * 16 / core_step_ps] = 1'b1;
    end
    note($sformatf("during the held walk: register access answered within %0d cycles, table access after at least %0d cycles, %0d pairs at %0d of 16 phases of core_clk, each at most %0d ps apart",
                   plain_bound, table_bound, pair_phases.size(), $countones(phases), pair_gap));
    dl[1].table_words[7] = 64'(version_b);
    dl[1].table_alternative[7] = 64'(version_a);
    wait_until(strobe_late(16) + 100);
    stop_timer();
    drain_readouts(3000);
    finish_phase("timer", 0);
    check_strobe_spacing(700);
    compare_cplane_starts(7, 6, "held walk");

    // stopped timer gives no strobes, a restart counts from symbol 0 again
    wait_cycles(1300);
    cplane_seen_cycle.delete();
    cplane_seen_symbol.delete();
    start_timer(600, 2);
    wait_until(strobe_late(4) + 100);
    stop_timer();
    drain_readouts(3000);
    finish_phase("restart", 1);
    reg_expect(TIMER_CTRL, 0, 32'h1, "TIMER_CTRL after the stop");
    timer_wrap();
  endtask

  // the shortest period takes the timer through slot, subframe and frame wraps, seen in the
  // C-plane header of one entry at symbol 0 behind three disabled ones on every lane. with UL_READ_DELAY at 4095
  // the readouts that the strobes ask for begin long after them, eight wait and the rest are discarded.
  task automatic timer_wrap();
    section_t entry;
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_ctrl(lane, 0);
      set_read_delay(lane, 4095);
      for (int e = 0; e < 3; e++) begin
        entry = section(0, 500 + e, 0, 32, 0, 1);
        entry.enable = 0;
        table_write(lane, e, 64'(entry));
      end
      entry = section(0, 510 + lane, 0, 32, 0, 1);
      entry.last = 1;
      table_write(lane, 3, 64'(entry));
      set_lane_ctrl(lane, 4'h4);
    end
    fast_timer(1, 20);
    fast_timer(3, 8);
    fast_timer(0, 80);
  endtask

  task automatic fast_timer(int settings, int slots);
    longint requested;
    longint newest;
    for (int lane = 0; lane < LANES; lane++) begin
      dl[lane].cplane_count = 0;
    end
    start_timer(16, settings);
    wait_until(strobe_late(SYMBOLS_PER_SLOT * slots + SYMBOLS_PER_SLOT / 2 - 3));
    requested = cycle;
    reg_write(TIMER_CTRL, 0);
    newest = latest_strobe(requested);
    if (latest_strobe(cycle) >= SYMBOLS_PER_SLOT * (slots + 1)) begin
      fail("timer stop took more than half a slot at the shortest period");
    end
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      compare_cplane_starts(lane, 0, "shortest period");
      while (dl[lane].next_strobe <= newest) begin
        dl[lane].add_strobe(dl[lane].next_strobe);
        dl[lane].next_strobe++;
      end
      if (dl[lane].cplane.size() > 0) begin
        fail($sformatf("lane %0d: %0d expected C-plane messages never sent at the shortest period (first for symbol %0d)",
                       lane, dl[lane].cplane.size(), dl[lane].cplane[0].symbol_index));
        dl[lane].cplane.delete();
      end
    end
    note($sformatf("%0d C-plane messages a lane at the shortest period, up to slot %0d of subframe %0d of frame %0d",
                   dl[0].cplane_count, symbol_time(newest, settings).slot, symbol_time(newest, settings).subframe,
                   symbol_time(newest, settings).frame));
  endtask

  // strobes 14 apart walk to the same table entry, so their C-plane messages lie exactly 14 periods apart
  task automatic check_strobe_spacing(int period);
    int checked;
    checked = 0;
    for (int i = 0; i < cplane_seen_cycle.size(); i++) begin
      for (int j = i + 1; j < cplane_seen_cycle.size(); j++) begin
        if (cplane_seen_symbol[j] == cplane_seen_symbol[i] + SYMBOLS_PER_SLOT) begin
          checked++;
          if (cplane_seen_cycle[j] - cplane_seen_cycle[i] != SYMBOLS_PER_SLOT * period) begin
            fail($sformatf("C-plane messages of symbols %0d and %0d are %0d cycles apart, expected %0d periods of %0d",
                           cplane_seen_symbol[i], cplane_seen_symbol[j], cplane_seen_cycle[j] - cplane_seen_cycle[i],
                           SYMBOLS_PER_SLOT, period));
          end
        end
      end
    end
    if (checked < 3) begin
      fail("too few strobes seen to check the symbol period");
    end
  endtask

  task automatic error_symbol(int lane, longint symbol_index, int variant);
    rx_job job;
    uplink_header_t header;
    longint start;
    start = strobe_late(symbol_index) + 60;
    if (variant == 0 || variant == 2) begin
      send_frame(lane, good_frame(lane, symbol_index, 0, 40), start);
      header = header_for(symbol_index, 40, 10);
      header.vlan_tags = 1;
      send_frame(lane, frame_from(lane, symbol_index, header, 10, 0, 0, 1), start);
      send_frame(lane, frame_from(lane, symbol_index, header_for(symbol_index, 50, 10), 10, 0, 1, 1), start);
      job = good_frame(lane, symbol_index, 50, 10);
      job.gap_before = 80;
      send_frame(lane, job, start);
      send_frame(lane, frame_from(lane, symbol_index, header_for(symbol_index, 60, 10), 6, 10, 0, 1), start);
      send_frame(lane, frame_from(lane, symbol_index, header_for(symbol_index, 70, 10), 10, 13, 0, 1), start);
      send_frame(lane, good_frame(lane, symbol_index, 80, 10), start);
      send_frame(lane, good_frame(lane, symbol_index, 85, 10), start);
      send_frame(lane, frame_from(lane, symbol_index, header_for(symbol_index, 80, 5), 5, 0, 1, 1), start);
      send_frame(lane, good_frame(lane, symbol_index, 100, 10), start);
      send_frame(lane, good_frame(lane, symbol_index, 100, 5), start);
      send_frame(lane, good_frame(lane, symbol_index, 268, 8), start);
      if (variant == 2) begin
        header = header_for(symbol_index, 120, 10);
        header.symbol_id = 6'((symbol_index + 1) % SYMBOLS_PER_SLOT);
        send_frame(lane, frame_from(lane, symbol_index + 1, header, 10, 0, 0, 1), start);
        header = header_for(symbol_index, 130, 10);
        header.symbol_id = 6'((symbol_index + SYMBOLS_PER_SLOT - 2) % SYMBOLS_PER_SLOT);
        send_frame(lane, frame_from(lane, symbol_index - 2, header, 10, 0, 0, 1), start);
      end
    end else if (variant == 1) begin
      send_frame(lane, good_frame(lane, symbol_index, 0, 40), start);
      send_frame(lane, frame_from(lane, symbol_index, header_for(symbol_index, 150, GRID_PRBS), GRID_PRBS, 0, 0, 1), start);
      send_frame(lane, good_frame(lane, symbol_index, 341, 2), start);
      // the last symbolId is the current symbol plus 16
      for (int i = 0; i < 4; i++) begin
        header = header_for(symbol_index, 40 + 10 * i, 10);
        header.symbol_id = i == 0 ? 14 : (i == 1 ? 15 : (i == 2 ? 63 : 6'(16 + symbol_index % SYMBOLS_PER_SLOT)));
        send_frame(lane, frame_from(lane, symbol_index, header, 10, 0, 0, 1), start);
      end
      for (int i = 0; i < 6; i++) begin
        header = header_for(symbol_index, 40 + 5 * i, 5);
        case (i)
          0: header.ethertype = 16'h0800;
          1: header.revision = 4'd2;
          2: header.message_type = 8'h02;
          3: header.downlink = 1'b1;
          4: header.payload_version = 3'd2;
          default: header.vlan_tags = 2;
        endcase
        send_frame(lane, frame_from(lane, symbol_index, header, 5, 0, 0, 0), start);
      end
      // the same faults behind a VLAN tag
      for (int i = 0; i < 5; i++) begin
        header = header_for(symbol_index, 100 + 5 * i, 5);
        header.vlan_tags = 1;
        case (i)
          0: header.ethertype = 16'h0800;
          1: header.revision = 4'd2;
          2: header.message_type = 8'h02;
          3: header.downlink = 1'b1;
          default: header.payload_version = 3'd2;
        endcase
        send_frame(lane, frame_from(lane, symbol_index, header, 5, 0, 0, 0), start);
      end
    end else begin
      // late for the previous symbol: sent after its readout passed these PRBs
      send_frame(lane, good_frame(lane, symbol_index - 1, 200, 10), strobe_late(symbol_index) + read_delay[lane] + 480);
      send_frame(lane, good_frame(lane, symbol_index, 0, 40), strobe_late(symbol_index) + read_delay[lane] + 560);
    end
  endtask

  task automatic test_uplink_errors();
    bit [31:0] data;
    int delays[LANES];
    basic_lanes(100, 2, 0);
    // even delays whose bits differ across the lanes in every position from 1 to 6
    delays = '{34, 52, 72, 86, 108, 122, 46, 96};
    for (int lane = 0; lane < LANES; lane++) begin
      set_read_delay(lane, delays[lane]);
    end
    compare_readouts = 1;
    start_timer(1000, 1);
    for (int symbol_index = 0; symbol_index < 4; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        error_symbol(lane, symbol_index, symbol_index);
        downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, 100, 0, 0);
      end
    end
    end_phase("uplink errors", 3, 5000);
    compare_readouts = 0;
    if (readouts_compared < 4 * (LANES - 1)) begin
      fail($sformatf("%0d readout starts compared across lanes, expected at least %0d", readouts_compared, 4 * (LANES - 1)));
    end

    // every counter clears on a write of any value
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = UL_FRAMES; counter <= DL_CPLANE_LOST; counter++) begin
        lane_write(lane, counter, rng.next() | 1);
        reg_expect(lane_address(lane, counter), 0, '1, $sformatf("lane %0d counter %h after a write", lane, counter));
      end
      for (int i = 0; i < 9; i++) begin
        ul_carry[lane][i] = '{0, 0};
      end
      dl[lane].prbs = 0;
      dl[lane].uplane_count = 0;
      dl[lane].cplane_count = 0;
      dl[lane].short_count = 0;
      dl[lane].extra_count = 0;
      dl[lane].clear_lost();
    end
    duplicates_behind_end();
  endtask

  // frame pairs where the second repeats the last two PRBs of the first, each pair followed by a frame of the
  // next two PRBs. a slow readout of the same set rereads its words and holds back the write queue. a frame end
  // is then at times still queued when the next frame's first PRB is parsed, and only the PRB range of that end
  // decides whether the PRB is owned.
  task automatic duplicates_behind_end();
    rx_job job;
    int first;
    int prbs;
    for (int lane = 0; lane < LANES; lane++) begin
      out_ready_every[lane] = 3;
    end
    start_timer(2000, 1);
    for (int symbol_index = 0; symbol_index < 4; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (symbol_index >= 1) begin
          for (int k = 0; k < 12; k++) begin
            first = 100 + 14 * k;
            prbs = 2 + (k + lane) % 7;
            job = good_frame(lane, symbol_index - 1, first, prbs);
            job.gap_before = (3 * k + lane + symbol_index) % 8;
            send_frame(lane, job, strobe_late(symbol_index) + 40);
            send_frame(lane, good_frame(lane, symbol_index - 1, first + prbs - 2, 2), strobe_late(symbol_index) + 40);
            send_frame(lane, good_frame(lane, symbol_index - 1, first + prbs, 2), strobe_late(symbol_index) + 40);
          end
        end
        send_frame(lane, good_frame(lane, symbol_index, 0, 90), strobe_late(symbol_index) + 40);
      end
    end
    end_phase("duplicates behind a frame end", 3, 4000);
  endtask

  task automatic test_late_readout();
    int first;
    int phase;
    int straddled;
    longint middle;
    longint target;
    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(594, 1);
    for (int symbol_index = 0; symbol_index < 9; symbol_index++) begin
      middle = (strobe_early(symbol_index) + strobe_late(symbol_index)) / 2;
      for (int lane = 0; lane < LANES; lane++) begin
        send_frame(lane, good_frame(lane, symbol_index, 0, 32), strobe_late(symbol_index) + 30);
        send_frame(lane, good_frame(lane, symbol_index, 32, 32), strobe_late(symbol_index) + 30);
        if (symbol_index >= 1) begin
          // one frame ends as the readout samples its PRBs, at every bank offset and phase
          first = 100 + 4 * ((lane * 7 + symbol_index * 5) % 38) + (lane + symbol_index) % 4;
          phase = (lane * 5 + symbol_index * 3) % 25 - 12;
          target = middle + read_delay[lane] + 2 * first + phase;
          send_frame(lane, good_frame(lane, symbol_index - 1, first, 6), target - 14);
          // a frame right behind it takes its last PRB again while that PRB may still be queued
          if ((lane + symbol_index) % 2 == 1) begin
            send_frame(lane, good_frame(lane, symbol_index - 1, first + 5, 3), target - 14);
          end
          // another ends as the readout ends and the set reopens
          if ((lane + symbol_index) % 2 == 0) begin
            phase = (lane * 3 + symbol_index * 7) % 41 - 20;
            send_frame(lane, good_frame(lane, symbol_index - 1, 266, 7), middle + read_delay[lane] + READOUT_BEATS + phase - 16);
            // the same PRBs of the current symbol, in the other set, after that commit
            send_frame(lane, good_frame(lane, symbol_index, 266, 7), middle + read_delay[lane] + READOUT_BEATS + phase + 80);
          end
        end
      end
    end
    end_phase("late readout", 8, 4000);
    straddled = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      straddled += ul_last_straddled[lane];
    end
    note($sformatf("%0d late frames were read out partly as data and partly as zeros", straddled));
    if (straddled == 0) begin
      fail("no late frame met the readout while it sampled the frame's PRBs");
    end
  endtask

  task automatic test_min_period();
    int symbols;
    int period;
    symbols = 6;
    period = 32 + READOUT_BEATS + PARSE_TO_BANK;
    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(period, 1);
    for (int symbol_index = 0; symbol_index < symbols; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 20, GRID_PRBS, 0, 0);
        uplink_symbol(lane, symbol_index, strobe_late(symbol_index) + 20, GRID_PRBS, 7, 0);
      end
    end
    end_phase("shortest period", symbols - 1, 4000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ul_last_data[lane] != symbols * GRID_PRBS) begin
        fail($sformatf("lane %0d: at the shortest symbol period %0d of %0d PRBs were read out with data", lane,
                       ul_last_data[lane], symbols * GRID_PRBS));
      end
      if (ul_last_late[lane].low != 0) begin
        fail($sformatf("lane %0d: PRBs counted late at the shortest symbol period", lane));
      end
    end
  endtask

  // readouts slower than the symbol period, stopped before two readouts wait at once
  task automatic test_readout_hold();
    rx_job cut_frames[$];
    rx_job job;
    int skidded;
    basic_lanes(120, 3, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      set_read_delay(lane, 100);
      if (lane < 4) begin
        out_ready_every[lane] = 3;
      end
    end
    start_timer(1200, 1);
    for (int symbol_index = 0; symbol_index < 3; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_frame(lane, good_frame(lane, symbol_index, 0, 40), strobe_late(symbol_index) + 40);
        send_frame(lane, good_frame(lane, symbol_index, 40, 40), strobe_late(symbol_index) + 40);
        send_frame(lane, good_frame(lane, symbol_index, 150, 30), strobe_late(symbol_index) + 700);
        send_frame(lane, good_frame(lane, symbol_index, 180, 30), strobe_late(symbol_index) + 700);
        // a frame of the symbol being read out slowly, every second PRB of which is already valid
        if (symbol_index >= 1 && lane < 4) begin
          for (int prb = 255; prb < 267; prb += 2) begin
            send_frame(lane, good_frame(lane, symbol_index - 1, prb, 1), strobe_late(symbol_index) + 840);
          end
          send_frame(lane, good_frame(lane, symbol_index - 1, 254, 13), strobe_late(symbol_index) + 840);
        end
        // frames of the symbol being read out slowly, cut inside their last PRB with six bytes in the last beat,
        // which waits in the parser's skid entry while the beat before it stalls on the write queue
        if (symbol_index >= 1 && lane < 4) begin
          for (int size = 4; size <= 8; size += 4) begin
            job = frame_from(lane, symbol_index - 1, header_for(symbol_index - 1, 80, size), size - 1, 20, 0, 1);
            send_frame(lane, job, strobe_late(symbol_index) + 980 + 17 * lane);
            cut_frames.push_back(job);
          end
        end
        send_frame(lane, good_frame(lane, symbol_index, 100, 40), strobe_late(symbol_index) + 1060);
        // a frame of the previous symbol that runs across the next strobe
        if (symbol_index >= 1) begin
          send_frame(lane, good_frame(lane, symbol_index - 1, 210, 40), strobe_late(symbol_index + 1) - 70);
        end
        downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 40, 120, 0, 0);
      end
    end
    end_phase("readout hold", 2, 6000);
    skidded = 0;
    foreach (cut_frames[i]) begin
      skidded += cut_frames[i].last_skidded;
    end
    note($sformatf("%0d of %0d cut frames had their last beat wait in the parser's skid entry", skidded, cut_frames.size()));
    if (skidded == 0) begin
      fail("no cut frame had its last beat wait in the parser's skid entry, so that case was not reached");
    end
  endtask

  function automatic int section_need(int lane, int symbol);
    section_t entry;
    int need;
    need = 0;
    for (int e = 0; e < dl[lane].walk_length(); e++) begin
      entry = section_t'(dl[lane].table_words[e]);
      if (entry.downlink && section_applies(entry, symbol)) begin
        need += section_prbs(entry);
      end
    end
    return need;
  endfunction

  task automatic test_downlink_edges();
    section_t entries[$];
    section_t entry;
    rx_job job;
    int need;
    int count;
    int kind;
    int parts;
    int start_prb;
    int prbs;
    int first_symbol;
    longint start;
    for (int lane = 0; lane < LANES; lane++) begin
      set_eth(lane, lane % 2 == 1);
      entries.delete();
      if (lane == 0) begin
        entries.push_back(section(1, 1, 0, 40, 0, 7));
        entries.push_back(section(1, 2, 40, 33, 0, 14));
        entry = section(1, 3, 73, 50, 0, 14);
        entry.enable = 0;
        entries.push_back(entry);
        entries.push_back(section(1, 4, 123, 50, 7, 7));
        entries.push_back(section(0, 5, 0, 60, 2, 1));
        entries.push_back(section(1, 6, 200, 40, 4, 0));
      end else if (lane == 7) begin
        // the full section stands at entry 2, the last that the walk finds in time
        entries.push_back(section(1, 8, 0, 40, 9, 1));
        entries.push_back(section(0, 9, 0, 50, 1, 1));
        entries.push_back(section(1, 7, 0, GRID_PRBS, 0, 14));
      end else if (lane == 6) begin
        // sections of later symbols ahead of the one that applies, so that symbols 0 to 3 start at entry 4
        // and symbols 4 and 5 at entry 3
        for (int i = 0; i < 3; i++) begin
          entries.push_back(section(1, 16 * lane + i, 40 * i, 40, 8 + i, 1));
        end
        entries.push_back(section(1, 16 * lane + 3, 120, 40, 4, 2));
        entries.push_back(section(1, 16 * lane + 4, 0, 60, 0, 4));
        entries.push_back(section(0, 16 * lane + 9, 0, 50, 0, 1));
      end else begin
        parts = 2 + rng.below(3);
        for (int i = 0; i < parts; i++) begin
          start_prb = rng.below(200);
          prbs = 32 + rng.below(30);
          first_symbol = rng.below(6);
          entries.push_back(section(1, 16 * lane + i, start_prb, prbs, first_symbol, 1 + rng.below(13)));
        end
        entries.push_back(section(0, 16 * lane + 9, 0, 50, 0, 1));
      end
      write_table(lane, entries);
      if (lane == 6) begin
        set_lane_ctrl(lane, 4'h3);
      end else begin
        enable_lane(lane, lane % 2 == 1);
      end
    end
    start_timer(1000, 1);

    // the readout of symbol 2 starts while iq_out_ready is low
    for (int lane = 0; lane < LANES; lane++) begin
      out_hold_start[lane] = strobe_early(3) + 10;
      out_hold_end[lane] = strobe_late(3) + 150;
    end

    for (int symbol_index = 0; symbol_index < 6; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        need = section_need(lane, symbol_index);
        kind = (lane + symbol_index) % 4;
        case (kind)
          0: count = need;
          1: count = need / 2;
          2: count = need + 5;
          default: count = need;
        endcase
        if (count == 0) begin
          count = 10;
        end
        start = strobe_late(symbol_index) + 60;
        if (lane == 0 && symbol_index == 4) begin
          start = strobe_late(5) - 300;
          tx_hold_start[lane] = strobe_late(5) - 290;
          tx_hold_end[lane] = strobe_late(5) + 150;
        end
        downlink_symbol(lane, symbol_index, start, count, kind == 3 || (lane == 3 && symbol_index == 0), 0);
        if (lane == 5 && symbol_index == 3) begin
          // held in the iq_in station while the lane is disabled, so no latency sample
          iq_queue[lane][$].probe = 0;
        end
        // symbol 0's frame of 7 PRBs leaves its frame end in the second of the write queue's five entries. after
        // an idle symbol 1 the same PRBs of the same set come again in symbol 2, which that stale end must not
        // claim. the gap lets a set wait for a long frame ahead and open before the next header.
        if (symbol_index != 1) begin
          job = good_frame(lane, symbol_index, 10 * lane, symbol_index == 0 ? 7 : 8);
          job.gap_before = 44;
          send_frame(lane, job, strobe_late(symbol_index) + 60);
        end

        // frames of all PRBs of the symbol being read out, each still arriving at the next strobe through the
        // 1,600 bytes after its PRBs, so that the set of the symbol after waits for its end
        if (symbol_index == 3 || symbol_index == 4) begin
          send_frame(lane, frame_from(lane, symbol_index - 1, header_for(symbol_index - 1, 0, GRID_PRBS), GRID_PRBS, 1600, 0, 1),
                     strobe_late(symbol_index) + 500);
        end
        if (symbol_index == 5) begin
          send_frame(lane, good_frame(lane, symbol_index - 1, 0, GRID_PRBS), strobe_late(symbol_index) + 100);
        end
      end
      if (symbol_index == 3) begin
        // lane 5 takes no IQ while its downlink is disabled
        wait_until(strobe_late(3) + 10);
        set_lane_ctrl(5, 4'hE);
        wait_until(strobe_late(3) + 300);
        if (iq_current[5] == null || iq_current[5].beats_sent > 2) begin
          fail("lane 5 took IQ beats with its downlink disabled");
        end
        set_lane_ctrl(5, 4'hF);
      end
    end
    end_phase("downlink edges", 5, 5000);
    if (tx_uplane_after_strobe[0] == 0) begin
      fail("lane 0: no U-plane message of a symbol was sent after the next strobe, so the case was not reached");
    end

    // latency samples on both sides of entry 2
    foreach (latency_entries[entry]) begin
      note($sformatf("%0d latency samples with the first section at table entry %0d", latency_entries[entry], entry));
    end
    if (!latency_entries.exists(3) || !latency_entries.exists(4)) begin
      fail("no latency sample with the first section at table entry 3 or 4");
    end
    if (!latency_entries.exists(0) || !latency_entries.exists(2)) begin
      fail("no latency sample with the first section at table entry 0 or 2");
    end
    back_to_back_walks();
    sequence_wrap();
  endtask

  // more than 256 U-plane messages without a reset take the sequence number through every bit and a wrap
  task automatic sequence_wrap();
    section_t entries[$];
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      entries.delete();
      for (int e = 0; e < 8; e++) begin
        entries.push_back(section(1, 16 * lane + e, 30 * e, 1, 0, 14));
      end
      write_table(lane, entries);
      enable_lane(lane, lane % 2 == 1);
    end
    start_timer(1000, 1);
    for (int symbol_index = 0; symbol_index < 3; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 11; i++) begin
          downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, 8, 0, 0);
        end
      end
    end
    end_phase("sequence wrap", 2, 4000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dl[lane].uplane_count < 256) begin
        fail($sformatf("lane %0d: only %0d U-plane messages since rst_n, so the sequence number did not wrap", lane,
                       dl[lane].uplane_count));
      end
    end
  endtask

  // short symbols back to back. each walk of the U-plane builder then begins while reads of entries past the
  // last one of the walk before are still returning, and those entries hold downlink sections that must not be sent.
  task automatic back_to_back_walks();
    section_t entries[$];
    section_t entry;
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      entries.delete();
      entries.push_back(section(1, 16 * lane + 1, 0, 2, 0, 14));
      for (int e = 1; e < 11; e++) begin
        entry = section(1, 16 * lane + 2, 10 * e, 2, 0, 14);
        entry.enable = 0;
        entries.push_back(entry);
      end
      write_table(lane, entries);
      for (int e = 11; e < 14; e++) begin
        table_write(lane, e, 64'(section(1, 16 * lane + e, 20 * e, 2, 0, 14)));
      end
      enable_lane(lane, lane % 2 == 1);
    end
    start_timer(1000, 1);
    for (int symbol_index = 0; symbol_index < 3; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 3; i++) begin
          downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, 2, 0, 0);
        end
      end
    end
    end_phase("back-to-back walks", 2, 4000);
  endtask

  task automatic start_traffic(int symbols, int prbs);
    for (int symbol_index = 0; symbol_index < symbols; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        downlink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, prbs, 0, 0);
        uplink_symbol(lane, symbol_index, strobe_late(symbol_index) + 60, prbs, prbs / 40 > 0 ? prbs / 40 : 1, 0);
      end
    end
  endtask

  task automatic reset_values(int lane);
    reg_expect(TIMER_CTRL, 0, 32'h1, "TIMER_CTRL after rst_n");
    reg_expect(SYM_PERIOD, 1000, 32'h1FFFF, "SYM_PERIOD after rst_n");
    reg_expect(SLOT_CONFIG, 1, 32'h3, "SLOT_CONFIG after rst_n");
    reg_expect(HUB_STALE, 0, '1, "HUB_STALE after rst_n");
    reg_expect(SCRATCH, 0, '1, "SCRATCH after rst_n");
    reg_expect(lane_address(lane, LANE_CTRL), 0, 32'hF, "LANE_CTRL after rst_n");
    reg_expect(lane_address(lane, UL_READ_DELAY), 32, 32'hFFF, "UL_READ_DELAY after rst_n");
    reg_expect(lane_address(lane, EAXC_ID), 0, '1, "EAXC_ID after rst_n");
    reg_expect(lane_address(lane, UL_FRAMES), 0, '1, "UL_FRAMES after rst_n");
  endtask

  task automatic test_reset_core();
    longint reset_at;
    longint edges;
    int window_before;
    int window_acks;
    bit [31:0] data;
    bit [31:0] value;
    bit acked;
    int lane;
    bit [31:0] high;
    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(1000, 1);
    start_traffic(3, 200);
    // the two resets fall in cycles of opposite parity, so that the reads after them do too
    reset_at = strobe_late(1) + 60 + rng.below(600);
    reset_at -= reset_at % 2;
    lane = rng.below(LANES);
    wait_until(reset_at - 20);
    background_done = 0;
    fork
      begin
        reg_access(0, lane_address(lane, LANE_ID), 0, data, acked);
        background_done = 1;
      end
    join_none
    wait_until(reset_at);
    #0.25;
    note("rst_n alone during a LANE_ID read and traffic");
    pulse_reset(1, 0, 16.0);

    // IQ is offered at once, and waits at the top station until the downlink is enabled again.
    // one PRB leaves its last beat in the station's second entry.
    for (int other = 0; other < LANES; other++) begin
      downlink_symbol(other, 0, 0, 1, 0, 0);
      iq_queue[other][$].probe = 0;
    end
    wait_background();
    if (!acked || data != 32'h464C4C01) begin
      fail($sformatf("LANE_ID read across rst_n: acknowledged %0d with %h", acked, data));
    end
    master.keep = 1;
    reg_expect(lane_address(lane, LANE_ID), 32'h464C4C01, '1, "LANE_ID right after the access across rst_n");

    // the reset clears LANE_CTRL and the staging register but not the table
    reset_values(lane);
    check_table(lane, 0, dl[lane].table_words[0], "after rst_n");
    check_table(lane, 1, dl[lane].table_words[1], "after rst_n");
    high = rng.next();
    lane_write(lane, TABLE_BASE + 2 * 250 + 1, high);
    check_table(lane, 250, {high, 32'h0}, "from a high half written after rst_n");
    for (int other = 0; other < LANES; other++) begin
      if (iq_current[other] != null && iq_current[other].beats_sent > 2) begin
        fail($sformatf("lane %0d took IQ beats before its downlink was enabled after rst_n", other));
      end
      enable_lane(other, 0);
      send_frame(other, good_frame(other, 0, 0, 32), 0);
    end
    wait_uplane_drained(3000);
    drain_traffic(2000);
    finish_phase("after rst_n", 0);

    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(1000, 1);
    start_traffic(2, 200);
    reset_at = strobe_late(1) + 100 + rng.below(500);
    reset_at += 1 - reset_at % 2;
    lane = (lane + 3) % LANES;
    value = rng.next();
    wait_until(reset_at - 15);
    background_done = 0;
    fork
      begin
        reg_access(1, lane_address(lane, ETH_DST_LO), value, data, acked);
        background_done = 1;
      end
    join_none
    wait_until(reset_at);
    #0.25;
    note("rst_n alone during an ETH_DST_LO write and traffic");
    pulse_reset(1, 0, 16.0);
    wait_background();
    if (!acked) begin
      fail("write across rst_n was not acknowledged");
    end
    master.keep = 1;
    if (acked_before_core_reset(acked, master.ack_edge, core_reset_edge)) begin
      reg_expect(lane_address(lane, ETH_DST_LO), 0, '1, "ETH_DST_LO written just before rst_n");
    end else begin
      reg_expect(lane_address(lane, ETH_DST_LO), value, '1, "ETH_DST_LO written across rst_n");
    end
    reset_values(lane);

    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(1000, 1);
    start_traffic(2, 240);
    end_phase("after the second rst_n", 1, 4000);
    reset_with_skid();

    // rst_n at each sixteenth of the ctrl_clk period into lane writes, always before reg_ack rises
    // the last edge before reg_ack is left out, since the answer can come an edge earlier at another phase
    lane_write(3, ETH_DST_LO, 32'h1);
    edges = master.ack_edge - issue_edge;
    note($sformatf("a lane register write is acknowledged %0d ctrl_clk edges after the edge that takes it", edges));
    if (edges < 2) begin
      fail($sformatf("a lane register write acknowledged %0d ctrl_clk edges after the edge that takes it", edges));
      edges = 2;
    end
    window_before = acks_after_core_reset;
    for (int trial = 0; trial < 16; trial++) begin
      sweep_trial(0, trial, ctrl_period * ((trial % (edges - 1)) + (trial + 0.5) / 16.0));
    end
    // both sides of the four-edge rule must be met
    window_acks = acks_after_core_reset - window_before;
    note($sformatf("%0d of 16 writes acknowledged in the four ctrl_clk edges after rst_n fell", window_acks));
    if (window_acks == 0 || window_acks == 16) begin
      fail($sformatf("%0d of 16 writes across rst_n were acknowledged in the four edges after it, so one side of the rule went untried",
                     window_acks));
    end
  endtask

  // rst_n while mac_rx_ready is low, with a beat waiting in the parser's skid entry. every lane gets frames of
  // the same layout into the set being read out, and the write queues then tend to stall in the same cycles.
  // the reset must drop the waiting beat, and the first frame after it must be taken whole.
  task automatic reset_with_skid();
    bit [LANES-1:0] covered;
    bit [LANES-1:0] waiting;
    longint deadline;
    int attempts;
    covered = 0;
    attempts = 0;
    while (covered != '1 && attempts < 6) begin
      attempts++;
      basic_lanes(GRID_PRBS, 7, 0);
      start_timer(1000, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 8; k++) begin
          send_frame(lane, good_frame(lane, 0, 32 * k, 32), strobe_late(1) + 40);
        end
      end
      wait_until(strobe_late(1) + 40);
      deadline = cycle + 600;
      waiting = 0;
      while (cycle < deadline && (waiting & ~covered) == 0) begin
        @(negedge core_clk);
        waiting = ~mac_rx_ready & mac_rx_valid;
      end
      covered |= waiting;
      #0.25;
      note($sformatf("rst_n with mac_rx_ready low on lanes %b", waiting));
      pulse_reset(1, 0, 16.0);
      wait_cycles(20);
      basic_lanes(GRID_PRBS, 7, 0);
      start_timer(1000, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        send_frame(lane, good_frame(lane, 0, 10, 40), strobe_late(0) + 60);
        send_frame(lane, good_frame(lane, 1, 50, 40), strobe_late(1) + 60);
      end
      end_phase($sformatf("after rst_n with beats in the skid entries (%0d)", attempts), 1, 4000);
      for (int lane = 0; lane < LANES; lane++) begin
        if (ul_last_data[lane] != 80) begin
          fail($sformatf("lane %0d: %0d PRBs read out with data after rst_n with a beat in the skid entry, expected 80",
                         lane, ul_last_data[lane]));
        end
      end
    end
    if (covered != '1) begin
      fail($sformatf("mac_rx_ready was low at rst_n only on lanes %b", covered));
    end
  endtask

  task automatic test_reset_ctrl();
    bit [31:0] data;
    bit [31:0] back;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] scratch;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit acked;
    bit acked_high;
    bit [31:0] stale;
    int lane;
    int kind;
    int delay;
    int trials;
    trials = 12;
    for (int other = 0; other < LANES; other++) begin
      table_write(other, 200, 64'h0);
    end
    basic_lanes(GRID_PRBS, 7, 0);
    scratch = rng.next();
    reg_write(SCRATCH, scratch);
    old_word = 0;
    start_timer(1000, 1);
    start_traffic(4, 200);
    for (int trial = 0; trial < trials; trial++) begin
      lane = trial % LANES;
      kind = trial % 3;
      delay = (7 * trial) % 40;
      old_value = rng.next();
      lane_write(lane, VLAN_TCI, old_value);
      new_value = rng.next();
      new_word = {rng.next()};
      old_word = 0;
      if (kind == 2) begin
        table_write(lane, 200, {rng.next()});
        old_word = dl[lane].table_words[200];
      end
      acked = 0;
      acked_high = 0;
      background_done = 0;
      fork
        begin
          case (kind)
            0: reg_access(1, lane_address(lane, VLAN_TCI), new_value, data, acked);
            1: reg_access(0, lane_address(lane, LANE_ID), 0, data, acked);
            default: begin
              reg_access(1, lane_address(lane, TABLE_BASE + 400), new_word[31:0], data, acked);
              if (acked) begin
                master.keep = 1;
                reg_access(1, lane_address(lane, TABLE_BASE + 401), new_word[63:32], data, acked_high);
              end
            end
          endcase
          background_done = 1;
        end
      join_none
      wait_cycles(delay);
      #0.25;
      pulse_reset(0, 1, 16.0);
      wait_background();
      wait_ctrl_release();
      // an abandoned access is carried out or not, as its command had reached the core side or not, which
      // the phase of the clocks decides (Interfaces of the lane array, Reset behaviour)
      case (kind)
        0: begin
          reg_read(lane_address(lane, VLAN_TCI), back);
          if (back[15:0] != new_value[15:0] && (acked || back[15:0] != old_value[15:0])) begin
            fail($sformatf("lane %0d: VLAN_TCI after ctrl_rst_n in its %s write is %h (old %h, new %h)", lane,
                           acked ? "acknowledged" : "abandoned", back[15:0], old_value[15:0], new_value[15:0]));
          end
        end
        1: begin
          reg_read(SCRATCH, back);
          if (back != scratch) begin
            fail($sformatf("SCRATCH read after ctrl_rst_n in a LANE_ID read gave %h, expected %h", back, scratch));
          end
          if (acked && data != 32'h464C4C01) begin
            fail($sformatf("LANE_ID read acknowledged with %h around ctrl_rst_n", data));
          end
        end
        default: begin
          reg_read(lane_address(lane, TABLE_BASE + 400), back);
          reg_read(lane_address(lane, TABLE_BASE + 401), stale);
          if ({stale, back} != new_word && (acked_high || {stale, back} != old_word)) begin
            fail($sformatf("lane %0d table entry 200 after ctrl_rst_n in its write is %h (old %h, new %h, high half %s)", lane,
                           {stale, back}, old_word, new_word, acked_high ? "acknowledged" : "abandoned"));
          end
          dl[lane].table_words[200] = {stale, back};
        end
      endcase
    end
    reg_read(HUB_STALE, data);
    note($sformatf("HUB_STALE %0d after %0d control resets", data, trials));
    if (data > trials) begin
      fail($sformatf("HUB_STALE counted %0d after %0d control resets", data, trials));
    end
    end_phase("ctrl_rst_n", 3, 5000);
  endtask

  // one reset kind at one offset into a register access: 0 rst_n, 1 ctrl_rst_n, 2 both. the reset falls offset
  // core cycles after the request rises, or delay_ns after the ctrl_clk edge that takes it when that is given.
  // a trial placed from the edge is a lane write, and fails unless the reset falls before reg_ack rises.
  task automatic sweep_trial(int kind, int offset, real delay_ns = -1.0);
    bit write;
    bit top;
    bit acked;
    int lane;
    int address;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] back;
    bit acknowledged_first;
    bit [31:0] stale_before;
    bit [31:0] stale_after;
    lane = offset % LANES;
    write = delay_ns >= 0.0 || offset % 2 == 0;
    top = delay_ns < 0.0 && kind != 1 && offset % 3 == 0;
    address = top ? (write ? SCRATCH : TOP_ID) : lane_address(lane, write ? ETH_DST_LO : LANE_ID);
    old_value = rng.next();
    if (write) begin
      reg_write(address, old_value);
    end
    if (kind == 1) begin
      reg_read(HUB_STALE, stale_before);
    end
    new_value = rng.next();
    acked = 0;
    background_done = 0;
    fork
      begin
        reg_access(write, address, new_value, data, acked);
        background_done = 1;
      end
    join_none
    while (reg_bus.req !== 1'b1) begin
      @(negedge core_clk);
    end
    if (delay_ns < 0.0) begin
      wait_cycles(offset);
      #0.25;
    end else begin
      @(posedge ctrl_clk);
      #(delay_ns);
      if (issue_edge != ctrl_slots.size() - longint'($floor(delay_ns / ctrl_period)) - 1) begin
        fail($sformatf("write to %h at trial %0d was not taken at the ctrl_clk edge after its request", address, offset));
      end
    end
    pulse_reset(kind != 1, kind != 0, 16.0);
    if (delay_ns >= 0.0 && !reset_in_access) begin
      fail($sformatf("rst_n %0d ps after the edge that took the write to %h fell after reg_ack", longint'(delay_ns * 1000.0),
                     address));
    end
    wait_background();
    if (kind != 0) begin
      wait_ctrl_release();
    end else begin
      if (!acked) begin
        fail($sformatf("access to %h held across rst_n at offset %0d was not acknowledged", address, offset));
      end
      master.keep = 1;
    end
    if (!write) begin
      if (acked && data != (top ? 32'h464C0001 : 32'h464C4C01)) begin
        fail($sformatf("read of %h with reset kind %0d at offset %0d returned %h", address, kind, offset, data));
      end
      reg_read(address, back);
      if (back != (top ? 32'h464C0001 : 32'h464C4C01)) begin
        fail($sformatf("read of %h after reset kind %0d at offset %0d returned %h", address, kind, offset, back));
      end
      if (kind == 1) begin
        reg_read(HUB_STALE, stale_after);
        check_stale(stale_after - stale_before, acked ? 0 : 1, offset);
      end
      return;
    end
    // a write acknowledged before rst_n or in the four ctrl_clk edges after it is cleared by it,
    // one acknowledged later was done again after the reset
    acknowledged_first = acked_before_core_reset(acked, master.ack_edge, core_reset_edge);
    if (kind == 0 && acknowledged_first && master.ack_edge >= core_reset_edge) begin
      acks_after_core_reset++;
    end
    reg_read(address, back);
    case (kind)
      0: if (back != (acknowledged_first ? 0 : new_value)) begin
        fail($sformatf("write to %h across rst_n at offset %0d left %h, expected %h", address, offset, back,
                       acknowledged_first ? 0 : new_value));
      end
      1: begin
        // an abandoned write took effect if its command had reached the core side (Interfaces of the lane array,
        // Reset behaviour)
        if (back != new_value && (acked || back != old_value)) begin
          fail($sformatf("write to %h %s across ctrl_rst_n at offset %0d left %h, expected %s%h", address,
                         acked ? "acknowledged" : "abandoned", offset, back, acked ? "" : "the old value or ", new_value));
        end
        // only an abandoned write that was still carried out leaves an acknowledge to discard
        reg_read(HUB_STALE, stale_after);
        check_stale(stale_after - stale_before, (!acked && back == new_value) ? 1 : 0, offset);
      end
      default: if (back != 0) begin
        fail($sformatf("write to %h across both resets at offset %0d left %h, expected the reset value 0", address, offset, back));
      end
    endcase
  endtask

  task automatic check_stale(bit [31:0] counted, int most, int offset);
    stale_total += counted;
    if (counted > most) begin
      fail($sformatf("HUB_STALE rose by %0d over a ctrl_rst_n at offset %0d, at most %0d expected", counted, offset, most));
    end
  endtask

  task automatic test_reset_sweep();
    longint started;
    int span;
    started = cycle;
    lane_write(3, ETH_DST_LO, 32'h1);
    span = int'(cycle - started);
    note($sformatf("a lane register write takes %0d core cycles from the request", span));
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span + 3; offset++) begin
        sweep_trial(kind, offset);
      end
    end
    note($sformatf("%0d writes were acknowledged in the ctrl_clk edges just after rst_n fell, %0d acknowledges discarded after ctrl_rst_n",
                   acks_after_core_reset, stale_total));
    if (acks_after_core_reset == 0) begin
      fail("no write was acknowledged just after rst_n fell, so that case was not reached");
    end
    basic_lanes(GRID_PRBS, 7, 0);
    start_timer(1000, 1);
    start_traffic(1, GRID_PRBS);
    end_phase("after the reset sweep", 0, 4000);
  endtask

  // readout order

  task automatic uplink_lanes(int delay);
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_ctrl(lane, 4'h2);
      if (delay != read_delay[lane]) begin
        set_read_delay(lane, delay);
      end
    end
  endtask

  // TIMER_CTRL cleared by a write that the port takes after strobe last leaves the timer and before the next one
  // does, whatever the period
  task automatic halt_between(longint last);
    longint slot;
    slot = slot_after(timer_issue + 1 + last * sym_period);
    if (slot > timer_issue + (last + 1) * sym_period) begin
      fail($sformatf("no ctrl_clk edge to stop the timer after strobe %0d", last));
    end
    write_in_slot(slot, TIMER_CTRL, 0);
    final_strobe = (issue_cycle - timer_issue - 1) / sym_period;
    timer_stopped = 1;
    if (final_strobe != last) begin
      fail($sformatf("timer stopped after strobe %0d, planned after strobe %0d", final_strobe, last));
    end
  endtask

  function automatic longint global_symbol(int lane, longint symbol_index);
    return ul[lane].run_base[$] + symbol_index;
  endfunction

  task automatic expect_data(int lane, longint symbol, int prb, string what);
    int seen;
    seen = ul[lane].seen_at(symbol, prb);
    if (seen < 0) begin
      fail($sformatf("lane %0d: readout of symbol %s gave %s for PRB %0d, expected the data of %s", lane,
                     ul[lane].symbol_name(symbol), seen == -1 ? "zeros" : (seen == -3 ? "nothing" : "foreign data"),
                     prb, what));
    end
  endtask

  // reset values with one good frame of one PRB for each of symbols 0 to 5, and iq_out_ready low inside the
  // readout of symbol 0. the readout of symbol 1 follows that of symbol 0 and carries its PRB, and the sets of
  // symbols 2 to 5 open only after the readouts of their old symbols, after their frames came.
  task automatic test_readout_order();
    int seen_before[LANES];
    uplink_lanes(32);
    start_timer(1000, 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      seen_before[lane] = readouts_seen[lane];
      out_hold_start[lane] = strobe_late(0) + 1101;
      out_hold_end[lane] = strobe_late(0) + 3000;
      for (int symbol_index = 0; symbol_index < 6; symbol_index++) begin
        send_frame(lane, good_frame(lane, symbol_index, 5 + symbol_index, 1), strobe_late(symbol_index) + 20);
      end
    end
    wait_until(strobe_late(7) + 100);
    stop_timer();
    drain_readouts(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_data(lane, 0, 5, "symbol 0's frame");
      expect_data(lane, 1, 6, "symbol 1's frame");
    end
    finish_phase("readout order", 1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (readouts_seen[lane] - seen_before[lane] != 8) begin
        fail($sformatf("lane %0d: %0d readouts for 8 strobes", lane, readouts_seen[lane] - seen_before[lane]));
      end
      if (ul_last_data[lane] != 2) begin
        fail($sformatf("lane %0d: %0d PRBs read out with data, expected the PRBs of symbols 0 and 1 alone", lane,
                       ul_last_data[lane]));
      end
      if (ul_carry[lane][2].low != 4) begin
        fail($sformatf("lane %0d: UL_DROP_WINDOW reads %0d, expected the frames of symbols 2 to 5", lane,
                       ul_carry[lane][2].low));
      end
      if (ul_carry[lane][8].low != 1) begin
        fail($sformatf("lane %0d: UL_ZERO_READOUT reads %0d, expected the first strobe's readout alone", lane,
                       ul_carry[lane][8].low));
      end
    end
  endtask

  // period 1,200, UL_READ_DELAY 100 and iq_out accepting one beat in three on lanes 0 to 3, for twelve symbols.
  // each readout takes 1,638 cycles, so the sets open later every symbol until a request is replaced while it
  // waits. lanes 4 to 7 keep up.
  task automatic test_readout_backlog();
    uplink_lanes(100);
    for (int lane = 0; lane < 4; lane++) begin
      out_ready_every[lane] = 3;
    end
    start_timer(1200, 1, 0);
    for (int symbol_index = 0; symbol_index < 12; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_frame(lane, good_frame(lane, symbol_index, 0, 40), strobe_late(symbol_index) + 40);
        send_frame(lane, good_frame(lane, symbol_index, 150, 30), strobe_late(symbol_index) + 700);
        send_frame(lane, good_frame(lane, symbol_index, 100, 40), strobe_late(symbol_index) + 1060);
        if (symbol_index >= 1) begin
          send_frame(lane, good_frame(lane, symbol_index - 1, 210, 40), strobe_late(symbol_index + 1) - 70);
        end
      end
    end
    wait_until(strobe_late(12) + 100);
    stop_timer();
    drain_readouts(16000);
    finish_phase("readout backlog", 1);
    note($sformatf("readouts at one beat in three: UL_ZERO_READOUT %0d, UL_DROP_WINDOW %0d on lane 0", ul_carry[0][8].low,
                   ul_carry[0][2].low));
    for (int lane = 0; lane < 4; lane++) begin
      if (ul_carry[lane][8].low < 2) begin
        fail($sformatf("lane %0d: UL_ZERO_READOUT reads %0d, so no request was replaced while its readout waited", lane,
                       ul_carry[lane][8].low));
      end
    end
  endtask

  // UL_READ_DELAY 1,118 with the period at 747, so that each readout begins after the next strobe. a frame
  // 100 cycles into each symbol finds the set still held by the symbol two before, and one 1,100 cycles in finds
  // it open.
  task automatic test_long_delay();
    int seen_before[LANES];
    uplink_lanes(1118);
    start_timer(747, 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      seen_before[lane] = readouts_seen[lane];
      for (int symbol_index = 0; symbol_index < 8; symbol_index++) begin
        send_frame(lane, good_frame(lane, symbol_index, 10 + 2 * symbol_index, 2), strobe_late(symbol_index) + 100);
        send_frame(lane, good_frame(lane, symbol_index, 40 + 2 * symbol_index, 2), strobe_late(symbol_index) + 1100);
      end
    end
    wait_until(strobe_late(9) + 100);
    stop_timer();
    drain_readouts(4000);
    finish_phase("UL_READ_DELAY above the period", 1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (readouts_seen[lane] - seen_before[lane] != 10) begin
        fail($sformatf("lane %0d: %0d readouts for 10 strobes", lane, readouts_seen[lane] - seen_before[lane]));
      end
      if (ul_last_data[lane] != 20) begin
        fail($sformatf("lane %0d: %0d PRBs read out with data, expected 20", lane, ul_last_data[lane]));
      end
      if (ul_carry[lane][2].low != 6) begin
        fail($sformatf("lane %0d: UL_DROP_WINDOW reads %0d, expected the early frames of symbols 2 to 7", lane,
                       ul_carry[lane][2].low));
      end
    end
  endtask

  // a good frame of symbol 3 committed, then TIMER_CTRL cleared and set again. the restart strobe asks for the
  // readout of symbol 3, which carries the frame's PRB, and the new symbols follow as usual.
  task automatic test_timer_restart();
    longint before_restart;
    uplink_lanes(32);
    start_timer(1200, 1, 0);
    for (int symbol_index = 0; symbol_index < 4; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_frame(lane, good_frame(lane, symbol_index, 5 + symbol_index, 1), strobe_late(symbol_index) + 100);
      end
    end
    wait_until(strobe_late(3) + 200);
    stop_timer();
    before_restart = global_symbol(0, 3);

    // the restart comes after the readout of symbol 2, so that the restart strobe's readout begins on its own delay
    wait_until(strobe_late(3) + 700);
    start_timer(1200, 1, 0);
    for (int symbol_index = 0; symbol_index < 3; symbol_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_frame(lane, good_frame(lane, symbol_index, 20 + symbol_index, 1), strobe_late(symbol_index) + 100);
      end
    end
    wait_until(strobe_late(3) + 100);
    stop_timer();
    drain_readouts(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ul[lane].readout_offered.exists(before_restart)
          && ul[lane].readout_offered[before_restart] != strobe_late(0) + 9 + read_delay[lane]) begin
        fail($sformatf("lane %0d: readout of symbol 3 offered in cycle %0d, expected the restart strobe's in cycle %0d",
                       lane, ul[lane].readout_offered[before_restart], strobe_late(0) + 9 + read_delay[lane]));
      end
      expect_data(lane, before_restart, 8, "symbol 3's frame, committed before the restart");
    end
    finish_phase("timer restart", 1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ul_last_data[lane] != 7) begin
        fail($sformatf("lane %0d: %0d PRBs read out with data, expected 7", lane, ul_last_data[lane]));
      end
      if (ul_carry[lane][8].low != 1) begin
        fail($sformatf("lane %0d: UL_ZERO_READOUT reads %0d, expected the first strobe's readout alone", lane,
                       ul_carry[lane][8].low));
      end
    end
  endtask

  // more requests than readouts. with the period at 100, iq_out_ready is held low inside the readout of
  // symbol 0 for 25 symbols, and released so that this readout ends in the middle of an even symbol k. the
  // readout of symbol 1 waits throughout and must not be discarded, set 0 then opens for k and set 1 for k + 5,
  // and frames of symbols 14 and 15 go to the older symbols that their sets still hold. then the period is 16,
  // and the timer restarts after an even symbol with eight readouts waiting, so that the restart strobe's own
  // request is one of zeros and is discarded.
  task automatic test_readout_limit();
    longint release_at;
    longint deadline;
    longint opened;
    longint last;
    longint stopped_symbol;
    longint restart_strobe;
    int remaining;
    int seen;
    uplink_lanes(32);
    start_timer(100, 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      out_hold_start[lane] = strobe_late(0) + 700;
      out_hold_end[lane] = NEVER;
      send_frame(lane, good_frame(lane, 0, 0, 4), strobe_late(0) + 10);
      send_frame(lane, good_frame(lane, 1, 0, 4), strobe_late(1) + 10);
      for (int symbol_index = 2; symbol_index < 46; symbol_index++) begin
        send_frame(lane, good_frame(lane, symbol_index, 100 + symbol_index, 1), strobe_late(symbol_index) + 10);
        send_frame(lane, good_frame(lane, symbol_index, 150 + symbol_index, 1), strobe_late(symbol_index) + 160);
      end
    end
    wait_until(strobe_late(32) - 300);
    remaining = READOUT_BEATS - out_beat[0];
    opened = 32;
    while (strobe_late(opened) + 50 - remaining < cycle + 20) begin
      opened += 2;
    end
    release_at = strobe_late(opened) + 50 - remaining;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!out_active[lane] || out_symbol[lane] != global_symbol(lane, 0) || out_beat[lane] != out_beat[0]) begin
        fail($sformatf("lane %0d: the readout of symbol 0 was not held at beat %0d when iq_out_ready was to rise", lane,
                       out_beat[0]));
      end
      out_hold_end[lane] = release_at;
    end
    wait_until(strobe_late(46) + 20);
    stop_timer();
    drain_readouts(8000);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int prb = 0; prb < 4; prb++) begin
        expect_data(lane, 0, prb, "symbol 0's frame");
        expect_data(lane, 1, prb, "symbol 1's frame");
      end
      expect_data(lane, 0, 114, "symbol 14's frame, written to symbol 0 that set 0 held");
      expect_data(lane, 1, 115, "symbol 15's frame, written to symbol 1 that set 1 held");
      expect_data(lane, opened, 150 + int'(opened), $sformatf("the frame of symbol %0d after set 0 opened", opened));
      expect_data(lane, opened + 5, 155 + int'(opened), $sformatf("the frame of symbol %0d after set 1 opened", opened + 5));
      if (ul[lane].discards() == 0) begin
        fail($sformatf("lane %0d: no readout was discarded", lane));
      end
    end
    note($sformatf("iq_out_ready released in cycle %0d, sets opened for symbols %0d and %0d, %0d readouts discarded on lane 0",
                   release_at, opened, opened + 5, ul[0].discards()));
    finish_phase("readouts held back", 1);
    release_sinks();

    start_timer(16, 1, 0);
    wait_until(strobe_late(40));
    seen = readouts_seen[0];
    deadline = cycle + 2 * READOUT_BEATS;
    while (readouts_seen[0] == seen && cycle < deadline) begin
      @(negedge core_clk);
    end
    if (readouts_seen[0] == seen) begin
      fail($sformatf("lane 0: no readout began in %0d cycles at the 16-cycle period", 2 * READOUT_BEATS));
    end
    last = latest_strobe(cycle) + 2;
    last += last % 2;
    halt_between(last);
    stopped_symbol = global_symbol(0, last);
    restart_strobe = global_symbol(0, last + 1);
    start_timer(16, 1, 0);
    wait_until(strobe_late(30));
    halt_between(latest_strobe(cycle) + 2);
    drain_readouts(8000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ul[lane].discarded_by(stopped_symbol) != restart_strobe) begin
        fail($sformatf("lane %0d: the restart strobe's request for symbol %s was not discarded as it was made", lane,
                       ul[lane].symbol_name(stopped_symbol)));
      end
    end
    finish_phase("sixteen-cycle period", 1);
  endtask

  // C-plane strobes

  localparam int WALK_PERIOD = 101;
  localparam int HOLD_MESSAGES = 4;

  // the first strobe leaves the timer a cycle after TIMER_CTRL is written, and the lane takes a strobe a cycle
  // after it is on sym_strobe
  function automatic longint strobe_taken(longint index);
    return timer_issue + HUB_DELAY + 1 + STATION_STAGES + 1 + index * sym_period;
  endfunction

  // the first core cycle from earliest on that follows a ctrl_clk edge
  function automatic longint slot_after(longint earliest);
    longint index;
    index = ctrl_slots.size();
    while (edge_slot(index) < earliest) begin
      index++;
    end
    return edge_slot(index);
  endfunction

  // a register write that the port takes at the ctrl_clk edge just before core cycle slot. the request
  // rises at the falling edge before that edge.
  task automatic write_in_slot(longint slot, int address, bit [31:0] data);
    do begin
      @(negedge ctrl_clk);
    end while (edge_slot(ctrl_slots.size()) < slot);
    if (edge_slot(ctrl_slots.size()) != slot) begin
      fail($sformatf("no ctrl_clk edge before core cycle %0d for the write to %h", slot, address));
    end
    master.keep = 1;
    reg_write(address, data);
    if (issue_cycle != slot) begin
      fail($sformatf("write to %h taken by the port before cycle %0d, planned before %0d", address, issue_cycle, slot));
    end
  endtask

  // the timer restarted from symbol 0, with lane 0's mac_tx_ready held low from now on. the TIMER_CTRL
  // write goes in the given slot, or as soon as the last acknowledge has settled.
  task automatic restart_timer(int period, longint slot = -1);
    longint requested;
    tx_hold_start[0] = cycle;
    tx_hold_end[0] = NEVER;
    reg_write(SYM_PERIOD, period);
    requested = cycle;
    if (slot < 0) begin
      repeat (3) @(posedge ctrl_clk);
      requested = cycle;
      reg_write(TIMER_CTRL, 1);
    end else begin
      write_in_slot(slot, TIMER_CTRL, 1);
    end
    if (issue_cycle <= requested) begin
      fail("TIMER_CTRL write not seen at the register port");
    end
    timer_issue = issue_cycle;
    sym_period = period;
    strobe_lo = strobe_taken(0) - 1;
    strobe_hi = strobe_lo;
    timer_request = requested;
    timer_known = 1;
    calibrating = 0;
    timer_stopped = 0;
    final_strobe = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      dl[lane].next_strobe = NEVER;
      ul[lane].timer_window(strobe_lo, strobe_hi);
    end
  endtask

  // the hub stops the timer before the strobe after last leaves it
  task automatic halt_timer(longint last);
    wait_until(strobe_taken(last) + sym_period / 3);
    reg_write(TIMER_CTRL, 0);
    final_strobe = (issue_cycle - timer_issue - 1) / sym_period;
    timer_stopped = 1;
    if (final_strobe != last) begin
      fail($sformatf("timer stopped after strobe %0d, planned after strobe %0d", final_strobe, last));
    end
  endtask

  task automatic cplane_settle(string label);
    longint deadline;
    deadline = cycle + 600;
    while (dl[0].cplane.size() > 0 && cycle < deadline) begin
      @(negedge core_clk);
    end
    wait_cycles(60);
    if (dl[0].cplane.size() > 0) begin
      fail($sformatf("%s: %0d expected C-plane messages never sent (first for symbol %0d, section entry %0d)", label,
                     dl[0].cplane.size(), dl[0].cplane[0].symbol_index, dl[0].cplane[0].section));
      dl[0].cplane.delete();
    end
  endtask

  task automatic expect_lost(string label, bit [31:0] expected);
    bit [31:0] data;
    if (dl[0].cplane_lost != expected) begin
      fail($sformatf("%s: the model counts %0d lost strobes, the case needs %0d", label, dl[0].cplane_lost, expected));
    end
    lane_read(0, DL_CPLANE_LOST, data);
    if (data != expected) begin
      fail($sformatf("%s: DL_CPLANE_LOST reads %0d, expected %0d", label, data, expected));
      dl[0].cplane_lost = data;
    end
  endtask

  task automatic clear_lost_counter();
    lane_write(0, DL_CPLANE_LOST, rng.next());
    dl[0].clear_lost();
    expect_lost("after a clearing write", 0);
  endtask

  // one PRB whose DL_PRBS event falls after cycles past the issue of a clearing write of DL_PRBS. the second
  // beat is offered to the lane a cycle after its transfer at the top port, is in the input register a cycle
  // later and in the compressed PRB register L_DL cycles after that.
  task automatic prb_against_clear(int after, output bit counted);
    iq_job job;
    longint slot;
    longint first;
    bit [31:0] data;
    slot = slot_after(cycle + 32);
    first = slot + after - 3 - L_DL;
    job = make_symbol(0, 0, 1, 0);
    job.not_before = first;
    iq_queue[0].push_back(job);
    write_in_slot(slot, lane_address(0, DL_PRBS), rng.next());
    wait_until(first + 20);
    if (job.first_cycle != first || job.second_cycles.size() != 1 || job.second_cycles[0] != first + 1) begin
      fail($sformatf("PRB for the DL_PRBS event planned from cycle %0d was transferred from cycle %0d", first, job.first_cycle));
    end
    lane_read(0, DL_PRBS, data);
    if (data > 1) begin
      fail($sformatf("DL_PRBS reads %0d after one PRB and a clearing write", data));
    end
    counted = data == 1;
  endtask

  // a clearing write with hub_req in cycle h leaves the DL_PRBS event of cycle h + 1 counted and clears the
  // one of cycle h
  task automatic clear_write_cycle();
    bit counted;
    prb_against_clear(LANE_REQ, counted);
    if (counted) begin
      fail("DL_PRBS event in the hub_req cycle of a clearing write was still counted");
    end
    prb_against_clear(WRITE_ACTS, counted);
    if (!counted) begin
      fail("DL_PRBS event in the cycle after the hub_req of a clearing write was not counted");
    end
  endtask

  // a walk held by mac_tx_ready, with strobe 1 waiting and replaced by each of the next strobes in turn
  task automatic strobes_during_walk(int replacing);
    int last;
    last = 1 + replacing;
    restart_timer(WALK_PERIOD);
    tx_hold_end[0] = strobe_taken(last) + 20;
    for (int index = 0; index <= last; index++) begin
      dl[0].take_strobe(index);
    end
    dl[0].walk_ended();
    dl[0].walk_ended();
    dl[0].take_strobe(last + 1);
    dl[0].walk_ended();
    halt_timer(last + 1);
    cplane_settle($sformatf("%0d strobes during a walk", replacing + 1));
    expect_lost($sformatf("%0d strobes during a walk", replacing + 1), replacing);
  endtask

  // strobes while bit 2 is 0 neither replace the waiting strobe nor change its number, and clearing the bit
  // stops neither the walk under way nor the one waiting
  task automatic strobes_while_disabled();
    restart_timer(WALK_PERIOD);
    tx_hold_end[0] = strobe_taken(3) + 20;
    dl[0].take_strobe(0);
    dl[0].take_strobe(1);
    wait_until(strobe_taken(1) + 5);
    set_lane_ctrl(0, 4'h0);
    if (issue_cycle + WRITE_ACTS >= strobe_taken(2)) begin
      fail("LANE_CTRL bit 2 cleared too late for strobe 2");
    end
    dl[0].take_strobe(2);
    dl[0].take_strobe(3);
    dl[0].walk_ended();
    dl[0].walk_ended();
    dl[0].take_strobe(4);
    wait_until(strobe_taken(4) + 5);
    set_lane_ctrl(0, 4'h4);
    if (issue_cycle + WRITE_ACTS >= strobe_taken(5)) begin
      fail("LANE_CTRL bit 2 set too late for strobe 5");
    end
    dl[0].take_strobe(5);
    dl[0].walk_ended();
    halt_timer(5);
    cplane_settle("strobes with LANE_CTRL bit 2 at 0");
    expect_lost("strobes with LANE_CTRL bit 2 at 0", 0);
  endtask

  // a clearing write of DL_CPLANE_LOST with hub_req lead cycles before strobe 3 is on sym_strobe, where
  // strobe 3 replaces the waiting strobe 2. the lane takes strobe 3 a cycle later, so it counts after the clear
  // unless lead is negative. the timer starts at a ctrl_clk edge ahead, with the period picked so that a later
  // edge falls where the clearing write must be taken.
  task automatic clear_against_event(int lead);
    int period;
    longint start;
    longint slot;
    start = slot_after(cycle + 80);
    period = WALK_PERIOD - 1;
    do begin
      period++;
      slot = start + HUB_DELAY + 1 + STATION_STAGES + 3 * period - lead - LANE_REQ;
    end while (slot_after(slot) != slot);
    restart_timer(period, start);
    tx_hold_end[0] = strobe_taken(3) + 20;
    dl[0].take_strobe(0);
    dl[0].take_strobe(1);
    dl[0].take_strobe(2);
    if (lead >= 0) begin
      dl[0].clear_lost();
      dl[0].take_strobe(3);
    end else begin
      dl[0].take_strobe(3);
      dl[0].clear_lost();
    end
    dl[0].walk_ended();
    dl[0].walk_ended();
    dl[0].take_strobe(4);
    dl[0].walk_ended();
    slot = strobe_taken(3) - 1 - lead - LANE_REQ;
    write_in_slot(slot, lane_address(0, DL_CPLANE_LOST), rng.next());
    halt_timer(4);
    cplane_settle($sformatf("clearing write %0d cycles before a lost strobe", lead));
    expect_lost($sformatf("clearing write %0d cycles before a lost strobe", lead), lead >= 0 ? 1 : 0);
  endtask

  // LANE_CTRL bit 2 set or cleared by a write whose hub_req falls lead cycles before strobe 1 is on sym_strobe,
  // with mac_tx free, so that every walk ends before the next strobe. a write with hub_req in cycle h applies to
  // the strobes on sym_strobe from h + 1 on, so at lead 1 strobe 1 follows the new value and at lead 0 the old.
  task automatic ctrl_against_strobe(bit enable, int lead);
    int period;
    longint start;
    longint slot;
    string action;
    string seen;
    string wanted;
    action = enable ? "set" : "cleared";
    set_lane_ctrl(0, enable ? 4'h0 : 4'h4);
    start = slot_after(cycle + 80);
    period = WALK_PERIOD - 1;
    do begin
      period++;
      slot = start + HUB_DELAY + 1 + STATION_STAGES + period - lead - LANE_REQ;
    end while (slot_after(slot) != slot);
    cplane_captured.delete();
    cplane_capture = 1;
    restart_timer(period, start);
    tx_hold_end[0] = cycle;
    dl[0].take_strobe(0);
    dl[0].walk_ended();
    if (lead > 0) begin
      dl[0].cplane_enable = enable;
      dl[0].take_strobe(1);
    end else begin
      dl[0].take_strobe(1);
      dl[0].cplane_enable = enable;
    end
    dl[0].walk_ended();
    dl[0].take_strobe(2);
    dl[0].walk_ended();
    slot = strobe_taken(1) - 1 - lead - LANE_REQ;
    write_in_slot(slot, lane_address(0, LANE_CTRL), enable ? 4'h4 : 4'h0);
    lane_ctrl[0] = enable ? 4'h4 : 4'h0;
    halt_timer(2);
    wait_until(strobe_taken(2) + 150);
    cplane_capture = 0;
    if (!captured_as(dl[0])) begin
      seen = "";
      wanted = "";
      foreach (cplane_captured[i]) begin
        seen = $sformatf("%s %0d", seen, cplane_captured[i].bytes.size() > 25 ? int'(cplane_captured[i].bytes[25][5:0]) : -1);
      end
      foreach (dl[0].cplane[i]) begin
        wanted = $sformatf("%s %0d", wanted, dl[0].cplane[i].symbol_index);
      end
      fail($sformatf("LANE_CTRL bit 2 %s by a write with hub_req %s strobe 1 is on sym_strobe: C-plane messages for symbols%s, expected%s",
                     action, lead > 0 ? "a cycle before" : "in the cycle", seen, wanted));
    end
    dl[0].cplane.delete();
  endtask

  function automatic bit captured_as(downlink_model model);
    if (model.cplane.size() != cplane_captured.size()) begin
      return 0;
    end
    foreach (cplane_captured[i]) begin
      if (!model.cplane[i].accepts(cplane_captured[i].bytes)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // the held walk of strobe 0 released offset cycles after the lane takes strobe 2. strobe 2 either finds
  // strobe 1 waiting and replaces it, or finds its walk begun and waits: both outcomes are modelled and the
  // lane must give exactly one of them. gap runs from the held walk's last beat to the next walk's first.
  task automatic walk_begin_trial(int offset, output bit replaced, output longint gap);
    downlink_model walked;
    downlink_model lost;
    bit [31:0] data;
    bit walked_fits;
    bit lost_fits;
    restart_timer(WALK_PERIOD);
    tx_hold_end[0] = strobe_taken(2) + offset;
    walked = new dl[0];
    lost = new dl[0];
    walked.take_strobe(0);
    walked.take_strobe(1);
    walked.walk_ended();
    walked.take_strobe(2);
    walked.walk_ended();
    walked.walk_ended();
    lost.take_strobe(0);
    lost.take_strobe(1);
    lost.take_strobe(2);
    lost.walk_ended();
    lost.walk_ended();
    walked.take_strobe(3);
    walked.walk_ended();
    lost.take_strobe(3);
    lost.walk_ended();
    cplane_captured.delete();
    cplane_capture = 1;
    halt_timer(3);
    wait_until(strobe_taken(3) + 150);
    cplane_capture = 0;
    lane_read(0, DL_CPLANE_LOST, data);
    walked_fits = captured_as(walked) && data == walked.cplane_lost;
    lost_fits = captured_as(lost) && data == lost.cplane_lost;
    if (walked_fits == lost_fits) begin
      fail($sformatf("release %0d cycles from strobe 2: %0d C-plane messages and DL_CPLANE_LOST %0d, expected %0d and %0d if strobe 2 waited, %0d and %0d if it replaced strobe 1",
                     offset, cplane_captured.size(), data, walked.cplane.size(), walked.cplane_lost, lost.cplane.size(),
                     lost.cplane_lost));
      lost_fits = captured_as(lost);
    end
    replaced = lost_fits;
    dl[0] = lost_fits ? lost : walked;
    dl[0].cplane.delete();
    dl[0].cplane_lost = data;
    gap = -1;
    if (cplane_captured.size() > HOLD_MESSAGES) begin
      gap = cplane_captured[HOLD_MESSAGES].first_cycle - cplane_captured[HOLD_MESSAGES - 1].end_cycle;
    end
  endtask

  // the release is bisected down to the cycle from which strobe 2 replaces strobe 1. the walk after the held
  // one begins a fixed time after the held walk ends, whatever strobe 2 does, so the gap is the same in every
  // trial of one outcome, and in the last trial in which strobe 2 waits, strobe 1's walk began in the cycle in
  // which strobe 2 was taken.
  task automatic walk_begin_sweep();
    int low;
    int high;
    int middle;
    int offsets[$];
    bit outcomes[$];
    longint gaps[$];
    longint walked_gap;
    longint lost_gap;
    bit replaced;
    longint gap;
    low = 1 - WALK_PERIOD;
    high = 1;
    walk_begin_trial(low, replaced, gap);
    offsets.push_back(low);
    outcomes.push_back(replaced);
    gaps.push_back(gap);
    if (replaced) begin
      fail("strobe 2 replaced strobe 1 although the held walk was released right after strobe 1");
    end
    walk_begin_trial(high, replaced, gap);
    offsets.push_back(high);
    outcomes.push_back(replaced);
    gaps.push_back(gap);
    if (!replaced) begin
      fail("strobe 2 did not replace strobe 1 although the held walk was released after it");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      walk_begin_trial(middle, replaced, gap);
      offsets.push_back(middle);
      outcomes.push_back(replaced);
      gaps.push_back(gap);
      if (replaced) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    foreach (offsets[i]) begin
      if (outcomes[i] != (offsets[i] >= high)) begin
        fail($sformatf("release %0d cycles from strobe 2: strobe 2 %s, although it waited at %0d and replaced strobe 1 at %0d",
                       offsets[i], outcomes[i] ? "replaced strobe 1" : "waited", low, high));
      end
    end
    walk_begin_trial(high + 1, replaced, gap);
    offsets.push_back(high + 1);
    outcomes.push_back(replaced);
    gaps.push_back(gap);
    if (!replaced) begin
      fail($sformatf("strobe 2 waited with the release %0d cycles after it, and replaced strobe 1 at %0d", high + 1, high));
    end
    if (low - 1 > 1 - WALK_PERIOD) begin
      walk_begin_trial(low - 1, replaced, gap);
      offsets.push_back(low - 1);
      outcomes.push_back(replaced);
      gaps.push_back(gap);
      if (replaced) begin
        fail($sformatf("strobe 2 replaced strobe 1 with the release %0d cycles from it, and waited at %0d", low - 1, low));
      end
    end
    walked_gap = -1;
    lost_gap = -1;
    foreach (offsets[i]) begin
      if (outcomes[i] && lost_gap < 0) begin
        lost_gap = gaps[i];
      end
      if (!outcomes[i] && walked_gap < 0) begin
        walked_gap = gaps[i];
      end
      if (gaps[i] != (outcomes[i] ? lost_gap : walked_gap)) begin
        fail($sformatf("release %0d cycles from strobe 2: the next walk's first beat came %0d cycles after the held walk's last, in other trials %0d",
                       offsets[i], gaps[i], outcomes[i] ? lost_gap : walked_gap));
      end
    end
    note($sformatf("%0d releases: strobe 2 waits up to %0d cycles from it and replaces strobe 1 from %0d; gaps %0d and %0d cycles",
                   offsets.size(), low, high, walked_gap, lost_gap));
  endtask

  // rst_n while a walk is held and a strobe waits. the read of DL_CPLANE_LOST is held at the register port
  // through the reset, so the port takes it in its first cycle after the reset.
  task automatic reset_in_walk();
    bit [31:0] data;
    bit acked;
    restart_timer(WALK_PERIOD);
    dl[0].take_strobe(0);
    dl[0].take_strobe(1);
    dl[0].take_strobe(2);
    wait_until(strobe_taken(2) + 5);
    expect_lost("before rst_n", 1);
    wait_until(strobe_taken(2) + 80);
    #0.25;
    note("rst_n with a walk held and a strobe waiting");
    fork
      pulse_reset(1, 0, 24.0);
    join_none
    #(3 * ctrl_period);
    reg_access(0, lane_address(0, DL_CPLANE_LOST), 0, data, acked);
    if (!acked || data != 0) begin
      fail($sformatf("DL_CPLANE_LOST read across rst_n: acknowledged %0d with %0d, expected 0", acked, data));
    end
    reg_expect(lane_address(0, LANE_CTRL), 0, 32'hF, "LANE_CTRL after rst_n");
    reg_expect(TIMER_CTRL, 0, 32'h1, "TIMER_CTRL after rst_n");
    tx_hold_end[0] = cycle;
    wait_cycles(300);

    // the lane walks again from a new strobe
    set_lane_ctrl(0, 4'h4);
    restart_timer(WALK_PERIOD);
    tx_hold_end[0] = cycle;
    dl[0].take_strobe(0);
    dl[0].walk_ended();
    halt_timer(0);
    cplane_settle("first walk after rst_n");
    expect_lost("first walk after rst_n", 0);
  endtask

  task automatic test_cplane_strobes();
    section_t entries[$];
    section_t entry;
    bit [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      set_read_delay(lane, 4095);
    end
    set_eth(0, 0);

    // clearing writes against DL_PRBS, with no section in the table
    entry = '0;
    entry.last = 1;
    table_write(0, 0, 64'(entry));
    set_lane_ctrl(0, 4'h1);
    clear_write_cycle();
    set_lane_ctrl(0, 4'h0);

    // symbol 0 has enough sections that its walk stays under way while mac_tx_ready is low, the next ones one each
    for (int i = 0; i < HOLD_MESSAGES; i++) begin
      entries.push_back(section(i % 2, 600 + i, rng.below(200), 32 + rng.below(40), 0, 1));
    end
    for (int symbol = 1; symbol <= 5; symbol++) begin
      entries.push_back(section(symbol % 2, 600 + 16 * symbol, rng.below(200), 32 + rng.below(40), symbol, 1));
    end
    write_table(0, entries);
    set_lane_ctrl(0, 4'h4);

    strobes_during_walk(1);
    clear_lost_counter();
    strobes_during_walk(2);
    clear_lost_counter();
    strobes_while_disabled();
    for (int lead = -1; lead <= 1; lead++) begin
      clear_against_event(lead);
    end
    for (int lead = 0; lead <= 1; lead++) begin
      ctrl_against_strobe(1, lead);
      ctrl_against_strobe(0, lead);
    end
    set_lane_ctrl(0, 4'h4);
    walk_begin_sweep();

    lane_read(0, DL_CPLANE, data);
    if (data != dl[0].cplane_count) begin
      fail($sformatf("DL_CPLANE reads %0d, expected %0d", data, dl[0].cplane_count));
    end
    for (int lane = 1; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, DL_CPLANE_LOST), 0, '1, $sformatf("lane %0d DL_CPLANE_LOST with C-plane disabled", lane));
    end
    clear_lost_counter();
    reset_in_walk();
  endtask

  // checks left over at the end of a test, before the next one resets the bench state
  task automatic finish_test(string name, int errors_before);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (ul[lane].messages[i]) begin
        fail(ul[lane].messages[i]);
      end
      ul[lane].messages.delete();
    end
    if (errors == errors_before) begin
      $display("TEST %s PASS", name);
    end else begin
      $display("TEST %s FAIL, %0d errors", name, errors - errors_before);
    end
  endtask

  task automatic finish_bench();
    int skid_beats;
    skid_beats = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      skid_beats += rx_skid_beats[lane];
    end
    note($sformatf("%0d mac_rx beats waited in the parser's skid entry", skid_beats));
    note($sformatf("%0d register accesses, longest %0d ctrl_clk cycles; %0d capture beats checked", master.accesses,
                   master.longest, cap_checked));
    note($sformatf("requests taken at %0d of 16 phases of core_clk, resets at %0d of 16 phases of ctrl_clk",
                   $countones(issue_phases), $countones(reset_phases)));
    // a drifting ctrl_clk is there to meet every phase
    if (ctrl_drift && issue_phases != '1) begin
      fail($sformatf("with +ctrl_ps the register port took requests at only %0d of 16 phases of core_clk", $countones(issue_phases)));
    end
    if (ctrl_drift && reset_tests && reset_phases != '1) begin
      fail($sformatf("with +ctrl_ps the resets fell at only %0d of 16 phases of ctrl_clk", $countones(reset_phases)));
    end
    note($sformatf("%0d cycles without a beat inside U-plane messages after an accepted beat", uplane_gaps));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // the state that every test starts from, as at power-up
  task automatic init_bench();
    rng = new(longint'(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rng[lane] = new(longint'(seed) * 977 + lane + 1);
      rx_rng[lane] = new(longint'(seed) * 977 + lane + 101);
      iq_rng[lane] = new(longint'(seed) * 977 + lane + 201);
      tx_rng[lane] = new(longint'(seed) * 977 + lane + 301);
      out_rng[lane] = new(longint'(seed) * 977 + lane + 401);
      first_beat_after_start[lane] = -1;
      table_request_last[lane] = -1000;
      out_offered[lane] = -1;
      out_ready_high[lane] = 0;
      readouts_seen[lane] = 0;
      dl[lane] = new();
      ul[lane] = new(lane);
      read_delay[lane] = 32;
      iq_current[lane] = null;
      rx_current[lane] = null;
      cplane_starts[lane].delete();
      latency_samples[lane].delete();
      dl_log[lane].delete();
      ul_log[lane].delete();
    end
    latency_entries.delete();
    cplane_seen_cycle.delete();
    cplane_seen_symbol.delete();
    readouts_compared = 0;
    compare_readouts = 0;
    record_cplane = 0;
    cplane_capture = 0;
    cplane_captured.delete();
    readout_base.delete();
    readout_base_lane.delete();
    sym_period = 1000;
    slot_config = 1;
  endtask

  // both resets again between two tests of one run, at the power-up phase of the clocks
  task automatic restart_bench();
    wait_background();
    @(posedge ctrl_clk);
    #(ctrl_period / 2.0 + 0.1);
    clear_of_edges(16.15);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    init_bench();
    clear_bench_state();
    default_sinks();
    #16.15;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_ctrl_release();
  endtask

  // +test takes one test or several, separated by commas, which run in turn
  function automatic void parse_tests(string text, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > from) begin
          names.push_back(text.substr(from, i - 1));
        end
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string list;
    string names[$];
    int errors_before;
    bit known;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    parse_tests(list, names);
    void'($value$plusargs("errors=%d", error_print_limit));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reg_bus.req = 1'b0;
    reg_bus.we = 1'b0;
    reg_bus.addr = '0;
    reg_bus.wdata = '0;
    master = new(reg_bus);
    init_bench();
    $display("test %s seed %0d", list, seed);
    if (names.size() == 0) begin
      fail("no test named");
    end
    known = 1;
    foreach (names[i]) begin
      if (!(names[i] inside {"workload", "backpressure", "registers", "uplink_errors", "late_readout", "min_period",
                              "readout_hold", "downlink_edges", "reset_core", "reset_ctrl", "reset_sweep",
                              "cplane_strobes", "readout_order", "readout_backlog", "long_delay", "timer_restart",
                              "readout_limit"})) begin
        fail($sformatf("unknown test %s", names[i]));
        known = 0;
      end
    end
    if (!known) begin
      names.delete();
    end
    foreach (names[i]) begin
      if (names[i].substr(0, 5) == "reset_") begin
        reset_tests = 1;
      end
    end
    model_selfcheck();
    power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        restart_bench();
      end
      test_name = names[i];
      errors_before = errors;
      test_begin_cycle = cycle;
      $display("test %s from cycle %0d", test_name, cycle);
      test_finished = 0;
      test_started = 1;
      wait (test_finished);
      test_started = 0;
      finish_test(test_name, errors_before);
    end
    finish_bench();
  end

  // each test in a process of its own, which keeps the simulator's generated code in pieces it compiles quickly
  initial begin
    forever begin
      wait (test_started);
      if (test_name == "workload") begin
        test_workload();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "backpressure") begin
        test_backpressure();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "registers") begin
        test_registers();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "uplink_errors") begin
        test_uplink_errors();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "late_readout") begin
        test_late_readout();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "min_period") begin
        test_min_period();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "readout_hold") begin
        test_readout_hold();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "downlink_edges") begin
        test_downlink_edges();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "reset_core") begin
        test_reset_core();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "reset_ctrl") begin
        test_reset_ctrl();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "reset_sweep") begin
        test_reset_sweep();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "cplane_strobes") begin
        test_cplane_strobes();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "readout_order") begin
        test_readout_order();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "readout_backlog") begin
        test_readout_backlog();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "long_delay") begin
        test_long_delay();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "timer_restart") begin
        test_timer_restart();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  initial begin
    forever begin
      wait (test_started);
      if (test_name == "readout_limit") begin
        test_readout_limit();
        test_finished = 1;
      end
      wait (!test_started);
    end
  end

  // watchdog for each test, well beyond the longest
  initial begin
    #1;
    forever begin
      #(1000.0 * core_period);
      if (cycle - test_begin_cycle > 150000) begin
        fail($sformatf("watchdog: test %s did not finish", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
