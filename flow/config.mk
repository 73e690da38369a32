# Feature tracker flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = ftrk
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ftrk.sdc

# Memories
# The SRAM views come from the kit itself. The platform's copies give A_DOUT a
# max_capacitance of 6.4e-14 pF, which stops timing repair (RSZ-0169).
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LARGE = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SMALL = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_LARGE).lef \
                         $(SRAM_DIR)/lef/$(SRAM_SMALL).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_LARGE).gds \
                        $(SRAM_DIR)/gds/$(SRAM_SMALL).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_LARGE)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SMALL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_LARGE)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SMALL)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_LARGE)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_SMALL)_slow_1p08V_125C.lib

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_BANK = 4

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOW_PINS_TCL = $(FLOW_DIR)/pins.tcl
export FLOW_PIN_ORDER = $(FLOW_DIR)/pin_order.cfg
export FLOW_SCAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_HALO = 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl

# Clock tree
# The IHP fanout limit of 8 applies to the tree's own buffers too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Global routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Antenna repair reroutes each round incrementally, which takes minutes a
# round through the overflow, so it is left out of this pass.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
# The overflow left over the track state and in the street beside it sits on
# cells with no capacity, so further rip-up rounds do not remove it. Routing
# stops after five rounds and detailed routing takes the rest.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# Detailed routing and fill
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Final report
# Drop is judged at sign-off from the chip grid's sources, so the flow's own
# analysis over every strap is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
