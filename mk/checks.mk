# ============================================================================
# checks.mk : scan, reset, threshold and clock tree checks
# ============================================================================

CHECKS_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef BANK_BUILD
include $(CHECKS_MK_DIR)/flow.mk
endif
ifndef TOP_BUILD
include $(CHECKS_MK_DIR)/top.mk
endif

CHECKS_BUILD   := $(HFE_BUILD)/checks
CHECKS_CASES   := $(HFE_ROOT)/tests/cases
CHECKS_THREADS ?= 3

# Stages read by the checks. The databases are read as they stand and never
# rebuilt from here, so that a check does not restart a level's flow.
CHECK_BANK_NETLIST_STAGE ?= place_detail
CHECK_BANK_CLOCK_STAGE   ?= cts
CHECK_TOP_NETLIST_STAGE  ?= place
CHECK_TOP_CLOCK_STAGE    ?= cts

# $(1): database that must exist
define check_database
	@test -f $(1) || { echo "FAIL  $(1) does not exist"; exit 1; }
endef

# ============================================================================
# Simulation models
# ============================================================================
# Cell models are written from the kit's Liberty at run time. Taps, fillers
# and decaps have no Liberty and are modelled as empty modules. The macro
# gets a plain model of its own, apart from the bench's fault injection.
CHECK_CELL_MODELS := $(CHECKS_BUILD)/models/asap7_cells.v
CHECK_PHYSICAL    := $(foreach vt,$(HFE_VT_TAGS),$(foreach cell,TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 \
                       DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
CHECK_MODELS      := $(CHECK_CELL_MODELS)

$(CHECK_CELL_MODELS): $(HFE_ROOT)/scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) $< --liberty $(HFE_TT_LIBS) --empty $(CHECK_PHYSICAL) --macros $(HFE_MACRO) --output $@

# ============================================================================
# Netlists and DEF from the stage databases
# ============================================================================
# $(1): database, $(2): netlist, $(3): planted fault, empty for none
define check_netlist
	$(call check_database,$(1))
	mkdir -p $(dir $(2))
	cd $(dir $(2)) && HFE_THREADS=$(CHECKS_THREADS) HFE_NETLIST_DATABASE=$(1) HFE_NETLIST_OUTPUT=$(2) \
	HFE_NETLIST_CASE=$(3) $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) \
	    -exit $(HFE_ROOT)/scripts/write_netlist.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -n 20 $(basename $(2)).log; exit 1; }
	grep -h "HFE-" $(basename $(2)).log
endef

CHECK_BANK_DATABASE := $(BANK_BUILD)/$(CHECK_BANK_NETLIST_STAGE).odb
CHECK_BANK_NETLIST  := $(CHECKS_BUILD)/hfe_bank/$(CHECK_BANK_NETLIST_STAGE).v
CHECK_TOP_DATABASE  := $(TOP_BUILD)/$(CHECK_TOP_NETLIST_STAGE).odb
CHECK_TOP_NETLIST   := $(CHECKS_BUILD)/hfe_top/$(CHECK_TOP_NETLIST_STAGE).v

.PHONY: check-bank-netlist check-top-netlist
check-bank-netlist:
	$(call check_netlist,$(CHECK_BANK_DATABASE),$(CHECK_BANK_NETLIST),)

check-top-netlist:
	$(call check_netlist,$(CHECK_TOP_DATABASE),$(CHECK_TOP_NETLIST),)

# ============================================================================
# Scan shift
# ============================================================================
SCAN_SHIFT := $(PYTHON) $(HFE_ROOT)/scripts/scan_shift.py --models $(CHECK_MODELS)

.PHONY: check-scan-bank check-scan-top check-scan-faults
check-scan-bank: check-bank-netlist $(CHECK_CELL_MODELS)
	$(SCAN_SHIFT) --top hfe_bank --netlist $(CHECK_BANK_NETLIST) --work $(CHECKS_BUILD)/scan_shift/hfe_bank

