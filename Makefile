# laredo-ubp build

SHELL = /bin/bash
PART_CONFIG = $(CURDIR)/flow/ubp_part/config.mk
PART_WORK = $(CURDIR)/build/flow
# Thread counts are fixed, since the placer and router repeat a run exactly
# only at the same count.
PART_THREADS ?= 8
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=$(PART_THREADS)
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/ubp_part/base
PART_LOGS = $(PART_WORK)/logs/ihp-sg13g2/ubp_part/base
PART_REPORTS = $(PART_WORK)/reports/ihp-sg13g2/ubp_part/base
OPENROAD = openroad -no_init -threads $(PART_THREADS) -exit

# The kit's SRAM Liberty gives A_DOUT a load limit of 6.4e-14 in a library
# whose unit is the picofarad, which stops repair_design (RSZ-0169). The
# flows read copies with the 0.064 pF that the load tables end at.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,build/flow/lib/$(SRAM)_$(corner).lib)

build/flow/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance  : "0.064"' $@.tmp
	mv $@.tmp $@

.PHONY: signoff part-signoff-run part-signoff-release part-check-route sram-libs part-synth part-floorplan part-place part-clean-floorplan part-clean-place part-place-repair part-check-place part-abstract part-early part-image ci-part-place ci ci-model ci-bench ci-sim ci-top part-clean
.PHONY: part-cts part-clean-cts part-clock-report part-route part-clean-route part-finish part-views part-route-image part-clock-report-routed

# partition flow, stage by stage
sram-libs: $(SRAM_LIBS)

part-synth: sram-libs
	$(PART_FLOW) synth

part-floorplan: sram-libs
	$(PART_FLOW) floorplan

part-place: sram-libs
	$(PART_FLOW) place

# restart from a stage whose settings changed
part-clean-floorplan:
	$(PART_FLOW) clean_floorplan clean_place

part-clean-place:
	$(PART_FLOW) clean_place

part-cts: sram-libs
	$(PART_FLOW) cts

part-route: sram-libs
	$(PART_FLOW) route

part-finish: sram-libs
	$(PART_FLOW) finish

part-clean-cts:
	$(PART_FLOW) clean_cts clean_route clean_finish

part-clean-route:
	$(PART_FLOW) clean_route clean_finish

# insertion, spread and SRAM-to-capture skew of the built tree, and of the
# routed tree at the slow and fast corners on the views' extraction
part-clock-report: part-cts
	set -o pipefail; CLOCK_ODB=$(PART_RESULTS)/4_cts.odb CLOCK_CORNER=slow $(OPENROAD) flow/ubp_part/clock_report.tcl | tee $(PART_REPORTS)/clock_tree_cts_slow.txt

part-clock-report-routed: part-views
	for corner in slow fast; do \
	  set -o pipefail; CLOCK_ODB=$(PART_RESULTS)/6_final.odb CLOCK_SPEF=$(PART_RESULTS)/ubp_part_$$corner.spef CLOCK_CORNER=$$corner $(OPENROAD) flow/ubp_part/clock_report.tcl | tee $(PART_REPORTS)/clock_tree_routed_$$corner.txt || exit 1; \
	done

# timing repair on the placed partition, to read the slack that the clock
# tree stage will start from
part-place-repair: part-place
	$(PART_FLOW) 3_6_place_repair_timing

# hold the placed partition to its constraints, macros and supplies
part-check-place: part-place
	for mode in flow func shift; do \
	  PART_RESULTS=$(PART_RESULTS) PART_REPORTS=$(PART_REPORTS) CHECK_MODE=$$mode $(OPENROAD) flow/ubp_part/check_place.tcl || exit 1; \
	done

# LEF and one Liberty view a corner of the placed partition, each corner in
# its own session, for the top's synthesis before the partition is routed.
# They go to a folder of their own, so that they never replace the routed
# views.
PART_ABSTRACT = $(PART_WORK)/abstract_place
part-abstract: part-place
	mkdir -p $(PART_ABSTRACT)
	for corner in slow fast typ; do \
	  PART_RESULTS=$(PART_RESULTS) VIEW_DIR=$(PART_ABSTRACT) VIEW_ODB=$(PART_RESULTS)/3_place.odb VIEW_CORNER=$$corner VIEW_SESSION=1 $(OPENROAD) flow/ubp_part/abstract.tcl || exit 1; \
	done

# Hand-off views of the routed partition, in the same folder and under the
# same names: LEF, Liberty and SPEF a corner, each corner in its own session
# on its own extraction, the final netlist and the constraints of each mode.
# The GDS is the flow's 6_final.gds. The LEF then gets the antenna figures
# of each pin and the metal of its net (scripts/lef_antenna.py).
part-views: part-finish
	for corner in fast typ slow; do \
	  PART_RESULTS=$(PART_RESULTS) VIEW_DIR=$(PART_RESULTS) VIEW_ODB=$(PART_RESULTS)/6_final.odb VIEW_RCX=1 VIEW_CORNER=$$corner VIEW_SESSION=1 $(OPENROAD) flow/ubp_part/abstract.tcl || exit 1; \
	done
	openroad -no_init -python -exit scripts/lef_antenna.py $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/ubp_part.lef --metal \
	  --report $(PART_REPORTS)/lef_antenna.tsv
	for mode in func shift; do \
	  VIEW_DIR=$(PART_RESULTS) VIEW_ODB=$(PART_RESULTS)/6_final.odb VIEW_MODE=$$mode $(OPENROAD) flow/ubp_part/sdc_view.tcl || exit 1; \
	done
	NETLIST_ODB=$(PART_RESULTS)/6_final.odb NETLIST_FILE=$(PART_RESULTS)/ubp_part.v $(OPENROAD) flow/common/handoff_netlist.tcl

