# Cell census and power by group

# Point these at another build to count its databases (make census
# CENSUS_PART=.../ubp_part/base CENSUS_TOP_BASE=.../laredo_ubp/base
# CENSUS_TOP=.../laredo_ubp/eco).
CENSUS_PART ?= $(PART_RESULTS)
CENSUS_TOP_BASE ?= $(TOP_BASE)
CENSUS_TOP ?= $(TOP_RESULTS)
CENSUS_DIR ?= build/census
CENSUS_RUN = openroad -no_init -threads 1 -python -exit

# earlier databases of each flow, oldest first, to name the step that
# inserted each cell
CENSUS_STEPS = synthesis=1_synth floorplan=2_floorplan placement=3_place clock-tree=4_cts global-route=5_1_grt
CENSUS_PART_STAGES = $(foreach step,$(CENSUS_STEPS),$(word 1,$(subst =, ,$(step)))=$(CENSUS_PART)/$(word 2,$(subst =, ,$(step))).odb)
CENSUS_TOP_STAGES = $(foreach step,$(CENSUS_STEPS),$(word 1,$(subst =, ,$(step)))=$(CENSUS_TOP_BASE)/$(word 2,$(subst =, ,$(step))).odb) \
  routing=$(CENSUS_TOP_BASE)/6_final.odb

.PHONY: census power-groups power-groups-bad

census:
	mkdir -p $(CENSUS_DIR)
	ls $(CENSUS_PART)/6_final.odb $(CENSUS_TOP)/6_final.odb $(foreach stage,$(CENSUS_PART_STAGES) $(CENSUS_TOP_STAGES),$(lastword $(subst =, ,$(stage)))) > /dev/null
	set -o pipefail; $(CENSUS_RUN) scripts/cell_census.py --block \
	  --stages $(CENSUS_PART_STAGES) --last-stage routing \
	  --top-stages $(CENSUS_TOP_STAGES) --top-last-stage eco \
	  --csv $(CENSUS_DIR)/cells.csv $(CENSUS_PART)/6_final.odb $(CENSUS_TOP)/6_final.odb | tee $(CENSUS_DIR)/census.log

# Power of each group of cells at the peak window, from the power check of
# each level's sign-off run. The block's run must have counted the
# partition with the partition run named here.
POWER_PART_RUN ?= build/signoff/ubp_part
POWER_TOP_RUN ?= build/signoff/laredo_ubp
POWER_GROUPS = $(CENSUS_RUN) scripts/power_groups.py

power-groups:
	mkdir -p $(CENSUS_DIR)
	set -o pipefail; $(POWER_GROUPS) --odb $(CENSUS_PART)/6_final.odb --instances $(POWER_PART_RUN)/power/instances.tsv \
	  --report $(POWER_PART_RUN)/report.json --csv $(CENSUS_DIR)/power_part.csv | tee $(CENSUS_DIR)/power_part.log
	set -o pipefail; $(POWER_GROUPS) --odb $(CENSUS_TOP)/6_final.odb --instances $(POWER_TOP_RUN)/power/instances.tsv \
	  --report $(POWER_TOP_RUN)/report.json --part-csv $(CENSUS_DIR)/power_part.csv --csv $(CENSUS_DIR)/power_top.csv \
	  | tee $(CENSUS_DIR)/power_top.log

# Show that the join fails on the partition's table with one line cut
# short, and with one instance 1 mW above what sign-off summed.
POWER_BAD = $(CENSUS_DIR)/bad
power-groups-bad:
	mkdir -p $(POWER_BAD)
	awk -F '\t' 'BEGIN { OFS = FS } NR == 2 { NF = 5 } { print }' $(POWER_PART_RUN)/power/instances.tsv > $(POWER_BAD)/short.tsv
	awk -F '\t' 'BEGIN { OFS = FS } NR == 2 { $$3 = sprintf("%.9g", $$3 + 0.001); $$6 = sprintf("%.9g", $$6 + 0.001) } { print }' \
	  $(POWER_PART_RUN)/power/instances.tsv > $(POWER_BAD)/raised.tsv
	for case in short raised; do \
	  ! $(POWER_GROUPS) --odb $(CENSUS_PART)/6_final.odb --instances $(POWER_BAD)/$$case.tsv \
	    --report $(POWER_PART_RUN)/report.json > $(POWER_BAD)/$$case.log 2>&1 || { echo "power groups passed on $$case.tsv"; exit 1; }; \
	  grep -q "^POWER GROUPS FAIL" $(POWER_BAD)/$$case.log || { echo "power groups gave no verdict on $$case.tsv"; exit 1; }; \
	done
	grep -q "fields, not 6" $(POWER_BAD)/short.log
	grep -q "total: .*FAIL" $(POWER_BAD)/raised.log
	echo "power groups fail on $(POWER_BAD)/short.tsv and raised.tsv as expected"
