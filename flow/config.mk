# Flow settings by stage

# Design and run
export DESIGN ?= demura
export DESIGN_JSON ?= design.json
export BUILD ?= build/$(DESIGN)
# Placement, clock tree and routing give different layouts at different thread counts, so the physical stages
# run at the count that the signed-off layout was built with; THREADS sets only the sign-off command's jobs
export FLOW_THREADS := 8
export THREADS ?= 8

# Empty keeps the RTL's PLANES; the size study sets 4 or 6
export PLANES ?=

# The flow runs at the ECO period; sign-off of the base revision reads the same SDC at 8.2815 ns
export PERIOD ?= 8.0

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STDCELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM macros; the kit has no fast view at -40 C, so the fast corner takes the one at -55 C
export SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export SRAM_LEFS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export SRAM_GDS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export SRAM_SLOW_LIBS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export SRAM_TYP_LIBS := $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Constraints
export SDC_FUNC := constraints/demura_func.sdc
export SDC_SHIFT := constraints/demura_shift.sdc
export SDC_FILES := constraints/demura_common.sdc $(SDC_FUNC) $(SDC_SHIFT)

# Synthesis
export SYNTH_NETLIST := $(BUILD)/1_synth.v
export SYNTH_REPORTS := $(BUILD)/reports/synth
export SYNTH_ARGS ?=
# The platform's area script maps with 'map', which targets delay; placed, it gave less negative slack and
# less area here than the speed script's '&nf'
export ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 10
export BUFFER_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS := sg13g2_buf_1 A X

# Clock gates come only from the RTL, and delay cells are left to hold repair
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Units counted apart by 'make breakdown'
export SYNTH_UNITS := dm_reset_sync dm_regfile dm_cfg_cdc dm_loader dm_bank dm_timing dm_vstage dm_window dm_harray dm_gray dm_apply
