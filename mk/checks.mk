# ============================================================================
# checks.mk : own checks of scan, reset, BIST, timing and power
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

# Verilator has no unknown value, so the scan shift reads plain flops.
CHECK_TWO_STATE_MODELS := $(CHECKS_BUILD)/models/asap7_cells_two_state.v

$(CHECK_TWO_STATE_MODELS): $(HFE_ROOT)/scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) $< --liberty $(HFE_TT_LIBS) --empty $(CHECK_PHYSICAL) --macros $(HFE_MACRO) --two-state --output $@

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
# Verilator builds the shift simulation on CHECKS_THREADS jobs. Icarus took
# over 1,800 s for the routed top, whose chains are about 4,300 flops long.
SCAN_SHIFT := $(PYTHON) $(HFE_ROOT)/scripts/scan_shift.py --models $(CHECK_TWO_STATE_MODELS) --jobs $(CHECKS_THREADS)

.PHONY: check-scan-bank check-scan-top check-scan-faults
check-scan-bank: check-bank-netlist $(CHECK_TWO_STATE_MODELS)
	$(SCAN_SHIFT) --top hfe_bank --netlist $(CHECK_BANK_NETLIST) --work $(CHECKS_BUILD)/scan_shift/hfe_bank

# Top chain k runs through the top's segment and then bank chain k of each
# bank, so the top is simulated with the bank's netlist under every copy.
check-scan-top: check-top-netlist check-bank-netlist $(CHECK_TWO_STATE_MODELS)
	$(SCAN_SHIFT) --top hfe_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	    --work $(CHECKS_BUILD)/scan_shift/hfe_top

