# Okra-BEVP flow settings

export DESIGN_NAME = bevp
export DESIGN_NICKNAME = bevp
export PLATFORM = asap7

BEVP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
BEVP_FLOW = $(BEVP_ROOT)/flow

# Design
# BEVP_RTL carries the RTL file list, taken from design.json by flow.mk.
export VERILOG_FILES = $(BEVP_RTL)
export SDC_FILE = $(BEVP_ROOT)/constraints/bevp.sdc
export BEVP_SDC = $(BEVP_ROOT)/constraints/bevp.sdc

# Macros
# The fakeram Liberty is typical only, so the same view serves both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT is
# taken only where ABC needs it for the 938 ps clock, which keeps it well
# under the 35% cap.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 938

# Map adders and multipliers through ABC's speed script. The platform's FAx1
# and HAxp5 map is slower on the 8x8 products.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(BEVP_FLOW)/synth_stall.tcl
export ABC_AREA = 0

# Floorplan
# The outline is fixed at RTL freeze: die 216.108 x 167.130 um, and a core
# at a 2.16 um margin, sized then for 54% utilization at a 1.3 aspect ratio.
export DIE_AREA = 0 0 216.108 167.130
export CORE_AREA = 2.16 2.16 213.948 164.970
export BEVP_UTILIZATION = 54
export FOOTPRINT_TCL = $(BEVP_FLOW)/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(BEVP_FLOW)/floorplan_scan.tcl
export MACRO_PLACEMENT_TCL = $(BEVP_FLOW)/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BEVP_FLOW)/floorplan_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BEVP_FLOW)/place_global.tcl

# Repair timing within the detailed placement step, so the placed database
# that the clock tree starts from carries the repairs.
export POST_DETAIL_PLACE_TCL = $(BEVP_FLOW)/place_repair.tcl

# Timing repair
# Hold must keep 10 ps after extraction, since hold inside a block reads 4 to
# 6 ps worse in flat timing at the SoC level than the block alone. Repair
# judges hold on estimated wires, which read about 5 ps better than the
# extracted ones at the fast corner, so it repairs to 15 ps.
export HOLD_SLACK_MARGIN = 15

# Keep the stock setup margin of 0. With several corners loaded, the flow's
# timer gives aclk the slow corner's latency up to its clock gate at the
# fast corner too, so scan_en to the register file's SE pins reads 80 ps of
# hold miss where the fast corner alone reads +1 ps. Hold repair then adds
# delay on those paths, which a setup margin of 15 ps forbids. Run clean-2
# stalled that way and left 1,512 ps of hold TNS after the clock tree. Setup
# on extracted wires is repaired by the ECO instead (flow/eco.tcl).
export SETUP_SLACK_MARGIN = 0

# Repair slew to 80% of the limits, because a net that passed on global
# routing wires can read 14% slower once extracted (an INVx1 driving 60 um
# from a depth bank reached 365 ps against the 320 ps limit).
export SLEW_MARGIN = 20

# Clock tree
# Every clock gate is a sink of the register tree, so -no_insertion_delay
# keeps the builder from putting the gates on a macro tree of their own. The
# tree is built in SLVT, which takes the slow-corner insertion 30 to 40 ps
# lower than LVT for some 500 cells, well inside the SLVT share. Leaf
# clusters hold up to 24 sinks within 40 um, since a leaf of 21 sinks across
# 60 um gave 70.9 ps of clock pin slew at the typical corner against the
# 60 ps limit. The trunk rule is set after repair by cts_repair.tcl, so the
# builder applies none.
export PRE_CTS_TCL = $(BEVP_FLOW)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -apply_ndr none -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list BUFx12_ASAP7_75t_SL \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 40
# The clock nets are kept on M5 to M7 by cts_setup.tcl, on the placed
# database, so the floorplan settings stay those of the signal nets.

# Port delays follow the built tree, so the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BEVP_FLOW)/cts_repair.tcl

# Routing
# Clock nets stay on M5 to M7 in global and detailed routing too.
export MIN_CLK_ROUTING_LAYER = M5

# Final report
# M8 and M9 get a resistance for the power grid analysis.
export PRE_FINAL_REPORT_TCL = $(BEVP_FLOW)/final_report.tcl
