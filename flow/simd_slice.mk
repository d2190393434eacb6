# PARTITION: simd_slice
SLICE_BUILD := build/simd_slice
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/simd_slice.json'))['files']))")
SLICE_SDC := constraints/simd_slice.func.sdc
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SLICE_MACRO_LIBS := $(KIT_LIB)/fakeram7_64x256.lib

# Staging macros by instance name: bank 0 is A, bank 1 is B, half 0 holds bits 255:0.
SLICE_ENV := \
  DESIGN=simd_slice \
  THREADS=$(SLICE_THREADS) \
  BUILD=$(SLICE_BUILD) \
  RTL_FILES="$(SLICE_RTL)" \
  BLACKBOXES= \
  BLACKBOX_PARAMETERS= \
  SDC_FILE=$(SLICE_SDC) \
  MACRO_LEF_FILES="$(SLICE_MACRO_LEFS)" \
  MACRO_LIB_FILES="$(SLICE_MACRO_LIBS)" \
  CORE_UTILIZATION=0.52 \
  CELL_GROWTH=1.26 \
  PLACE_DENSITY=0.62 \
  TIMING_DRIVEN=1 \
  REPAIR_PASSES=10 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6 \
  MACRO_A_LOW="u_staging.g_bank[0].g_half[0].u_sram.u_macro" \
  MACRO_B_LOW="u_staging.g_bank[1].g_half[0].u_sram.u_macro" \
  MACRO_A_HIGH="u_staging.g_bank[0].g_half[1].u_sram.u_macro" \
  MACRO_B_HIGH="u_staging.g_bank[1].g_half[1].u_sram.u_macro" \
  STAGE_SETTINGS="DESIGN THREADS RTL_FILES BLACKBOXES CORE_UTILIZATION CELL_GROWTH PLACE_DENSITY TIMING_DRIVEN REPAIR_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_A_LOW MACRO_B_LOW MACRO_A_HIGH MACRO_B_HIGH"
