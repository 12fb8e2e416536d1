# Hand-off views for chip integration, built from the closing database

# The closing database is the final stage's result of CLOSING_VARIANT (base, or eco after the ECO) unless another
# one is named: make handoff CLOSING=build/oba/results/asap7/oba/eco/6_final
CLOSING ?= $(FINAL_RESULTS)/6_final
# the run that made it, named in the generated pin list
CLOSING_RUN ?= r30
CLOSING_ODB ?= $(CLOSING).odb
CLOSING_GDS ?= $(CLOSING).gds
CLOSING_SPEF ?= $(CLOSING).spef
# the scan chains as the clock tree step stitched them
CLOSING_CHAINS ?= $(RESULTS)/scan_chains.txt

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_JOBS ?= 2
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)-$(corner)))
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS = views

# libraries of each corner, as sign-off reads them
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_tag = $(if $(filter slow,$(1)),SS,FF)
corner_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(HANDOFF_WORK)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_128x64,$(KIT_LIB)/$(macro).lib)
SEQ_COPIES = $(foreach tag,SS FF,$(foreach vt,RVT LVT SLVT,$(HANDOFF_WORK)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

# A step runs again when the hash of its inputs changes; file dates don't
# count. FORCE=STEP runs it anyway. A missing input fails the step.
# $(1) step, $(2) inputs, $(3) outputs, $(4) command
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	@for input in $(2); do test -f $$input || { echo "$(1): no $$input"; exit 1; }; done; \
	key=$$( sha1sum $(2) | sha1sum | cut -c1-16 ); \
	if [ -z "$(filter $(1),$(FORCE))" ] && ls $(3) > /dev/null 2>&1 && \
	  [ "$$key" = "$$(cat $(HANDOFF_WORK)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(HANDOFF_WORK)/$(1).key $(3) && ( $(4) ) && ls $(3) > /dev/null && echo $$key > $(HANDOFF_WORK)/$(1).key; \
	fi
endef

.PHONY: handoff handoff-gds handoff-spef handoff-lef handoff-netlist handoff-chains handoff-models handoff-inputs \
	$(addprefix handoff-model-,$(HANDOFF_MODELS)) views docs docs-check docs-fails

handoff: handoff-gds handoff-spef handoff-lef handoff-netlist handoff-chains handoff-models
	@ls -l $(HANDOFF) | grep -v '^total\|work$$'

# The GDS with fill as sign-off reads it, and the parasitics: ASAP7 has one set of extraction rules, so sign-off
# times all three corners on this one SPEF.
handoff-gds:
	$(call handoff_step,gds,$(CLOSING_GDS) scripts/handoff_copy.py,$(HANDOFF)/oba.gds,\
	  $(PYTHON) scripts/handoff_copy.py gds $(CLOSING_GDS) $(HANDOFF)/oba.gds)

handoff-spef:
	$(call handoff_step,spef,$(CLOSING_SPEF) scripts/handoff_copy.py,$(HANDOFF)/oba.spef,\
	  $(PYTHON) scripts/handoff_copy.py spef $(CLOSING_SPEF) $(HANDOFF)/oba.spef)

handoff-lef:
	$(call handoff_step,lef,$(CLOSING_ODB) scripts/abstract_lef.py,$(HANDOFF)/oba.lef,\
	  $(HANDOFF_OPENROAD) -python scripts/abstract_lef.py -- --odb $(CLOSING_ODB) --out $(HANDOFF)/oba.lef \
	  > $(HANDOFF_WORK)/lef.log 2>&1; status=$$?; tail -1 $(HANDOFF_WORK)/lef.log; exit $$status)

handoff-netlist:
	$(call handoff_step,netlist,$(CLOSING_ODB) scripts/handoff_netlist.tcl,\
	  $(HANDOFF)/oba.v $(HANDOFF)/oba_supplies.v,\
	  OBA_ODB=$(CLOSING_ODB) OBA_NETLIST=$(HANDOFF)/oba.v OBA_NETLIST_SUPPLIES=$(HANDOFF)/oba_supplies.v \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/netlist.log; exit 1; })

handoff-chains:
	$(call handoff_step,chains,$(CLOSING_CHAINS),$(HANDOFF)/oba_scan_chains.txt,\
	  cp $(CLOSING_CHAINS) $(HANDOFF)/oba_scan_chains.txt)

# Run-time copies of the kit's flop libraries without the condition on the
# clock gates' clock-to-output arcs: OpenSTA passes no rising edge through a
# gate whose enable a mode holds at 1, and func holds the controllers' gates
# open. Sign-off reads the same views.
$(HANDOFF_WORK)/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(HANDOFF_WORK)
	awk '/^[ \t]*timing \(\) \{/ { timing = 1; combinational = 0 } \
	  timing && /^[ \t]*timing_type : combinational/ { combinational = 1 } \
	  combinational && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } \
	  /^[ \t]*(cell_|rise_|fall_)[a-z]+ *\(/ { timing = 0; combinational = 0 } \
	  { print }' $< > $@.part
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.part)
	mv $@.part $@

# The view constraints are each mode's SDC without set_driving_cell, which the model would otherwise count into
# every arc from a port (about 25 ps on the clocks).
handoff-inputs: $(SEQ_COPIES)
	@mkdir -p $(HANDOFF_WORK)/sdc
	cp flow/sdc/oba_scan_out.tcl $(HANDOFF_WORK)/sdc/
	for mode in $(HANDOFF_MODES); do \
	  grep -v '^set_driving_cell ' flow/sdc/oba_$$mode.sdc > $(HANDOFF_WORK)/sdc/oba_$$mode.sdc || exit 1; \
	  grep -q '^set_driving_cell ' flow/sdc/oba_$$mode.sdc || { echo "oba_$$mode.sdc has no set_driving_cell"; exit 1; }; \
	done

# One openroad session for each mode and corner, two at a time. The slow session of each mode also writes the
# mode's constraints as delivered.
handoff-models: handoff-inputs
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-model-,$(HANDOFF_MODELS))

