# Mazaruni-RMA build and sign-off

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/rma.toml

.PHONY: all test model mutant-proof mutant-proof-case ci signoff signoff-run clean

all: test

# FUNCTIONAL SIGN-OFF ON RTL
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh

# MUTANT PROOF
# The control draw's surviving mutant, the re-read term of the cache port's
# idle start, is proved to change no output. SBY also fails on a timeout or
# an undecided proof, and the log must end in a pass.
FORMAL_BUILD := build/formal

mutant-proof:
	mkdir -p $(FORMAL_BUILD)
	set -o pipefail; $(MEASURE) sby -f -d $(FORMAL_BUILD)/mutant_proof formal/rma_mutant_proof.sby 2>&1 \
	  | tee $(FORMAL_BUILD)/mutant_proof.log
	grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/mutant_proof.log

# The patch in tests/cases keeps op_valid up after the grant, and the proof
# must fail on its assertion in a patched copy of the RTL
mutant-proof-case:
	rm -rf $(FORMAL_BUILD)/case
	mkdir -p $(FORMAL_BUILD)/case
	cp -r --parents rtl formal scripts/scan_shift_cells.v $(FORMAL_BUILD)/case
	patch --batch -p1 -d $(FORMAL_BUILD)/case < tests/cases/op_valid_after_grant.patch
	! (cd $(FORMAL_BUILD)/case && sby -f -d work formal/rma_mutant_proof.sby) \
	  > $(FORMAL_BUILD)/mutant_proof_case.log 2>&1
	grep -q "DONE (FAIL, rc=2)" $(FORMAL_BUILD)/mutant_proof_case.log
	grep "failed assertion rma_mutant_proof.reread_blocks_grant" $(FORMAL_BUILD)/mutant_proof_case.log

-include flow/flow.mk
-include flow/backend.mk
-include flow/netsim.mk
-include flow/power.mk
-include flow/handoff.mk

clean:
	rm -rf build/flow build/signoff build/formal
