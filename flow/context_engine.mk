# TOP: context_engine
TOP_BUILD := build/context_engine
TOP_RTL := $(shell if [ -f design.json ]; then python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"; else ls rtl/*.sv; fi)
TOP_SDC := constraints/context_engine.func.sdc
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(SLICE_BUILD)/views/simd_slice.lef
TOP_SRAM_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_128x64.lib
# The partition is a black box at the top, but its SRAM wrapper is read with the rest.
TOP_SYNTH_LIBS := $(TOP_SRAM_LIBS) $(KIT_LIB)/fakeram7_64x256.lib
TOP_MACRO_LIBS := $(TOP_SRAM_LIBS) $(SLICE_BUILD)/views/simd_slice_SS.lib
# The top is placed and routed on the routed partition's abstract and views,
# which sign-off reads too. Left empty on the command line, the top uses the
# views already in SLICE_BUILD/views instead of rebuilding the partition.
TOP_PARTITION_STEP ?= slice-views

# Global placement is timing driven once the scan enable and the reset are
# grouped by place (the top's own place_global.tcl). Before that its
# background repair stood still for over ten minutes on scan_en.
TOP_ENV := \
  DESIGN=context_engine \
  THREADS=$(TOP_THREADS) \
  BUILD=$(TOP_BUILD) \
  RTL_FILES="$(TOP_RTL)" \
  BLACKBOXES=simd_slice \
  BLACKBOX_PARAMETERS="RETURN_TABLE_DEPTH TAG_WIDTH" \
  SDC_FILE=$(TOP_SDC) \
  MACRO_LEF_FILES="$(TOP_MACRO_LEFS)" \
  MACRO_LIB_FILES="$(TOP_MACRO_LIBS)" \
  PARTITION_BUILD=$(SLICE_BUILD) \
  PLACE_DENSITY=0.35 \
  TIMING_DRIVEN=1 \
  REPAIR_PASSES=6 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  STAGE_SETTINGS="DESIGN THREADS RTL_FILES BLACKBOXES BLACKBOX_PARAMETERS PLACE_DENSITY TIMING_DRIVEN REPAIR_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER"
