export DESIGN_NAME = sbs
export PLATFORM = asap7
ifndef SBS_HOME
SBS_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export SBS_HOME
export FLOW_BUILD ?= $(SBS_HOME)/build/flow

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SDC_FILE = $(SBS_HOME)/constraints/sbs_func.sdc
# the functional constraints leave scan_en free in the layout flow, so that repair keeps the scan inputs
export SCAN_EN_FREE = 1
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/sbs_synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# DFFHQx4 and the set/reset flops have no scan twin, and the flops and latches stay LVT. The platform sets
# this list after the design does, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*

# floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 1.08
# core_size.tcl turns the utilization into DIE_AREA and CORE_AREA, measured on the scan netlist
# The outline is frozen with the RTL of commit 61b987f: a core of 179.28 x 360.72 um, die 181.44 x 362.88 um.
export FROZEN_CORE_WIDTH = 179.28
export PRE_FLOORPLAN_TCL = $(SBS_HOME)/flow/core_size.tcl
export FOOTPRINT_TCL = $(SBS_HOME)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(SBS_HOME)/flow/scan_swap.tcl
export WEST_STRIP_WIDTH = 44
export EAST_STRIP_MIN_WIDTH = 24
export LINK_SLOTS = 4
export VAULT_SLOTS = 16
export PIN_LAYERS_VERTICAL_EDGE = M4 M6
export PIN_LAYERS_HORIZONTAL_EDGE = M5 M7
export PIN_PITCH_TRACKS = 2

# macros
export MACRO_PLACEMENT_TCL = $(SBS_HOME)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL_WIDTH = 10

# power grid
export PDN_TCL = $(SBS_HOME)/flow/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SBS_HOME)/flow/scan_stitch.tcl
export SCAN_MAX_LENGTH = 1200
export SCAN_CHAINS_FILE = $(FLOW_BUILD)/scan_chains.toml
export SCAN_CLOCK_PORTS = clk_core clk_link clk_reg
export SCAN_ASYNC_PORTS = rst_core_n rst_link_n rst_reg_n
export SCAN_PORT_BUFFER = BUFx3_ASAP7_75t_L
export PLACE_DENSITY = 0.66
# port buffers are LVT, so that they add nothing to the SLVT share
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
# setup repair after detailed placement, in ps
export POST_DETAIL_PLACE_TCL = $(SBS_HOME)/flow/place_repair.tcl
export PLACE_SETUP_MARGIN = 10

# parasitics
export LAYER_PARASITICS_FILE = $(SBS_HOME)/flow/parasitics.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# clock nets on M5 to M7, whose resistance is a third to a half of the platform's clock wire estimate
export MIN_CLK_ROUTING_LAYER = M5
export POWER_LAYERS = M8 M9

# clock tree
# The front half times the slow corner alone. From the clock tree on both corners are timed, so the stage rules
# set BOTH_CORNERS, and the placed results stay as they were.
ifeq ($(BOTH_CORNERS),1)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(SBS_HOME)/flow/cts_detach.tcl
export CLOCK_SHIFT_BUFFER = BUFx6f_ASAP7_75t_SL
# SLVT tree cells, because LVT and RVT trees reach 500 ps and more at SS. A slew aim of 40 ps took the bare
# tree's insertion at SS from 388 to 373 ps with fewer cells.
export CTS_ARGS = -max_skew 40 -max_slew 40 -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export OFFSETS_TCL = $(SBS_HOME)/flow/offsets.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SBS_HOME)/flow/cts_offsets.tcl
# the flow unsets SDC_FILE before the tree, and the constraints are read again once it is built
export CTS_SDC_FILE = $(SDC_FILE)
# hold is repaired in both modes after the tree and after the route
export SHIFT_SDC_FILE = $(SBS_HOME)/constraints/sbs_shift.sdc
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# timing repair after the tree
# Hold is repaired with the offsets in place. A margin of 2 ps took the hold buffers over their limit of 7% of
# the cell area, so there is none.
export HOLD_SLACK_MARGIN = 0
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0

# global route
# The east strip and the east ends of the macro rows overflow with the platform's adjustment of 0.25 on
# every layer, so the hook gives M5 and M7 their full capacity. It also clears the reorder pin channels and
# spreads the cells at the east edge.
export PRE_GLOBAL_ROUTE_TCL = $(SBS_HOME)/flow/route_prepare.tcl

# detailed route
# The pins at the west and east edges leave more nets than tracks beside them, and four rounds did not close the
# route there. It is given up to 20 minutes, and wires may leave the tracks near the pins.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -droute_time_limit 1200 -spread_off_track -verbose 1
export POST_DETAIL_ROUTE_TCL = $(SBS_HOME)/flow/route_keep.tcl
# Hold is mended once more on extracted parasitics after the route, at the ends that miss this margin alone.
# The repair otherwise pads every end that meets hold narrowly, against coupling and variation that sign-off
# does not time, and on one layout that took 8,900 hold cells on scan inputs in the two routed passes.
# The margin leaves about 6 ps of hold at sign-off for a parent that times the block flat, which may take 4 to
# 6 ps of it. With 0.5 ps the sign-off gave +0.9 ps in mode shift at FF, with 56 ends below 8 ps; with 7 ps it
# gave +5.9 ps in both modes, at one SRAM address pin whose clock tap is set after the repair.
export ECO_HOLD_MARGIN = 7
# Setup is mended first, with a margin for the difference between this extraction and sign-off's.
export ECO_SETUP_MARGIN = 10

# finish
# fakeregfile ships no GDS, and the fakerams none that the merge reads
export GDS_ALLOW_EMPTY = fake.*
