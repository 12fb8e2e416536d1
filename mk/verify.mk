# Verification targets: model checks, testbench, pulse and crossing simulations, sign-off function checks

PYTHON ?= python3
BENCH_DIR = build/bench
FLOW_HOME ?= /opt/orfs/flow
STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS = tests/pulse/cells/AO22x1_ASAP7_75t_SL.v tests/pulse/cells/ICGx2_ASAP7_75t_SL.v \
	$(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
CLK_CORE_NS = 0.888889

.PHONY: model-test cases bench pulse pulse-fault crossing crossing-fault signoff-function

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# The cases are committed; this rewrites them from the model.
cases:
	$(PYTHON) model/make_cases.py

$(BENCH_DIR)/obj/Voba_tb: $(DESIGN_FILES) tb/oba_tb.sv $(wildcard tb/models/*.sv) design.json
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(BENCH_DIR)/obj --top-module oba_tb \
	  $(DESIGN_FILES) tb/models/*.sv $(BENCH_CELLS) tb/oba_tb.sv > $(BENCH_DIR).log 2>&1 || { tail -20 $(BENCH_DIR).log; exit 1; }

# Every run of design.json's bench; the last line of each must be BENCH PASS.
bench: $(BENCH_DIR)/obj/Voba_tb
	@pass=0; fail=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | sed 's/^+test=\([^,]*\).*/\1/'); \
	  $(BENCH_DIR)/obj/Voba_tb $$args +period_ns=$(CLK_CORE_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ]; then pass=$$((pass+1)); echo "bench $$name: pass"; \
	  else fail=$$((fail+1)); echo "bench $$name: FAIL"; grep -m3 'BENCH FAIL' $(BENCH_DIR)/$$name.log; fi; \
	done; echo "bench: $$pass passed, $$fail failed"; test $$fail = 0

pulse:
	$(MAKE) -C tests/pulse pulse

pulse-fault:
	$(MAKE) -C tests/pulse fault

crossing:
	$(MAKE) -C tests/crossing crossing

crossing-fault:
	$(MAKE) -C tests/crossing fault

signoff-function:
	signoff run signoff/oba.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Continuous integration: the function checks and the flow through global placement run side by side on the machine's 15
# cores. The flow is the long pole: synthesis and global placement use about one core each, and the early run on the
# placed block takes about ten minutes, mostly in single-threaded steps. So the flow starts first, the reset simulations
# run beside the floorplan and placement, and the floorplan checks beside the early run. The function checks take 8
# cores while the flow needs few, and they leave out make bench, whose runs sign-off's bench check builds and runs
# again. Thread counts are pinned so that runs repeat.
CI_FUNCTION_CORES = 8
CI_EARLY_CORES = 10

.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-flow ci-function
	@echo "ci: 2 passed, 0 failed"

ci-function: model-test pulse pulse-fault crossing crossing-fault
	signoff run signoff/oba.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff/function

ci-flow:
	$(MAKE) -j1 --no-print-directory synth NUM_CORES=4
	$(MAKE) -j3 --no-print-directory place-global xsim xsim-fails NUM_CORES=4
	$(MAKE) -j3 --no-print-directory early check-floorplan check-floorplan-fails PLACED_STAGE=global \
	  EARLY_CORES=$(CI_EARLY_CORES)
