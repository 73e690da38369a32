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
# The standard-cell Liberty files are the platform's (revision 0.1.3), while
# sign-off reads the kit's (0.1.4), whose input capacitance is a range. On
# closing-11's tree step the global-route stage's hold repair with 0.1.4
# stalled on two SRAM pins and ended in congestion (869 buffers), and with
# 0.1.3 it put in 244 and routed (run g13).
STDCELL_LIB_DIR = $(PLATFORM_DIR)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_LARGE)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SMALL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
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

# Wire parasitics of every estimating stage
# Placement, the tree step, global route and the ECO's new nets all estimate
# with the per-layer values fitted on closing-4's extraction, capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off
# scales it. The platform's values put Metal5 at half its extracted
# capacitance and leave out the corner scale, so that closing-4 read setup
# +0.27 ns at global route and -0.28 ns on the extraction.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan
# The outline is fixed since RTL freeze: 5,245 sites of 0.48 um by 444 rows
# of 3.78 um, the specification's 3:2 core at 53% of the frozen netlist.
export CORE_UTILIZATION = 53
export CORE_SITES = 5245
export CORE_ROWS = 444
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
# The regions of flow/regions.tcl (PRE_GLOBAL_PLACE_TCL) keep the lane heads
# out of the matcher column, but with them the clock trunk read 1.07 ns of
# skew and 3.05 ns of insertion at the tree step, against 0.64 and 2.73 ns
# without (runs place-5b and cts-trunk-4), so they are not hooked in.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export FLOW_SCAN_CHAINS_TCL = $(FLOW_DIR)/scan_chains.tcl

# Clock tree
# The IHP fanout limit of 8 applies to the tree's own buffers too.
# CTS_ARGS replaces the flow's own arguments. Buffers 200 um apart gave less
# skew and insertion than 100 on the route-1 placement (0.78 against 0.95 ns,
# 3.87 against 3.99 ns, runs cts-exp-1).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200 -balance_levels
# The core clock's trunk, coarse gates and taps are built by
# flow/clock_trunk.tcl before the builder, which then makes only the leaf
# trees below the taps (run cts-trunk-4: 2.81 ns of insertion at global route
# against route-2's 4.06). The balance script serves the fabric clock.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export FLOW_CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The core clock's balance steps after the builder time the tree on a global
# route of the whole design, made in the tree step itself.
export CTS_BALANCE_ON_ROUTE ?= 1

# Global routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
# Electrical and timing repair and antenna repair run after the first pass.
# Global routing must end with no overflow: the stage stops otherwise.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# Detailed routing and fill
# The flow's own antenna repair after detailed routing cannot place its
# diodes among the fill cells placed before routing (DPL-0036 on 40 diodes in
# route-2's first attempt), so antennas left after routing are repaired by
# the ECO stage (flow/eco.tcl), which takes the fill out first.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair
# Hold is repaired before routing to the ECO's margin of 0.05 ns and the
# 0.05 ns by which 95% of closing-4's endpoints within 0.3 ns of a hold miss
# lost slack from global route (fitted values) to extraction. On closing-4's
# endpoints that leaves 41 for the ECO, against 496 at margins of 0.1 ns
# before and after routing, and 3,015 repairs before routing at 0.15 ns.
export HOLD_SLACK_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.05
# Setup is repaired to 0.2 ns at the tree step and global route, so that
# detailed routing starts with margin. At 0.0, run closing-3's first attempt
# reached global route at +0.030 ns after repair, on the TS capture registers
# to the commit decision (u_back.u_table.state_rdata to decision_state).
# Hold repair keeps the same setup margin, so that no delay cell goes on a
# path with less setup slack than its own delay and 0.2 ns (closing-3's worst
# path carried a dlygate4sd3_1 of 1.21 ns).
export SETUP_SLACK_MARGIN = 0.2
# Electrical repair overfixes, since routed wires are longer than the
# estimates it works from. At 20%, route-2 still left pins 15% over the slew
# limit and 20% over the capacitance limit once extracted.
export CAP_MARGIN = 30

# Slew margins by stage, under the SDC's data limit of 0.75 ns
# Placement repair, and revision B's repair of the record nets, work on
# placement estimates. Nine in ten of closing-8's nets over 0.3 ns at the ECO
# start read within 1.46 times their placement estimate (run dev-slew).
export PLACE_SLEW_MARGIN = 30
# Global route repairs on the global routes, which 95% of those nets
# exceeded by at most 1.27 times once routed. A stepping's choice of spares
# holds its estimated wires to the same margin.
export GRT_SLEW_MARGIN = 20
# The base ECO's extraction matches sign-off's, so its margin covers only the
# nets that each round routes again. A stepping checks its routed result to
# it.
export ECO_SLEW_MARGIN = 10
# The flow passes SLEW_MARGIN to placement repair, and the global-route hook
# sets it to GRT_SLEW_MARGIN for its own stage. The tree step runs no
# electrical repair.
export SLEW_MARGIN = $(PLACE_SLEW_MARGIN)

# Final report
# The spare tie nets are special up to here and leave as ordinary nets.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
# Drop is judged at sign-off from the chip grid's sources, so the flow's own
# analysis over every strap is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
