# ============================================================================
# flow.mk : synthesis and physical stages of the bank partition
# ============================================================================

HFE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HFE_BUILD := $(HFE_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

include $(HFE_ROOT)/flow/common/platform.mk
include $(HFE_ROOT)/flow/bank/settings.mk

export FLOW_HOME
export $(filter BANK_%,$(.VARIABLES))

# ============================================================================
# Bank synthesis (ORFS)
# ============================================================================
BANK_BUILD   := $(HFE_BUILD)/hfe_bank
BANK_RTL     := $(addprefix $(HFE_ROOT)/rtl/, \
                  hfe_bank.sv \
                  $(filter-out hfe_bank.sv,$(notdir $(wildcard $(HFE_ROOT)/rtl/hfe_bank*.sv))) \
                  hfe_sram_128x64.sv hfe_clock_gate.sv hfe_mbist.sv)
BANK_ORFS    := $(BANK_BUILD)/orfs
BANK_DEPTHS  ?= 10 12 14 16
BANK_SDC     := $(HFE_ROOT)/constraints/hfe_bank.func.sdc

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin. The own stages read it too.
HFE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export HFE_DONT_USE

# $(1): flow variant, $(2): RTL files
define bank_orfs_synth
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(HFE_ROOT)/flow/bank/config.mk \
	    WORK_HOME=$(BANK_ORFS) FLOW_VARIANT=$(1) \
	    HFE_BANK_RTL="$(2)" HFE_VT_LIST="$(HFE_VT_LIST)" \
	    DONT_USE_CELLS="$(HFE_DONT_USE)" NUM_CORES=$(HFE_THREADS) \
	    synth
endef

bank_netlist = $(BANK_ORFS)/results/asap7/hfe_bank/$(1)/1_2_yosys.v

$(BANK_BUILD)/synth.v: $(BANK_RTL) $(BANK_SDC) $(HFE_ROOT)/flow/bank/config.mk $(HFE_MACRO_LEF) $(HFE_MACRO_LIB)
	mkdir -p $(BANK_BUILD)/logs
	/usr/bin/time -f "synth %e s" -o $(BANK_BUILD)/logs/synth.time \
	    $(call bank_orfs_synth,base,$(BANK_RTL))
	cp $(call bank_netlist,base) $@
	$(PYTHON) $(HFE_ROOT)/flow/common/synth_cells.py --top hfe_bank --netlist base=$@ \
	    $(foreach depth,$(BANK_DEPTHS),$(if $(wildcard $(BANK_BUILD)/depth$(depth)/synth.v),--netlist depth$(depth)=$(BANK_BUILD)/depth$(depth)/synth.v)) \
	    --output $(BANK_BUILD)/synth_cells.txt

.PHONY: bank-synth
bank-synth: $(BANK_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Request queue depths
# ----------------------------------------------------------------------------
# Each depth is synthesized from a run-time copy of the RTL whose default
# REQ_QUEUE_DEPTH is edited. The committed RTL is never changed.

$(BANK_BUILD)/depth%/synth.v: $(BANK_RTL) $(BANK_SDC) $(HFE_ROOT)/flow/bank/config.mk $(HFE_MACRO_LEF) $(HFE_MACRO_LIB)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl $(BANK_BUILD)/logs
	cp $(BANK_RTL) $(@D)/rtl/
	sed -i -E 's/(parameter int REQ_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' $(@D)/rtl/hfe_bank.sv
	grep -Eq 'parameter int REQ_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$*\b' $(@D)/rtl/hfe_bank.sv
	/usr/bin/time -f "synth depth $* %e s" -o $(BANK_BUILD)/logs/synth_depth$*.time \
	    $(call bank_orfs_synth,depth$*,$(addprefix $(@D)/rtl/,$(notdir $(BANK_RTL))))
	cp $(call bank_netlist,depth$*) $@

.PHONY: bank-synth-depths
bank-synth-depths: $(foreach depth,$(BANK_DEPTHS),$(BANK_BUILD)/depth$(depth)/synth.v)
	$(PYTHON) $(HFE_ROOT)/flow/common/synth_cells.py --top hfe_bank \
	    $(if $(wildcard $(BANK_BUILD)/synth.v),--netlist base=$(BANK_BUILD)/synth.v) \
	    $(foreach depth,$(BANK_DEPTHS),--netlist depth$(depth)=$(BANK_BUILD)/depth$(depth)/synth.v) \
	    --output $(BANK_BUILD)/synth_cells.txt

# ============================================================================
# Bank physical stages (OpenROAD)
# ============================================================================
# Each stage reads the database of the one before and writes its own, so a
# change restarts the flow at the stage that changed.
BANK_STAGES  := floorplan macros taps pins pdn scan place_global repair place_detail
BANK_COMMON  := $(HFE_ROOT)/flow/common/setup.tcl $(HFE_ROOT)/flow/bank/settings.mk $(BANK_SDC) \
                $(HFE_ROOT)/flow/bank/ideal_clock.tcl
OPENROAD     ?= openroad
# The bank's stages run on a fixed number of threads, since placement,
# repair and routing repeat exactly only at the same count.
BANK_THREADS ?= 8

export HFE_STAGE_DIR := $(BANK_BUILD)

# $(1): stage, $(2): script, $(3): environment of the session
define bank_openroad
	mkdir -p $(BANK_BUILD)/logs
	cd $(BANK_BUILD) && HFE_THREADS=$(BANK_THREADS) $(3) /usr/bin/time -f "$(1) %e s %M kB" -o logs/$(1).time \
	    $(OPENROAD) -no_init -no_splash -threads $(BANK_THREADS) -exit $(2) \
	    > logs/$(1).log 2>&1 || { tail -n 40 logs/$(1).log; exit 1; }
	tail -n 3 $(BANK_BUILD)/logs/$(1).log
endef

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/synth.v $(HFE_ROOT)/flow/bank/floorplan.tcl $(BANK_COMMON)
	$(call bank_openroad,floorplan,$(HFE_ROOT)/flow/bank/floorplan.tcl)

$(BANK_BUILD)/macros.odb: $(BANK_BUILD)/floorplan.odb $(HFE_ROOT)/flow/bank/macros.tcl $(BANK_COMMON)
	$(call bank_openroad,macros,$(HFE_ROOT)/flow/bank/macros.tcl)

$(BANK_BUILD)/taps.odb: $(BANK_BUILD)/macros.odb $(HFE_ROOT)/flow/bank/taps.tcl $(BANK_COMMON)
	$(call bank_openroad,taps,$(HFE_ROOT)/flow/bank/taps.tcl)

$(BANK_BUILD)/pins.odb: $(BANK_BUILD)/taps.odb $(HFE_ROOT)/flow/bank/pins.tcl $(BANK_COMMON)
	$(call bank_openroad,pins,$(HFE_ROOT)/flow/bank/pins.tcl)

$(BANK_BUILD)/pdn.odb: $(BANK_BUILD)/pins.odb $(HFE_ROOT)/flow/bank/pdn.tcl $(BANK_COMMON)
	$(call bank_openroad,pdn,$(HFE_ROOT)/flow/bank/pdn.tcl)

$(BANK_BUILD)/scan.odb: $(BANK_BUILD)/pdn.odb $(HFE_ROOT)/flow/bank/scan.tcl $(HFE_ROOT)/flow/common/scan.tcl $(BANK_COMMON)
	$(call bank_openroad,scan,$(HFE_ROOT)/flow/bank/scan.tcl)

$(BANK_BUILD)/place_global.odb: $(BANK_BUILD)/scan.odb $(HFE_ROOT)/flow/bank/place_global.tcl $(HFE_ROOT)/flow/common/scan.tcl $(BANK_COMMON)
	$(call bank_openroad,place_global,$(HFE_ROOT)/flow/bank/place_global.tcl)

$(BANK_BUILD)/repair.odb: $(BANK_BUILD)/place_global.odb $(HFE_ROOT)/flow/bank/repair.tcl $(BANK_COMMON)
	$(call bank_openroad,repair,$(HFE_ROOT)/flow/bank/repair.tcl)

$(BANK_BUILD)/place_detail.odb: $(BANK_BUILD)/repair.odb $(HFE_ROOT)/flow/bank/place_detail.tcl $(BANK_COMMON)
	$(call bank_openroad,place_detail,$(HFE_ROOT)/flow/bank/place_detail.tcl)

.PHONY: $(addprefix bank-,$(BANK_STAGES)) bank-place
$(foreach stage,$(BANK_STAGES),$(eval bank-$(stage): $(BANK_BUILD)/$(stage).odb))

bank-place: bank-place_detail bank-report

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and final database
# ----------------------------------------------------------------------------
# These stages are shared with the top in flow/common and take the bank's
# values from settings.mk under the BANK_ prefix. Repair may change the
# flavour and size of the clock gates, which it never adds.
BANK_ROUTE_STAGES := cts global_route detail_route fill eco final
# The request queue's entry gates and registers are clocked this many ps
# after the registers' mean (flow/common/stages.tcl). Their enables and data
# come from the request ports, whose budget counts from the mean, and the
# gates' enables missed setup by up to 14.0 ps on the global routes without.
BANK_GATE_COPY_LATE := 25
BANK_STAGE_ENV    := HFE_LEVEL=BANK HFE_SDC=$(BANK_SDC) HFE_DONT_USE="$(filter-out ICG*,$(HFE_DONT_USE))" \
                     BANK_GATE_COPY_LATE=$(BANK_GATE_COPY_LATE)
BANK_STAGE_COMMON := $(BANK_COMMON) $(HFE_ROOT)/flow/common/stages.tcl

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/place_detail.odb $(HFE_ROOT)/flow/common/cts.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,cts,$(HFE_ROOT)/flow/common/cts.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=place_detail)

$(BANK_BUILD)/global_route.odb: $(BANK_BUILD)/cts.odb $(HFE_ROOT)/flow/common/global_route.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,global_route,$(HFE_ROOT)/flow/common/global_route.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=cts)

