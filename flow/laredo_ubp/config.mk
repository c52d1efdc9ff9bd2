# laredo_ubp flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/laredo_ubp
include $(PROJECT_ROOT)/flow/common/ihp.mk

export DESIGN_NAME = laredo_ubp
export DESIGN_NICKNAME = laredo_ubp

# Partition views, one Liberty view a corner. PART_VIEWS can point to
# another set of views for a trial run.
PART_VIEWS ?= $(PROJECT_ROOT)/build/flow/results/ihp-sg13g2/ubp_part/base
# The top reads a copy of the partition's LEF without its Metal5
# obstructions (rule top-part-lef), because the global router takes a hard
# macro's Metal5 obstruction as a blockage of TopMetal1 above it, where the
# south pins cross the partitions. The top blocks Metal1 to Metal5 over every
# partition itself (keepout.tcl).
PART_LEF ?= $(WORK_HOME)/part_lef/ubp_part.lef
export ADDITIONAL_LEFS += $(PART_LEF)
export ADDITIONAL_LIBS += $(PART_VIEWS)/ubp_part_slow.lib
export SLOW_LIB_FILES += $(PART_VIEWS)/ubp_part_slow.lib
export FAST_LIB_FILES += $(PART_VIEWS)/ubp_part_fast.lib
export TYP_LIB_FILES += $(PART_VIEWS)/ubp_part_typ.lib

# sources and constraints
TOP_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
# The partition comes from its Liberty view. Its RTL stays out, since
# slang gives a blackboxed ubp_part a parameter that the view lacks, and the
# rest of rtl/part stays in for the units that the top shares.
PART_VERILOG ?= $(filter-out %/ubp_part.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv)))
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(TOP_VERILOG) $(PART_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/constraints/laredo_ubp_flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# synthesis, with the partition as a hardened macro
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TOP_FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# floorplan
# The spine follows from the 1.5:1 outline. A trial run may set its height
# here (um), and then misses that target.
export TOP_SPINE_HEIGHT ?=
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# parasitic estimates, raised towards the sign-off extraction
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/clamp_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_place.tcl

# clock tree and repair
# clock_tree.tcl builds the trunk and the taps and sets CTS_ARGS for the
# tree builder (cluster size 8 for the kit's fanout limit, buffers 100 um
# apart). post_cts.tcl balances the tree before the repair.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
# Repair with margins for the routed parasitics, which the estimate after
# the tree does not foresee (run T5 routed with setup -0.76 ns and hold
# -0.08 ns, run T6 with -0.18 ns in the flow and -0.89 ns at sign-off).
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.12
# Sign-off saw the SRAM read data nets 40% above the flow's estimate and an
# output port 12% above (run T6).
export CAP_MARGIN = 30
# Repair transitions to 60% of each pin's limit: 1.5 ns on the cells, whose
# limit is 2.5 ns, and 0.36 ns at the SRAM inputs, whose limit is 0.595 ns.
# A weak cell on a long spine net lost nearly 1 ns to the extraction's extra
# capacitance in run T6. A design-wide set_max_transition in the flow's
# constraints served there, but it replaced the SRAM inputs' own limit
# (run T7).
export SLEW_MARGIN = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# routing, Metal2 to TopMetal1 for signals
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_route.tcl
# post_grt.tcl repairs on the global route in place of the flow's step,
# whose incremental route may not end with any overflow, then the antennas
# and after it the antennas (antennas.tcl): the flow's own antenna repair
# would come first, and repair_design after it stopped on EST-0104
# (inconsistent parasitics state) in the release run of 1.1.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl

# finishing
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows are
# filled with plain fill cells of every size. The GDS takes the partition's
# own layout without its copies of the kit's cells (rule top-part-gds).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PART_GDS ?= $(WORK_HOME)/part_gds/ubp_part.gds
export ADDITIONAL_GDS += $(PART_GDS)
