# Kit rules that sign-off's DRC deck leaves out

TM2_GDS ?= $(TOP_RESULTS)/6_final.gds
TM2_DIR = build/tm2_space

.PHONY: tm2-space tm2-space-bad

# The recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um
# over a run of more than 50 um) on the block's GDS
tm2-space:
	mkdir -p $(TM2_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/check_tm2_space.py $(TM2_GDS) --top laredo_ubp | tee $(TM2_DIR)/tm2_space.log

# Show that the check fails on two 16 um straps 4 um apart, and passes the
# pair 6 um apart beside them.
tm2-space-bad:
	mkdir -p $(TM2_DIR)
	$(PYTHON_EXE) tests/cases/tm2_bad/write_case.py $(TM2_DIR)/tm2_bad.gds
	! $(PYTHON_EXE) scripts/check_tm2_space.py $(TM2_DIR)/tm2_bad.gds > $(TM2_DIR)/tm2_bad.log 2>&1
	cat $(TM2_DIR)/tm2_bad.log
	grep -q "^tm2 space: 4 polygons wider than 5 um; .* 50 um: 1$$" $(TM2_DIR)/tm2_bad.log || { echo "the doctored case did not give exactly its one place"; exit 1; }
	echo "the TopMetal2 space check fails on $(TM2_DIR)/tm2_bad.gds as expected"
