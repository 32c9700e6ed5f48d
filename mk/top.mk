# ============================================================================
# top.mk : synthesis and physical stages of hfe_top
# ============================================================================

ifndef HFE_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

include $(HFE_ROOT)/flow/top/settings.mk
include $(HFE_ROOT)/flow/top/route_settings.mk
export $(filter TOP_%,$(.VARIABLES))

TOP_BUILD    := $(HFE_BUILD)/hfe_top
TOP_ORFS     := $(TOP_BUILD)/orfs
TOP_FLOW     := $(HFE_ROOT)/flow/top
TOP_RTL      := $(sort $(wildcard $(HFE_ROOT)/rtl/*.sv))
TOP_SDCS     := $(HFE_ROOT)/constraints/hfe_top.func.sdc $(HFE_ROOT)/constraints/hfe_top.shift.sdc
TOP_COMMON   := $(HFE_ROOT)/flow/common/setup.tcl $(TOP_FLOW)/top_setup.tcl \
                $(TOP_FLOW)/settings.mk $(HFE_ROOT)/constraints/hfe_top.func.sdc

# ============================================================================
# Synthesis (ORFS)
# ============================================================================
# The banks are black boxes here. ABC runs with a short TMPDIR, where it does
# not hang. The front end writes the banks' default parameters on their
# instances, which the timing reader does not take, so they are dropped.
TOP_NETLIST  := $(TOP_BUILD)/synth.v

$(TOP_NETLIST): $(TOP_RTL) $(HFE_ROOT)/constraints/hfe_top.func.sdc $(TOP_FLOW)/config.mk $(HFE_MACRO_LEF) $(HFE_MACRO_LIB)
	mkdir -p $(TOP_BUILD)/logs
	TMPDIR=/tmp /usr/bin/time -f "synth %e s" -o $(TOP_BUILD)/logs/synth.time \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS) \
	    HFE_ROOT=$(HFE_ROOT) HFE_TOP_RTL="$(TOP_RTL)" HFE_VT_LIST="$(HFE_VT_LIST)" \
	    HFE_MACRO_LEF=$(HFE_MACRO_LEF) HFE_MACRO_LIB=$(HFE_MACRO_LIB) \
	    DONT_USE_CELLS="$(HFE_DONT_USE)" NUM_CORES=$(HFE_THREADS) \
	    $(TOP_ORFS)/results/asap7/hfe_top/base/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	perl -0pe 's/\bhfe_bank\s*#\((?:[^()]|\([^()]*\))*\)\s*(u_bank\d+)/hfe_bank $$1/g' \
	    $(TOP_ORFS)/results/asap7/hfe_top/base/1_2_yosys.v > $@
	$(PYTHON) $(HFE_ROOT)/flow/common/synth_cells.py --top hfe_top \
	    --netlist base=$@ --output $(TOP_BUILD)/synth_cells.txt

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# ============================================================================
# Bank views
# ============================================================================
# The bank's own placed views are used once they exist. Before that, an
# estimate of planned size is made from the bank's synthesized netlist, for
# floorplanning only.
TOP_BANK_REAL_LEF := $(HFE_BUILD)/hfe_bank/views/hfe_bank.lef
TOP_BANK_ESTIMATE := $(TOP_BUILD)/bank_estimate

ifneq ($(wildcard $(TOP_BANK_REAL_LEF)),)
TOP_BANK_VIEWS := $(HFE_BUILD)/hfe_bank/views
else
TOP_BANK_VIEWS := $(TOP_BANK_ESTIMATE)
endif

$(TOP_BANK_ESTIMATE)/hfe_bank.sdc: $(HFE_ROOT)/constraints/hfe_bank.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The bank's netlist is read as it stands and never rebuilt from here, so
# that a top run does not restart the bank's own synthesis.
$(TOP_BANK_ESTIMATE)/hfe_bank.lef: $(TOP_BANK_ESTIMATE)/hfe_bank.sdc $(TOP_FLOW)/bank_estimate.tcl
	test -f $(HFE_BUILD)/hfe_bank/synth.v || { echo "make bank-synth first"; exit 1; }
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && HFE_STAGE_DIR=$(TOP_BUILD) \
	HFE_TOP_BANK_NETLIST=$(HFE_BUILD)/hfe_bank/synth.v \
	HFE_TOP_BANK_SDC=$(TOP_BANK_ESTIMATE)/hfe_bank.sdc \
	HFE_TOP_BANK_ESTIMATE_DIR=$(TOP_BANK_ESTIMATE) \
	    $(OPENROAD) -no_init -no_splash -threads $(HFE_THREADS) -exit $(TOP_FLOW)/bank_estimate.tcl \
	    > logs/bank_estimate.log 2>&1 || { tail -n 40 logs/bank_estimate.log; exit 1; }

.PHONY: top-bank-estimate
top-bank-estimate: $(TOP_BANK_ESTIMATE)/hfe_bank.lef

# ============================================================================
# Physical stages (OpenROAD)
# ============================================================================
TOP_STAGES   := floorplan pdn scan place
TOP_BANK_ENV := HFE_TOP_BANK_LEF=$(TOP_BANK_VIEWS)/hfe_bank.lef \
                HFE_TOP_BANK_SS_LIB=$(TOP_BANK_VIEWS)/hfe_bank_ss.lib

# $(1): stage, $(2): script
define top_openroad
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && HFE_STAGE_DIR=$(TOP_BUILD) HFE_TOP_NETLIST=$(TOP_NETLIST) $(TOP_BANK_ENV) \
	    /usr/bin/time -f "$(1) %e s %M kB" -o logs/$(1).time \
	    $(OPENROAD) -no_init -no_splash -threads $(HFE_THREADS) -exit $(2) \
	    > logs/$(1).log 2>&1 || { tail -n 40 logs/$(1).log; exit 1; }
	tail -n 3 $(TOP_BUILD)/logs/$(1).log
endef

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_BANK_VIEWS)/hfe_bank.lef $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
	$(call top_openroad,floorplan,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(call top_openroad,pdn,$(TOP_FLOW)/pdn.tcl)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/scan.tcl $(HFE_ROOT)/flow/common/scan.tcl $(TOP_COMMON)
	$(call top_openroad,scan,$(TOP_FLOW)/scan.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(HFE_ROOT)/flow/common/scan.tcl $(TOP_COMMON)
	$(call top_openroad,place,$(TOP_FLOW)/place.tcl)

.PHONY: $(addprefix top-,$(TOP_STAGES))
$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(TOP_BUILD)/$(stage).odb))

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
CHECK_TOP_FLOORPLAN := $(PYTHON) $(HFE_ROOT)/scripts/check_top_floorplan.py \
    --lef $(HFE_TECH_LEF) $(HFE_CELL_LEFS) $(HFE_MACRO_LEF)

.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/floorplan.odb
	$(CHECK_TOP_FLOORPLAN) --bank-lef $(TOP_BANK_VIEWS)/hfe_bank.lef --floorplan $(TOP_BUILD)/floorplan.def

# The planted bad floorplan must fail.
CHECK_TOP_FLOORPLAN_CASE := $(HFE_ROOT)/tests/cases/check_top_floorplan

.PHONY: check-top-floorplan-fault
check-top-floorplan-fault:
	@mkdir -p $(HFE_BUILD)
	@if $(CHECK_TOP_FLOORPLAN) --bank-lef $(CHECK_TOP_FLOORPLAN_CASE)/hfe_bank.lef \
	        --floorplan $(CHECK_TOP_FLOORPLAN_CASE)/bad.def > $(HFE_BUILD)/check_top_floorplan_fault.log 2>&1; then \
	    echo "FAIL  check_top_floorplan.py passed the bad floorplan"; exit 1; \
	fi
	@grep -v "^#" $(CHECK_TOP_FLOORPLAN_CASE)/expected.txt | while read -r area; do \
	    grep -q "^FAIL  $$area:" $(HFE_BUILD)/check_top_floorplan_fault.log \
	        || { echo "FAIL  check_top_floorplan.py missed the planted $$area fault"; exit 1; }; \
	    echo "ok    planted $$area fault found"; \
	done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
$(TOP_BUILD)/hfe_top_placed.png: $(TOP_BUILD)/place.odb $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image.py $(HFE_ROOT)/flow/common/setup.tcl
	$(call top_openroad,image,$(TOP_FLOW)/image.tcl)

.PHONY: top-image
top-image: $(TOP_BUILD)/hfe_top_placed.png

.PHONY: top
top: top-place top-check-floorplan top-image

# ============================================================================
# Clock tree, routing, ECO and final database
# ============================================================================
# The routing stages after global routing are shared with the bank in
# flow/common and take the top's values from settings.mk under the TOP_
# prefix. The bank's timing views come in beside the kit's at both corners.
# When the bank's views or GDS change, the top is run again from its first
# stage that reads them (the clock tree, or the stream).
TOP_ROUTE_STAGES := cts global_route route_hold detail_route fill eco final
TOP_BANK_LIBS    := $(TOP_BANK_VIEWS)/hfe_bank_ss.lib $(TOP_BANK_VIEWS)/hfe_bank_ff.lib
TOP_BANK_GDS     := $(HFE_BUILD)/hfe_bank/final.gds
TOP_STAGE_COMMON := $(TOP_COMMON) $(HFE_ROOT)/flow/common/stages.tcl $(TOP_FLOW)/route_settings.mk
TOP_STAGE_ENV    := HFE_LEVEL=TOP HFE_SDC=$(HFE_ROOT)/constraints/hfe_top.func.sdc \
                    HFE_DONT_USE="$(filter-out SDF* ICG* DFFHQx4*,$(HFE_DONT_USE)) DFF*" \
                    HFE_SS_BLOCK_LIBS=$(TOP_BANK_VIEWS)/hfe_bank_ss.lib \
                    HFE_FF_BLOCK_LIBS=$(TOP_BANK_VIEWS)/hfe_bank_ff.lib

# The stages from the clock tree on run on a fixed number of threads of
# their own, since repair and routing repeat exactly only at one count:
# six for the clock tree, global route and ECO, so that a detailed route
# of eight threads can run beside them, and eight for the detailed route.
TOP_ROUTE_THREADS        ?= 6
TOP_DETAIL_ROUTE_THREADS ?= 8
TOP_THREADS_detail_route  = $(TOP_DETAIL_ROUTE_THREADS)

# $(1): stage, $(2): script, $(3): more environment
define top_stage
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && HFE_STAGE_DIR=$(TOP_BUILD) HFE_THREADS=$(or $(TOP_THREADS_$(1)),$(TOP_ROUTE_THREADS)) $(TOP_STAGE_ENV) $(3) \
	    /usr/bin/time -f "$(1) %e s %M kB" -o logs/$(1).time \
	    $(OPENROAD) -no_init -no_splash -threads $(or $(TOP_THREADS_$(1)),$(TOP_ROUTE_THREADS)) -exit $(2) \
	    > logs/$(1).log 2>&1 || { tail -n 40 logs/$(1).log; exit 1; }
	tail -n 3 $(TOP_BUILD)/logs/$(1).log
endef

# The tree and setup repair run with both corners, hold repair with the
# fast corner alone and the stage's figures with the slow corner alone,
# because a divided clock mixes the corners' latencies in one session.
$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/place.odb $(TOP_BANK_LIBS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/route_common.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,cts_tree,$(TOP_FLOW)/cts.tcl,HFE_FROM_STAGE=place)

$(TOP_BUILD)/cts_hold_scan.odb: $(TOP_BUILD)/cts_tree.odb $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/route_common.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,cts_hold_scan,$(TOP_FLOW)/hold.tcl,HFE_FROM_STAGE=cts_tree HFE_HOLD_PASS=scan HFE_HOLD_STAGE=cts_hold_scan)

$(TOP_BUILD)/cts_hold.odb: $(TOP_BUILD)/cts_hold_scan.odb $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/route_common.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,cts_hold,$(TOP_FLOW)/hold.tcl,HFE_FROM_STAGE=cts_hold_scan HFE_HOLD_PASS=data HFE_HOLD_STAGE=cts_hold)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts_hold.odb $(TOP_FLOW)/cts_check.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,cts,$(TOP_FLOW)/cts_check.tcl,HFE_FROM_STAGE=cts_hold)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route_common.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,global_route,$(TOP_FLOW)/global_route.tcl,HFE_FROM_STAGE=cts)

# Hold at the fast corner alone on the global routes, between the core and
# divided clocks too (flow/top/route_hold.tcl)
$(TOP_BUILD)/route_hold.odb: $(TOP_BUILD)/global_route.odb $(TOP_FLOW)/route_hold.tcl $(TOP_FLOW)/route_common.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,route_hold,$(TOP_FLOW)/route_hold.tcl,HFE_FROM_STAGE=global_route)

$(TOP_BUILD)/detail_route.odb: $(TOP_BUILD)/route_hold.odb $(HFE_ROOT)/flow/common/detail_route.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,detail_route,$(HFE_ROOT)/flow/common/detail_route.tcl,HFE_FROM_STAGE=route_hold)

$(TOP_BUILD)/fill.odb: $(TOP_BUILD)/detail_route.odb $(HFE_ROOT)/flow/common/fill.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,fill,$(HFE_ROOT)/flow/common/fill.tcl,HFE_FROM_STAGE=detail_route)

$(TOP_BUILD)/fill.spef: $(TOP_BUILD)/fill.odb $(HFE_ROOT)/flow/common/extract.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,extract,$(HFE_ROOT)/flow/common/extract.tcl,HFE_FROM_STAGE=fill HFE_SPEF=$@)

# The ECO repairs the filled route's extraction in sessions of one corner
# each: setup at SS, then hold at FF in the functional mode and in scan
# shift, each on top of the one before, and the last session's changes are
# applied to the routed database (flow/top/eco_repair.tcl, flow/common/eco.tcl).
TOP_ECO_COMMON := $(TOP_FLOW)/eco_repair.tcl $(TOP_FLOW)/route_common.tcl $(HFE_ROOT)/flow/common/eco_apply.tcl \
                  $(HFE_ROOT)/flow/common/route_layers.tcl $(TOP_STAGE_COMMON)

$(TOP_BUILD)/eco_setup_changes.txt: $(TOP_BUILD)/fill.odb $(TOP_BUILD)/fill.spef $(TOP_ECO_COMMON)
	$(call top_stage,eco_setup,$(TOP_FLOW)/eco_repair.tcl,HFE_FROM_STAGE=fill HFE_SPEF=$(TOP_BUILD)/fill.spef HFE_ECO_PASS=setup HFE_ECO_CHANGES=$@ HFE_ECO_GUARD=$(TOP_BUILD)/eco_setup_guard.txt)

$(TOP_BUILD)/eco_hold_changes.txt: $(TOP_BUILD)/fill.odb $(TOP_BUILD)/fill.spef $(TOP_BUILD)/eco_setup_changes.txt $(TOP_ECO_COMMON)
	$(call top_stage,eco_hold,$(TOP_FLOW)/eco_repair.tcl,HFE_FROM_STAGE=fill HFE_SPEF=$(TOP_BUILD)/fill.spef HFE_ECO_PASS=hold HFE_ECO_PREVIOUS_CHANGES=$(TOP_BUILD)/eco_setup_changes.txt HFE_ECO_CHANGES=$@ HFE_ECO_GUARD=$(TOP_BUILD)/eco_setup_guard.txt)

$(TOP_BUILD)/eco_changes.txt: $(TOP_BUILD)/fill.odb $(TOP_BUILD)/fill.spef $(TOP_BUILD)/eco_hold_changes.txt $(HFE_ROOT)/constraints/hfe_top.shift.sdc $(TOP_ECO_COMMON)
	$(call top_stage,eco_shift,$(TOP_FLOW)/eco_repair.tcl,HFE_FROM_STAGE=fill HFE_SPEF=$(TOP_BUILD)/fill.spef HFE_SDC=$(HFE_ROOT)/constraints/hfe_top.shift.sdc HFE_ECO_PASS=shift HFE_ECO_PREVIOUS_CHANGES=$(TOP_BUILD)/eco_hold_changes.txt HFE_ECO_CHANGES=$@ HFE_ECO_GUARD=$(TOP_BUILD)/eco_setup_guard.txt)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/fill.odb $(TOP_BUILD)/eco_changes.txt $(HFE_ROOT)/flow/common/eco.tcl $(HFE_ROOT)/flow/common/eco_apply.tcl $(HFE_ROOT)/flow/common/route_layers.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,eco,$(HFE_ROOT)/flow/common/eco.tcl,HFE_FROM_STAGE=fill HFE_ECO_CHANGES=$(TOP_BUILD)/eco_changes.txt)

# TOP_FINAL_FROM = fill writes the final database from the filled route
# without the ECO stage. On ring 8 the ECO's sessions took hold at FF from
# -38.3 to +2.3 ps on the extraction in minutes, but applying them (730
# cells) re-routed the whole die: its detailed route ran 4,805 s on 6
# threads (first iteration 34 minutes, 6,375 violations; second, 400) and
# stopped on a pin without access point (DRT-1231). Hold is therefore
# closed before routing (route_hold.tcl). With TOP_FINAL_FROM = eco the ECO
# stage comes in.
TOP_FINAL_FROM ?= fill

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(HFE_ROOT)/flow/common/final.tcl $(TOP_STAGE_COMMON)
	$(call top_stage,final,$(HFE_ROOT)/flow/common/final.tcl,HFE_FROM_STAGE=$(TOP_FINAL_FROM))

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

.PHONY: $(addprefix top-,$(TOP_ROUTE_STAGES))
$(foreach stage,$(TOP_ROUTE_STAGES),$(eval top-$(stage): $(TOP_BUILD)/$(stage).odb))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# The banks' cells are filled from the bank's own GDS. The register file
# has no layout in the kit, so its cell stays empty.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BANK_GDS) $(HFE_ROOT)/flow/common/stream.py
	/usr/bin/time -f "stream %e s %M kB" -o $(TOP_BUILD)/logs/stream.time \
	    $(KLAYOUT_PYTHON) $(HFE_ROOT)/flow/common/stream.py --def $< --design hfe_top \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(HFE_TECH_LEF) $(HFE_CELL_LEFS) $(HFE_MACRO_LEF) $(TOP_BANK_VIEWS)/hfe_bank.lef \
	    --gds $(HFE_CELL_GDS) --block-gds $(TOP_BANK_GDS) --allow-empty '$(HFE_MACRO)' --output $@ \
	    > $(TOP_BUILD)/logs/stream.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/stream.log; exit 1; }
	tail -n 3 $(TOP_BUILD)/logs/stream.log

$(TOP_BUILD)/hfe_top_routed.png: $(TOP_BUILD)/final.gds $(HFE_ROOT)/flow/common/routed_image.py
	$(KLAYOUT_PYTHON) $(HFE_ROOT)/flow/common/routed_image.py --gds $< --layer 70/0:808080 --output $@

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
# Slack at both corners, Vt shares and utilization come from each stage's
# own report. Overflow and DRC counts come from the router's reports.
$(TOP_BUILD)/reports/summary.txt: $(TOP_BUILD)/final.odb
	{ for stage in $(TOP_ROUTE_STAGES); do \
	      test -f $(TOP_BUILD)/reports/$$stage.txt && sed -n '1,12p' $(TOP_BUILD)/reports/$$stage.txt; \
	  done; \
	  echo "global route overflow"; \
	  grep -h -A14 "Final congestion report" $(TOP_BUILD)/logs/global_route.log | grep -E "^Total|^M[2-7]"; \
	  printf "detailed route DRC %s\n" "$$(grep -c "violation type" $(TOP_BUILD)/reports/detail_route_drc.rpt)"; \
	  test ! -f $(TOP_BUILD)/reports/eco_drc.rpt || \
	      printf "ECO route DRC %s\n" "$$(grep -c "violation type" $(TOP_BUILD)/reports/eco_drc.rpt)"; \
	} > $@
	cat $@

.PHONY: top-gds top-routed-image top-final top-summary
top-gds: $(TOP_BUILD)/final.gds
top-routed-image: $(TOP_BUILD)/hfe_top_routed.png
top-summary: $(TOP_BUILD)/reports/summary.txt
top-final: top-gds top-summary top-routed-image