# $(1) mode, $(2) corner
define model_step
handoff-model-$(1)-$(2):
	$$(call handoff_step,model-$(1)-$(2),$$(CLOSING_ODB) $$(CLOSING_SPEF) flow/sdc/oba_$(1).sdc \
	  flow/sdc/oba_scan_out.tcl scripts/timing_model.tcl $$(call corner_libs,$$(call corner_tag,$(2))),\
	  $$(HANDOFF)/oba_$(1)_$(2).lib $(if $(filter slow,$(2)),$$(HANDOFF)/oba_$(1).sdc),\
	  OBA_MODE=$(1) OBA_CORNER=$(2) OBA_LIBS='$$(call corner_libs,$$(call corner_tag,$(2)))' \
	  OBA_ODB=$$(CLOSING_ODB) OBA_SPEF=$$(CLOSING_SPEF) OBA_VIEW_SDC=$$(HANDOFF_WORK)/sdc/oba_$(1).sdc \
	  OBA_MODE_SDC=flow/sdc/oba_$(1).sdc OBA_WORK=$$(HANDOFF_WORK) \
	  OBA_LIB=$$(HANDOFF)/oba_$(1)_$(2).lib \
	  $(if $(filter slow,$(2)),OBA_DELIVERED_SDC=$$(HANDOFF)/oba_$(1).sdc) \
	  $$(HANDOFF_OPENROAD) scripts/timing_model.tcl > $$(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -E '^(insertion|worst|port slack|leakage|timing model|constraints)' $$(HANDOFF_WORK)/model_$(1)_$(2).log; \
	  test $$$$status = 0 || tail -5 $$(HANDOFF_WORK)/model_$(1)_$(2).log; exit $$$$status)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_step,$(mode),$(corner)))))

# The committed views: the LEF and the timing models, which sign-off's rebuilt check compares with the build.
views: handoff
	mkdir -p $(VIEWS)
	cp $(HANDOFF)/oba.lef $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/oba_$(subst -,_,$(model)).lib) $(VIEWS)/

# generated documents
# The pin table reads the closing database and the delivered constraints; the exception table reads the mode
# SDCs and their comments. docs-check regenerates both and compares them with the committed pages, and
# docs-fails feeds each generator a line that it can't read.
PIN_TABLE = $(HANDOFF_OPENROAD) -python scripts/pin_table.py -- --odb $(CLOSING_ODB) --run $(CLOSING_RUN) \
	--sdc $(addprefix $(HANDOFF)/oba_,$(addsuffix .sdc,$(HANDOFF_MODES)))
EXCEPTION_TABLE = $(PYTHON) scripts/exception_table.py
MODE_SDCS = $(addprefix flow/sdc/oba_,$(addsuffix .sdc,$(HANDOFF_MODES)))

docs: handoff-models
	$(PIN_TABLE) --out doc/pins.rst
	$(EXCEPTION_TABLE) --out doc/exceptions.rst $(MODE_SDCS)

docs-check: handoff-models
	@mkdir -p $(HANDOFF_WORK)/docs
	$(PIN_TABLE) --out $(HANDOFF_WORK)/docs/pins.rst
	$(EXCEPTION_TABLE) --out $(HANDOFF_WORK)/docs/exceptions.rst $(MODE_SDCS)
	diff -u doc/pins.rst $(HANDOFF_WORK)/docs/pins.rst
	diff -u doc/exceptions.rst $(HANDOFF_WORK)/docs/exceptions.rst
	@echo "docs-check: doc/pins.rst and doc/exceptions.rst match the closing database and the constraints"

# The exception table must refuse a false path whose -to names nothing, and the pin table an output delay
# without its value.
docs-fails: handoff-models
	@mkdir -p $(HANDOFF_WORK)/bad/delivered
	cp flow/sdc/oba_scan_out.tcl $(HANDOFF_WORK)/bad/
	sed 's/^\(set_false_path -hold -from \[get_clocks clk_fe\] -to\) \[get_clocks clk_core\]$$/\1/' \
	  flow/sdc/oba_func.sdc > $(HANDOFF_WORK)/bad/oba_func.sdc
	if $(EXCEPTION_TABLE) --out $(HANDOFF_WORK)/bad/exceptions.rst $(HANDOFF_WORK)/bad/oba_func.sdc \
	  > $(HANDOFF_WORK)/bad/exceptions.log 2>&1; then echo "FAULT NOT CAUGHT: exception table"; exit 1; fi
	grep 'set_false_path: -to without an object' $(HANDOFF_WORK)/bad/exceptions.log
	sed 's/^\(set_output_delay {\*}\$$outside -max\) 400 \(\[get_ports {res_tdata\[\*\] res_tvalid res_tlast}\]\)$$/\1 \2/' \
	  $(HANDOFF)/oba_func.sdc > $(HANDOFF_WORK)/bad/delivered/oba_func.sdc
	if $(HANDOFF_OPENROAD) -python scripts/pin_table.py -- --odb $(CLOSING_ODB) --run $(CLOSING_RUN) \
	  --sdc $(HANDOFF_WORK)/bad/delivered/oba_func.sdc $(HANDOFF)/oba_shift.sdc $(HANDOFF)/oba_capture.sdc \
	  --out $(HANDOFF_WORK)/bad/pins.rst > $(HANDOFF_WORK)/bad/pins.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: pin table"; exit 1; fi
	grep "can't read: set_output_delay" $(HANDOFF_WORK)/bad/pins.log
