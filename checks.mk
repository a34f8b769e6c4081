include tools/sim.mk

CHECKS_BUILD := build/checks
CHECK_SEED ?= 1

.PHONY: scan-check-lane scan-check-top xprop-check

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

# four-state runs from reset, of the array's RTL and of the lane's final netlist
XPROP_RTL ?= $(TOP_RTL)

xprop-check: $(CELL_MODELS)
	@status=0; \
	  XPROP_OUT=$(CHECKS_BUILD)/xprop_rtl XPROP_BENCH=tests/xprop/top_xprop_tb.sv \
	  XPROP_DESIGN="$(XPROP_RTL) $(SRAM_MODELS) tb/models/icg_model.v" \
	  SIM_COMMAND="$(call sim_run,$(CHECKS_BUILD)/xprop_rtl/files.f,top_xprop_tb,$(CHECK_SEED))" \
	  scripts/xprop.sh || status=1; \
	  XPROP_OUT=$(CHECKS_BUILD)/xprop_lane XPROP_BENCH=tests/xprop/lane_xprop_tb.sv \
	  XPROP_DESIGN="$(CELL_MODELS) $(SRAM_MODELS) $(LANE_NETLIST)" \
	  SIM_COMMAND="$(call sim_gate_run,$(CHECKS_BUILD)/xprop_lane/files.f,lane_xprop_tb,$(CHECK_SEED))" \
	  scripts/xprop.sh || status=1; \
	  exit $$status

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
