# ============================================================================
# config.mk : ORFS synthesis settings for the bank partition
# ============================================================================

export DESIGN_NAME            = hfe_bank
export DESIGN_NICKNAME        = hfe_bank
export PLATFORM               = asap7

export VERILOG_FILES          = $(HFE_BANK_RTL)
export SDC_FILE               = $(HFE_ROOT)/constraints/hfe_bank.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# ----------------------------------------------------------------------------
# Corner and cells
# ----------------------------------------------------------------------------
# The slow corner, with LVT first for flops and clock buffers. RVT and SLVT
# are open to the mapper, and the SLVT share is checked after synthesis.
export CORNER                 = WC
export ASAP7_USE_VT           = $(HFE_VT_LIST)

export ADDITIONAL_LEFS        = $(HFE_MACRO_LEF)
export ADDITIONAL_LIBS        = $(HFE_MACRO_LIB)
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Adders are left to ABC's delay script rather than the kit's FA and HA map,
# which was about 160 ps slower on a comparable ASAP7 datapath.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
