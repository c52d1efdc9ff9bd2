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
