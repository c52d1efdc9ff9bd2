# Hand-off view targets

VIEWS_DIR = build/views
VIEWS_PYTHON = $(PYTHON_EXE)

.PHONY: views-check views-check-bad views-compare

# Read every view of both levels back in the tool that uses it. The views
# are read as they stand, so run part-views and top-views first.
views-check: sram-libs
	@test -n "$(VIEWS_PYTHON)" || { echo "views check: PYTHON_EXE is not set, so KLayout cannot read the GDS"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	status=0; \
	for level in part top; do \
	  $(VIEWS_PYTHON) scripts/check_views.py read $$level --part-dir $(PART_RESULTS) --lef-copy $(TOP_PART_LEF) \
	    --out $(VIEWS_DIR) 2>&1 | tee $(VIEWS_DIR)/check_$$level.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Show that the check fails on a truncated LEF, on a Liberty view without
# the pin bc_valid, on a missing netlist, on the partition's LEF and the
# top's copy of it without antenna figures, and on the block's LEF without
# them.
VIEWS_BAD = $(VIEWS_DIR)/bad
views-check-bad: sram-libs
	@test -n "$(VIEWS_PYTHON)" || { echo "views check: PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(VIEWS_BAD)
	head -c 150000 $(PART_RESULTS)/ubp_part.lef > $(VIEWS_BAD)/ubp_part.lef
	sed '/^    pin("bc_valid") {$$/,/^    }$$/d' $(PART_RESULTS)/ubp_part_slow.lib > $(VIEWS_BAD)/ubp_part_slow.lib
	grep -q 'pin("bc_valid")' $(PART_RESULTS)/ubp_part_slow.lib
	! grep -q 'pin("bc_valid")' $(VIEWS_BAD)/ubp_part_slow.lib
	rm -f $(VIEWS_BAD)/absent.v

	! $(VIEWS_PYTHON) scripts/check_views.py read part --lef $(VIEWS_BAD)/ubp_part.lef --steps lef \
	  --out $(VIEWS_BAD)/lef > $(VIEWS_BAD)/lef.log 2>&1
	grep "^check part lef: FAIL" $(VIEWS_BAD)/lef.log

	! $(VIEWS_PYTHON) scripts/check_views.py read part --lib slow=$(VIEWS_BAD)/ubp_part_slow.lib --steps lef liberty \
	  --out $(VIEWS_BAD)/liberty > $(VIEWS_BAD)/liberty.log 2>&1
	grep -q "^check part lef: PASS" $(VIEWS_BAD)/liberty.log
	grep -q "^check part liberty fast: PASS" $(VIEWS_BAD)/liberty.log
	grep "^check part liberty slow: FAIL.*missing bc_valid" $(VIEWS_BAD)/liberty.log

	! $(VIEWS_PYTHON) scripts/check_views.py read part --netlist $(VIEWS_BAD)/absent.v --steps sdc \
	  --out $(VIEWS_BAD)/netlist > $(VIEWS_BAD)/netlist.log 2>&1
	grep "^check part files: FAIL" $(VIEWS_BAD)/netlist.log
	grep -q "^check part sdc func: FAIL .*cannot run" $(VIEWS_BAD)/netlist.log
	grep -v 'ANTENNA' $(TOP_RESULTS)/laredo_ubp.lef > $(VIEWS_BAD)/laredo_ubp.lef
	grep -q 'ANTENNAGATEAREA' $(TOP_RESULTS)/laredo_ubp.lef
	! $(VIEWS_PYTHON) scripts/check_views.py read top --lef $(VIEWS_BAD)/laredo_ubp.lef --part-dir $(PART_RESULTS) --steps lef \
	  --out $(VIEWS_BAD)/antenna > $(VIEWS_BAD)/antenna.log 2>&1
	grep -q "^check top lef: PASS" $(VIEWS_BAD)/antenna.log
	grep "^check top lef antenna: FAIL" $(VIEWS_BAD)/antenna.log

	grep -v 'ANTENNA' $(PART_RESULTS)/ubp_part.lef > $(VIEWS_BAD)/ubp_part_bare.lef
	grep -q 'ANTENNAGATEAREA' $(PART_RESULTS)/ubp_part.lef
	! $(VIEWS_PYTHON) scripts/check_views.py read part --lef $(VIEWS_BAD)/ubp_part_bare.lef --steps lef \
	  --out $(VIEWS_BAD)/part_antenna > $(VIEWS_BAD)/part_antenna.log 2>&1
	grep -q "^check part lef: PASS" $(VIEWS_BAD)/part_antenna.log
	grep "^check part lef antenna: FAIL" $(VIEWS_BAD)/part_antenna.log

	python3 flow/laredo_ubp/part_lef.py $(VIEWS_BAD)/ubp_part_bare.lef $(VIEWS_BAD)/part_lef_bare.lef --drop-layer Metal5
	! $(VIEWS_PYTHON) scripts/check_views.py read part --lef-copy $(VIEWS_BAD)/part_lef_bare.lef --steps lef \
	  --out $(VIEWS_BAD)/part_copy > $(VIEWS_BAD)/part_copy.log 2>&1
	grep -q "^check part lef antenna: PASS" $(VIEWS_BAD)/part_copy.log
	grep "^check part lef copy: FAIL" $(VIEWS_BAD)/part_copy.log
	echo "views check fails on the truncated LEF, the Liberty view without bc_valid, the missing netlist, the partition LEF and its top copy without antenna figures and the block LEF without them, as expected"

# Partition ports timed on the Liberty view inside the top against the same
# ports timed flat, with and without the derates of the mode.
views-compare: flat-export
	mkdir -p $(VIEWS_DIR)
	python3 scripts/check_views.py compare --part-netlist $(FLAT_WORK)/part.v --top-netlist $(FLAT_WORK)/top.v \
	  --view-lib slow=$(PART_RESULTS)/ubp_part_slow.lib --view-lib fast=$(PART_RESULTS)/ubp_part_fast.lib \
	  --libs-slow $(FLAT_LIBS_SLOW) --libs-fast $(FLAT_LIBS_FAST) $(FLAT_SPEF_FLAGS) \
	  --mode func=constraints/laredo_ubp.sdc --mode shift=constraints/laredo_ubp_shift.sdc --underated \
	  --out $(VIEWS_DIR)/compare --table $(VIEWS_DIR)/port_timing.txt 2>&1 | tee $(VIEWS_DIR)/compare.log; \
	exit $${PIPESTATUS[0]}
