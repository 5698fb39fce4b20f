# Upupa-RVB: bench, model, flow and sign-off

SHELL := /bin/bash
TOP := upupa_rvb
CONFIG := signoff/$(TOP).toml
BUILD := build
# Checks that signoff runs side by side in the full run.
SIGNOFF_JOBS ?= 8

.PHONY: all bench bench-assert mutants ci signoff early clean

all: bench

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Every RTL assertion live, which the sign-off bench does not enable
bench-assert:
	bash scripts/assert_bench.sh

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SIGN-OFF
early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early

# Rebuilds every stage whose inputs changed, through GDS and the views, then runs the command and the own checks, first
# on the frozen design and then on the hold ECO made from its final database. Every step runs even after a failure,
# and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) route views || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k checks check-four-state-fault check-scan-fault check-views-fault check-wire-guard-fault check-spares-fault \
		FOUR_STATE_NETLIST=$(BUILD)/flow/6_final.v || status=1; \
	$(MAKE) eco || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k checks check-four-state-fault check-scan-fault check-views-fault check-wire-guard-fault check-spares-fault \
		$(ECO_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff $(BUILD)/murphi

include flow/flow.mk
include eco/eco.mk
include model/murphi/model.mk
include scripts/checks.mk
