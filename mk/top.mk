# ============================================================================
# top.mk : synthesis and physical stages of hfe_top
# ============================================================================

ifndef HFE_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

include $(HFE_ROOT)/flow/top/settings.mk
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
# Picture
# ----------------------------------------------------------------------------
$(TOP_BUILD)/hfe_top_placed.png: $(TOP_BUILD)/place.odb $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image.py $(HFE_ROOT)/flow/common/setup.tcl
	$(call top_openroad,image,$(TOP_FLOW)/image.tcl)

.PHONY: top-image
top-image: $(TOP_BUILD)/hfe_top_placed.png

.PHONY: top
top: top-place top-image
