# ORFS synthesis settings for candytuft_mf
export DESIGN_NAME = candytuft_mf
export DESIGN_NICKNAME = candytuft_mf
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/constraints/candytuft_mf_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros, black boxes in synthesis
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# mapping
# ABC's area script maps this kit to faster logic than its speed script.
export ABC_AREA = 1

# Units stay modules so that every cell carries its unit's prefix in the
# flat database. The hook marks the modules behind the u_* instances, and the
# large minimum size keeps anything else from being held back.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep_units.tcl
