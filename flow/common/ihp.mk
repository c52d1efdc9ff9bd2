# IHP SG13G2 settings shared by the partition and the top

export PLATFORM = ihp-sg13g2
IHP_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2

COMMON_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SRAM views. The Liberty files are the run-time copies that the root
# Makefile writes (target sram-libs), with A_DOUT's load limit in the
# library's own unit.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS = $(abspath $(COMMON_FLOW_DIR)/../../build/flow/lib)
export ADDITIONAL_LEFS += $(IHP_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS += $(IHP_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS += $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib

# Corners: the SRAM's fast view is characterized at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(IHP_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(IHP_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where sign-off times setup.
export LIB_FILES = $(SLOW_LIB_FILES)

# routing grid
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