$(BANK_BUILD)/detail_route.odb: $(BANK_BUILD)/global_route.odb $(HFE_ROOT)/flow/common/detail_route.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,detail_route,$(HFE_ROOT)/flow/common/detail_route.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=global_route)

$(BANK_BUILD)/fill.odb: $(BANK_BUILD)/detail_route.odb $(HFE_ROOT)/flow/common/fill.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,fill,$(HFE_ROOT)/flow/common/fill.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=detail_route)

$(BANK_BUILD)/fill.spef: $(BANK_BUILD)/fill.odb $(HFE_ROOT)/flow/common/extract.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,extract,$(HFE_ROOT)/flow/common/extract.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=fill HFE_SPEF=$@)

# The ECO is repaired on a copy without wires, and the changes are then
# applied to the routed database (flow/common/eco_repair.tcl, eco.tcl).
$(BANK_BUILD)/eco_changes.txt: $(BANK_BUILD)/fill.odb $(BANK_BUILD)/fill.spef $(HFE_ROOT)/flow/common/eco_repair.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,eco_repair,$(HFE_ROOT)/flow/common/eco_repair.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=fill HFE_SPEF=$(BANK_BUILD)/fill.spef HFE_ECO_CHANGES=$@)

$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/fill.odb $(BANK_BUILD)/eco_changes.txt $(HFE_ROOT)/flow/common/eco.tcl $(HFE_ROOT)/flow/common/eco_apply.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,eco,$(HFE_ROOT)/flow/common/eco.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=fill HFE_ECO_CHANGES=$(BANK_BUILD)/eco_changes.txt)

