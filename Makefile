# Mazaruni-RMA build and sign-off

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/rma.toml

.PHONY: all test model ci signoff signoff-run clean

all: test

# FUNCTIONAL SIGN-OFF ON RTL
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh

-include flow/flow.mk
-include flow/backend.mk
-include flow/netsim.mk
-include flow/power.mk
-include flow/handoff.mk

clean:
	rm -rf build/flow build/signoff
