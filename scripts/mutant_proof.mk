# Stand-in checks of two block mutants

MUTANT_WORK = build/mutant_proof
MUTANT_JOBS ?= 3

.PHONY: mutant-proof mutant-proof-bad mutant-assert

# prove the config_q mutant of ubp_bcast equivalent
mutant-proof:
	python3 scripts/mutant_proof.py --work $(MUTANT_WORK)/config

# the same proof must fail once the start no longer clears config_q
mutant-proof-bad:
	python3 scripts/mutant_proof.py --bad --work $(MUTANT_WORK)/config_bad

# run the bench on the A_BIST_EN mutant of u_part3.u_trace0 with the
# wrapper's assertion, beside the RTL as written and a planted access
mutant-assert:
	python3 scripts/mutant_assert.py --jobs $(MUTANT_JOBS) --work $(MUTANT_WORK)/assert