# Top chain k runs through the top's segment and then bank chain k of each
# bank, so the top is simulated with the bank's netlist under every copy.
check-scan-top: check-top-netlist check-bank-netlist $(CHECK_CELL_MODELS)
	$(SCAN_SHIFT) --top hfe_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	    --work $(CHECKS_BUILD)/scan_shift/hfe_top

# Each planted fault of the bank's chains must fail.
SCAN_FAULTS := $(wildcard $(CHECKS_CASES)/scan_shift/*.tcl)

check-scan-faults: $(CHECK_CELL_MODELS)
	@for fault in $(SCAN_FAULTS); do \
	    name=$$(basename $$fault .tcl); \
	    netlist=$(CHECKS_BUILD)/scan_shift/$$name/hfe_bank.v; \
	    $(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-fault-netlist \
	        CHECK_FAULT=$$fault CHECK_FAULT_NETLIST=$$netlist > /dev/null \
	        || { echo "FAIL  no netlist written for $$name"; exit 1; }; \
	    if $(SCAN_SHIFT) --top hfe_bank --netlist $$netlist --work $(CHECKS_BUILD)/scan_shift/$$name \
	        > $(CHECKS_BUILD)/scan_shift/$$name.log 2>&1; then \
	        echo "FAIL  scan_shift.py passed the planted $$name"; exit 1; \
	    fi; \
	    expected=$$(awk -v name=$$name '$$1 == name { sub(/^[^ ]+ +/, ""); print }' $(CHECKS_CASES)/scan_shift/expected.txt); \
	    found=$$(grep -m1 -F "$$expected" $(CHECKS_BUILD)/scan_shift/$$name.log); \
	    test -n "$$expected" -a -n "$$found" || { echo "FAIL  scan_shift.py missed the planted $$name"; exit 1; }; \
	    echo "ok    $$name: $${found#FAIL  }"; \
	done

.PHONY: check-fault-netlist
check-fault-netlist:
	$(call check_netlist,$(CHECK_BANK_DATABASE),$(CHECK_FAULT_NETLIST),$(CHECK_FAULT))

# ============================================================================
# Four-state reset
# ============================================================================
RESET_SIM := $(PYTHON) $(HFE_ROOT)/scripts/reset_sim.py --models $(CHECK_MODELS)

.PHONY: check-reset-bank check-reset-top check-reset-fault
check-reset-bank: check-bank-netlist $(CHECK_CELL_MODELS)
	$(RESET_SIM) --top hfe_bank --netlist $(CHECK_BANK_NETLIST) --work $(CHECKS_BUILD)/reset_sim/hfe_bank

check-reset-top: check-top-netlist check-bank-netlist $(CHECK_CELL_MODELS)
	$(RESET_SIM) --top hfe_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	    --work $(CHECKS_BUILD)/reset_sim/hfe_top

# The bank with one reset connection removed must fail.
RESET_FAULT := $(CHECKS_CASES)/reset_sim/reset_cut.tcl

check-reset-fault: $(CHECK_CELL_MODELS)
	@netlist=$(CHECKS_BUILD)/reset_sim/reset_cut/hfe_bank.v; \
	$(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-fault-netlist \
	    CHECK_FAULT=$(RESET_FAULT) CHECK_FAULT_NETLIST=$$netlist || exit 1; \
	if $(RESET_SIM) --top hfe_bank --netlist $$netlist --work $(CHECKS_BUILD)/reset_sim/reset_cut \
	    > $(CHECKS_BUILD)/reset_sim/reset_cut.log 2>&1; then \
	    echo "FAIL  reset_sim.py passed the planted reset_cut"; exit 1; \
	fi; \
	found=$$(grep -m1 '^FAIL.*unknown after cycle' $(CHECKS_BUILD)/reset_sim/reset_cut.log); \
	test -n "$$found" || { echo "FAIL  reset_sim.py missed the planted reset_cut"; exit 1; }; \
	echo "ok    reset_cut: $${found#FAIL  }"

# ============================================================================
# Threshold flavours and utilization
# ============================================================================
VT_SHARE := $(PYTHON) $(HFE_ROOT)/scripts/vt_share.py --lef $(HFE_TECH_LEF) $(HFE_CELL_LEFS) $(HFE_MACRO_LEF)

# $(1): database, $(2): DEF written from it
define check_def
	$(call check_database,$(1))
	mkdir -p $(dir $(2))
	cd $(dir $(2)) && HFE_THREADS=$(CHECKS_THREADS) HFE_NETLIST_DATABASE=$(1) HFE_NETLIST_DEF=$(2) \
	HFE_NETLIST_CASE= $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) \
	    -exit $(HFE_ROOT)/scripts/write_netlist.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -n 20 $(basename $(2)).log; exit 1; }
endef

.PHONY: check-vt-bank check-vt-top check-vt-fault
check-vt-bank:
	$(call check_def,$(CHECK_BANK_DATABASE),$(CHECKS_BUILD)/vt_share/hfe_bank.def)
	$(VT_SHARE) --def $(CHECKS_BUILD)/vt_share/hfe_bank.def

check-vt-top:
	$(call check_def,$(CHECK_TOP_DATABASE),$(CHECKS_BUILD)/vt_share/hfe_top.def)
	$(VT_SHARE) --lef $(TOP_BANK_VIEWS)/hfe_bank.lef --def $(CHECKS_BUILD)/vt_share/hfe_top.def

# A DEF above the SLVT limit must fail.
check-vt-fault:
	@mkdir -p $(CHECKS_BUILD)/vt_share
	@if $(VT_SHARE) --def $(CHECKS_CASES)/vt_share/over_limit.def > $(CHECKS_BUILD)/vt_share/over_limit.log 2>&1; then \
	    echo "FAIL  vt_share.py passed over_limit.def"; exit 1; \
	fi
	@found=$$(grep -m1 '^FAIL  SLVT is .* above the limit' $(CHECKS_BUILD)/vt_share/over_limit.log); \
	test -n "$$found" || { echo "FAIL  vt_share.py missed the planted SLVT share"; exit 1; }; \
	echo "ok    over_limit: $${found#FAIL  }"

# ============================================================================
# Clock insertion delay and skew
# ============================================================================
STA ?= sta

# $(1): mode, $(2): log, $(3): environment of the session, $(4): timer
define clock_tree
	mkdir -p $(CHECKS_BUILD)/clock_tree
	cd $(CHECKS_BUILD)/clock_tree && HFE_THREADS=$(CHECKS_THREADS) HFE_CLOCK_MODE=$(1) HFE_CLOCK_MACROS=$(HFE_MACRO) $(3) \
	    $(or $(4),$(OPENROAD)) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(HFE_ROOT)/scripts/clock_tree.tcl \
	    > $(2) 2>&1; status=$$?; grep -E "^(clock_tree|clock port|Sinks|clk|  macros|cfg_clk|blocks|ok|FAIL)" $(2); exit $$status
endef

CHECK_BANK_CLOCK_DATABASE := $(BANK_BUILD)/$(CHECK_BANK_CLOCK_STAGE).odb
CLOCK_BANK_ENV := HFE_CLOCK_TOP=hfe_bank HFE_CLOCK_DATABASE=$(CHECK_BANK_CLOCK_DATABASE) \
                  HFE_CLOCK_SDC=$(BANK_SDC)

.PHONY: check-clock-bank check-clock-top check-clock-flat check-clock-faults
check-clock-bank:
	$(call check_database,$(CHECK_BANK_CLOCK_DATABASE))
	$(call clock_tree,bank,hfe_bank.log,$(CLOCK_BANK_ENV) HFE_CLOCK_CASE=)

check-clock-top:
	$(call check_database,$(TOP_BUILD)/$(CHECK_TOP_CLOCK_STAGE).odb)
	$(call clock_tree,top,hfe_top.log,HFE_CLOCK_TOP=hfe_top HFE_CLOCK_CASE= \
	    HFE_CLOCK_DATABASE=$(TOP_BUILD)/$(CHECK_TOP_CLOCK_STAGE).odb \
	    HFE_CLOCK_SDC=$(HFE_ROOT)/constraints/hfe_top.func.sdc HFE_CLOCK_BLOCKS=hfe_bank \
	    HFE_CLOCK_BLOCK_LIB=$(TOP_BANK_VIEWS)/hfe_bank_ss.lib)

# Flat: the final netlists of both levels, the top's parasitics and each
# bank copy's, all from sign-off's own extraction.
CHECK_TOP_FINAL    ?= $(HFE_BUILD)/signoff/hfe_top/layout/final.v
CHECK_BANK_FINAL   ?= $(HFE_BUILD)/signoff/hfe_bank/layout/final.v
CHECK_TOP_SPEF     ?= $(HFE_BUILD)/signoff/hfe_top/parasitics/slow.spef
CHECK_BANK_SPEF    ?= $(HFE_BUILD)/signoff/hfe_bank/parasitics/slow.spef

check-clock-flat:
	$(foreach file,$(CHECK_TOP_FINAL) $(CHECK_BANK_FINAL) $(CHECK_TOP_SPEF) $(CHECK_BANK_SPEF),$(call check_database,$(file)))
	$(call clock_tree,flat,flat.log,HFE_CLOCK_TOP=hfe_top HFE_CLOCK_CASE= \
	    HFE_CLOCK_NETLISTS="$(CHECK_BANK_FINAL) $(CHECK_TOP_FINAL)" \
	    HFE_CLOCK_SDC=$(HFE_ROOT)/constraints/hfe_top.func.sdc \
	    HFE_CLOCK_SPEFS=". $(CHECK_TOP_SPEF) $(foreach bank,0 1 2 3,u_bank$(bank) $(CHECK_BANK_SPEF))",$(STA))

# A limit tightened below the measured figure, and a flop taken off the
# tree, must each fail.
check-clock-faults:
	$(call check_database,$(CHECK_BANK_CLOCK_DATABASE))
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@for fault in tight_limit $(notdir $(basename $(wildcard $(CHECKS_CASES)/clock_tree/*.tcl))); do \
	    case $$fault in \
	        tight_limit) setting="HFE_CLOCK_CASE= HFE_CLOCK_LIMITS='sink 50'";; \
	        *) setting="HFE_CLOCK_CASE=$(CHECKS_CASES)/clock_tree/$$fault.tcl";; \
	    esac; \
	    log=$(CHECKS_BUILD)/clock_tree/$$fault.log; \
	    if (cd $(CHECKS_BUILD)/clock_tree && eval env HFE_THREADS=$(CHECKS_THREADS) HFE_CLOCK_MODE=bank HFE_CLOCK_MACROS=$(HFE_MACRO) \
	        $(CLOCK_BANK_ENV) $$setting $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) \
	        -exit $(HFE_ROOT)/scripts/clock_tree.tcl > $$log 2>&1); then \
	        echo "FAIL  clock_tree.tcl passed $$fault"; exit 1; \
	    fi; \
	    expected=$$(awk -v name=$$fault '$$1 == name { sub(/^[^ ]+ +/, ""); print }' $(CHECKS_CASES)/clock_tree/expected.txt); \
	    found=$$(grep -m1 -F "$$expected" $$log); \
	    test -n "$$expected" -a -n "$$found" || { echo "FAIL  clock_tree.tcl missed the planted $$fault"; tail -n 5 $$log; exit 1; }; \
	    echo "ok    $$fault: $${found#FAIL  }"; \
	done

# ============================================================================
# All checks
# ============================================================================
.PHONY: checks-bank checks-top checks-faults
checks-bank: check-scan-bank check-reset-bank check-vt-bank check-clock-bank
checks-top: check-scan-top check-reset-top check-vt-top check-clock-top check-clock-flat
checks-faults: check-scan-faults check-reset-fault check-vt-fault check-clock-faults
