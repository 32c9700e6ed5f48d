# ============================================================================
# Makefile : Harlanbrook-HFE build, test and sign-off entry points
# ============================================================================

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include mk/flow.mk
include mk/top.mk
include mk/checks.mk
include mk/handoff.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make ci              the CI test command (bench, bank flow, early checks, floorplan check)"
	@echo "make bench           signoff lock, design and bench at both levels"
	@echo "make mutants         signoff mutants at the top level"
	@echo "make model           Murphi models, reference and queueing models (not in CI)"
	@echo "make bank-place      bank through detailed placement"
	@echo "make top-place       top through detailed placement"
	@echo "make early           signoff --early at both levels"
	@echo "make signoff         both levels to GDS, whole signoff runs, own checks and hand-off views"
	@echo "make handoff         hand-off views of both levels from their final databases, in build/handoff"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

.PHONY: bench bench-top bench-bank mutants coverage coverage-top coverage-bank
bench: bench-top bench-bank
coverage: coverage-top coverage-bank

bench-top:
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_top

bench-bank:
	$(SIGNOFF) run signoff/hfe_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_bank

mutants:
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_top

coverage-top:
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage_top

coverage-bank:
	$(SIGNOFF) run signoff/hfe_bank.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage_bank

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Early constraint checks
# ----------------------------------------------------------------------------

.PHONY: early early-bank early-top
early: early-bank early-top

early-bank: $(BANK_BUILD)/place_global.odb
	$(SIGNOFF) run signoff/hfe_bank.toml -j $(SIGNOFF_CORES) --early $(BANK_BUILD)/place_global.odb --out build/signoff/early_bank

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --early $(TOP_NETLIST) --out build/signoff/early_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level from its sources to GDS, its whole signoff run and the own
# checks on its final database. The bank is built first, since the top reads
# its views. The bank's sign-off and checks then run beside the top's build
# and sign-off, and the hand-off views are made once the top's final database
# is built. A step that fails is reported and the later ones still run.

.PHONY: signoff signoff-bank signoff-top checks-final-bank checks-final-top
signoff:
	scripts/ci_steps.sh "bank-final"; \
	scripts/ci_steps.sh "signoff-bank checks-final-bank" "signoff-top handoff checks-final-top"

signoff-bank: bank-final
	$(SIGNOFF) run signoff/hfe_bank.toml -j $(SIGNOFF_CORES) --record --out build/signoff/hfe_bank

signoff-top: top-final
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff/hfe_top

checks-final-bank:
	$(MAKE) --no-print-directory -k checks-bank CHECK_BANK_NETLIST_STAGE=final CHECK_BANK_CLOCK_STAGE=final

checks-final-top:
	$(MAKE) --no-print-directory -k checks-top CHECK_BANK_NETLIST_STAGE=final CHECK_BANK_CLOCK_STAGE=final \
	    CHECK_TOP_NETLIST_STAGE=final CHECK_TOP_CLOCK_STAGE=final

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
# Simulation and the flow run side by side: signoff takes SIGNOFF_CORES and
# OpenROAD HFE_THREADS.
ci:
	scripts/ci_steps.sh "bench-top bench-bank mutants coverage-top coverage-bank" \
	    "bank-ci early-bank early-top check-floorplan-fault check-top-floorplan-fault check-vt-fault"
