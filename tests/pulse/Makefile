# Pulse simulation of the clock controllers, Icarus with the kit's cell models read in place

ROOT := ../..
OUT ?= $(ROOT)/build/pulse
RTL_DIR ?= $(ROOT)/rtl

FLOW_HOME ?= /opt/orfs/flow
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v \
              $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CONTROLLER := oba_clock_ctrl.sv oba_clock_mux.sv oba_clock_gate.sv
BENCH := oba_clock_ctrl_tb.sv cells/AO22x1_ASAP7_75t_SL.v cells/ICGx2_ASAP7_75t_SL.v
FAULT := $(ROOT)/tests/faults/clock_ctrl_extra_pulse.patch

.PHONY: pulse fault

# Icarus reads the kit's specify blocks only to skip them; their 'ifnone' notes are dropped from the log.
pulse:
	@test -d "$(STDCELL)" || { echo "PULSE FAIL: no cell models at '$(STDCELL)'"; exit 1; }
	@mkdir -p $(OUT)
	iverilog -g2012 -s oba_clock_ctrl_tb -o $(OUT)/pulse.vvp $(BENCH) $(addprefix $(RTL_DIR)/,$(CONTROLLER)) $(KIT_MODELS) \
	  2> $(OUT)/compile.log || { grep -v ifnone $(OUT)/compile.log; echo "PULSE FAIL: compile"; exit 1; }
	@grep -v ifnone $(OUT)/compile.log || true
	vvp -n $(OUT)/pulse.vvp > $(OUT)/pulse.log; status=$$?; cat $(OUT)/pulse.log; exit $$status
	@grep -q '^PULSE PASS' $(OUT)/pulse.log

# The controller with the deliberate extra pulse, patched in a copy, must fail the same simulation.
fault:
	rm -rf $(OUT)/fault
	mkdir -p $(OUT)/fault/rtl
	cp $(addprefix $(RTL_DIR)/,$(CONTROLLER)) $(OUT)/fault/rtl/
	patch -s -p1 -d $(OUT)/fault < $(FAULT)
	@if $(MAKE) --no-print-directory pulse RTL_DIR=$(OUT)/fault/rtl OUT=$(OUT)/fault > $(OUT)/fault/make.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the pulse simulation passed on $(notdir $(FAULT))"; exit 1; fi
	@grep -q '^PULSE FAIL' $(OUT)/fault/pulse.log || { cat $(OUT)/fault/make.log; echo "FAULT NOT CAUGHT: no simulation verdict"; exit 1; }
	@grep -m 3 '^ERROR' $(OUT)/fault/pulse.log
	@grep '^PULSE FAIL' $(OUT)/fault/pulse.log
	@echo "fault caught: $(notdir $(FAULT))"
