# ORFS configuration of linnet_htv, platform asap7

HTV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HTV_FLOW := $(HTV_ROOT)/flow
export HTV_FLOW_DIR = $(HTV_FLOW)

export DESIGN_NAME = linnet_htv
export DESIGN_NICKNAME = linnet_htv
export PLATFORM = asap7

# design
export DATA_LANES ?= 3
export VERILOG_FILES ?= $(HTV_ROOT)/rtl/htv_pkg.sv $(filter-out %/htv_pkg.sv,$(sort $(wildcard $(HTV_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = DATA_LANES $(DATA_LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HTV_ROOT)/constraints/linnet_htv_func.sdc
export HTV_SDC = $(SDC_FILE)
export HTV_SHIFT_SDC = $(HTV_ROOT)/constraints/linnet_htv_shift.sdc
# the flow reads the functional SDC with scan_en and test_mode free
export HTV_FLOW_SCAN_FREE = 1
# One layout carries both grades, so the flow places, builds the tree, repairs and routes at the
# 900 MHz grade's period, and sign-off reads the released grade's 1250 ps from the same SDC.
export HTV_CORE_PERIOD = 1111

# macros: black boxes from the platform views
HTV_MACROS = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(HTV_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(HTV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical corner, for the clock ECO's slew reading (sign-off's clock pin slew limit is at TT)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(HTV_CORE_PERIOD)

# floorplan: an L whose north-east quarter is left to the page DMA
export HTV_DIE_WIDTH = 342.36
export HTV_DIE_HEIGHT = 318.60
export HTV_NOTCH_X = 171.18
export HTV_NOTCH_Y = 159.30
export HTV_CORE_MARGIN = 1.08
HTV_W := $(HTV_DIE_WIDTH)
HTV_H := $(HTV_DIE_HEIGHT)
HTV_NX := $(HTV_NOTCH_X)
HTV_NY := $(HTV_NOTCH_Y)
HTV_CORE := $(shell echo "$(HTV_W) $(HTV_H) $(HTV_NX) $(HTV_NY) $(HTV_CORE_MARGIN)" | awk '{m=$$5; printf "%g %g %g %g %g %g %g %g %g %g %g %g", m, m, $$1-m, m, $$1-m, $$4-m, $$3-m, $$4-m, $$3-m, $$2-m, m, $$2-m}')
export DIE_AREA = 0 0 $(HTV_W) 0 $(HTV_W) $(HTV_NY) $(HTV_NX) $(HTV_NY) $(HTV_NX) $(HTV_H) 0 $(HTV_H)
export CORE_AREA = $(HTV_CORE)
export HTV_BANK_CHANNEL = 18
export HTV_BANK_ROW_GAP = 15
export HTV_FIFO_INSET = 16
export HTV_BUFFER_INSET = 10
export HTV_CORNER_GAP = 14
export HTV_CHANNEL_DENSITY = 60
export POST_FLOORPLAN_TCL = $(HTV_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(HTV_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HTV_FLOW)/macros.tcl
export TAPCELL_TCL = $(HTV_FLOW)/tapcell.tcl
export PDN_TCL = $(HTV_FLOW)/pdn.tcl
export POST_PDN_TCL = $(HTV_FLOW)/bumps.tcl
# puts the VDD straps of the M8/M9 mesh on multiples of 10 um from the die origin, under the bumps
export HTV_MESH_OFFSET_X = 3.92
export HTV_MESH_OFFSET_Y = 3.92

# placement
# The routability mode counts the notch, which has no routing resources, as overflow and inflates
# cells for nothing. The corner where the legs meet is kept open by HTV_CORNER_GAP instead.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HTV_FLOW)/place_screen.tcl
export POST_DETAIL_PLACE_TCL = $(HTV_FLOW)/place_repair.tcl
export HTV_PLACE_TNS_PERCENT = 10

# Slew and load repair aims under the Liberty limits, because the extracted wires of the routed
# layout load the long nets more than the placement and global route estimates. Slews take 25%,
# because a net across banks 1 and 2 of run keep-route went from 237 ps on the estimate to 327 ps
# extracted (runs/route-fixes.rst).
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# clock tree
# Strong buffers keep the tree short on the M5 estimate and the clock-pin slews low at SS.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(HTV_FLOW)/pre_cts.tcl
# keeps the tree before repair (4_1_pre_repair_hold_setup.odb)
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HTV_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# flow/shift_hold.tcl, after the tree stage
export HTV_SHIFT_HOLD_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The flow sources FASTROUTE_TCL at the floorplan only, so the global route stage reads it again.
export FASTROUTE_TCL = $(HTV_FLOW)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HTV_FLOW)/global_route.tcl
# About 60 edges at the inner corner and over bank 2 stay overflowed after every extra iteration
# (runs/base-route.rst). The detailed router takes them from there.
# At its end the stage repairs slews again after its timing repair, and any SLVT repeater that its
# repairs put on a clock net goes back to LVT before the database is written.
export POST_GLOBAL_ROUTE_TCL = $(HTV_FLOW)/grt_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# final report
export PRE_FINAL_REPORT_TCL = $(HTV_FLOW)/final_report.tcl

# run-to-run repeatability
export NUM_CORES = 8
