# laredo_ubp flow targets

TOP_CONFIG = $(CURDIR)/flow/laredo_ubp/config.mk
TOP_WORK = $(CURDIR)/build/flow_top
TOP_THREADS ?= 7
PART_VIEWS ?= $(PART_RESULTS)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) PART_VIEWS=$(PART_VIEWS)
TOP_BASE = $(TOP_WORK)/results/ihp-sg13g2/laredo_ubp/base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/laredo_ubp/eco
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/laredo_ubp/eco
TOP_OPENROAD = openroad -no_init -threads $(TOP_THREADS) -exit

.PHONY: top-signoff-run top-signoff-release top-eco-spef top-eco top-part-lef top-part-gds top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route top-finish top-views top-check-floorplan top-check-route top-check-floorplan-bad part-check-floorplan top-early top-image top-route-image top-signoff top-clean top-clean-cts

# partition LEF for the top, without its Metal5 obstructions
TOP_PART_LEF = $(TOP_WORK)/part_lef/ubp_part.lef
top-part-lef:
	mkdir -p $(dir $(TOP_PART_LEF))
	python3 flow/laredo_ubp/part_lef.py $(PART_VIEWS)/ubp_part.lef $(TOP_PART_LEF) --drop-layer Metal5

# partition GDS for the block's merge, without its copies of the kit's cells
TOP_PART_GDS = $(TOP_WORK)/part_gds/ubp_part.gds
top-part-gds:
	@test -n "$(PYTHON_EXE)" || { echo "top-part-gds: PYTHON_EXE is not set, so KLayout cannot read the GDS"; exit 1; }
	mkdir -p $(dir $(TOP_PART_GDS))
	$(PYTHON_EXE) flow/laredo_ubp/part_gds.py $(PART_VIEWS)/6_final.gds $(TOP_PART_GDS)

top-synth: sram-libs top-part-lef
	$(TOP_FLOW) synth

top-floorplan: sram-libs top-part-lef
	$(TOP_FLOW) floorplan

top-place: sram-libs top-part-lef
	$(TOP_FLOW) place

# timing repair on the placed top, the slack that the clock tree starts from
top-place-repair: top-place
	$(TOP_FLOW) 3_6_place_repair_timing

top-cts: sram-libs top-part-lef
	$(TOP_FLOW) cts

top-grt: sram-libs top-part-lef
	$(TOP_FLOW) grt

top-route: sram-libs top-part-lef
	$(TOP_FLOW) route

# GDS merged with the partitions' and the SRAMs' layouts
top-finish: sram-libs top-part-lef top-part-gds
	$(TOP_FLOW) finish

# Repair the routed top on its sign-off extraction, route it again and
# finish it as flow variant eco, whose results are the block's.
TOP_ECO_SPEF = build/signoff/laredo_ubp.eco_spef
TOP_ECO_THREADS ?= $(TOP_THREADS)
top-eco-spef: top-finish
	signoff run signoff/laredo_ubp.toml -D base=$(TOP_BASE) -D top=$(TOP_BASE) -D part=$(PART_VIEWS) --only parasitics --out $(TOP_ECO_SPEF)
	ls $(TOP_ECO_SPEF)/parasitics/slow_1p08V_125C.spef $(TOP_ECO_SPEF)/parasitics/fast_1p32V_m40C.spef

top-eco: top-eco-spef top-part-gds
	mkdir -p $(TOP_RESULTS)
	set -o pipefail; TOP_RESULTS=$(TOP_BASE) ECO_RESULTS=$(TOP_RESULTS) ECO_SPEF_DIR=$(TOP_ECO_SPEF)/parasitics \
	  PART_VIEWS=$(PART_VIEWS) ECO_THREADS=$(TOP_ECO_THREADS) TOP_FLOW_DIR=$(CURDIR)/flow/laredo_ubp \
	  FASTROUTE_TCL=$(CURDIR)/flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  TOP_SDC_FILE=$(CURDIR)/constraints/laredo_ubp_flow.sdc FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  openroad -no_init -threads $(TOP_ECO_THREADS) -exit flow/laredo_ubp/eco.tcl 2>&1 | tee $(TOP_RESULTS)/eco.log
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc

