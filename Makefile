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
	@echo "make bench-preset    test=wrap with C and the bank counters preset near their wraps"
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
# Counter presets
# ----------------------------------------------------------------------------
# test=wrap needs C near its 24-bit wrap and the bank statistics counters near
# 2^30 and 2^32, which no port can load. hfe_preset_tb adds the amounts to
# those registers inside the design. Signoff's bench may not reach inside the
# design, so this run is built here, with cell models from the kit's Liberty.
PRESET_BUILD := build/bench_preset
PRESET_CELLS := $(PRESET_BUILD)/cells.v
PRESET_FILES := $(PRESET_CELLS) tb/models/hfe_sram_fault_pkg.sv tb/models/fakeregfile_128x64.sv \
                $(TOP_RTL) tb/hfe_tb_model_pkg.sv tb/hfe_tb.sv tb/hfe_preset_tb.sv

.PHONY: bench-preset
$(PRESET_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) $< --liberty $(HFE_TT_LIBS) --two-state --output $@

bench-preset: $(PRESET_CELLS)
	rm -rf $(PRESET_BUILD)/obj
	verilator --binary --timing -j $(SIGNOFF_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MULTIDRIVEN --top-module hfe_preset_tb -Itb -Irtl -Mdir $(PRESET_BUILD)/obj -o bench \
	    $(PRESET_FILES) > $(PRESET_BUILD)/build.log 2>&1 || { tail -n 20 $(PRESET_BUILD)/build.log; exit 1; }
	$(PRESET_BUILD)/obj/bench +test=wrap > $(PRESET_BUILD)/wrap.log 2>&1 || { tail -n 20 $(PRESET_BUILD)/wrap.log; exit 1; }
	grep -E "CHECK FAIL|BENCH|bank [0-3]:" $(PRESET_BUILD)/wrap.log
	! grep -qE "BENCH FAIL|%Error|Assertion failed" $(PRESET_BUILD)/wrap.log
	grep -qx "BENCH PASS" $(PRESET_BUILD)/wrap.log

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
	scripts/ci_steps.sh "bench-top bench-bank bench-preset mutants coverage-top coverage-bank" \
	    "bank-ci early-bank early-top check-floorplan-fault check-top-floorplan-fault check-vt-fault"
