FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count: the stages up to placement
# run on 4 threads, the final stages on 8, the clock tree and global routing,
# which run alone, on 14, and detailed routing on 12. On 14 threads detailed
# routing peaked at 44 to 45 GB of the machine's 47 (runs r22 to r26), which
# left no room for a testbench build beside it.
NUM_CORES ?= 4
LATE_CORES ?= 14
ROUTE_CORES ?= 12
FINAL_CORES ?= 8
# From the clock tree on, detailed placement keeps one site free on each side
# of every cell for M1 pin access (run r09's detailed routing left most of its
# violations at pin access on M2). Placement itself keeps no padding; the
# setting goes on the command line of those stages only, so that it needs no
# new placement.
LATE_PLACE_VARS = CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1
# Repair after the tree and at global routing keeps margins that run r11's extracted timing showed it needs: a 20%
# slew margin (a placement buffer with about 90 loads stood under the limit on estimated wires and reached 0.399 ns
# against 0.32 once extracted) and 15 ps of setup margin (+0.6 ps on estimated wires became -10.3 ps once routed).
# Placement and the floorplan's repair keep none, as in run r11.
LATE_REPAIR_VARS = SLEW_MARGIN=20 SETUP_SLACK_MARGIN=15
# Repair at global routing keeps 15 ps of hold margin (10 elsewhere): with 10, run r13's routed and extracted block
# missed hold by 3.2 ps at the fast corner in func and capture, and by 2 to 3 ps on scan links in shift. With 20,
# run r15's repair found 4,492 endpoints short and had added 1,300 buffers in 20 minutes when it was stopped.
GRT_REPAIR_VARS = HOLD_SLACK_MARGIN=15
# Detailed routing stops by itself after iteration 12 at the latest (the router counts from 0, and the limit names
# the last one it runs). Runs r18 and r19, routed to the router's default of 64 on 14 threads, left 15 violations
# after iteration 4 (4 h 25 min in run r19) and then 7 metal-spacing markers on M4 at abutted macros, unchanged from
# iteration 6 to 11, which the floorplan's stack gap now removes; run r19's iterations 5 to 11 took an hour.
ROUTE_VARS = DETAILED_ROUTE_END_ITERATION=12
# The route kind of the ECO (ECO_KIND below) first tunes the clock arrivals against extracted parasitics to a skew of
# OBA_ECO_SKEW_TARGET ps per domain and in shift (flow/scripts/eco_clock.tcl: flavour swaps on early leaf buffers and
# edits of the scan legs' delay cells), then repairs against them with small margins of its own (ps, and percent
# of the slew and capacitance limits), and routes again the nets that it touched, those that the route stage's
# markers name and those of every cell within OBA_ECO_CLEAR_RADIUS um of an edited cell, retrying at most
# OBA_ECO_ROUTE_TRIES times with the nets around a pin that the router finds no access point for (DRT-1231). The
# router stops after its eleventh pass (iteration 10) rather than at its default of 64: in run r19 its passes 6 to 12
# took an hour on the whole block and left the same 7 markers. The flavour kind first sets the scan legs' delay cells
# on the extracted parasitics by flavour swaps (OBA_ECO_FLAVOUR_TUNE=legs; 1 tunes the leaves too, 0 neither): global
# routing's estimate, on which flow/scripts/scan_legs.tcl last set them, puts clk_core's deep tree later against the
# others than the extracted block does.
ECO_VARS = OBA_ECO_SKEW_TARGET=70 OBA_ECO_SLEW_MARGIN=10 OBA_ECO_HOLD_MARGIN=5 OBA_ECO_SETUP_MARGIN=5 OBA_ECO_ROUTE_END_ITERATION=10 \
	OBA_ECO_CLEAR_RADIUS=1 OBA_ECO_ROUTE_TRIES=4 OBA_ECO_FLAVOUR_TUNE=legs
RTL_DIR ?= rtl
BUILD ?= build/oba
SIGNOFF_CONFIG ?= signoff/oba.toml

RESULTS = $(BUILD)/results/asap7/oba/base
ECO_RESULTS = $(BUILD)/results/asap7/oba/eco
# The closing database comes from the final stage of the routed block (base) or of the ECO on it (eco).
CLOSING_VARIANT ?= eco
# The ECO's kind: 'flavour' mends the last hold and slew misses by threshold-voltage swaps alone, with no new wire
# (flow/scripts/eco_flavour.tcl); 'route' tunes the clocks, repairs with new buffers and routes the touched nets
# again (flow/scripts/eco.tcl and eco_route.tcl), whose route session sweeps the whole block on this design and was
# stopped by the memory limit in run r22.
ECO_KIND ?= flavour
FINAL_RESULTS = $(BUILD)/results/asap7/oba/$(CLOSING_VARIANT)
KEYS = $(BUILD)/keys

