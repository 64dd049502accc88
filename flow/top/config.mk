# Volute-RTX top flow settings

VOLUTE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(VOLUTE_ROOT)/flow/top
TOP_BUILD ?= $(VOLUTE_ROOT)/build/top
export VOLUTE_ROOT

# design
export DESIGN_NAME = volute_rtx
export DESIGN_NICKNAME = volute_rtx
export PLATFORM = asap7

# lane views, written by the lane flow. Synthesis takes the lane from its Liberty view as a
# black box, so its RTL is not read here.
LANE_VIEWS ?= $(VOLUTE_ROOT)/build/lane/views
export LANE_LEF = $(LANE_VIEWS)/volute_lane.lef
LANE_LIB_SLOW = $(LANE_VIEWS)/volute_lane_slow.lib
LANE_LIB_FAST = $(LANE_VIEWS)/volute_lane_fast.lib

# SRAM views, typical only
TOP_MACROS = fakeram7_64x256 fakeram7_128x64 fakeram_256x64
MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(LANE_LIB_SLOW)

# threshold voltages: LVT gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_LIB_FAST)

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(VOLUTE_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(VOLUTE_ROOT)/rtl/common/*.sv)) \
                       $(VOLUTE_ROOT)/rtl/mem/mem_staging.sv \
                       $(VOLUTE_ROOT)/rtl/mem/mem_descriptor.sv \
                       $(VOLUTE_ROOT)/rtl/mem/mem_schema.sv
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Flat synthesis, as for the lane: with the units' hierarchy kept (top run 1fc4f302), the
# registers that drive a unit's output port are named after that port, and the RTL check
# found no partner for 49 of them, which left 4,161 of 11,366 registers unproved. The flat
# netlist of the same RTL passes that check (7 of 7 items). Instances keep the units' names
# as prefixes, with dots: g_lane[0].u_clamp.g_low[0].u_and.
export SYNTH_HIERARCHICAL = 0

# Leave adders to Yosys's own carry-lookahead mapping: the kit's map builds ripple chains
# of half adders, which took a 32-bit counter to 1.2 ns.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan: the die is the L itself, a rectilinear outline that outline.py derives from
# the lane's size
include $(TOP_BUILD)/outline.mk
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export TOP_BUMP_MAP = $(TOP_FLOW)/bumps.csv

# Swap the flops to scan flops after the floorplan. Reset synchronizers, the first stages
# of synchronizers and the clamp enable register stay out of the chains.
export SCAN_ENABLE = scan_en
export SCAN_EXCLUDE = *_reset.stage* *.meta* u_power.clamp_open*
export POST_FLOORPLAN_TCL = $(VOLUTE_ROOT)/flow/common/scan_swap.tcl

# placement, with blockages over the column channels while the global placer runs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/channels.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(TOP_FLOW)/clamps.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/unblock.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/connect.tcl

# Stitch the top's own chains after global placement: two on core_clk, one on apb_clk.
# Bits 0 to 7 of scan_in and scan_out are the lanes' chains, wired in the RTL.
export SCAN_CHAINS = {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] core_clk} \
                     {scan_in[10] scan_out[10] apb_clk}
export POST_GLOBAL_PLACE_TCL = $(VOLUTE_ROOT)/flow/common/scan_stitch.tcl

# clock tree: the flow's own repair follows the tree, after the port budgets have moved to
# the registers' mean clock arrival
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 10

# The lanes' registers follow their clock pin by the mean latency at the slow corner that
# the lane's abstract measured with its views (first line of latency.txt, ps). The tree
# step stops when it is missing.
export TOP_LANE_CLOCK_LATENCY ?= $(shell sed -n 1p $(LANE_VIEWS)/latency.txt 2>/dev/null)

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_post.tcl

# The slew margin of the repair on the global routes is set in route.tcl, for that stage
# alone: set here, it held the placement's repair to it too.

# final: the lane's GDS is merged into the top's, and the final report gets resistance
# for M8 and M9
LANE_GDS ?= $(VOLUTE_ROOT)/build/lane/results/asap7/volute_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
# The fakeram and fakeregfile views, the lane's included, have no layout, so the GDS merge
# must allow them empty.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_LANE 0.63

# The stock metrics report took four minutes a stage at the top; the run records take their
# figures from the hooks' own reports and from sign-off.
export SKIP_REPORT_METRICS = 1

# threads
export NUM_CORES ?= 4
