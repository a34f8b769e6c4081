include tools/sim.mk

CHECKS_BUILD := build/checks
CHECK_SEED ?= 1

.PHONY: scan-check-lane scan-check-top scan-structure scan-structure-bad xprop-check xprop-check-bad

# cell models
# the kit's Verilog models are RVT only, so each flavor that the netlists use gets a renamed copy
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(strip $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(KIT_CELL_DIR)/empty.v))
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

$(CHECKS_BUILD)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "checks: no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

# scan shift through every chain of a final netlist
# the top's lanes run from the lane's own netlist
LANE_NETLIST ?= $(LANE_VIEWS)/$(LANE).v
TOP_NETLIST ?= $(TOP_BUILD)/views/$(TOP).v
LANE_CHAINS ?= $(LANE_REPORTS)/scan_chains.txt
TOP_CHAINS ?= $(TOP_REPORTS)/scan_chains.txt

scan_env = SCAN_OUT=$(CHECKS_BUILD)/$(1) CELL_MODELS="$(CELL_MODELS)" SRAM_MODELS="$(SRAM_MODELS)" \
  SIM_COMMAND="$(call sim_gate_run,$(CHECKS_BUILD)/$(1)/files.f,scan_tb,$(CHECK_SEED))"

scan-check-lane: $(CELL_MODELS)
	@$(call scan_env,scan_lane) SCAN_NETLIST=$(LANE_NETLIST) SCAN_CHAINS=$(LANE_CHAINS) \
	  SCAN_HARNESS=tests/scan/lane_dut.sv scripts/scan_shift.sh

scan-check-top: $(CELL_MODELS)
	@$(call scan_env,scan_top) SCAN_NETLIST=$(TOP_NETLIST) SCAN_CHAINS=$(TOP_CHAINS) \
	  SCAN_LANE_NETLIST=$(LANE_NETLIST) SCAN_LANE_CHAINS=$(LANE_CHAINS) \
	  SCAN_HARNESS=tests/scan/top_dut.sv scripts/scan_shift.sh

# scan nets of both final netlists, each chain against its report
scan_structure = $(PYTHON_EXE) scripts/scan_structure.py
SCAN_CELLS := $(KIT_CELL_MODELS) $(SRAM_MODELS)

scan-structure:
	@status=0; \
	  $(scan_structure) $(LANE_NETLIST) --chains $(LANE_CHAINS) --cells $(SCAN_CELLS) || status=1; \
	  $(scan_structure) $(TOP_NETLIST) --chains $(TOP_CHAINS) --cells $(SCAN_CELLS) $(LANE_NETLIST) || status=1; \
	  exit $$status