# The platform overwrites DONT_USE_CELLS, so it is set on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/orfs.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	OBA_RTL_DIR=$(CURDIR)/$(RTL_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/scripts/synth.tcl flow/sdc/oba_flow.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/sdc/oba_flow.sdc flow/scripts/outline.tcl flow/scripts/scan_flops.tcl \
	flow/scripts/macros.tcl flow/scripts/pins.tcl flow/scripts/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/sdc/oba_flow.sdc flow/scripts/supplies.tcl
LATE_INPUTS = flow/config.mk flow/late.mk flow/orfs.mk flow/sdc/oba_flow.sdc flow/scripts/supplies.tcl
CTS_INPUTS = $(LATE_INPUTS) flow/scripts/cts_pre.tcl flow/scripts/scan_chains.tcl flow/scripts/clock_trunk.tcl \
	flow/scripts/cts_post.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_procs.tcl
FINAL_INPUTS = $(LATE_INPUTS) flow/scripts/layer_rc.tcl
ECO_INPUTS = $(LATE_INPUTS) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_lib.tcl \
	flow/scripts/eco_route.tcl flow/scripts/eco_flavour.tcl flow/scripts/eco_apply.tcl

# A stage runs again when the hash of its inputs or of the result of the stage
# before it changes; file dates don't count. FORCE=STAGE runs that stage
# anyway, and with it every later one whose input it rewrites.
# $(1) stage, $(2) stage before, $(3) result before, $(4) inputs, $(5) result, $(6) ORFS steps, $(7) threads,
# $(8) more ORFS variables (part of the key)
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(KEYS)
	@key=$$$$( { echo '$(RTL_DIR) $(DONT_USE_CELLS)$(if $(7), $(7))$(if $(8), $(8))'; sha1sum $(3) $(4); } | sha1sum | cut -c1-16 ); \
	if [ -z "$(filter $(1),$(FORCE))" ] && [ -f $(5) ] && [ "$$$$key" = "$$$$(cat $(KEYS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	  rm -f $(KEYS)/$(1).key && $(ORFS) $(if $(7),NUM_CORES=$(7)) $(8) $(6) && echo $$$$key > $(KEYS)/$(1).key; \
	fi
endef

# flow stages
$(eval $(call stage,synth,,,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,$(RESULTS)/1_synth.odb,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan))
$(eval $(call stage,place-global,floorplan,$(RESULTS)/2_floorplan.odb,$(PLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,place,place-global,$(RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,place,$(RESULTS)/3_place.odb,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,do-4_1_cts do-4_cts,$(LATE_CORES),$(LATE_PLACE_VARS) $(LATE_REPAIR_VARS)))
$(eval $(call stage,route-global,cts,$(RESULTS)/4_cts.odb,$(LATE_INPUTS) flow/scripts/grt_pre.tcl flow/scripts/grt_post.tcl flow/scripts/scan_legs.tcl flow/scripts/clock_procs.tcl,$(RESULTS)/5_1_grt.odb,do-5_1_grt,$(LATE_CORES),$(LATE_PLACE_VARS) $(LATE_REPAIR_VARS) $(GRT_REPAIR_VARS)))
$(eval $(call stage,route,route-global,$(RESULTS)/5_1_grt.odb,$(LATE_INPUTS) flow/scripts/drt_pre.tcl,$(RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_CORES),$(ROUTE_VARS)))
ifeq ($(CLOSING_VARIANT),eco)
$(eval $(call stage,final,eco,$(ECO_RESULTS)/5_route.odb,$(FINAL_INPUTS),$(ECO_RESULTS)/6_final.gds,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FINAL_CORES),FLOW_VARIANT=eco))
else ifeq ($(CLOSING_VARIANT),base)
$(eval $(call stage,final,route,$(RESULTS)/5_route.odb,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FINAL_CORES)))
else
$(error CLOSING_VARIANT is base or eco, not '$(CLOSING_VARIANT)')
endif

# ECO on the routed block. The flavour kind (the default) is one session that swaps threshold-voltage flavours and
# writes the routed wires unchanged. The route kind runs two sessions: flow/scripts/eco.tcl tunes the clocks and repairs against extracted
# parasitics and takes the wires off the nets it touched, and flow/scripts/eco_route.tcl routes them again. Its result
# is the flow variant 'eco' (5_route.odb there), from which the final stages run with CLOSING_VARIANT=eco; the stages
# before stay in 'base'. In run r13 its incremental route, then in one session with the edits, swept the whole block
# at the pace of a full first routing pass (10% in 8 minutes) and stopped on DRT-1231 (no access point on flop pins
# beside the new buffers).
.PHONY: eco
eco: route
	@mkdir -p $(KEYS) $(ECO_RESULTS)
	@key=$$( { echo '$(RTL_DIR) $(DONT_USE_CELLS) $(ROUTE_CORES) $(LATE_PLACE_VARS) $(ECO_VARS) $(ECO_KIND)'; \
	  sha1sum $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_INPUTS); } | sha1sum | cut -c1-16 ); \
	if [ -z "$(filter eco,$(FORCE))" ] && [ -f $(ECO_RESULTS)/5_route.odb ] && [ "$$key" = "$$(cat $(KEYS)/eco.key 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, $(ECO_RESULTS)/5_route.odb kept"; \
	else \
	  rm -f $(KEYS)/eco.key $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_4_eco.odb \
	    $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_4_eco_nets.txt $(ECO_RESULTS)/5_4_eco_swaps.txt && \
	  cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_pre_eco.odb && cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_3_pre_eco.sdc && \
	  cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt && \
	  cp $(BUILD)/reports/asap7/oba/base/5_route_drc.rpt $(ECO_RESULTS)/5_3_pre_eco_drc.rpt && \
	  if [ '$(ECO_KIND)' = flavour ]; then \
	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) $(LATE_PLACE_VARS) $(ECO_VARS) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_flavour.tcl RUN_LOG_NAME_STEM=5_4_eco_flavour run && \
	  test -f $(ECO_RESULTS)/5_4_eco_swaps.txt && \
	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) $(LATE_PLACE_VARS) $(ECO_VARS) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply run; \
	  else \
	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) $(LATE_PLACE_VARS) $(ECO_VARS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco run && \
	  test -f $(ECO_RESULTS)/5_4_eco.odb -a -f $(ECO_RESULTS)/5_4_eco.sdc -a -f $(ECO_RESULTS)/5_4_eco_nets.txt && \
	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) $(LATE_PLACE_VARS) $(ECO_VARS) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run; \
	  fi && \
	  test -f $(ECO_RESULTS)/5_route.odb -a -f $(ECO_RESULTS)/5_route.sdc && echo $$key > $(KEYS)/eco.key; \
	fi