# ECO round on the filled route's extraction that routes only the nets it
# changed (flow/common/eco_round.tcl). It does not feed the final database
# yet, since its route leaves violations (runs/bank_eco2.rst). A changed
# net is estimated from placement with these wire values, in kohm and fF
# per um: the kit's signal wire (0.0323 kohm, 0.173 fF) gave 0.57 of the
# extracted resistance and 0.99 of the capacitance, median over the filled
# route's nets of 2 to 100 pins. Its route ends after three passes over the
# violations.
BANK_ECO_ENV := BANK_ECO_SIGNAL_RES=0.0567 BANK_ECO_SIGNAL_CAP=0.173 BANK_ECO_ROUTE_PASSES=3

$(BANK_BUILD)/eco_round.odb: $(BANK_BUILD)/fill.odb $(BANK_BUILD)/fill.spef $(HFE_ROOT)/flow/common/eco_round.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,eco_round,$(HFE_ROOT)/flow/common/eco_round.tcl,$(BANK_STAGE_ENV) $(BANK_ECO_ENV) HFE_FROM_STAGE=fill HFE_SPEF=$(BANK_BUILD)/fill.spef HFE_TO_STAGE=eco_round)

.PHONY: bank-eco-round
bank-eco-round: $(BANK_BUILD)/eco_round.odb

# The final database comes from the filled route. The ECO stage repairs on
# global-route estimates, which read slower than the routed extraction, and
# took the bank from -29.0 ps to -50.8 ps of setup (runs/bank_eco2.rst) in
# 82 minutes. The round on the extraction leaves about 1,000 router
# violations with nets unrouted, so neither feeds the final database, and
# setup and slew are closed before routing instead (runs/bank_closure.rst).
# BANK_FINAL_FROM = eco brings the stage back.
BANK_FINAL_FROM ?= fill

