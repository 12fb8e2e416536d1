# Shift simulation through every chain of the flow's final netlist, or of a copy of the placed block stitched here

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

STITCHED = $(OUT)/results/3_scan.odb
NETLIST = $(OUT)/results/3_scan.v
CHAIN_LIST = $(OUT)/results/scan_chains.txt
SIM_LIMIT ?= 40m

FINAL_ODB ?= $(ROOT)/build/oba/results/asap7/oba/base/6_final.odb
CHAINS ?= $(dir $(FINAL_ODB))scan_chains.txt
FINAL_TARGETS := final final-netlist final-fault final-fault-cut final-fault-swap
$(FINAL_TARGETS): OUT = $(ROOT)/build/scan_final
FINAL_NETLIST = $(OUT)/netlist/$(basename $(notdir $(FINAL_ODB))).v
FINAL_INPUTS = OUT=$(OUT) NETLIST=$(FINAL_NETLIST) CHAIN_LIST=$(OUT)/netlist/scan_chains.txt \
               CELL_TABLE=$(OUT)/netlist/cells.txt

.PHONY: stitch sim fault fault-cut fault-swap check $(FINAL_TARGETS)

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
	@test -f "$(NETLIST)" || { echo "SCAN FAIL: no netlist '$(NETLIST)'"; exit 1; }
	@test -f "$(CHAIN_LIST)" || { echo "SCAN FAIL: no chain list '$(CHAIN_LIST)'"; exit 1; }
	mkdir -p $(SIM)
	rm -f $(SIM)/scan.log $(SIM)/scan.vvp
	python3 make_bench.py --chains $(CHAIN_LIST) --netlist $(NETLIST) --models $(MODELS) --out $(SIM) \
	  $(if $(CELL_TABLE),--cell-table $(CELL_TABLE)) $(if $(BREAK),--break $(BREAK))
	iverilog -g2012 -s scan_tb -o $(SIM)/scan.vvp $(SIM)/scan_tb.sv $(SIM)/oba_scan.v $(MODELS) 2> $(SIM)/compile.log || \
	  { grep -v ifnone $(SIM)/compile.log; echo "SCAN FAIL: compile"; exit 1; }
	@grep -v ifnone $(SIM)/compile.log || true
	timeout $(SIM_LIMIT) vvp -n $(SIM)/scan.vvp > $(SIM)/scan.log; status=$$?; cat $(SIM)/scan.log; \
	  test $$status -eq 0 || { echo "SCAN FAIL: the simulation stopped with status $$status"; exit 1; }
	@grep -qE '^SCAN (PASS|FAIL)' $(SIM)/scan.log || { echo "SCAN FAIL: the simulation ended without a verdict"; exit 1; }
	@grep -q '^SCAN PASS' $(SIM)/scan.log

# A chain with one link tied low, and one with two flops swapped, must each fail the simulation.
# $(1) inputs of the simulation, $(2) fault
define fault_run
	+@if $(MAKE) --no-print-directory sim $(1) BREAK=$(2) SIM=$(OUT)/fault_$(2) > $(OUT)/fault_$(2).log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the simulation passed with a broken chain ($(2))"; exit 1; fi
	@grep -q '^SCAN FAIL' $(OUT)/fault_$(2)/scan.log || \
	  { cat $(OUT)/fault_$(2).log; echo "FAULT NOT CAUGHT: no verdict ($(2))"; exit 1; }
	@grep -m 1 '^scan bench' $(OUT)/fault_$(2)/scan.log
	@grep -m 3 '^ERROR' $(OUT)/fault_$(2)/scan.log
	@grep 'FAIL' $(OUT)/fault_$(2)/scan.log
	@echo "fault caught: $(2)"
endef

fault: fault-cut fault-swap

fault-cut fault-swap: fault-%:
	$(call fault_run,,$*)

# the floorplan check, whose scan section walks the stitched chains
check:
	openroad -no_init -exit -threads 1 -python $(ROOT)/scripts/check_floorplan.py -- --config $(ROOT)/flow/config.mk \
	  --synth $(OUT)/input/1_synth.odb --placed $(STITCHED)

# final netlist
# The database and chain list of a flow run are only read. Physical-only cells are left out of the netlist, and
# the table of cells by master lets the bench generator make sure that no other cell went missing.
final-netlist:
	@test -f "$(FINAL_ODB)" || { echo "SCAN FAIL: no database '$(FINAL_ODB)'"; exit 1; }
	@test -f "$(CHAINS)" || { echo "SCAN FAIL: no chain list '$(CHAINS)'"; exit 1; }
	rm -rf $(OUT)/netlist
	mkdir -p $(OUT)/netlist
	cp $(CHAINS) $(OUT)/netlist/scan_chains.txt
	SCAN_INPUT=$(FINAL_ODB) NETLIST=$(FINAL_NETLIST) CELL_TABLE=$(OUT)/netlist/cells.txt \
	  openroad -no_init -exit -threads $(THREADS) write_netlist.tcl > $(OUT)/netlist/write_netlist.log 2>&1 || \
	  { cat $(OUT)/netlist/write_netlist.log; echo "SCAN FAIL: no netlist written from '$(FINAL_ODB)'"; exit 1; }
	@grep '^Netlist' $(OUT)/netlist/write_netlist.log

final: final-netlist
	@$(MAKE) --no-print-directory sim $(FINAL_INPUTS) SIM=$(OUT)/sim

final-fault: final-fault-cut final-fault-swap

final-fault-cut final-fault-swap: final-fault-%: final-netlist
	$(call fault_run,$(FINAL_INPUTS),$*)
