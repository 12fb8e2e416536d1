# Cusimanse-OBA on OpenROAD-flow-scripts, ASAP7

OBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OBA_FLOW := $(OBA_ROOT)/flow
OBA_RTL_DIR ?= $(OBA_ROOT)/rtl

export DESIGN_NAME = oba
export PLATFORM = asap7

# design
# Packages go first, oba_pkg ahead of those that import it.
OBA_PACKAGES = $(OBA_RTL_DIR)/oba_pkg.sv $(filter-out $(OBA_RTL_DIR)/oba_pkg.sv,$(sort $(wildcard $(OBA_RTL_DIR)/*_pkg.sv)))
export VERILOG_FILES = $(OBA_PACKAGES) $(filter-out $(OBA_PACKAGES),$(sort $(wildcard $(OBA_RTL_DIR)/*.sv)))
export SDC_FILE = $(OBA_FLOW)/sdc/oba_flow.sdc

# macros
OBA_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(OBA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(OBA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries: RVT gives the flops and clock buffers, LVT and SLVT serve repair
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map and ABC's internal mapping give slow 8x8 multipliers at
# this size; Yosys's own adders with the speed script close better.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(OBA_FLOW)/scripts/synth.tcl
export SYNTH_ARGS = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export OBA_CLOCK_GATE = ICGx2_ASAP7_75t_R
export OBA_CLOCK_GATE_MIN_FLOPS = 4
export OBA_CLOCK_CONTROLLERS = u_clock_core u_clock_fe u_clock_reg

# floorplan
export PRE_FLOORPLAN_TCL = $(OBA_FLOW)/scripts/outline.tcl
# outline of the freeze run: 2:1 at 53% starting utilization
export OBA_DIE_WIDTH = 347.274
export OBA_DIE_HEIGHT = 173.610
export OBA_ASPECT = 2
export POST_FLOORPLAN_TCL = $(OBA_FLOW)/scripts/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(OBA_FLOW)/scripts/macros.tcl
export OBA_MACRO_CHANNEL = 20
export OBA_MACRO_KEEPOUT = 14
export OBA_CHANNEL_MOUTH = 10
# Stacked macros stand six M4 tracks apart: each read-data pin 0 lies 0.048 um above its macro's bottom edge, and the
# macro below's M4 obstruction needs 0.072 um to that pin as wide metal (run r22's seven M4 spacing markers).
export OBA_MACRO_STACK_GAP = 0.288
export POST_MACRO_PLACE_TCL = $(OBA_FLOW)/scripts/pins.tcl
export OBA_PIN_PITCH_SOUTH = 1.0
export OBA_PIN_PITCH_WEST = 0.5
export OBA_PIN_LAYER_HORIZONTAL = M4
export OBA_PIN_LAYER_VERTICAL = M5
export PDN_TCL = $(OBA_FLOW)/scripts/pdn.tcl
# M8 and M9 bump mesh: 2 um straps (the deck's widest) every 10 um per rail
export OBA_MESH_PITCH = 10
export OBA_MESH_WIDTH = 2.0

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# cells added by placement and its repairs join the supplies
export POST_GLOBAL_PLACE_TCL = $(OBA_FLOW)/scripts/supplies.tcl
export POST_RESIZE_TCL = $(OBA_FLOW)/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(OBA_FLOW)/scripts/supplies.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# reports
export PRE_FINAL_REPORT_TCL = $(OBA_FLOW)/scripts/layer_rc.tcl
