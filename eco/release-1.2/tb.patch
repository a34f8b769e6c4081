diff -ru a/tb/fhl_tb.sv b/tb/fhl_tb.sv
--- a/tb/fhl_tb.sv
+++ b/tb/fhl_tb.sv
@@ -39,6 +39,7 @@
   localparam int DL_CPLANE = 10'h01B;
   localparam int DL_SHORT = 10'h01C;
   localparam int DL_EXTRA = 10'h01D;
+  localparam int DL_CPLANE_LOST = 10'h01E;
   localparam int TABLE_BASE = 10'h200;
 
   // end-to-end downlink latency at the top ports: iq_in station, lane input register, L_DL, E_DL
@@ -292,11 +293,20 @@
   bit            test_started = 0;
   longint        uplane_gaps = 0;
   bit            test_finished = 0;
+  longint        test_begin_cycle = 0;
   longint        cplane_seen_cycle[$];
   longint        cplane_seen_symbol[$];
   span_t         ul_last_late[LANES];
   iq_job         iq_jobs_by_id[int];
 
+  // register port issue and exact strobe timing
+  longint        issue_cycle = -1;
+  longint        ctrl_edge_cycle = -1;
+  bit            req_at_edge = 0;
+  longint        timer_issue = -1;
+  bit            cplane_capture = 0;
+  tx_message     cplane_captured[$];
+
   task automatic fail(string text);
     errors++;
     if (errors <= error_print_limit) begin
@@ -408,6 +418,16 @@
     end
   end
 
