# Scan chains stitched on a copy of the placed block, and a shift simulation through every chain

ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/scan
PLACED ?= $(ROOT)/build/oba/results/asap7/oba/base/3_place.odb
SYNTH ?= $(ROOT)/build/oba/results/asap7/oba/base/1_synth.odb
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(addprefix $(STDCELL)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SLVT_CELLS := $(wildcard $(ROOT)/tests/pulse/cells/*.v)
MODELS := $(KIT_MODELS) $(SLVT_CELLS) $(ROOT)/tests/scan/cells/scan_flop.v $(wildcard $(ROOT)/tb/models/*.sv)

STITCHED := $(OUT)/results/3_scan.odb
NETLIST := $(OUT)/results/3_scan.v
CHAIN_LIST := $(OUT)/results/scan_chains.txt

.PHONY: stitch sim fault fault-cut fault-swap check

# The placed database is copied first: the flow's results are never written.
stitch:
	mkdir -p $(OUT)/input $(OUT)/results
	cp $(PLACED) $(OUT)/input/3_place.odb
	cp $(SYNTH) $(OUT)/input/1_synth.odb
	SCAN_INPUT=$(OUT)/input/3_place.odb OBA_FLOW=$(ROOT)/flow RESULTS_DIR=$(OUT)/results \
	  openroad -no_init -exit -threads $(THREADS) stitch.tcl > $(OUT)/results/stitch.log 2>&1 || \
	  { cat $(OUT)/results/stitch.log; echo "STITCH FAIL"; exit 1; }
	@grep '^Scan chains' $(OUT)/results/stitch.log

# Icarus reads the kit's models in place; their 'ifnone' notes are dropped from the log.
sim: SIM ?= $(OUT)/sim
sim:
	@test -d "$(STDCELL)" || { echo "SCAN FAIL: no cell models at '$(STDCELL)'"; exit 1; }
	@test -f "$(NETLIST)" -a -f "$(CHAIN_LIST)" || { echo "SCAN FAIL: no stitched netlist, run 'make stitch'"; exit 1; }
	mkdir -p $(SIM)
	python3 make_bench.py --chains $(CHAIN_LIST) --netlist $(NETLIST) --cells $(SLVT_CELLS) --out $(SIM) $(if $(BREAK),--break $(BREAK))
	iverilog -g2012 -s scan_tb -o $(SIM)/scan.vvp $(SIM)/scan_tb.sv $(SIM)/oba_scan.v $(MODELS) 2> $(SIM)/compile.log || \
	  { grep -v ifnone $(SIM)/compile.log; echo "SCAN FAIL: compile"; exit 1; }
	@grep -v ifnone $(SIM)/compile.log || true
	vvp -n $(SIM)/scan.vvp > $(SIM)/scan.log; status=$$?; cat $(SIM)/scan.log; exit $$status
	@grep -q '^SCAN PASS' $(SIM)/scan.log

# A chain with one link tied low, and one with two flops swapped, must each fail the simulation.
fault: fault-cut fault-swap

fault-cut fault-swap: fault-%:
	@if $(MAKE) --no-print-directory sim BREAK=$* SIM=$(OUT)/fault_$* > $(OUT)/fault_$*.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the simulation passed with a broken chain ($*)"; exit 1; fi
	@grep -q '^SCAN FAIL' $(OUT)/fault_$*/scan.log || { cat $(OUT)/fault_$*.log; echo "FAULT NOT CAUGHT: no verdict ($*)"; exit 1; }
	@grep -m 1 '^scan bench' $(OUT)/fault_$*/scan.log
	@grep -m 3 '^ERROR' $(OUT)/fault_$*/scan.log
	@grep 'FAIL' $(OUT)/fault_$*/scan.log
	@echo "fault caught: $*"

# the floorplan check, whose scan section walks the stitched chains
check:
	openroad -no_init -exit -threads 1 -python $(ROOT)/scripts/check_floorplan.py -- --config $(ROOT)/flow/config.mk \
	  --synth $(OUT)/input/1_synth.odb --placed $(STITCHED)
