# ============================================================================
# config.mk : ORFS synthesis settings for hfe_top
# ============================================================================

export DESIGN_NAME     = hfe_top
export DESIGN_NICKNAME = hfe_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The bank's RTL stays in the file list and is cut out as a black box, so
# that its ports are read from the same source as its own build.
export VERILOG_FILES      = $(HFE_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = hfe_bank

# Every memory is a macro, so no unpacked array becomes a Yosys memory. The
# lane queues are written through per-entry clock gates, which the memory
# mapper cannot take as write ports.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export SDC_FILE           = $(HFE_ROOT)/constraints/hfe_top.func.sdc

export ABC_CLOCK_PERIOD_IN_PS = 888.9

# ----------------------------------------------------------------------------
# Corner and cells
# ----------------------------------------------------------------------------

export CORNER = WC

# LVT comes first so that flops and clock buffers are LVT. SLVT is offered to
# the mapper and held under the specification's 35% share.
export ASAP7_USE_VT = $(HFE_VT_LIST)

export ADDITIONAL_LEFS = $(HFE_MACRO_LEF)
export ADDITIONAL_LIBS = $(HFE_MACRO_LIB)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock full-adder map builds slow ripple chains in the hash unit's
# 64-bit adds. Without it, and without the generic ABC pass, the adders come
# from the Kogge-Stone map and the speed script. State machines keep their
# RTL encoding: a one-hot re-encoding of the AXI4-Lite slave's state left
# 389 registers that the sign-off RTL comparison could not match.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm
export ABC_AREA       = 0