# constraints and taps of the placed partition
part-early: part-place
	signoff run signoff/ubp_part.toml --early $(PART_RESULTS)/3_place.odb --out build/signoff/ubp_part.early

# small picture of the placed partition for runs/
part-image: part-place
	PART_RESULTS=$(PART_RESULTS) IMAGE=runs/part_place.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ubp_part/image.tcl

# small picture of the routed partition for runs/
part-route-image: part-finish
	PART_RESULTS=$(PART_RESULTS) STAGE=6_final IMAGE=runs/part_route.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ubp_part/image.tcl

ci-part-place: part-check-place part-check-floorplan part-early

# continuous integration: sources and bench, the power-up bench on the RTL,
# the partition through placement, and the early sign-off of the top on its
# synthesized netlist
TOP_NETLIST = build/flow_top/results/ihp-sg13g2/laredo_ubp/base/1_2_yosys.v

ci: ci-model ci-bench ci-sim ci-part-place ci-top

ci-model:
	python3 -m pytest -q tests

ci-bench:
	signoff run signoff/ubp_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/ubp_part.bench
	signoff run signoff/laredo_ubp.toml --only lock,design,bench,coverage,mutants --out build/signoff/laredo_ubp.bench

ci-sim: sim-powerup sim-powerup-bad

ci-top: part-abstract top-check-floorplan-bad
	$(MAKE) --no-print-directory top-synth PART_VIEWS=$(PART_ABSTRACT)
	signoff run signoff/laredo_ubp.toml -D part=$(PART_ABSTRACT) --early $(TOP_NETLIST) --out build/signoff/laredo_ubp.early

# Every level from the checkout to GDS and views, the sign-off of each level
# and the project's own scripts on the final netlists. It takes hours, so it
# stays out of CI. The partition's whole sign-off run goes beside the block's
# flow, which needs only the partition's views. A failing step does not stop
# the later ones, and the target fails at the end if any step failed. The
# figures of both sign-off runs are written to runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --record
SIGNOFF_SCRIPTS = sims sim-powerup sim-powerup-bad flat-timing flat-timing-bad upf-check upf-check-bad ir-budget ir-budget-bad ir-maps \
  views-check views-check-bad views-compare sram-model-check sram-model-check-bad sram-read-load sram-read-load-bad \
  part-check-route top-check-route tm2-space tm2-space-bad census power-groups power-groups-bad mutant-proof mutant-proof-bad mutant-assert
signoff:
	mkdir -p build/signoff
	failed=""; \
	if $(MAKE) --no-print-directory part-views; then \
	  $(MAKE) --no-print-directory part-signoff-run > build/signoff/ubp_part.log 2>&1 & part_job=$$!; \
	  $(MAKE) --no-print-directory top-views || failed="$$failed top-views"; \
	  wait $$part_job || failed="$$failed ubp_part"; \
	  tail -60 build/signoff/ubp_part.log; \
	  case "$$failed" in *top-views*) ;; *) $(MAKE) --no-print-directory top-signoff-run || failed="$$failed laredo_ubp" ;; esac; \
	  for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	else \
	  failed="part-views"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: no step failed; each level's verdict is the last line of its signoff run"

# the partition's whole sign-off run on the views as they stand
part-signoff-run:
	signoff run signoff/ubp_part.toml -D part=$(PART_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ubp_part

# The release bars on the same layouts, in folders of their own. A release
# run compares its figures with runs/signoff.csv and cannot record them, so
# each level's release run starts once that level's recorded run has
# written them. The block's release run reads the partition's run in
# build/signoff/ubp_part for its check levels.
part-signoff-release:
	signoff run signoff/ubp_part.toml -D part=$(PART_RESULTS) -j $(RELEASE_JOBS) --release --out build/signoff/ubp_part.release

# the same targets on the routed partition
part-check-route:
	python3 scripts/check_floorplan.py part --odb $(PART_RESULTS)/6_final.odb --config $(PART_CONFIG)

part-clean:
	rm -rf $(PART_RESULTS) $(PART_LOGS) $(PART_REPORTS) $(PART_WORK)/objects/ihp-sg13g2/ubp_part

-include flow/laredo_ubp/rules.mk
-include sim/rules.mk
-include scripts/rules.mk
-include scripts/ir.mk
-include upf/rules.mk
-include scripts/views.mk
-include tb/sram.mk
-include scripts/mutant_proof.mk
-include scripts/census.mk
-include scripts/drc.mk
