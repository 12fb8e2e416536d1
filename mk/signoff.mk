# Sign-off: the flow rebuilt to GDS, the sign-off command, and the project's own checks

SIGNOFF_CORES ?= 8
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
CLOCK_REPORT = openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl

# Each entry is KEY=CHECK,FAULT: the fault target plants a bad input and passes only if the check catches it.
# A check that misses is open while signoff/pending lists its key, and fails otherwise.
OWN_CHECKS = \
	reset_unknowns=xsim,xsim-fails \
	scan_shift=scan-shift,scan-shift-fails \
	slvt_share=vt-share,vt-share-fails \
	floorplan=check-final,check-floorplan-fails \
	clock_tree=clock-report,clock-report-fails \
	controller_pulses=pulse,pulse-fault \
	config_crossing=crossing,crossing-fault

.PHONY: signoff signoff-run own-checks check-final clock-report clock-report-fails scan-shift scan-shift-fails

# From a clean checkout this takes hours: every stage, the hand-off views, then the whole sign-off run and the
# own checks. The views come first because sign-off's rebuilt check compares the committed ones with them. Every
# verdict is printed before any one fails the target.
signoff: final
	$(MAKE) --no-print-directory handoff; handoff=$$?; \
	  signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) -D final=$(FINAL_RESULTS)/6_final; run=$$?; \
	  $(MAKE) --no-print-directory own-checks; own=$$?; \
	  test $$handoff = 0 -a $$run = 0 -a $$own = 0

own-checks:
	$(PYTHON) scripts/own_checks.py $(OWN_CHECKS)

# floorplan, scan chains and supplies on the routed block
check-final:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py -- --pending signoff/pending --config flow/config.mk \
	  --synth $(RESULTS)/1_synth.odb --placed $(FINAL_ODB)

# Insertion and skew per domain from the routed block's extracted parasitics, at both corners. The flow extracts
# at the slow corner's RC only, so the fast corner's figures carry slow-corner wires.
clock-report:
	@test -f $(FINAL_SPEF) || { echo "clock report: no parasitics at $(FINAL_SPEF)"; exit 1; }
	status=0; for corner in slow fast; do \
	  OBA_ODB=$(FINAL_ODB) OBA_SPEF=$(FINAL_SPEF) OBA_CORNER=$$corner $(CLOCK_REPORT) || status=1; \
	done; exit $$status

# One clk_fe leaf buffer made the kit's weakest must show as clk_fe's skew miss.
clock-report-fails:
	@if OBA_ODB=$(FINAL_ODB) OBA_SPEF=$(FINAL_SPEF) OBA_CORNER=slow OBA_WEAKEN_LEAF=u_clock_fe \
	  $(CLOCK_REPORT) > $(BUILD)/clock_report_fault.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the clock report passed with a weakened leaf"; exit 1; fi
	@grep '^planted fault' $(BUILD)/clock_report_fault.log
	@grep -E '^func +slow +clk_fe .*skew .*MISS' $(BUILD)/clock_report_fault.log || \
	  { tail -20 $(BUILD)/clock_report_fault.log; echo "FAULT NOT CAUGHT: no clk_fe skew miss"; exit 1; }

scan-shift:
	$(MAKE) -C tests/scan final FINAL_ODB=$(abspath $(FINAL_ODB))

scan-shift-fails:
	$(MAKE) -C tests/scan final-fault FINAL_ODB=$(abspath $(FINAL_ODB))