# Hand-off views: the sign-off extraction of the final layout as one SPEF a
# corner, then LEF and one Liberty view a corner, each corner in its own
# session, beside the flow's final netlist, SDC and GDS. The LEF then gets
# the antenna figures of each pin and the metal of its net
# (scripts/lef_antenna.py).
TOP_VIEWS_SPEF = build/signoff/laredo_ubp.views_spef
top-views: top-eco
	signoff run signoff/laredo_ubp.toml -D base=$(TOP_BASE) -D top=$(TOP_RESULTS) -D part=$(PART_VIEWS) --only parasitics --out $(TOP_VIEWS_SPEF)
	cp $(TOP_VIEWS_SPEF)/parasitics/slow_1p08V_125C.spef $(TOP_RESULTS)/laredo_ubp_slow.spef
	cp $(TOP_VIEWS_SPEF)/parasitics/typ_1p20V_25C.spef $(TOP_RESULTS)/laredo_ubp_typ.spef
	cp $(TOP_VIEWS_SPEF)/parasitics/fast_1p32V_m40C.spef $(TOP_RESULTS)/laredo_ubp_fast.spef
	for corner in slow fast typ; do \
	  TOP_RESULTS=$(TOP_RESULTS) PART_VIEWS=$(PART_VIEWS) VIEW_CORNER=$$corner VIEW_SESSION=1 $(TOP_OPENROAD) flow/laredo_ubp/views.tcl || exit 1; \
	done
	mkdir -p $(TOP_REPORTS)
	openroad -no_init -python -exit scripts/lef_antenna.py $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/laredo_ubp.lef --metal \
	  --report $(TOP_REPORTS)/lef_antenna.tsv
	NETLIST_ODB=$(TOP_RESULTS)/6_final.odb NETLIST_FILE=$(TOP_RESULTS)/laredo_ubp.v $(TOP_OPENROAD) flow/common/handoff_netlist.tcl
	ls -l $(TOP_RESULTS)/laredo_ubp.{lef,v} $(TOP_RESULTS)/laredo_ubp_*.lib $(TOP_RESULTS)/laredo_ubp_*.spef $(TOP_RESULTS)/6_final.{sdc,gds}

# restart from the clock tree after a change of its scripts
top-clean-cts:
	$(TOP_FLOW) clean_cts clean_route clean_finish

# hold the placed top to the floorplan and scan targets
top-check-floorplan: top-place
	python3 scripts/check_floorplan.py top --odb $(TOP_BASE)/3_place.odb --config $(TOP_CONFIG)

# the same targets on the routed top, wires included
top-check-route: top-finish
	python3 scripts/check_floorplan.py top --odb $(TOP_RESULTS)/6_final.odb --config $(TOP_CONFIG)

# the same check on the placed partition
part-check-floorplan:
	python3 scripts/check_floorplan.py part --odb $(PART_RESULTS)/3_place.odb --config $(PART_CONFIG)

# Show that the check fails on a doctored floorplan: a partition and a macro
# turned, a wide channel, a pin on the wrong edge and layer, a cell in a
# keep-out, broken chains, and VDD_BP taps behind the VDD strap with no VSS
# tap at all.
TOP_BAD_CASE = tests/cases/floorplan_bad
TOP_KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
top-check-floorplan-bad:
	mkdir -p $(TOP_WORK)
	! python3 scripts/check_floorplan.py top --def $(TOP_BAD_CASE)/laredo_ubp.def \
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef \
	  --lef $(TOP_KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(TOP_BAD_CASE)/ubp_part.lef \
	  --config $(TOP_CONFIG) > $(TOP_WORK)/floorplan_bad.log 2>&1
	for check in partition_orientation channels macro_orientation keepouts pin_edges supply_taps routing_layers scan_chains; do \
	  grep -q "^check $$check: FAIL" $(TOP_WORK)/floorplan_bad.log || { echo "check $$check did not fail"; exit 1; }; \
	done
	grep -q "^check aspect_ratio: PASS" $(TOP_WORK)/floorplan_bad.log
	echo "floorplan check fails on $(TOP_BAD_CASE) as expected"

# constraints and taps of the placed top
top-early: top-place
	signoff run signoff/laredo_ubp.toml --early $(TOP_BASE)/3_place.odb --out build/signoff/laredo_ubp.early

# small picture of the placed top for runs/
top-image: top-place
	TOP_RESULTS=$(TOP_BASE) IMAGE=runs/top_place.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/laredo_ubp/image.tcl

# small picture of the routed top for runs/
top-route-image: top-finish
	TOP_RESULTS=$(TOP_RESULTS) IMAGE=runs/top_route.png STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/laredo_ubp/image.tcl

# the whole sign-off of the block, in every mode
top-signoff: top-views
	$(MAKE) --no-print-directory top-signoff-run

top-signoff-run:
	signoff run signoff/laredo_ubp.toml -D base=$(TOP_BASE) -D top=$(TOP_RESULTS) -D part=$(PART_VIEWS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/laredo_ubp

top-signoff-release:
	signoff run signoff/laredo_ubp.toml -D base=$(TOP_BASE) -D top=$(TOP_RESULTS) -D part=$(PART_VIEWS) -j $(RELEASE_JOBS) --release --out build/signoff/laredo_ubp.release

top-clean:
	rm -rf $(TOP_WORK)/results/ihp-sg13g2/laredo_ubp $(TOP_WORK)/logs/ihp-sg13g2/laredo_ubp $(TOP_WORK)/reports/ihp-sg13g2/laredo_ubp $(TOP_WORK)/objects/ihp-sg13g2/laredo_ubp
