module register_probe #(
  parameter int    COUNT = 1,
  parameter string NAMES [COUNT] = '{default: ""}
) (
  input wire             clock,
  input wire [COUNT-1:0] state
);

  import xprop_pkg::*;

  string            owner;
  string            copy;
  string            scope;
  int               id;
  bit               reference;
  bit               sampled = 1'b0;
  bit [COUNT-1:0]   known;
  logic [COUNT-1:0] value;
  realtime          sample_time;

  // both copies sample at the falling edge, and the rising edge compares, once both samples are in
  always @(negedge clock) begin
    if (core_in_reset) begin
      value = state;
      known = ~(state ^ state);
      sample_time = $realtime;
      sampled = 1'b1;
      if (reference) begin
        reference_known[id] = known;
      end
    end
  end

  initial begin
    automatic string path = $sformatf("%m");
    if (COUNT > PROBE_REGISTERS) begin
      $fatal(1, "xprop: %s holds %0d registers, over the limit of %0d", path, COUNT, PROBE_REGISTERS);
    end
    split_path(path, copy, scope);
    if (copy != DUT_COPY && copy != REFERENCE_COPY) begin
      $fatal(1, "xprop: %s is in neither %s nor %s", path, DUT_COPY, REFERENCE_COPY);
    end
    owner = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        owner = path.substr(0, i - 1);
        break;
      end
    end
    id = scope_id(scope);
    reference = copy == REFERENCE_COPY;

    while (!reference) begin
      @(posedge clock);
      if (sampled) begin
        compare();
      end
    end
  end

  function automatic void compare();
    bit [COUNT-1:0] expected;
    bit [COUNT-1:0] lost;
    if (!reference_known.exists(id)) begin
      $fatal(1, "xprop: %s has no register sample in %s", owner, REFERENCE_COPY);
    end
    expected = reference_known[id][COUNT-1:0];
    lost = expected & ~known;
    samples += $countones(expected);
    register_samples += $countones(expected);
    if (lost != '0) begin
      for (int i = 0; i < COUNT; i++) begin
        if (lost[i]) begin
          unknowns++;
          register_unknowns++;
          if (unknowns <= REPORT_LIMIT) begin
            $display("xprop: %0.3f ns %s.%s is %b, known in %s", sample_time, owner, NAMES[i], value[i], REFERENCE_COPY);
          end
        end
      end
    end
  endfunction

endmodule
