# IREC synthesis settings for OpenROAD-flow-scripts

export IREC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = irec
export DESIGN_NICKNAME = irec

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(IREC_ROOT)/rtl/*.sv))
export SDC_FILE = $(IREC_ROOT)/constraints/irec_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views from the PDK, in every corner
export SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Map at the slow corner, where the period has to be met
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Flat netlist with the delay-oriented area script
# The default script left the slow corner 1.25 ns short on this kit.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Keep each SRAM wrapper whole
# Flat synthesis merges the wrappers' equal port registers, so one flop
# would serve macros in both columns and miss the read path by 2.5 ns.
# The slang front end names each wrapper's module after its instance.
SRAM_WRAPPERS = u_pred_ram_0 u_pred_ram_1 u_pred_ram_2 u_pred_ram_3 \
  u_ovl_ram_0 u_ovl_ram_1 u_ovl_ram_2 u_ovl_ram_3 u_ovl_ram_4 u_ovl_ram_5
export SYNTH_KEEP_MODULES = $(foreach wrapper,$(SRAM_WRAPPERS),irec_sram$$irec.$(wrapper))

# Four threads so runs repeat exactly
export NUM_CORES = 4
