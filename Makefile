# ============================================================================
# Makefile : Harlanbrook-HFE build, test and sign-off entry points
# ============================================================================

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include mk/flow.mk
include mk/top.mk
include mk/checks.mk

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

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

.PHONY: bench bench-top bench-bank mutants
bench: bench-top bench-bank

bench-top:
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_top

bench-bank:
	$(SIGNOFF) run signoff/hfe_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_bank

mutants:
	$(SIGNOFF) run signoff/hfe_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_top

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
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci_steps.sh bench-top bench-bank mutants bank-ci early-bank early-top check-floorplan-fault
