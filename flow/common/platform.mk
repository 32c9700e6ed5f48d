# ============================================================================
# platform.mk : ASAP7 kit paths, Vt flavours and corner libraries
# ============================================================================

# ----------------------------------------------------------------------------
# Source dates
# ----------------------------------------------------------------------------
# Stages are redone when a source's content changes, not its date: every
# tracked file whose content was seen before gets that date back, so that a
# fresh checkout over a kept build/ redoes nothing.
ifndef HFE_SOURCE_DATES
HFE_SOURCE_DATES := $(shell $(PYTHON) $(HFE_ROOT)/scripts/source_dates.py $(HFE_ROOT) \
                      $(HFE_BUILD)/stamps/source_dates.json || echo failed)
ifeq ($(lastword $(HFE_SOURCE_DATES)),failed)
$(error source_dates.py failed)
endif
endif

KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR   := $(KIT_DIR)/lef

# ----------------------------------------------------------------------------
# Vt flavours
# ----------------------------------------------------------------------------
# The first flavour gives the flops, clock buffers, taps and ties.
HFE_VT_LIST   ?= LVT RVT SLVT
HFE_VT_TAGS   := $(patsubst %VT,%,$(HFE_VT_LIST))
HFE_VT_FIRST  := $(firstword $(HFE_VT_TAGS))

# ----------------------------------------------------------------------------
# Run-time copies
# ----------------------------------------------------------------------------
# Kit views that the flow reads are copied under build/platform, so that a
# patch of a kit file never touches the installed kit or the repository.
HFE_PLATFORM  := $(HFE_BUILD)/platform
HFE_MACRO     := fakeregfile_128x64
HFE_MACRO_LEF := $(HFE_PLATFORM)/$(HFE_MACRO).lef
HFE_MACRO_LIB := $(HFE_PLATFORM)/$(HFE_MACRO).lib

$(HFE_PLATFORM)/%.lef: $(KIT_LEF_DIR)/%.lef
	mkdir -p $(@D)
	cp $< $@

$(HFE_PLATFORM)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

.PHONY: platform-copy
platform-copy: $(HFE_MACRO_LEF) $(HFE_MACRO_LIB)

# ----------------------------------------------------------------------------
# Views by corner
# ----------------------------------------------------------------------------
HFE_TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
HFE_CELL_LEFS := $(foreach vt,$(HFE_VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

hfe_corner_libs = $(foreach vt,$(HFE_VT_TAGS), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The register file ships a typical view only, which every corner reads.
HFE_SS_LIBS   := $(strip $(call hfe_corner_libs,SS))
HFE_FF_LIBS   := $(strip $(call hfe_corner_libs,FF))
HFE_TT_LIBS   := $(strip $(call hfe_corner_libs,TT))

HFE_TAP_CELL  := TAPCELL_ASAP7_75t_$(HFE_VT_FIRST)

# ----------------------------------------------------------------------------
# Environment for the OpenROAD stages
# ----------------------------------------------------------------------------
HFE_THREADS   ?= 4

export HFE_ROOT HFE_BUILD HFE_THREADS
export HFE_PLATFORM_DIR := $(KIT_DIR)
export HFE_TECH_LEF HFE_CELL_LEFS HFE_MACRO_LEF HFE_MACRO_LIB
export HFE_SS_LIBS HFE_FF_LIBS HFE_TT_LIBS
export HFE_TAP_CELL HFE_VT_FIRST
