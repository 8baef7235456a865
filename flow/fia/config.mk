# ============================================================================
# config.mk : synthesis settings of the top level
# ============================================================================

FIA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
KIT      := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = fia
export DESIGN_NICKNAME    = fia
export VERILOG_FILES      = $(sort $(wildcard $(FIA_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(FIA_ROOT)/rtl/sram/*.sv)) \
                            $(sort $(wildcard $(FIA_ROOT)/rtl/top/*.sv)) \
                            $(sort $(wildcard $(FIA_ROOT)/rtl/plane/*.sv))
export SDC_FILE           = $(FIA_ROOT)/constraints/fia.func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition is hardened on its own and stays a black box here. Its RTL
# is still read, because the elaborator resolves the box's own instances.
export SYNTH_BLACKBOXES   = fia_plane
export ADDITIONAL_LEFS    = $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(KIT)/lib/NLDM/fakeram7_64x256.lib $(KIT)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis maps at the slow corner. LVT comes first, so it gives the flops
# and clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS  = 4096
