# Configuration-load crossing simulation, Icarus on the RTL as Yosys and its slang front end read it

ROOT := ../..
OUT ?= $(ROOT)/build/crossing
RTL_DIR ?= $(ROOT)/rtl
REG_PORT ?= $(RTL_DIR)/oba_reg_port.sv
TRIALS ?= 2000
SEED ?= 1

TRANSLATED := $(RTL_DIR)/oba_pkg.sv $(RTL_DIR)/oba_sync.sv $(RTL_DIR)/oba_config_load.sv $(REG_PORT) \
              oba_crossing_shadow.sv
BENCH := oba_crossing_tb.sv oba_crossing_path.sv $(RTL_DIR)/oba_reset_sync.sv
FAULT := $(ROOT)/tests/faults/reg_port_reset_file_early.patch
FAULT_RTL := oba_pkg.sv oba_sync.sv oba_config_load.sv oba_reg_port.sv oba_reset_sync.sv

# Icarus can't read the package or the register port, so Yosys writes the modules that use them as plain Verilog,
# flattened, with their ports kept. Icarus runs the register file's wide bitwise muxes and part-select writes
# slowly, so Yosys simplifies them (opt -full) and splits the registers by driver before writing.
TRANSLATE = read_slang $(TRANSLATED) --top oba_reg_port --top oba_crossing_fe_shadow --top oba_crossing_core_shadow; \
	proc; bwmuxmap; opt -full; splitnets -driver; opt_clean; write_verilog -noattr $(OUT)/translated.v

.PHONY: crossing fault

crossing:
	@mkdir -p $(OUT)
	yosys -q -l $(OUT)/translate.log -p '$(TRANSLATE)' > /dev/null || \
	  { tail -20 $(OUT)/translate.log; echo "crossing: the RTL was not translated"; echo "CROSSING FAIL"; exit 1; }
	iverilog -g2012 -s oba_crossing_tb -o $(OUT)/crossing.vvp $(BENCH) $(OUT)/translated.v 2> $(OUT)/compile.log || \
	  { cat $(OUT)/compile.log; echo "crossing: the bench did not compile"; echo "CROSSING FAIL"; exit 1; }
	@cat $(OUT)/compile.log
	@vvp -n $(OUT)/crossing.vvp +trials=$(TRIALS) +seed=$(SEED) > $(OUT)/crossing.log 2>&1; status=$$?; \
	  cat $(OUT)/crossing.log; \
	  if [ $$status != 0 ] || [ "$$(tail -n 1 $(OUT)/crossing.log)" != "CROSSING PASS" ]; then \
	    grep -qx 'CROSSING FAIL' $(OUT)/crossing.log || { echo "crossing: no verdict"; echo "CROSSING FAIL"; }; \
	    exit 1; \
	  fi

# The register port with the deliberate fault, patched in a copy, must fail the same simulation.
fault:
	rm -rf $(OUT)/fault
	mkdir -p $(OUT)/fault/rtl
	cp $(addprefix $(RTL_DIR)/,$(FAULT_RTL)) $(OUT)/fault/rtl/
	patch -s -p1 -d $(OUT)/fault < $(FAULT)
	@if $(MAKE) --no-print-directory crossing RTL_DIR=$(OUT)/fault/rtl OUT=$(OUT)/fault > $(OUT)/fault/make.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the crossing simulation passed on $(notdir $(FAULT))"; exit 1; fi
	@grep -qx 'CROSSING FAIL' $(OUT)/fault/crossing.log || \
	  { cat $(OUT)/fault/make.log; echo "FAULT NOT CAUGHT: no simulation verdict"; exit 1; }
	@grep -m 3 '^ERROR' $(OUT)/fault/crossing.log
	@grep -x 'CROSSING FAIL' $(OUT)/fault/crossing.log
	@echo "fault caught: $(notdir $(FAULT))"
