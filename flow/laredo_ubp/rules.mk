# laredo_ubp flow targets

TOP_CONFIG = $(CURDIR)/flow/laredo_ubp/config.mk
TOP_WORK = $(CURDIR)/build/flow_top
TOP_THREADS ?= 4
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/laredo_ubp/base

.PHONY: top-synth top-floorplan top-place top-place-repair top-cts top-route top-finish top-check-floorplan top-check-floorplan-bad part-check-floorplan top-early top-image top-clean

top-synth: sram-libs
	$(TOP_FLOW) synth

top-floorplan: sram-libs
	$(TOP_FLOW) floorplan

top-place: sram-libs
	$(TOP_FLOW) place

# timing repair on the placed top, the slack that the clock tree starts from
top-place-repair: top-place
	$(TOP_FLOW) 3_6_place_repair_timing

top-cts: sram-libs
	$(TOP_FLOW) cts

top-route: sram-libs
	$(TOP_FLOW) route

top-finish: sram-libs
	$(TOP_FLOW) finish

# hold the placed top to the floorplan and scan targets
top-check-floorplan: top-place
	python3 scripts/check_floorplan.py top --odb $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG)

# the same check on the placed partition
part-check-floorplan:
	python3 scripts/check_floorplan.py part --odb $(PART_RESULTS)/3_place.odb --config $(PART_CONFIG)

# Show that the check fails on a doctored floorplan: a partition and a macro
# turned, a wide channel, a pin on the wrong edge and layer, a cell in a
# keep-out and broken chains.
TOP_BAD_CASE = tests/cases/floorplan_bad
TOP_KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
top-check-floorplan-bad:
	mkdir -p $(TOP_WORK)
	! python3 scripts/check_floorplan.py top --def $(TOP_BAD_CASE)/laredo_ubp.def \
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef \
	  --lef $(TOP_KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(TOP_BAD_CASE)/ubp_part.lef \
	  --config $(TOP_CONFIG) > $(TOP_WORK)/floorplan_bad.log 2>&1
	for check in partition_orientation channels macro_orientation keepouts pin_edges routing_layers scan_chains; do \
	  grep -q "^check $$check: FAIL" $(TOP_WORK)/floorplan_bad.log || { echo "check $$check did not fail"; exit 1; }; \
	done
	grep -q "^check aspect_ratio: PASS" $(TOP_WORK)/floorplan_bad.log
	echo "floorplan check fails on $(TOP_BAD_CASE) as expected"

# constraints and taps of the placed top
top-early: top-place
	signoff run signoff/laredo_ubp.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/laredo_ubp.early

# small picture of the placed top for runs/
top-image: top-place
	TOP_RESULTS=$(TOP_RESULTS) IMAGE=runs/top_place.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/laredo_ubp/image.tcl

top-clean:
	rm -rf $(TOP_WORK)/results/ihp-sg13g2/laredo_ubp $(TOP_WORK)/logs/ihp-sg13g2/laredo_ubp $(TOP_WORK)/reports/ihp-sg13g2/laredo_ubp $(TOP_WORK)/objects/ihp-sg13g2/laredo_ubp
