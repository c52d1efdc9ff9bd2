# Flat timing targets

FLAT_DIR = build/flat
FLAT_STAGE ?= final
FLAT_PARASITICS ?= spef
FLAT_WORK = $(FLAT_DIR)/$(FLAT_STAGE)
FLAT_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_LIBS_SLOW ?= $(FLAT_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib build/flow/lib/$(SRAM)_slow_1p08V_125C.lib
FLAT_LIBS_FAST ?= $(FLAT_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib build/flow/lib/$(SRAM)_fast_1p32V_m55C.lib
FLAT_MODES ?= func=constraints/laredo_ubp.sdc func_off=constraints/laredo_ubp_func_off.sdc shift=constraints/laredo_ubp_shift.sdc

# The netlists are written again from the databases, because the flow's
# 6_final.v leaves out the antenna diodes that its SPEF names. The partition's
# parasitics are its hand-off views, extracted at each corner's RC, and the
# top's are its views from the sign-off extraction, one a corner.
# A draft takes the clock tree databases and parasitics that OpenROAD
# estimates from placement, and is never final.
ifeq ($(FLAT_STAGE),draft)
FLAT_PART_ODB ?= $(PART_RESULTS)/4_cts.odb
FLAT_TOP_ODB ?= $(TOP_BASE)/4_cts.odb
FLAT_PART_SPEF_SLOW ?= $(FLAT_WORK)/part.spef
FLAT_PART_SPEF_FAST ?= $(FLAT_WORK)/part.spef
FLAT_TOP_SPEF_SLOW ?= $(FLAT_WORK)/top.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_WORK)/top.spef
FLAT_EXPORT_FLAGS = --estimate
FLAT_DRAFT_FLAG = --draft "$(notdir $(FLAT_PART_ODB)) and $(notdir $(FLAT_TOP_ODB)), parasitics not all extracted"
else
FLAT_PART_ODB ?= $(PART_RESULTS)/6_final.odb
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_PART_SPEF_SLOW ?= $(PART_RESULTS)/ubp_part_slow.spef
FLAT_PART_SPEF_FAST ?= $(PART_RESULTS)/ubp_part_fast.spef
FLAT_TOP_SPEF_SLOW ?= $(TOP_RESULTS)/laredo_ubp_slow.spef
FLAT_TOP_SPEF_FAST ?= $(TOP_RESULTS)/laredo_ubp_fast.spef
FLAT_EXPORT_FLAGS =
FLAT_DRAFT_FLAG =
endif

ifeq ($(FLAT_PARASITICS),none)
FLAT_SPEF_FLAGS = --no-parasitics
else
FLAT_SPEF_FLAGS = --part-spef-slow $(FLAT_PART_SPEF_SLOW) --part-spef-fast $(FLAT_PART_SPEF_FAST) \
  --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST)
endif

FLAT_RUN = python3 scripts/flat_timing.py run --part-netlist $(FLAT_WORK)/part.v --top-netlist $(FLAT_WORK)/top.v \
  --libs-slow $(FLAT_LIBS_SLOW) --libs-fast $(FLAT_LIBS_FAST) $(FLAT_DRAFT_FLAG)

.PHONY: flat-timing flat-timing-bad flat-export

# netlists of both levels
flat-export: sram-libs
	python3 scripts/flat_timing.py export --part-odb $(FLAT_PART_ODB) --top-odb $(FLAT_TOP_ODB) \
	  --libs $(FLAT_LIBS_SLOW) $(FLAT_EXPORT_FLAGS) --out $(FLAT_WORK)

# both levels flat, every mode at the slow and fast corners
flat-timing: flat-export
	$(FLAT_RUN) $(FLAT_SPEF_FLAGS) $(addprefix --mode ,$(FLAT_MODES)) --out $(FLAT_WORK) \
	  2>&1 | tee $(FLAT_WORK)/flat_timing.log; exit $${PIPESTATUS[0]}

# Show that the check fails on a top SPEF with 2 pF on the clock port's net.
# The parasitics must still read clean, so that the insertion check is what
# fails.
FLAT_BAD_DIR = $(FLAT_WORK)/bad
flat-timing-bad: flat-export
	mkdir -p $(FLAT_BAD_DIR)
	python3 scripts/flat_timing.py doctor --spef $(FLAT_TOP_SPEF_SLOW) --port clk --add-pf 2 --out $(FLAT_BAD_DIR)/top_bad.spef
	! $(FLAT_RUN) --part-spef-slow $(FLAT_PART_SPEF_SLOW) --top-spef-slow $(FLAT_BAD_DIR)/top_bad.spef \
	  --mode func=constraints/laredo_ubp.sdc --corners slow --out $(FLAT_BAD_DIR) > $(FLAT_BAD_DIR)/flat_timing.log 2>&1
	grep -q "^check func/slow parasitics: PASS" $(FLAT_BAD_DIR)/flat_timing.log || { echo "the doctored SPEF did not read clean"; exit 1; }
	grep -q "^check func/slow insertion: FAIL" $(FLAT_BAD_DIR)/flat_timing.log || { echo "insertion did not fail"; exit 1; }
	grep "^check func/slow insertion:" $(FLAT_BAD_DIR)/flat_timing.log
	echo "flat timing fails on $(FLAT_BAD_DIR)/top_bad.spef as expected"

# Every SRAM read-data net of the top within 80% of the macro's 64 fF on the
# routed base, before the ECO, on the sign-off extraction that the ECO reads
# (the netlist of that extraction names the antenna diodes). The bad case
# lowers the limit to 4 fF, which any read-data net with its capture pin and
# wire exceeds. It was 16 fF, under release 1.0's worst net of 13.4 fF, and
# did not fail on release 1.1's block, whose worst net is 9.4 fF (run R4).
RDLOAD_ENV = RDLOAD_NETLIST=$(TOP_ECO_SPEF)/layout/final.v RDLOAD_SPEF=$(TOP_ECO_SPEF)/parasitics/slow_1p08V_125C.spef \
  RDLOAD_PART_LIB=$(PART_RESULTS)/ubp_part_slow.lib
.PHONY: sram-read-load sram-read-load-bad
sram-read-load: sram-libs
	$(RDLOAD_ENV) sta -no_init -exit scripts/sram_read_load.tcl 2>&1 | grep -v '^Warning' | tail -20; exit $${PIPESTATUS[0]}

sram-read-load-bad: sram-libs
	set -o pipefail; $(RDLOAD_ENV) RDLOAD_LIMIT_FF=4 sta -no_init -exit scripts/sram_read_load.tcl 2>&1 | grep -v '^Warning' | tail -20 \
	  | tee build/sram_read_load_bad.log; \
	  if ! grep -Eq '^sram read load: FAIL, [0-9]+ A_DOUT pins, [1-9][0-9]* over' build/sram_read_load_bad.log; then \
	    echo "sram-read-load-bad: the check did not fail on a pin over a 4 fF limit"; exit 1; fi; \
	  echo "sram-read-load-bad: the check failed on a 4 fF limit, as it must"