# checks on the placed design
# The checks read the detailed placement, or with PLACED_STAGE=global the global one (as CI does).
PLACED_STAGE ?= detailed
PLACED_ODB = $(if $(filter global,$(PLACED_STAGE)),$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_place.odb)
PLACED_TARGET = $(if $(filter global,$(PLACED_STAGE)),place-global,place)

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -python scripts/check_floorplan.py -- --pending signoff/pending \
	--synth $(RESULTS)/1_synth.odb --placed $(PLACED_ODB)

.PHONY: early check-floorplan check-floorplan-fails
EARLY_CORES ?= 8
early: $(PLACED_TARGET)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(EARLY_CORES)

check-floorplan: $(PLACED_TARGET)
	$(CHECK_FLOORPLAN) --config flow/config.mk

# The check must fail on a configuration with signals up to M8, on the
# coefficient memory moved 5 um off the east core edge, on a macro's VDD pin
# taken off its net, and on a signal net routed on M8.
check-floorplan-fails: $(PLACED_TARGET)
	sed 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/config_m8.mk
	if $(CHECK_FLOORPLAN) --config $(BUILD)/config_m8.mk > $(BUILD)/check_m8.log; then exit 1; fi
	grep "MISS  layers:signal_top" $(BUILD)/check_m8.log
	if $(CHECK_FLOORPLAN) --config flow/config.mk --move-macro u_estimator.u_coef_ram.u_macro -5 > $(BUILD)/check_moved.log; then exit 1; fi
	grep "MISS  macros:east_column/u_estimator.u_coef_ram.u_macro" $(BUILD)/check_moved.log
	if $(CHECK_FLOORPLAN) --config flow/config.mk --disconnect-supply u_estimator.u_coef_ram.u_macro > $(BUILD)/check_supply.log; then exit 1; fi
	grep "MISS  grid:supply_pins" $(BUILD)/check_supply.log
	if $(CHECK_FLOORPLAN) --config flow/config.mk --wire-on-m8 > $(BUILD)/check_wire_m8.log; then exit 1; fi
	grep "MISS  layers:signal_wires" $(BUILD)/check_wire_m8.log

# flow tools on the current database
.PHONY: orfs-%
orfs-%:
	$(ORFS) $*

# bump feed points for sign-off, from the floorplan's die and M9 straps
.PHONY: power-sources
power-sources: floorplan
	OBA_ODB=$(RESULTS)/2_floorplan.odb OBA_SOURCES=$(BUILD)/power_sources.toml OBA_BUMP_PITCH=50 \
	  openroad -no_init -no_splash -exit flow/scripts/bumps.tcl

include mk/verify.mk mk/own.mk mk/signoff.mk mk/handoff.mk