+  // the core cycle that follows the ctrl_clk edge at which the register port takes a request. the port
+  // takes it at the first edge that sees reg_req, provided the last acknowledge has settled.
+  always @(posedge ctrl_clk) begin
+    ctrl_edge_cycle = cycle + 1;
+    if (reg_bus.req === 1'b1 && !req_at_edge) begin
+      issue_cycle = cycle + 1;
+    end
+    req_at_edge = reg_bus.req === 1'b1;
+  end
+
   // capture bus
 
   always @(posedge core_clk) begin
@@ -774,7 +794,11 @@
       end
       cplane_starts[lane].push_back(message.first_cycle);
       tx_cplane_end[lane] = message.end_cycle;
-      match_cplane(lane, message);
+      if (cplane_capture && lane == 0) begin
+        cplane_captured.push_back(message);
+      end else begin
+        match_cplane(lane, message);
+      end
     end else if (message.bytes[type_at] == 8'h00) begin
       uplane_gaps += message.gaps;
       uplane_received[lane].push_back(message);
@@ -1457,7 +1481,7 @@
 
   task automatic read_counters(int lane, output longint values[16]);
     bit [31:0] data;
-    for (int i = 0; i < 14; i++) begin
+    for (int i = 0; i < 15; i++) begin
       lane_read(lane, UL_FRAMES + i, data);
       values[i] = data;
     end
@@ -1534,6 +1558,7 @@
         check_span(lane, "DL_CPLANE", values[11], exact(dl[lane].cplane_count));
         check_span(lane, "DL_SHORT", values[12], exact(dl[lane].short_count));
         check_span(lane, "DL_EXTRA", values[13], exact(dl[lane].extra_count));
+        check_span(lane, "DL_CPLANE_LOST", values[14], exact(dl[lane].cplane_lost));
         for (int i = 0; i < 9; i++) begin
           ul_carry[lane][i] = exact(values[i]);
         end
@@ -2033,10 +2058,10 @@
       foreach (offsets[i]) begin
         reg_expect(lane_address(lane, offsets[i]), 0, '1, $sformatf("lane %0d offset %h reset", lane, offsets[i]));
       end
-      for (int counter = UL_FRAMES; counter <= DL_EXTRA; counter++) begin
+      for (int counter = UL_FRAMES; counter <= DL_CPLANE_LOST; counter++) begin
         reg_expect(lane_address(lane, counter), 0, '1, $sformatf("lane %0d counter %h reset", lane, counter));
       end
-      offsets = '{10'h00A, 10'h00F, 10'h01E, 10'h0FF, 10'h1FF};
+      offsets = '{10'h00A, 10'h00F, 10'h01F, 10'h0FF, 10'h1FF};
       foreach (offsets[i]) begin
         lane_write(lane, offsets[i], rng.next());
         reg_expect(lane_address(lane, offsets[i]), 0, '1, $sformatf("lane %0d unlisted offset %h", lane, offsets[i]));
@@ -2415,7 +2440,7 @@
 
     // every counter clears on a write of any value
     for (int lane = 0; lane < LANES; lane++) begin
-      for (int counter = UL_FRAMES; counter <= DL_EXTRA; counter++) begin
+      for (int counter = UL_FRAMES; counter <= DL_CPLANE_LOST; counter++) begin
         lane_write(lane, counter, rng.next() | 1);
         reg_expect(lane_address(lane, counter), 0, '1, $sformatf("lane %0d counter %h after a write", lane, counter));
       end
@@ -2427,6 +2452,7 @@
       dl[lane].cplane_count = 0;
       dl[lane].short_count = 0;
       dl[lane].extra_count = 0;
+      dl[lane].clear_lost();
     end
     duplicates_behind_end();
   endtask
@@ -3183,13 +3209,497 @@
     end_phase("after the reset sweep", 0, 4000);
   endtask
 
-  task automatic finish_bench();
-    int skid_beats;
-    skid_beats = 0;
+  // C-plane strobes
+
+  localparam int WALK_PERIOD = 101;
+  localparam int HOLD_MESSAGES = 4;
+
+  function automatic int ctrl_step();
+    return int'(CTRL_PERIOD / core_period);
+  endfunction
+
+  // the hub writes a top register and puts a lane command on hub_req in the same cycle, HUB_DELAY cycles
+  // after the register port takes the request. hub_* and sym_* then pass the same station stages to the lane.
+  localparam int HUB_DELAY = 3;
+  localparam int STATION_STAGES = 4;
+  localparam int LANE_REQ = HUB_DELAY + STATION_STAGES;
+  localparam int WRITE_ACTS = LANE_REQ + 1;
+
+  // the first strobe leaves the timer a cycle after TIMER_CTRL is written, and the lane takes a strobe a cycle
+  // after it is on sym_strobe
+  function automatic longint strobe_taken(longint index);
+    return timer_issue + HUB_DELAY + 1 + STATION_STAGES + 1 + index * sym_period;
+  endfunction
+
+  function automatic longint slot_after(longint earliest);
+    longint slot;
+    slot = ctrl_edge_cycle;
+    while (slot < earliest) begin
+      slot += ctrl_step();
+    end
+    return slot;
+  endfunction
+
+  // a register write that the port takes at the ctrl_clk edge just before core cycle slot
+  task automatic write_in_slot(longint slot, int address, bit [31:0] data);
+    do begin
+      @(posedge ctrl_clk);
+    end while (cycle + 1 + ctrl_step() < slot);
+    if (cycle + 1 + ctrl_step() != slot) begin
+      fail($sformatf("no ctrl_clk edge before core cycle %0d for the write to %h", slot, address));
+    end
+    reg_write(address, data);
+    if (issue_cycle != slot) begin
+      fail($sformatf("write to %h taken by the port before cycle %0d, planned before %0d", address, issue_cycle, slot));
+    end
+  endtask
+
+  // the timer restarted from symbol 0, with lane 0's mac_tx_ready held low from now on
+  task automatic restart_timer(int period);
+    longint requested;
+    tx_hold_start[0] = cycle;
+    tx_hold_end[0] = NEVER;
+    reg_write(SYM_PERIOD, period);
+    repeat (3) @(posedge ctrl_clk);
+    requested = cycle;
+    reg_write(TIMER_CTRL, 1);
+    if (issue_cycle <= requested) begin
+      fail("TIMER_CTRL write not seen at the register port");
+    end
+    timer_issue = issue_cycle;
+    sym_period = period;
+    strobe_lo = strobe_taken(0) - 1;
+    strobe_hi = strobe_lo;
+    timer_request = requested;
+    timer_known = 1;
+    calibrating = 0;
+    timer_stopped = 0;
+    final_strobe = -1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      dl[lane].next_strobe = NEVER;
+      out_mapped[lane] = 0;
+      ul[lane].clear();
+      ul[lane].timer_start(strobe_lo, strobe_hi, period, read_delay[lane]);
+    end
+  endtask
+
+  // the hub stops the timer before the strobe after last leaves it
+  task automatic halt_timer(longint last);
+    wait_until(strobe_taken(last) + sym_period / 3);
+    reg_write(TIMER_CTRL, 0);
+    final_strobe = (issue_cycle - timer_issue - 1) / sym_period;
+    timer_stopped = 1;
+    if (final_strobe != last) begin
+      fail($sformatf("timer stopped after strobe %0d, planned after strobe %0d", final_strobe, last));
+    end
+  endtask
+
+  task automatic cplane_settle(string label);
+    longint deadline;
+    deadline = cycle + 600;
+    while (dl[0].cplane.size() > 0 && cycle < deadline) begin
+      @(negedge core_clk);
+    end
+    wait_cycles(60);
+    if (dl[0].cplane.size() > 0) begin
+      fail($sformatf("%s: %0d expected C-plane messages never sent (first for symbol %0d, section entry %0d)", label,
+                     dl[0].cplane.size(), dl[0].cplane[0].symbol_index, dl[0].cplane[0].section));
+      dl[0].cplane.delete();
+    end
+  endtask
+
+  task automatic expect_lost(string label, bit [31:0] expected);
+    bit [31:0] data;
+    if (dl[0].cplane_lost != expected) begin
+      fail($sformatf("%s: the model counts %0d lost strobes, the case needs %0d", label, dl[0].cplane_lost, expected));
+    end
+    lane_read(0, DL_CPLANE_LOST, data);
+    if (data != expected) begin
+      fail($sformatf("%s: DL_CPLANE_LOST reads %0d, expected %0d", label, data, expected));
+      dl[0].cplane_lost = data;
+    end
+  endtask
+
+  task automatic clear_lost_counter();
+    lane_write(0, DL_CPLANE_LOST, rng.next());
+    dl[0].clear_lost();
+    expect_lost("after a clearing write", 0);
+  endtask
+
+  // one PRB whose DL_PRBS event falls after cycles past the issue of a clearing write of DL_PRBS. the second
+  // beat is offered to the lane a cycle after its transfer at the top port, is in the input register a cycle
+  // later and in the compressed PRB register L_DL cycles after that.
+  task automatic prb_against_clear(int after, output bit counted);
+    iq_job job;
+    longint slot;
+    longint first;
+    bit [31:0] data;
+    slot = slot_after(cycle + 32);
+    first = slot + after - 3 - L_DL;
+    job = make_symbol(0, 0, 1, 0);
+    job.not_before = first;
+    iq_queue[0].push_back(job);
+    write_in_slot(slot, lane_address(0, DL_PRBS), rng.next());
+    wait_until(first + 20);
+    if (job.first_cycle != first || job.second_cycles.size() != 1 || job.second_cycles[0] != first + 1) begin
+      fail($sformatf("PRB for the DL_PRBS event planned from cycle %0d was transferred from cycle %0d", first, job.first_cycle));
+    end
+    lane_read(0, DL_PRBS, data);
+    if (data > 1) begin
+      fail($sformatf("DL_PRBS reads %0d after one PRB and a clearing write", data));
+    end
+    counted = data == 1;
+  endtask
+
+  // a clearing write with hub_req in cycle h leaves the DL_PRBS event of cycle h + 1 counted and clears the
+  // one of cycle h
+  task automatic clear_write_cycle();
+    bit counted;
+    prb_against_clear(LANE_REQ, counted);
+    if (counted) begin
+      fail("DL_PRBS event in the hub_req cycle of a clearing write was still counted");
+    end
+    prb_against_clear(WRITE_ACTS, counted);
+    if (!counted) begin
+      fail("DL_PRBS event in the cycle after the hub_req of a clearing write was not counted");
+    end
+  endtask
+
+  // a walk held by mac_tx_ready, with strobe 1 waiting and replaced by each of the next strobes in turn
+  task automatic strobes_during_walk(int replacing);
+    int last;
+    last = 1 + replacing;
+    restart_timer(WALK_PERIOD);
+    tx_hold_end[0] = strobe_taken(last) + 20;
+    for (int index = 0; index <= last; index++) begin
+      dl[0].take_strobe(index);
+    end
+    dl[0].walk_ended();
+    dl[0].walk_ended();
+    dl[0].take_strobe(last + 1);
+    dl[0].walk_ended();
+    halt_timer(last + 1);
+    cplane_settle($sformatf("%0d strobes during a walk", replacing + 1));
+    expect_lost($sformatf("%0d strobes during a walk", replacing + 1), replacing);
+  endtask
+
+  // strobes while bit 2 is 0 neither replace the waiting strobe nor change its number, and clearing the bit
+  // stops neither the walk under way nor the one waiting
+  task automatic strobes_while_disabled();
+    restart_timer(WALK_PERIOD);
+    tx_hold_end[0] = strobe_taken(3) + 20;
+    dl[0].take_strobe(0);
+    dl[0].take_strobe(1);
+    wait_until(strobe_taken(1) + 5);
+    set_lane_ctrl(0, 4'h0);
+    if (issue_cycle + WRITE_ACTS >= strobe_taken(2)) begin
+      fail("LANE_CTRL bit 2 cleared too late for strobe 2");
+    end
+    dl[0].take_strobe(2);
+    dl[0].take_strobe(3);
+    dl[0].walk_ended();
+    dl[0].walk_ended();
+    dl[0].take_strobe(4);
+    wait_until(strobe_taken(4) + 5);
+    set_lane_ctrl(0, 4'h4);
+    if (issue_cycle + WRITE_ACTS >= strobe_taken(5)) begin
+      fail("LANE_CTRL bit 2 set too late for strobe 5");
+    end
+    dl[0].take_strobe(5);
+    dl[0].walk_ended();
+    halt_timer(5);
+    cplane_settle("strobes with LANE_CTRL bit 2 at 0");
+    expect_lost("strobes with LANE_CTRL bit 2 at 0", 0);
+  endtask
+
+  // a clearing write of DL_CPLANE_LOST with hub_req lead cycles before strobe 3 is on sym_strobe, where
+  // strobe 3 replaces the waiting strobe 2. the lane takes strobe 3 a cycle later, so it counts after the clear
+  // unless lead is negative. the period is picked so that a ctrl_clk edge falls where the write must be taken.
+  task automatic clear_against_event(int lead);
+    int period;
+    longint slot;
+    period = WALK_PERIOD;
+    while ((HUB_DELAY + 1 + STATION_STAGES + 3 * period - lead - LANE_REQ) % ctrl_step() != 0) begin
+      period++;
+    end
+    restart_timer(period);
+    tx_hold_end[0] = strobe_taken(3) + 20;
+    dl[0].take_strobe(0);
+    dl[0].take_strobe(1);
+    dl[0].take_strobe(2);
+    if (lead >= 0) begin
+      dl[0].clear_lost();
+      dl[0].take_strobe(3);
+    end else begin
+      dl[0].take_strobe(3);
+      dl[0].clear_lost();
+    end
+    dl[0].walk_ended();
+    dl[0].walk_ended();
+    dl[0].take_strobe(4);
+    dl[0].walk_ended();
+    slot = strobe_taken(3) - 1 - lead - LANE_REQ;
+    write_in_slot(slot, lane_address(0, DL_CPLANE_LOST), rng.next());
+    halt_timer(4);
+    cplane_settle($sformatf("clearing write %0d cycles before a lost strobe", lead));
+    expect_lost($sformatf("clearing write %0d cycles before a lost strobe", lead), lead >= 0 ? 1 : 0);
+  endtask
+
+  function automatic bit captured_as(downlink_model model);
+    if (model.cplane.size() != cplane_captured.size()) begin
+      return 0;
+    end
+    foreach (cplane_captured[i]) begin
+      if (!model.cplane[i].accepts(cplane_captured[i].bytes)) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // the held walk of strobe 0 released offset cycles after the lane takes strobe 2. strobe 2 either finds
+  // strobe 1 waiting and replaces it, or finds its walk begun and waits: both outcomes are modelled and the
+  // lane must give exactly one of them. gap runs from the held walk's last beat to the next walk's first.
+  task automatic walk_begin_trial(int offset, output bit replaced, output longint gap);
+    downlink_model walked;
+    downlink_model lost;
+    bit [31:0] data;
+    bit walked_fits;
+    bit lost_fits;
+    restart_timer(WALK_PERIOD);
+    tx_hold_end[0] = strobe_taken(2) + offset;
+    walked = new dl[0];
+    lost = new dl[0];
+    walked.take_strobe(0);
+    walked.take_strobe(1);
+    walked.walk_ended();
+    walked.take_strobe(2);
+    walked.walk_ended();
+    walked.walk_ended();
+    lost.take_strobe(0);
+    lost.take_strobe(1);
+    lost.take_strobe(2);
+    lost.walk_ended();
+    lost.walk_ended();
+    walked.take_strobe(3);
+    walked.walk_ended();
+    lost.take_strobe(3);
+    lost.walk_ended();
+    cplane_captured.delete();
+    cplane_capture = 1;
+    halt_timer(3);
+    wait_until(strobe_taken(3) + 150);
+    cplane_capture = 0;
+    lane_read(0, DL_CPLANE_LOST, data);
+    walked_fits = captured_as(walked) && data == walked.cplane_lost;
+    lost_fits = captured_as(lost) && data == lost.cplane_lost;
+    if (walked_fits == lost_fits) begin
+      fail($sformatf("release %0d cycles from strobe 2: %0d C-plane messages and DL_CPLANE_LOST %0d, expected %0d and %0d if strobe 2 waited, %0d and %0d if it replaced strobe 1",
+                     offset, cplane_captured.size(), data, walked.cplane.size(), walked.cplane_lost, lost.cplane.size(),
+                     lost.cplane_lost));
+      lost_fits = captured_as(lost);
+    end
+    replaced = lost_fits;
+    dl[0] = lost_fits ? lost : walked;
+    dl[0].cplane.delete();
+    dl[0].cplane_lost = data;
+    gap = -1;
+    if (cplane_captured.size() > HOLD_MESSAGES) begin
+      gap = cplane_captured[HOLD_MESSAGES].first_cycle - cplane_captured[HOLD_MESSAGES - 1].end_cycle;
+    end
+  endtask
+
+  // the release is bisected down to the cycle from which strobe 2 replaces strobe 1. the walk after the held
+  // one begins a fixed time after the held walk ends, whatever strobe 2 does, so the gap is the same in every
+  // trial of one outcome, and in the last trial in which strobe 2 waits, strobe 1's walk began in the cycle in
+  // which strobe 2 was taken.
+  task automatic walk_begin_sweep();
+    int low;
+    int high;
+    int middle;
+    int offsets[$];
+    bit outcomes[$];
+    longint gaps[$];
+    longint walked_gap;
+    longint lost_gap;
+    bit replaced;
+    longint gap;
+    low = 1 - WALK_PERIOD;
+    high = 1;
+    walk_begin_trial(low, replaced, gap);
+    offsets.push_back(low);
+    outcomes.push_back(replaced);
+    gaps.push_back(gap);
+    if (replaced) begin
+      fail("strobe 2 replaced strobe 1 although the held walk was released right after strobe 1");
+    end
+    walk_begin_trial(high, replaced, gap);
+    offsets.push_back(high);
+    outcomes.push_back(replaced);
+    gaps.push_back(gap);
+    if (!replaced) begin
+      fail("strobe 2 did not replace strobe 1 although the held walk was released after it");
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      walk_begin_trial(middle, replaced, gap);
+      offsets.push_back(middle);
+      outcomes.push_back(replaced);
+      gaps.push_back(gap);
+      if (replaced) begin
+        high = middle;
+      end else begin
+        low = middle;
+      end
+    end
+    foreach (offsets[i]) begin
+      if (outcomes[i] != (offsets[i] >= high)) begin
+        fail($sformatf("release %0d cycles from strobe 2: strobe 2 %s, although it waited at %0d and replaced strobe 1 at %0d",
+                       offsets[i], outcomes[i] ? "replaced strobe 1" : "waited", low, high));
+      end
+    end
+    walk_begin_trial(high + 1, replaced, gap);
+    offsets.push_back(high + 1);
+    outcomes.push_back(replaced);
+    gaps.push_back(gap);
+    if (!replaced) begin
+      fail($sformatf("strobe 2 waited with the release %0d cycles after it, and replaced strobe 1 at %0d", high + 1, high));
+    end
+    if (low - 1 > 1 - WALK_PERIOD) begin
+      walk_begin_trial(low - 1, replaced, gap);
+      offsets.push_back(low - 1);
+      outcomes.push_back(replaced);
+      gaps.push_back(gap);
+      if (replaced) begin
+        fail($sformatf("strobe 2 replaced strobe 1 with the release %0d cycles from it, and waited at %0d", low - 1, low));
+      end
+    end
+    walked_gap = -1;
+    lost_gap = -1;
+    foreach (offsets[i]) begin
+      if (outcomes[i] && lost_gap < 0) begin
+        lost_gap = gaps[i];
+      end
+      if (!outcomes[i] && walked_gap < 0) begin
+        walked_gap = gaps[i];
+      end
+      if (gaps[i] != (outcomes[i] ? lost_gap : walked_gap)) begin
+        fail($sformatf("release %0d cycles from strobe 2: the next walk's first beat came %0d cycles after the held walk's last, in other trials %0d",
+                       offsets[i], gaps[i], outcomes[i] ? lost_gap : walked_gap));
+      end
+    end
+    note($sformatf("%0d releases: strobe 2 waits up to %0d cycles from it and replaces strobe 1 from %0d; gaps %0d and %0d cycles",
+                   offsets.size(), low, high, walked_gap, lost_gap));
+  endtask
+
+  // rst_n while a walk is held and a strobe waits. the read of DL_CPLANE_LOST is held at the register port
+  // through the reset, so the port takes it in its first cycle after the reset.
+  task automatic reset_in_walk();
+    bit [31:0] data;
+    bit acked;
+    restart_timer(WALK_PERIOD);
+    dl[0].take_strobe(0);
+    dl[0].take_strobe(1);
+    dl[0].take_strobe(2);
+    wait_until(strobe_taken(2) + 5);
+    expect_lost("before rst_n", 1);
+    wait_until(strobe_taken(2) + 80);
+    #0.25;
+    note("rst_n with a walk held and a strobe waiting");
+    fork
+      pulse_reset(1, 0, 24.0);
+    join_none
+    #(3 * CTRL_PERIOD);
+    reg_access(0, lane_address(0, DL_CPLANE_LOST), 0, data, acked);
+    if (!acked || data != 0) begin
+      fail($sformatf("DL_CPLANE_LOST read across rst_n: acknowledged %0d with %0d, expected 0", acked, data));
+    end
+    reg_expect(lane_address(0, LANE_CTRL), 0, 32'hF, "LANE_CTRL after rst_n");
+    reg_expect(TIMER_CTRL, 0, 32'h1, "TIMER_CTRL after rst_n");
+    tx_hold_end[0] = cycle;
+    wait_cycles(300);
+
+    // the lane walks again from a new strobe
+    set_lane_ctrl(0, 4'h4);
+    restart_timer(WALK_PERIOD);
+    tx_hold_end[0] = cycle;
+    dl[0].take_strobe(0);
+    dl[0].walk_ended();
+    halt_timer(0);
+    cplane_settle("first walk after rst_n");
+    expect_lost("first walk after rst_n", 0);
+  endtask
+
+  task automatic test_cplane_strobes();
+    section_t entries[$];
+    section_t entry;
+    bit [31:0] data;
+    if (ctrl_step() * core_period != CTRL_PERIOD) begin
+      fail("the test needs a whole number of core_clk cycles in a ctrl_clk cycle");
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      set_read_delay(lane, 4095);
+    end
+    set_eth(0, 0);
+
+    // clearing writes against DL_PRBS, with no section in the table
+    entry = '0;
+    entry.last = 1;
+    table_write(0, 0, 64'(entry));
+    set_lane_ctrl(0, 4'h1);
+    clear_write_cycle();
+    set_lane_ctrl(0, 4'h0);
+
+    // symbol 0 has enough sections that its walk stays under way while mac_tx_ready is low, the next ones one each
+    for (int i = 0; i < HOLD_MESSAGES; i++) begin
+      entries.push_back(section(i % 2, 600 + i, rng.below(200), 32 + rng.below(40), 0, 1));
+    end
+    for (int symbol = 1; symbol <= 5; symbol++) begin
+      entries.push_back(section(symbol % 2, 600 + 16 * symbol, rng.below(200), 32 + rng.below(40), symbol, 1));
+    end
+    write_table(0, entries);
+    set_lane_ctrl(0, 4'h4);
+
+    strobes_during_walk(1);
+    clear_lost_counter();
+    strobes_during_walk(2);
+    clear_lost_counter();
+    strobes_while_disabled();
+    for (int lead = -1; lead <= 1; lead++) begin
+      clear_against_event(lead);
+    end
+    walk_begin_sweep();
+
+    lane_read(0, DL_CPLANE, data);
+    if (data != dl[0].cplane_count) begin
+      fail($sformatf("DL_CPLANE reads %0d, expected %0d", data, dl[0].cplane_count));
+    end
+    for (int lane = 1; lane < LANES; lane++) begin
+      reg_expect(lane_address(lane, DL_CPLANE_LOST), 0, '1, $sformatf("lane %0d DL_CPLANE_LOST with C-plane disabled", lane));
+    end
+    clear_lost_counter();
+    reset_in_walk();
+  endtask
+
+  // checks left over at the end of a test, before the next one resets the bench state
+  task automatic finish_test(string name, int errors_before);
     for (int lane = 0; lane < LANES; lane++) begin
       foreach (ul[lane].messages[i]) begin
         fail(ul[lane].messages[i]);
       end
+      ul[lane].messages.delete();
+    end
+    if (errors == errors_before) begin
+      $display("TEST %s PASS", name);
+    end else begin
+      $display("TEST %s FAIL, %0d errors", name, errors - errors_before);
+    end
+  endtask
+
+  task automatic finish_bench();
+    int skid_beats;
+    skid_beats = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
       skid_beats += rx_skid_beats[lane];
     end
     note($sformatf("%0d mac_rx beats waited in the parser's skid entry", skid_beats));
@@ -3207,20 +3717,9 @@
     $finish;
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    void'($value$plusargs("errors=%d", error_print_limit));
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
-    end
+  // the state that every test starts from, as at power-up
+  task automatic init_bench();
     rng = new(longint'(seed));
-    reg_bus.req = 1'b0;
-    reg_bus.we = 1'b0;
-    reg_bus.addr = '0;
-    reg_bus.wdata = '0;
-    master = new(reg_bus);
     for (int lane = 0; lane < LANES; lane++) begin
       lane_rng[lane] = new(longint'(seed) * 977 + lane + 1);
       rx_rng[lane] = new(longint'(seed) * 977 + lane + 101);
@@ -3233,120 +3732,255 @@
       dl[lane] = new();
       ul[lane] = new(lane);
       read_delay[lane] = 32;
+      iq_current[lane] = null;
+      rx_current[lane] = null;
+      cplane_starts[lane].delete();
+      latency_samples[lane].delete();
+      dl_log[lane].delete();
+      ul_log[lane].delete();
+    end
+    latency_entries.delete();
+    cplane_seen_cycle.delete();
+    cplane_seen_symbol.delete();
+    readouts_compared = 0;
+    compare_readouts = 0;
+    record_cplane = 0;
+    cplane_capture = 0;
+    cplane_captured.delete();
+    readout_base.delete();
+    readout_base_lane.delete();
+    sym_period = 1000;
+    slot_config = 1;
+  endtask
+
+  // both resets again between two tests of one run, at the power-up phase of the clocks
+  task automatic restart_bench();
+    wait_background();
+    @(posedge ctrl_clk);
+    #(CTRL_PERIOD / 2.0 + 0.1);
+    rst_n = 1'b0;
+    ctrl_rst_n = 1'b0;
+    init_bench();
+    clear_bench_state();
+    default_sinks();
+    #16.15;
+    rst_n = 1'b1;
+    ctrl_rst_n = 1'b1;
+    wait_ctrl_release();
+  endtask
+
+  // +test takes one test or several, separated by commas, which run in turn
+  function automatic void parse_tests(string text, ref string names[$]);
+    int from;
+    from = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        if (i > from) begin
+          names.push_back(text.substr(from, i - 1));
+        end
+        from = i + 1;
+      end
+    end
+  endfunction
+
+  initial begin
+    string list;
+    string names[$];
+    int errors_before;
+    bit known;
+    if (!$value$plusargs("test=%s", list)) begin
+      list = "workload";
+    end
+    parse_tests(list, names);
+    void'($value$plusargs("errors=%d", error_print_limit));
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    reg_bus.req = 1'b0;
+    reg_bus.we = 1'b0;
+    reg_bus.addr = '0;
+    reg_bus.wdata = '0;
+    master = new(reg_bus);
+    init_bench();
+    $display("test %s seed %0d", list, seed);
+    if (names.size() == 0) begin
+      fail("no test named");
+    end
+    known = 1;
+    foreach (names[i]) begin
+      if (!(names[i] inside {"workload", "backpressure", "registers", "uplink_errors", "late_readout", "min_period",
+                              "readout_hold", "downlink_edges", "reset_core", "reset_ctrl", "reset_sweep",
+                              "cplane_strobes"})) begin
+        fail($sformatf("unknown test %s", names[i]));
+        known = 0;
+      end
+    end
+    if (!known) begin
+      names.delete();
     end
-    $display("test %s seed %0d", test_name, seed);
     model_selfcheck();
     power_up();
-    test_started = 1;
-    wait (test_finished);
+    foreach (names[i]) begin
+      if (i > 0) begin
+        restart_bench();
+      end
+      test_name = names[i];
+      errors_before = errors;
+      test_begin_cycle = cycle;
+      $display("test %s from cycle %0d", test_name, cycle);
+      test_finished = 0;
+      test_started = 1;
+      wait (test_finished);
+      test_started = 0;
+      finish_test(test_name, errors_before);
+    end
     finish_bench();
   end
 
   // each test in a process of its own, which keeps the simulator's generated code in pieces it compiles quickly
   initial begin
-    wait (test_started);
-    if (test_name == "workload") begin
-      test_workload();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "workload") begin
+        test_workload();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "backpressure") begin
-      test_backpressure();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "backpressure") begin
+        test_backpressure();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "registers") begin
-      test_registers();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "registers") begin
+        test_registers();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "uplink_errors") begin
-      test_uplink_errors();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "uplink_errors") begin
+        test_uplink_errors();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "late_readout") begin
-      test_late_readout();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "late_readout") begin
+        test_late_readout();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "min_period") begin
-      test_min_period();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "min_period") begin
+        test_min_period();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "readout_hold") begin
-      test_readout_hold();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "readout_hold") begin
+        test_readout_hold();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "downlink_edges") begin
-      test_downlink_edges();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "downlink_edges") begin
+        test_downlink_edges();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "reset_core") begin
-      test_reset_core();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "reset_core") begin
+        test_reset_core();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "reset_ctrl") begin
-      test_reset_ctrl();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "reset_ctrl") begin
+        test_reset_ctrl();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (test_name == "reset_sweep") begin
-      test_reset_sweep();
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "reset_sweep") begin
+        test_reset_sweep();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin
-    wait (test_started);
-    if (!(test_name inside {"workload", "backpressure", "registers", "uplink_errors", "late_readout", "min_period",
-                            "readout_hold", "downlink_edges", "reset_core", "reset_ctrl", "reset_sweep"})) begin
-      fail($sformatf("unknown test %s", test_name));
-      test_finished = 1;
+    forever begin
+      wait (test_started);
+      if (test_name == "cplane_strobes") begin
+        test_cplane_strobes();
+        test_finished = 1;
+      end
+      wait (!test_started);
     end
   end
 
-  // watchdog, well beyond the longest run
+  // watchdog for each test, well beyond the longest
   initial begin
     #1;
-    #(150000.0 * core_period);
-    fail("watchdog: the run did not finish");
-    $display("BENCH FAIL");
-    $finish;
+    forever begin
+      #(1000.0 * core_period);
+      if (cycle - test_begin_cycle > 150000) begin
+        fail($sformatf("watchdog: test %s did not finish", test_name));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
   end
 
 endmodule