# Each planted fault of the bank's chains must fail.
SCAN_FAULTS := $(wildcard $(CHECKS_CASES)/scan_shift/*.tcl)

check-scan-faults: $(CHECK_TWO_STATE_MODELS)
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
# Memory BIST through the TAP
# ============================================================================
MBIST_SIM := $(PYTHON) $(HFE_ROOT)/scripts/mbist_sim.py --models $(CHECK_MODELS) --jobs $(CHECKS_THREADS)

.PHONY: check-mbist-top check-mbist-fault
check-mbist-top: check-top-netlist check-bank-netlist $(CHECK_CELL_MODELS)
	$(MBIST_SIM) --netlist $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) --work $(CHECKS_BUILD)/mbist_sim/hfe_top

# The top over a bank whose bist_run port reaches nothing must fail.
MBIST_FAULT := $(CHECKS_CASES)/mbist_sim/run_cut.tcl

check-mbist-fault: check-top-netlist $(CHECK_CELL_MODELS)
	@netlist=$(CHECKS_BUILD)/mbist_sim/run_cut/hfe_bank.v; \
	$(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-fault-netlist \
	    CHECK_FAULT=$(MBIST_FAULT) CHECK_FAULT_NETLIST=$$netlist || exit 1; \
	if $(MBIST_SIM) --netlist $(CHECK_TOP_NETLIST) $$netlist --work $(CHECKS_BUILD)/mbist_sim/run_cut \
	    > $(CHECKS_BUILD)/mbist_sim/run_cut.log 2>&1; then \
	    echo "FAIL  mbist_sim.py passed the planted run_cut"; exit 1; \
	fi; \
	found=$$(grep -m1 '^FAIL  clean run: MBIST_STATUS.* read x' $(CHECKS_BUILD)/mbist_sim/run_cut.log); \
	test -n "$$found" || { echo "FAIL  mbist_sim.py missed the planted run_cut"; tail -n 5 $(CHECKS_BUILD)/mbist_sim/run_cut.log; exit 1; }; \
	echo "ok    run_cut: $${found#FAIL  }"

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
	    > $(2) 2>&1; status=$$?; grep -E "^(clock_tree|clock port|Sinks|clk|  sources|  macros|cfg_clk|blocks|ok|FAIL)" $(2); exit $$status
endef

# A routed database is timed on the flow's own extraction of it, and an
# earlier one on placement estimates.
clock_spefs = $(if $(filter final,$(1)),. $(2)/final.spef)

CHECK_BANK_CLOCK_DATABASE := $(BANK_BUILD)/$(CHECK_BANK_CLOCK_STAGE).odb
CLOCK_BANK_ENV := HFE_CLOCK_TOP=hfe_bank HFE_CLOCK_DATABASE=$(CHECK_BANK_CLOCK_DATABASE) \
                  HFE_CLOCK_SDC=$(BANK_SDC) \
                  HFE_CLOCK_SPEFS="$(call clock_spefs,$(CHECK_BANK_CLOCK_STAGE),$(BANK_BUILD))"

.PHONY: check-clock-bank check-clock-top check-clock-flat check-clock-faults
check-clock-bank:
	$(call check_database,$(CHECK_BANK_CLOCK_DATABASE))
	$(call clock_tree,bank,hfe_bank.log,$(CLOCK_BANK_ENV) HFE_CLOCK_CASE=)

check-clock-top:
	$(call check_database,$(TOP_BUILD)/$(CHECK_TOP_CLOCK_STAGE).odb)
	$(call clock_tree,top,hfe_top.log,HFE_CLOCK_TOP=hfe_top HFE_CLOCK_CASE= \
	    HFE_CLOCK_DATABASE=$(TOP_BUILD)/$(CHECK_TOP_CLOCK_STAGE).odb \
	    HFE_CLOCK_SPEFS="$(call clock_spefs,$(CHECK_TOP_CLOCK_STAGE),$(TOP_BUILD))" \
	    HFE_CLOCK_SDC=$(HFE_ROOT)/constraints/hfe_top.func.sdc HFE_CLOCK_BLOCKS=hfe_bank \
	    HFE_CLOCK_BLOCK_LIB=$(TOP_BANK_VIEWS)/hfe_bank_ss.lib)

# Flat: the final netlists of both levels, the top's parasitics and each
# bank copy's, all from sign-off's own extraction.
CHECK_TOP_FINAL    ?= $(HFE_BUILD)/signoff/hfe_top/layout/final.v
CHECK_BANK_FINAL   ?= $(HFE_BUILD)/signoff/hfe_bank/layout/final.v
CHECK_TOP_SPEF     ?= $(HFE_BUILD)/signoff/hfe_top/parasitics/SS.spef
CHECK_BANK_SPEF    ?= $(HFE_BUILD)/signoff/hfe_bank/parasitics/SS.spef

check-clock-flat:
	$(call check_files,$(CHECK_TOP_FINAL) $(CHECK_BANK_FINAL) $(CHECK_TOP_SPEF) $(CHECK_BANK_SPEF))
	$(call clock_tree,flat,flat.log,HFE_CLOCK_TOP=hfe_top HFE_CLOCK_CASE= \
	    HFE_CLOCK_NETLISTS="$(CHECK_BANK_FINAL) $(CHECK_TOP_FINAL)" \
	    HFE_CLOCK_SDC=$(HFE_ROOT)/constraints/hfe_top.func.sdc \
	    HFE_CLOCK_SPEFS=". $(CHECK_TOP_SPEF) $(foreach bank,0 1 2 3,u_bank$(bank) $(CHECK_BANK_SPEF))",$(STA))

# An insertion or skew limit tightened below the measured figure, and a
# flop taken off the tree, must each fail.
check-clock-faults:
	$(call check_database,$(CHECK_BANK_CLOCK_DATABASE))
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@for fault in tight_limit tight_skew $(notdir $(basename $(wildcard $(CHECKS_CASES)/clock_tree/*.tcl))); do \
	    case $$fault in \
	        tight_limit) setting="HFE_CLOCK_CASE= HFE_CLOCK_LIMITS='sink 50'";; \
	        tight_skew) setting="HFE_CLOCK_CASE= HFE_CLOCK_LIMITS='skew 10'";; \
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
# Flat timing
# ============================================================================
# Both levels' final netlists and parasitics come from sign-off's own runs
# (OUT/layout/final.v and OUT/parasitics/CORNER.spef), so the flat timing
# reads exactly what each level was signed off with. Every bank copy reads
# the bank's SPEF under its instance path. One corner and one mode a session.
FLAT_TOP_RUN      ?= $(HFE_BUILD)/signoff/hfe_top
FLAT_BANK_RUN     ?= $(HFE_BUILD)/signoff/hfe_bank
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RUN)/parasitics/$(1).spef
FLAT_BANK_SPEF    ?= $(FLAT_BANK_RUN)/parasitics/$(1).spef
FLAT_BANKS        := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_BUILD        := $(CHECKS_BUILD)/flat_timing
FLAT_SESSIONS     := ss-func ss-shift ff-func ff-shift

# Kit corner of each Liberty corner, as sign-off names its parasitics
flat_spef_corner = $(if $(filter ss,$(1)),SS,FF)

# $(1): files that must exist
define check_files
	@for file in $(1); do test -f $$file || { echo "FAIL  $$file does not exist"; exit 1; }; done
endef

# $(1): corner, $(2): mode, $(3): session name, $(4): planted fault
define flat_timing
	$(call check_files,$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(call FLAT_TOP_SPEF,$(call flat_spef_corner,$(1))) \
	    $(call FLAT_BANK_SPEF,$(call flat_spef_corner,$(1))))
	mkdir -p $(FLAT_BUILD)
	cd $(FLAT_BUILD) && HFE_FLAT_CORNER=$(1) HFE_FLAT_MODE=$(2) HFE_FLAT_CASE=$(4) \
	HFE_FLAT_TOP=hfe_top HFE_FLAT_BLOCK=hfe_bank HFE_FLAT_REPORT=$(FLAT_BUILD)/$(3).rpt \
	HFE_FLAT_NETLISTS="$(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST)" \
	HFE_FLAT_SDC=$(HFE_ROOT)/constraints/hfe_top.$(2).sdc \
	HFE_FLAT_SPEFS=". $(call FLAT_TOP_SPEF,$(call flat_spef_corner,$(1))) \
	    $(foreach bank,$(FLAT_BANKS),$(bank) $(call FLAT_BANK_SPEF,$(call flat_spef_corner,$(1))))" \
	    $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(HFE_ROOT)/scripts/flat_timing.tcl \
	    > $(3).log 2>&1; status=$$?; grep -E "^(flat_timing|parasitics|Paths|all|top to|u_bank|through|worst|paths|ok|FAIL)" $(3).log; \
	    test $$status -eq 0 -a -n "$$(grep '^flat_timing: PASS' $(3).log)"
endef

.PHONY: check-flat-timing check-flat-timing-faults $(addprefix check-flat-timing-,$(FLAT_SESSIONS))
$(addprefix check-flat-timing-,$(FLAT_SESSIONS)): check-flat-timing-%:
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$*,)

# Every session runs, and the check fails if any of them failed.
check-flat-timing:
	@failed=; for session in $(FLAT_SESSIONS); do \
	    $(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-flat-timing-$$session || failed="$$failed $$session"; \
	done; \
	test -z "$$failed" || { echo "FAIL  flat timing failed in$$failed"; exit 1; }

# A bank copy without its parasitics, and a core clock period cut to 400 ps,
# must each fail.
FLAT_FAULTS := $(notdir $(basename $(wildcard $(CHECKS_CASES)/flat_timing/*.tcl)))

check-flat-timing-faults:
	@for fault in $(FLAT_FAULTS); do \
	    $(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-flat-timing-case FLAT_CASE=$$fault \
	        > $(FLAT_BUILD)/$$fault.out 2>&1 && { echo "FAIL  flat_timing.tcl passed $$fault"; exit 1; }; \
	    expected=$$(awk -v name=$$fault '$$1 == name { sub(/^[^ ]+ +/, ""); print }' $(CHECKS_CASES)/flat_timing/expected.txt); \
	    found=$$(grep -m1 -F "$$expected" $(FLAT_BUILD)/$$fault.log); \
	    test -n "$$expected" -a -n "$$found" || { echo "FAIL  flat_timing.tcl missed the planted $$fault"; tail -n 5 $(FLAT_BUILD)/$$fault.out; exit 1; }; \
	    echo "ok    $$fault: $${found#FAIL  }"; \
	done

.PHONY: check-flat-timing-case
check-flat-timing-case:
	@mkdir -p $(FLAT_BUILD)
	$(call flat_timing,ss,func,$(FLAT_CASE),$(CHECKS_CASES)/flat_timing/$(FLAT_CASE).tcl)

# ============================================================================
# IR drop at 1.25 times power
# ============================================================================
# Each level is solved on sign-off's exported database with the power of its
# own sign-off run, scaled by 1.25, and every macro at 2.5 mW, as the
# requirements fix the load. The specification's 1.8% at the top and 0.6% in
# a bank, at the workload's power, are 2.25% and 0.75% at 1.25 times, and
# their sum is the requirements' 3% per rail. The top adds the bank's own
# worst drop to its drop at each bank copy's pins.
IR_TOP_RUN       ?= $(HFE_BUILD)/signoff/hfe_top
IR_BANK_RUN      ?= $(HFE_BUILD)/signoff/hfe_bank
IR_TOP_DATABASE  ?= $(IR_TOP_RUN)/layout/final.odb
IR_BANK_DATABASE ?= $(IR_BANK_RUN)/layout/final.odb
IR_TOP_POWER     ?= $(IR_TOP_RUN)/power/instances.tsv
IR_BANK_POWER    ?= $(IR_BANK_RUN)/power/instances.tsv
IR_BUMPS         ?= $(TOP_BUILD)/bumps.csv
IR_BUILD         := $(CHECKS_BUILD)/ir_drop
IR_SCALE         := 1.25
IR_MACRO_MW      := 2.5
IR_BANK_PCT      := 0.75
IR_TOP_PCT       := 2.25
IR_TOTAL_PCT     := 3.0

# $(1): run name, $(2): environment of the level, $(3): planted fault
define ir_drop
	mkdir -p $(IR_BUILD)/$(1)
	cd $(IR_BUILD) && HFE_IR_WORK=$(IR_BUILD)/$(1) HFE_IR_CASE=$(3) \
	HFE_IR_SCALE=$(IR_SCALE) HFE_IR_MACRO=$(HFE_MACRO) HFE_IR_MACRO_MW=$(IR_MACRO_MW) $(2) \
	    $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(HFE_ROOT)/scripts/ir_drop.tcl \
	    > $(1).log 2>&1; status=$$?; grep -E "^(ir_drop|power|sources|Rail|VDD|VSS|bump report|FAIL)" $(1).log; \
	    test $$status -eq 0 -a -n "$$(grep '^ir_drop: PASS' $(1).log)"
endef

IR_BANK_ENV = HFE_IR_DATABASE=$(IR_BANK_DATABASE) HFE_IR_POWER=$(IR_BANK_POWER) HFE_IR_LIMIT_PCT=$(IR_BANK_PCT)

# Each bump feeds its rail's M9 straps under its pad at their crossings with
# the rail's M8 strap, so a source as wide as a strap covers each crossing.
# The top's run also writes the bump report (hfe_top/bump_report.txt).
IR_TOP_ENV = HFE_IR_DATABASE=$(IR_TOP_DATABASE) HFE_IR_POWER=$(IR_TOP_POWER) HFE_IR_LIMIT_PCT=$(IR_TOP_PCT) \
             HFE_IR_TOTAL_PCT=$(IR_TOTAL_PCT) HFE_IR_BUMPS=$(IR_BUMPS) HFE_IR_SOURCE_SIZE=$(TOP_BUMP_STRAP) \
             HFE_IR_BUMP_PITCH=$(TOP_BUMP_PITCH) HFE_IR_BLOCK=hfe_bank HFE_IR_BLOCK_POWER=$(IR_BANK_POWER) \
             HFE_IR_BLOCK_RESULT=$(IR_BUILD)/hfe_bank/result.txt
IR_BUMP_REPORT := $(IR_BUILD)/hfe_top/bump_report.txt

.PHONY: check-ir check-ir-bank check-ir-top check-ir-faults bump-report
check-ir-bank:
	$(call check_files,$(IR_BANK_DATABASE) $(IR_BANK_POWER))
	rm -f $(IR_BUILD)/hfe_bank/result.txt
	$(call ir_drop,hfe_bank,$(IR_BANK_ENV),)

# The top reads the bank's result of the last check-ir-bank, which is
# written whether the bank passed or not.
IR_TOP_FILES := $(IR_TOP_DATABASE) $(IR_TOP_POWER) $(IR_BUMPS) $(IR_BUILD)/hfe_bank/result.txt

check-ir-top:
	$(call check_files,$(IR_TOP_FILES))
	$(call ir_drop,hfe_top,$(IR_TOP_ENV),)

check-ir:
	@failed=; for level in bank top; do \
	    $(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-ir-$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "FAIL  IR drop failed at$$failed"; exit 1; }

# The report is written whenever its figures can all be computed, also where
# a drop is above its limit, and the target then fails as check-ir does.
bump-report:
	@rm -f $(IR_BUMP_REPORT)
	@$(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-ir; status=$$?; \
	test -f $(IR_BUMP_REPORT) || { echo "FAIL  no bump report in $(IR_BUMP_REPORT)"; exit 1; }; \
	cat $(IR_BUMP_REPORT); exit $$status

# The bank with its power raised twentyfold, and the bank with one rail's M5
# straps cut over its middle, must each fail, and so must the top with one
# bump of the array left out (cases named bump_*, run on the top).
IR_FAULTS := $(notdir $(basename $(wildcard $(CHECKS_CASES)/ir_drop/*.tcl)))

check-ir-faults:
	$(call check_files,$(IR_BANK_DATABASE) $(IR_BANK_POWER))
	$(if $(filter bump_%,$(IR_FAULTS)),$(call check_files,$(IR_TOP_FILES)))
	@for fault in $(IR_FAULTS); do \
	    $(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/checks.mk check-ir-case IR_CASE=$$fault \
	        > $(IR_BUILD)/$$fault.out 2>&1 && { echo "FAIL  ir_drop.tcl passed $$fault"; exit 1; }; \
	    expected=$$(awk -v name=$$fault '$$1 == name { sub(/^[^ ]+ +/, ""); print }' $(CHECKS_CASES)/ir_drop/expected.txt); \
	    found=$$(grep -m1 -F "$$expected" $(IR_BUILD)/$$fault.log); \
	    test -n "$$expected" -a -n "$$found" || { echo "FAIL  ir_drop.tcl missed the planted $$fault"; tail -n 5 $(IR_BUILD)/$$fault.out; exit 1; }; \
	    echo "ok    $$fault: $${found#FAIL  }"; \
	done

.PHONY: check-ir-case
check-ir-case:
	$(call ir_drop,$(IR_CASE),$(if $(filter bump_%,$(IR_CASE)),$(IR_TOP_ENV),$(IR_BANK_ENV)),$(CHECKS_CASES)/ir_drop/$(IR_CASE).tcl)

# ============================================================================
# All checks
# ============================================================================
.PHONY: checks-bank checks-top checks-faults
checks-bank: check-scan-bank check-reset-bank check-vt-bank check-clock-bank
checks-top: check-scan-top check-reset-top check-mbist-top check-vt-top check-clock-top check-clock-flat \
            check-flat-timing check-ir
checks-faults: check-scan-faults check-reset-fault check-mbist-fault check-vt-fault check-clock-faults \
               check-flat-timing-faults check-ir-faults