$(BANK_BUILD)/final.odb: $(BANK_BUILD)/$(BANK_FINAL_FROM).odb $(HFE_ROOT)/flow/common/final.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,final,$(HFE_ROOT)/flow/common/final.tcl,$(BANK_STAGE_ENV) HFE_FROM_STAGE=$(BANK_FINAL_FROM))

$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_BUILD)/final.spef: $(BANK_BUILD)/final.odb

.PHONY: $(addprefix bank-,$(BANK_ROUTE_STAGES))
$(foreach stage,$(BANK_ROUTE_STAGES),$(eval bank-$(stage): $(BANK_BUILD)/$(stage).odb))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The register file has no layout in the kit, so its cell stays empty.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HFE_CELL_GDS   := $(foreach vt,$(HFE_VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.def $(HFE_ROOT)/flow/common/stream.py
	/usr/bin/time -f "stream %e s %M kB" -o $(BANK_BUILD)/logs/stream.time \
	    $(KLAYOUT_PYTHON) $(HFE_ROOT)/flow/common/stream.py --def $< --design hfe_bank \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(HFE_TECH_LEF) $(HFE_CELL_LEFS) $(HFE_MACRO_LEF) \
	    --gds $(HFE_CELL_GDS) --allow-empty '$(HFE_MACRO)' --output $@ \
	    > $(BANK_BUILD)/logs/stream.log 2>&1 || { tail -n 20 $(BANK_BUILD)/logs/stream.log; exit 1; }
	tail -n 2 $(BANK_BUILD)/logs/stream.log

$(BANK_BUILD)/hfe_bank_routed.png: $(BANK_BUILD)/final.gds $(HFE_ROOT)/flow/common/routed_image.py
	$(KLAYOUT_PYTHON) $(HFE_ROOT)/flow/common/routed_image.py --gds $< --output $@

.PHONY: bank-gds bank-image bank-final
bank-gds: $(BANK_BUILD)/final.gds
bank-image: $(BANK_BUILD)/hfe_bank_routed.png
bank-final: bank-gds bank-views bank-image

# ----------------------------------------------------------------------------
# Reports, picture and abstract
# ----------------------------------------------------------------------------
$(BANK_BUILD)/reports/timing_func.txt: $(BANK_BUILD)/place_detail.odb $(HFE_ROOT)/flow/bank/report.tcl $(BANK_COMMON)
	mkdir -p $(@D)
	$(call bank_openroad,report_func,$(HFE_ROOT)/flow/bank/report.tcl,HFE_REPORT_MODE=func)
	$(call bank_openroad,report_shift,$(HFE_ROOT)/flow/bank/report.tcl,HFE_REPORT_MODE=shift)
	cat $(BANK_BUILD)/reports/timing_func.txt $(BANK_BUILD)/reports/timing_shift.txt $(BANK_BUILD)/reports/area.txt

$(BANK_BUILD)/hfe_bank_placed.png: $(BANK_BUILD)/place_detail.odb $(HFE_ROOT)/flow/common/image.py
	$(PYTHON) $(HFE_ROOT)/flow/common/image.py --def $(BANK_BUILD)/place_detail.def \
	    --lef $(HFE_CELL_LEFS) $(HFE_MACRO_LEF) --output $@

.PHONY: bank-report
bank-report: $(BANK_BUILD)/reports/timing_func.txt $(BANK_BUILD)/hfe_bank_placed.png

BANK_VIEWS := $(BANK_BUILD)/views

$(BANK_VIEWS)/hfe_bank.views.sdc: $(BANK_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Views come from the final database with its extracted parasitics, one
# corner a session.
$(BANK_VIEWS)/hfe_bank_%.lib: $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef $(BANK_VIEWS)/hfe_bank.views.sdc $(HFE_ROOT)/flow/common/views.tcl $(BANK_STAGE_COMMON)
	$(call bank_openroad,views_$*,$(HFE_ROOT)/flow/common/views.tcl,\
	    HFE_VIEW_CORNER=$* HFE_VIEW_STAGE=final HFE_VIEW_DESIGN=hfe_bank \
	    HFE_VIEW_SDC=$(BANK_VIEWS)/hfe_bank.views.sdc HFE_VIEW_DIR=$(BANK_VIEWS) \
	    HFE_VIEW_SPEF=$(BANK_BUILD)/final.spef)

$(BANK_VIEWS)/hfe_bank.lef: $(BANK_VIEWS)/hfe_bank_ss.lib

.PHONY: bank-views
bank-views: $(BANK_VIEWS)/hfe_bank_ss.lib $(BANK_VIEWS)/hfe_bank_tt.lib $(BANK_VIEWS)/hfe_bank_ff.lib

# ============================================================================
# Checks
# ============================================================================
# The flow's own checks on the globally placed bank: constraints in both
# modes, macro legality and the supply network.
BANK_CHECKED := place_global

# $(1): planted fault, empty for none
define bank_checks
	$(call bank_openroad,checks_func$(if $(1),_$(notdir $(basename $(1)))),$(HFE_ROOT)/flow/common/checks.tcl,\
	    HFE_CHECK_STAGE=$(BANK_CHECKED) HFE_CHECK_CASE=$(1) HFE_CHECK_GRID_FIXED_ONLY=1 \
	    HFE_CHECK_SDC=$(BANK_SDC) HFE_CHECK_DATABASE=1 HFE_CHECK_RELEASE=)
	$(call bank_openroad,checks_shift$(if $(1),_$(notdir $(basename $(1)))),$(HFE_ROOT)/flow/common/checks.tcl,\
	    HFE_CHECK_STAGE=$(BANK_CHECKED) HFE_CHECK_CASE=$(1) HFE_CHECK_GRID_FIXED_ONLY=1 \
	    HFE_CHECK_SDC=$(HFE_ROOT)/constraints/hfe_bank.shift.sdc HFE_CHECK_DATABASE=0 HFE_CHECK_RELEASE=scan_en)
endef

.PHONY: bank-checks
bank-checks: $(BANK_BUILD)/$(BANK_CHECKED).odb
	$(call bank_checks,)

# Each planted fault must make the checks fail.
BANK_FAULTS := $(wildcard $(HFE_ROOT)/tests/cases/flow_checks/*.tcl)

.PHONY: bank-checks-faults
bank-checks-faults: $(BANK_BUILD)/$(BANK_CHECKED).odb
	@for fault in $(BANK_FAULTS); do \
	    log=$(BANK_BUILD)/logs/fault_$$(basename $$fault .tcl).log; \
	    $(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/flow.mk bank-checks-case HFE_FAULT=$$fault > $$log 2>&1; \
	    found=$$(grep -h -m1 'HFE-CHECK FAIL' $$log); \
	    if [ -z "$$found" ]; then echo "FAIL  $$(basename $$fault): the checks did not find it"; exit 1; fi; \
	    echo "ok    $$(basename $$fault): $${found#HFE-CHECK FAIL }"; \
	done

.PHONY: bank-checks-case
bank-checks-case: $(BANK_BUILD)/$(BANK_CHECKED).odb
	$(call bank_checks,$(HFE_FAULT))

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) $(HFE_ROOT)/scripts/check_floorplan.py \
    --settings $(HFE_ROOT)/flow/bank/settings.mk \
    --lef $(HFE_TECH_LEF) $(HFE_CELL_LEFS) $(HFE_MACRO_LEF)

.PHONY: bank-check-floorplan
bank-check-floorplan: $(BANK_BUILD)/$(BANK_CHECKED).odb
	$(CHECK_FLOORPLAN) --floorplan $(BANK_BUILD)/floorplan.def --placed $(BANK_BUILD)/$(BANK_CHECKED).def

# The planted bad floorplan must fail.
CHECK_FLOORPLAN_CASE := $(HFE_ROOT)/tests/cases/check_floorplan

.PHONY: check-floorplan-fault
check-floorplan-fault:
	@mkdir -p $(HFE_BUILD)
	@if $(CHECK_FLOORPLAN) --floorplan $(CHECK_FLOORPLAN_CASE)/bad.def \
	        --placed $(CHECK_FLOORPLAN_CASE)/bad.def > $(HFE_BUILD)/check_floorplan_fault.log 2>&1; then \
	    echo "FAIL  check_floorplan.py passed the bad floorplan"; exit 1; \
	fi
	@for area in $$(grep -v "^#" $(CHECK_FLOORPLAN_CASE)/expected.txt); do \
	    grep -q "^FAIL  $$area:" $(HFE_BUILD)/check_floorplan_fault.log \
	        || { echo "FAIL  check_floorplan.py missed the planted $$area fault"; exit 1; }; \
	    echo "ok    planted $$area fault found"; \
	done

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
.PHONY: bank-ci
bank-ci: bank-checks bank-checks-faults bank-check-floorplan check-floorplan-fault
