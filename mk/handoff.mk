# ============================================================================
# handoff.mk : hand-off views of both levels from their final databases
# ============================================================================

# The views are made by a make of this file alone, in which the final
# databases, GDS, netlists, parasitics and the bank's views have no rule. A
# view is then redone when one of them changes, and an out-of-date database
# is never rebuilt from here, so make handoff never runs place and route.
ifeq ($(filter flow.mk,$(notdir $(MAKEFILE_LIST))),)
HFE_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HFE_BUILD      := $(HFE_ROOT)/build
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
OPENROAD       ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
include $(HFE_ROOT)/flow/common/platform.mk
endif

HANDOFF         := $(HFE_BUILD)/handoff
HANDOFF_LEVELS  := hfe_bank hfe_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_THREADS ?= $(HFE_THREADS)
HANDOFF_COMMON  := $(HFE_ROOT)/flow/common/setup.tcl $(HFE_ROOT)/flow/common/stages.tcl

.PHONY: handoff handoff-views handoff-record
handoff:
	$(MAKE) --no-print-directory -f $(HFE_ROOT)/mk/handoff.mk handoff-views

# $(1): level, $(2): session, $(3): script, $(4): environment of the session
define handoff_openroad
	mkdir -p $(HFE_BUILD)/$(1)/logs
	cd $(HFE_BUILD)/$(1) && HFE_STAGE_DIR=$(HFE_BUILD)/$(1) HFE_THREADS=$(HANDOFF_THREADS) $(4) \
	    /usr/bin/time -f "$(2) %e s %M kB" -o logs/$(2).time \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(3) \
	    > logs/$(2).log 2>&1 || { tail -n 40 logs/$(2).log; exit 1; }
	tail -n 1 $(HFE_BUILD)/$(1)/logs/$(2).log
endef

# ----------------------------------------------------------------------------
# Top timing views and abstract
# ----------------------------------------------------------------------------
# Written as the bank's are (flow.mk): from the final database with the
# flow's extraction, one corner a session, from an SDC without
# set_driving_cell. The banks come in by their own model at that corner.
HANDOFF_TOP       := $(HFE_BUILD)/hfe_top
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/views
HANDOFF_BANK_VIEWS := $(HFE_BUILD)/hfe_bank/views

$(HANDOFF_TOP_VIEWS)/hfe_top.views.sdc: $(HFE_ROOT)/constraints/hfe_top.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_TOP_VIEWS)/hfe_top_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
        $(HANDOFF_TOP_VIEWS)/hfe_top.views.sdc $(HANDOFF_BANK_VIEWS)/hfe_bank_%.lib \
        $(HFE_ROOT)/flow/top/views.tcl $(HFE_ROOT)/flow/common/views.tcl $(HANDOFF_COMMON)
	$(call handoff_openroad,hfe_top,views_$*,$(HFE_ROOT)/flow/top/views.tcl,\
	    HFE_VIEW_CORNER=$* HFE_VIEW_STAGE=final HFE_VIEW_DESIGN=hfe_top \
	    HFE_VIEW_SDC=$(HANDOFF_TOP_VIEWS)/hfe_top.views.sdc HFE_VIEW_DIR=$(HANDOFF_TOP_VIEWS) \
	    HFE_VIEW_SPEF=$(HANDOFF_TOP)/final.spef HFE_TOP_BANK_LIB=$(HANDOFF_BANK_VIEWS)/hfe_bank_$*.lib)

$(HANDOFF_TOP_VIEWS)/hfe_top.lef: $(HANDOFF_TOP_VIEWS)/hfe_top_ss.lib

# Kept beside the top's database, as the bank's views are
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/hfe_top_$(corner).lib)

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
# The GDS is the level's own, checked to hold each block's final layout, and
# merged with it only where the block's cell is empty. The parasitics are
# extracted again for each corner in a session of its own.
HANDOFF_BLOCK_GDS_hfe_bank :=
HANDOFF_BLOCK_GDS_hfe_top  := $(HFE_BUILD)/hfe_bank/final.gds

# $(1): level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HFE_BUILD)/$(1)/final.gds $(HANDOFF_BLOCK_GDS_$(1)) $(HFE_ROOT)/flow/common/handoff_gds.py
	mkdir -p $$(@D)
	$(KLAYOUT_PYTHON) $(HFE_ROOT)/flow/common/handoff_gds.py --gds $$< --design $(1) \
	    $(if $(HANDOFF_BLOCK_GDS_$(1)),--block-gds $(HANDOFF_BLOCK_GDS_$(1))) --output $$@

$(HANDOFF)/$(1)/$(1).v: $(HFE_BUILD)/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lvs.v: $(HFE_BUILD)/$(1)/final.odb $(HFE_ROOT)/flow/common/lvs_netlist.tcl $(HANDOFF_COMMON)
	mkdir -p $$(@D)
	$$(call handoff_openroad,$(1),handoff_lvs,$(HFE_ROOT)/flow/common/lvs_netlist.tcl,\
	    HFE_FROM_STAGE=final HFE_LVS_NETLIST=$$@)

$(HANDOFF)/$(1)/$(1).lef: $(HFE_BUILD)/$(1)/views/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HFE_BUILD)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HFE_BUILD)/$(1)/final.odb $(HFE_ROOT)/flow/common/handoff_spef.tcl $(HANDOFF_COMMON)
	mkdir -p $$(@D)
	$$(call handoff_openroad,$(1),handoff_spef_$$*,$(HFE_ROOT)/flow/common/handoff_spef.tcl,\
	    HFE_FROM_STAGE=final HFE_SPEF_CORNER=$$* HFE_SPEF=$$@)

# The modes' SDC are the files that sign-off reads for them (signoff/LEVEL.toml).
$(HANDOFF)/$(1)/$(1).%.sdc: $(HFE_ROOT)/constraints/$(1).%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Each view as LEVEL:STAGE:FILE, the stage being the flow's step it comes from
handoff_views = $(1):stream:$(HANDOFF)/$(1)/$(1).gds \
                $(1):final:$(HANDOFF)/$(1)/$(1).v \
                $(1):final:$(HANDOFF)/$(1)/$(1).lvs.v \
                $(1):views:$(HANDOFF)/$(1)/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(1):views:$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(1):final:$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1):constraints:$(HANDOFF)/$(1)/$(1).$(mode).sdc)

HANDOFF_ENTRIES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
HANDOFF_FILES   := $(foreach entry,$(HANDOFF_ENTRIES),$(lastword $(subst :, ,$(entry))))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HFE_ROOT)/scripts/handoff_manifest.py
	$(PYTHON) $(HFE_ROOT)/scripts/handoff_manifest.py manifest --root $(HANDOFF) --output $@ \
	    $(foreach level,$(HANDOFF_LEVELS),--database $(level):$(HFE_BUILD)/$(level)/final.odb) \
	    $(HANDOFF_ENTRIES)
	cat $@

handoff-views: $(HANDOFF)/MANIFEST.txt

# The committed excerpt of the manifest, from the views of the last make handoff
HANDOFF_RECORD := $(HFE_ROOT)/runs/handoff_manifest.txt

handoff-record:
	test -f $(HANDOFF)/MANIFEST.txt || { echo "FAIL  no $(HANDOFF)/MANIFEST.txt; run make handoff first"; exit 1; }
	$(PYTHON) $(HFE_ROOT)/scripts/handoff_manifest.py excerpt --manifest $(HANDOFF)/MANIFEST.txt \
	    --output $(HANDOFF_RECORD)
