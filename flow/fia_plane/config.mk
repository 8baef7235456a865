# ============================================================================
# config.mk : synthesis settings of the plane partition
# ============================================================================

FIA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = fia_plane
export DESIGN_NICKNAME    = fia_plane
export VERILOG_FILES      = $(sort $(wildcard $(FIA_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(FIA_ROOT)/rtl/plane/*.sv))
export SDC_FILE           = $(FIA_ROOT)/constraints/fia_plane.func.sdc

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