# the check on netlists that it must refuse: the small lane and top with one fault from each patch, and the lane's
# final netlist with a gate on scan_in[0] and scan_en. each must fail with every message that it expects, and the
# small netlists must pass unpatched.
SCAN_STRUCTURE_CASES := tests/cases/scan_structure
SCAN_STRUCTURE_BAD := $(wildcard $(SCAN_STRUCTURE_CASES)/bad/*.patch)
SCAN_STRUCTURE_LEAK := AND2x2_ASAP7_75t_L scan_leak (.A(scan_in[0]), .B(scan_en), .Y());

scan-structure-bad:
	@out=$(CHECKS_BUILD)/scan_structure_bad; cases=$(SCAN_STRUCTURE_CASES); rm -rf $$out; mkdir -p $$out; \
	  test -n "$(SCAN_STRUCTURE_BAD)" || { echo "scan-structure-bad: no bad patches"; exit 1; }; \
	  $(scan_structure) $$cases/lane.v --chains $$cases/chains.txt --cells $(SCAN_CELLS) > $$out/lane.log && \
	  $(scan_structure) $$cases/top.v --chains $$cases/top_chains.txt --cells $(SCAN_CELLS) $$cases/lane.v \
	    > $$out/top.log || { cat $$out/*.log; echo "scan-structure-bad: the unpatched cases fail"; exit 1; }; \
	  awk '/^endmodule/ { print " $(SCAN_STRUCTURE_LEAK)" } { print }' $(LANE_NETLIST) > $$out/fhl_lane.v || exit 1; \
	  printf 'expect: %s\n' 'scan_in[0] reaches pin A of AND2x2_ASAP7_75t_L scan_leak on net scan_in[0]' \
	    'scan_en reaches pin B of AND2x2_ASAP7_75t_L scan_leak on net scan_en' > $$out/fhl_lane.expect; \
	  for faults in $(SCAN_STRUCTURE_BAD) $$out/fhl_lane.expect; do \
	    name=$$(basename $$faults | sed 's/\.[a-z]*$$//'); \
	    case $$faults in \
	      *.patch) patch -s -o - $$(sed -n 's|^+++ b/||p' $$faults) < $$faults > $$out/$$name.v || exit 1;; \
	    esac; \
	    status=0; $(scan_structure) $$out/$$name.v --cells $(SCAN_CELLS) $$cases/lane.v > $$out/$$name.log || status=$$?; \
	    test $$status -eq 1 || { cat $$out/$$name.log; echo "scan-structure-bad: $$name did not fail"; exit 1; }; \
	    sed -n 's/^expect: //p' $$faults | while read -r message; do \
	      grep -qF -- "$$message" $$out/$$name.log || \
	        { echo "scan-structure-bad: $$name does not report: $$message"; exit 1; }; \
	    done || exit 1; \
	  done; \
	  echo "scan-structure-bad: the check failed on $(words $(SCAN_STRUCTURE_BAD)) patched cases and on the lane with" \
	    "a leak, each with the faults expected"

# four-state runs from reset, of the array's RTL, of the lane's final netlist and of the top's final netlist with the
# lane's in all eight places, each with scan_in unknown throughout mission mode
XPROP_RTL ?= $(TOP_RTL)
XPROP_SCAN_EN_PULSE := tests/cases/xprop/scan_en_pulse.f

# $(1) output folder, $(2) bench, $(3) netlists
xprop_gate = XPROP_OUT=$(CHECKS_BUILD)/$(1) XPROP_BENCH=tests/xprop/$(2).sv XPROP_DESIGN="$(CELL_MODELS) $(SRAM_MODELS)" \
  XPROP_NETLISTS="$(3)" SIM_COMMAND="$(call sim_gate_run,$(CHECKS_BUILD)/$(1)/files.f,$(2),$(CHECK_SEED))"

xprop-check: $(CELL_MODELS)
	@status=0; \
	  XPROP_OUT=$(CHECKS_BUILD)/xprop_rtl XPROP_BENCH=tests/xprop/top_xprop_tb.sv \
	  XPROP_DESIGN="$(XPROP_RTL) $(SRAM_MODELS) tb/models/icg_model.v" \
	  SIM_COMMAND="$(call sim_run,$(CHECKS_BUILD)/xprop_rtl/files.f,top_xprop_tb,$(CHECK_SEED))" \
	  scripts/xprop.sh || status=1; \
	  $(call xprop_gate,xprop_lane,lane_xprop_tb,$(LANE_NETLIST)) scripts/xprop.sh || status=1; \
	  $(call xprop_gate,xprop_top,top_xprop_tb,$(TOP_NETLIST) $(LANE_NETLIST)) scripts/xprop.sh || status=1; \
	  exit $$status

# the top's netlist run with scan_en high over one edge: scan_in's unknown then reaches the chains' first registers,
# and the check must fail on them
xprop-check-bad: $(CELL_MODELS)
	@out=$(CHECKS_BUILD)/xprop_top_bad; rm -f $$out/xprop.log; status=0; \
	  $(call xprop_gate,xprop_top_bad,top_xprop_tb,$(TOP_NETLIST) $(LANE_NETLIST)) XPROP_OPTIONS=$(XPROP_SCAN_EN_PULSE) \
	  scripts/xprop.sh || status=$$?; \
	  test $$status -ne 0 || { echo "xprop-check-bad: the check passed with scan_en high"; exit 1; }; \
	  fail=$$(grep -m 1 -o 'xprop: FAIL, [1-9][0-9]* unknown.*' $$out/xprop.log); \
	  test -n "$$fail" || { echo "xprop-check-bad: the check failed without reporting unknowns"; exit 1; }; \
	  registers=$$(sed -n 's/^xprop: [0-9]* of the samples are of registers known in [a-z_]*, \([0-9]*\) unknown$$/\1/p' $$out/xprop.log); \
	  test "$${registers:-0}" -gt 0 || { echo "xprop-check-bad: no register sample became unknown"; exit 1; }; \
	  echo "xprop-check-bad: the check failed as expected, $$registers register samples unknown ($${fail#xprop: })"

# the bench on copies of the RTL with one fault each, at both core periods and with a drifting ctrl_clk: every
# fault must fail with the errors that its patch expects, and the unfaulted copy pass; BENCH_FAULTS names
# other patches. the runs go THREADS at a time, on one thread each.
.PHONY: bench-faults bench-faults-bad
BENCH_FAULTS ?=
BENCH_FAULTS_BAD := $(wildcard tests/cases/bench_faults/bad/*.patch)

# one run at a time, since each run of the simulator takes several cores whatever its thread count
bench_faults = JOBS=1 SIM_COMMAND="$(call sim_run,files.f,fhl_tb,$(CHECK_SEED))" scripts/bench_faults.sh

bench-faults:
	@$(bench_faults) $(CHECKS_BUILD)/bench_faults $(BENCH_FAULTS)

# the check itself on patches that it must refuse: it must fail, with every run of every bad patch WRONG
bench-faults-bad:
	@out=$(CHECKS_BUILD)/bench_faults_bad; rm -f $$out/verdicts; status=0; \
	  $(bench_faults) $$out $(BENCH_FAULTS_BAD) || status=$$?; \
	  test $$status -ne 0 || { echo "bench-faults-bad: the check passed bad patches"; exit 1; }; \
	  test -n "$(BENCH_FAULTS_BAD)" || { echo "bench-faults-bad: no bad patches"; exit 1; }; \
	  for patch in $(BENCH_FAULTS_BAD); do \
	    name=$$(basename $$patch .patch); \
	    awk -F '\t' -v name=$$name '$$1 == name { runs++; if ($$3 != "WRONG") kept++ } END { exit !(runs > 0 && kept == 0) }' \
	      $$out/verdicts 2> /dev/null || { echo "bench-faults-bad: $$name was not reported WRONG in every run"; exit 1; }; \
	  done; \
	  echo "bench-faults-bad: the check failed, with every run of $(words $(BENCH_FAULTS_BAD)) bad patches reported WRONG"
