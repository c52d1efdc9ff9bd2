# ubp_part flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW_DIR = $(PROJECT_ROOT)/flow/ubp_part
include $(PROJECT_ROOT)/flow/common/ihp.mk

export DESIGN_NAME = ubp_part
export DESIGN_NICKNAME = ubp_part

# sources and constraints
PART_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
export VERILOG_FILES = $(PART_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ubp_part_flow.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PART_FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Floorplan: two SRAMs and the port gap of 280.96 um set the width, the
# routed cell area at 53% utilization the height (floorplan chapter,
# section "Size").
PART_WIDTH = 1853.76
PART_HEIGHT ?= 1016.82
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = 1.92 3.78 $(shell echo "$(PART_WIDTH) - 1.92" | bc) $(shell echo "$(PART_HEIGHT) - 3.78" | bc)
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(PART_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(PART_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pins
export PRE_IO_PLACEMENT_TCL = $(PART_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 1.44

# placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/tie_share.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PART_FLOW_DIR)/supplies.tcl

# clock tree: the trunk and H-tree of clock_tree.tcl, then timing repair
# against constraints read again on the built tree
export PRE_CTS_TCL = $(PART_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_FLOW_DIR)/post_cts.tcl
export PART_FLOW_SDC = $(SDC_FILE)

# Repair setup to a margin, because the flow's parasitics read up to
# 0.12 ns better than the extraction at sign-off (runs P10 and P12). The
# hold margin covers the registers inside the partition, and post_cts.tcl
# adds the SRAM inputs' and port registers' larger differences (run P13).
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.07

# Repair slew and load to 60% of their limits. Long nets extracted up to
# 1.6 times the slew that placement estimated, and an SRAM output 10% over
# its 64 fF (runs P10 and P13).
export SLEW_MARGIN = 40
export CAP_MARGIN = 40

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/hold_diodes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final report: the partition's own rails
export PWR_NETS_VOLTAGES = VDD_BP 1.2
export GND_NETS_VOLTAGES = VSS 0.0
