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

  // reset leaves the section table as it was, so entry 0 is written before any traffic: the last entry, enabled,
  // downlink, section 1, PRBs 0 to 7, symbols 0 to 13, every RE
  localparam logic [63:0] SECTION_ENTRY = {1'b1, 1'b1, 1'b1, 12'd1, 10'd0, 8'd8, 4'd0, 4'd14, 12'hfff, 11'd0};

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
