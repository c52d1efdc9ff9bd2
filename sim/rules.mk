# Netlist simulation targets

SIM_PART_NETLIST ?= build/flow/results/ihp-sg13g2/ubp_part/base/6_final.v
SIM_TOP_NETLIST ?= build/flow_top/results/ihp-sg13g2/laredo_ubp/eco/6_final.v
SIM_WORK ?= build/sim
SIM_TIMEOUT ?= 900
NETSIM = python3 sim/netsim.py --top $(SIM_TOP_NETLIST) --part $(SIM_PART_NETLIST) --timeout $(SIM_TIMEOUT)

.PHONY: sims sim-scan sim-xstate sim-array-off sim-bist sim-place-netlists

# Each target runs its simulation on the netlists and on its bad input,
# side by side, and fails unless the first passes and the second fails.
sim-scan:
	$(NETSIM) scan --work $(SIM_WORK)/scan

sim-xstate:
	$(NETSIM) xstate --work $(SIM_WORK)/xstate

sim-array-off:
	$(NETSIM) array-off --work $(SIM_WORK)/array_off

sim-bist:
	$(NETSIM) bist --work $(SIM_WORK)/bist

# run all four, then fail if any failed
sims:
	failed=""; \
	for target in sim-scan sim-xstate sim-array-off sim-bist; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "netlist simulations failed:$$failed"; exit 1; fi; \
	echo "netlist simulations passed"

# Netlists written from copies of the placed databases, to work on before
# the final netlists exist:
#   make sims SIM_TOP_NETLIST=build/sim/laredo_ubp_place.v SIM_PART_NETLIST=build/sim/ubp_part_place.v
sim-place-netlists:
	mkdir -p $(SIM_WORK)/db
	cp build/flow/results/ihp-sg13g2/ubp_part/base/3_place.odb $(SIM_WORK)/db/ubp_part_3_place.odb
	cp build/flow_top/results/ihp-sg13g2/laredo_ubp/base/3_place.odb $(SIM_WORK)/db/laredo_ubp_3_place.odb
	SIM_DB=$(SIM_WORK)/db/ubp_part_3_place.odb SIM_NETLIST=$(SIM_WORK)/ubp_part_place.v openroad -no_init -exit sim/write_netlist.tcl
	SIM_DB=$(SIM_WORK)/db/laredo_ubp_3_place.odb SIM_NETLIST=$(SIM_WORK)/laredo_ubp_place.v openroad -no_init -exit sim/write_netlist.tcl

# Power-ups after rst_n on the RTL, with STATUS read back to back. The bad
# input is a copy of the RTL whose u_bcast.tag_valid_q resets to ones, which
# leaves two words in the broadcast FIFO after every rst_n.
POWERUP_WORK = $(SIM_WORK)/powerup
POWERUP_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL --top-module powerup_tb -j 4 -Isim $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist.sv sim/powerup_tb.sv
POWERUP_BAD_LINE = 's/^\(      tag_valid_q <= \)'"'"'0;\(  *\)*$$/\1'"'"'1;/'

.PHONY: sim-powerup sim-powerup-bad

sim-powerup:
	rm -rf $(POWERUP_WORK)/good
	mkdir -p $(POWERUP_WORK)
	$(POWERUP_BUILD) rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv --Mdir $(POWERUP_WORK)/good > $(POWERUP_WORK)/good_build.log 2>&1 \
	  || { tail -20 $(POWERUP_WORK)/good_build.log; exit 1; }
	set -o pipefail; $(POWERUP_WORK)/good/Vpowerup_tb | tee $(POWERUP_WORK)/good.log
	grep -q "SIM PASS" $(POWERUP_WORK)/good.log

sim-powerup-bad:
	rm -rf $(POWERUP_WORK)/bad $(POWERUP_WORK)/bad_rtl
	mkdir -p $(POWERUP_WORK)/bad_rtl
	cp -r rtl/common rtl/part rtl/top $(POWERUP_WORK)/bad_rtl/
	sed -i '169'$(POWERUP_BAD_LINE) $(POWERUP_WORK)/bad_rtl/top/ubp_bcast.sv
	diff rtl/top/ubp_bcast.sv $(POWERUP_WORK)/bad_rtl/top/ubp_bcast.sv | grep -q "^> *tag_valid_q <= '1;" \
	  || { echo "line 169 of ubp_bcast.sv is no longer the reset of tag_valid_q"; exit 1; }
	$(POWERUP_BUILD) $(POWERUP_WORK)/bad_rtl/common/*.sv $(POWERUP_WORK)/bad_rtl/part/*.sv $(POWERUP_WORK)/bad_rtl/top/*.sv \
	  --Mdir $(POWERUP_WORK)/bad > $(POWERUP_WORK)/bad_build.log 2>&1 || { tail -20 $(POWERUP_WORK)/bad_build.log; exit 1; }
	$(POWERUP_WORK)/bad/Vpowerup_tb > $(POWERUP_WORK)/bad.log 2>&1 || true
	grep "ERROR" $(POWERUP_WORK)/bad.log | head -5
	grep -q "SIM FAIL" $(POWERUP_WORK)/bad.log || { echo "the power-up bench did not fail on the copy with tag_valid_q reset to ones"; exit 1; }
	echo "the power-up bench fails on the copy with tag_valid_q reset to ones, as it must"
