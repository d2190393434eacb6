# BACK END SETTINGS
# Setup is repaired at SS and hold at SS and FF in one session.
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACKEND_ENV := \
  LIB_FILES="$(SS_LIBS)" \
  FAST_LIB_FILES="$(FF_LIBS)" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
  FILL_CELLS="$(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))" \
  QT_QPA_PLATFORM=offscreen
BACKEND_TCL := flow/common/corners.tcl flow/common/constraints.tcl flow/common/stage_report.tcl flow/common/layer_adjust.tcl
# The ECO stage adds TT, at which sign-off judges the slew at clock pins.
ECO_ENV := TYPICAL_LIB_FILES="$(TT_LIBS)"

.PHONY: slice-cts slice-route slice-eco slice-gds slice-final slice-signoff top-cts top-groute top-route top-eco top-gds top-final top-signoff signoff

# PARTITION
slice-cts: slice-place $(FF_LIBS)
	@env $(SLICE_ENV) $(BACKEND_ENV) $(STAGE) $(SLICE_BUILD) cts $(SLICE_BUILD)/placed.odb \
	  $(BACKEND_TCL) $(SLICE_SDC) flow/common/mirror.tcl flow/common/cts.tcl -- $(OPENROAD) flow/common/cts.tcl
	@cat $(SLICE_BUILD)/reports/cts_summary.txt

slice-route: slice-cts
	@env $(SLICE_ENV) $(BACKEND_ENV) $(STAGE) $(SLICE_BUILD) route $(SLICE_BUILD)/cts.odb \
	  $(BACKEND_TCL) $(SLICE_SDC) flow/common/route.tcl -- $(OPENROAD) flow/common/route.tcl
	@cat $(SLICE_BUILD)/reports/route_summary.txt

# Repair of what extraction of the routed partition finds, then fill, the
# final database and the DEF.
slice-eco: slice-route $(TT_LIBS)
	@env $(SLICE_ENV) $(BACKEND_ENV) $(ECO_ENV) $(STAGE) $(SLICE_BUILD) eco $(SLICE_BUILD)/routed.odb \
	  $(BACKEND_TCL) $(SLICE_SDC) flow/common/eco.tcl -- $(OPENROAD) flow/common/eco.tcl
	@cat $(SLICE_BUILD)/reports/eco_summary.txt

slice-gds: slice-eco
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) gds $(SLICE_BUILD)/final.def flow/common/gds.py \
	  -- $(PYTHON) flow/common/gds.py --def $(SLICE_BUILD)/final.def --top simd_slice --out $(SLICE_BUILD)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(SLICE_MACRO_LEFS) --gds $(KIT_GDS)

# Timing of each mode in a session of its own, with parasitics extracted from
# the routed database.
slice-final: slice-gds
	@for mode in func shift; do \
	  env $(SLICE_ENV) $(BACKEND_ENV) MODE=$$mode SDC_FILE=constraints/simd_slice.$$mode.sdc \
	    $(STAGE) $(SLICE_BUILD) final_$$mode $(SLICE_BUILD)/final.odb $(BACKEND_TCL) constraints/simd_slice.$$mode.sdc \
	    flow/common/final_report.tcl -- $(OPENROAD) flow/common/final_report.tcl || exit 1; \
	  cat $(SLICE_BUILD)/reports/final_$${mode}_summary.txt; \
	done

slice-signoff: slice-final
	signoff run signoff/simd_slice.toml -D build=$(SLICE_BUILD) -j $(THREADS) --out build/signoff/simd_slice

# TOP
# The partitions are timed by the routed partition's views, the slow view in
# the setup corner and the fast one in the hold corner.
TOP_BACKEND_ENV := \
  MACRO_LIB_FILES="$(TOP_SRAM_LIBS) $(SLICE_BUILD)/views/simd_slice_SS.lib" \
  FAST_MACRO_LIB_FILES="$(TOP_SRAM_LIBS) $(SLICE_BUILD)/views/simd_slice_FF.lib"
TOP_VIEWS := $(SLICE_BUILD)/views/simd_slice_SS.lib $(SLICE_BUILD)/views/simd_slice_FF.lib
TOP_INSERTIONS := $(SLICE_BUILD)/views/simd_slice_SS.insertion $(SLICE_BUILD)/views/simd_slice_FF.insertion
TOP_ECO_ENV := TYPICAL_MACRO_LIB_FILES="$(TOP_SRAM_LIBS) $(SLICE_BUILD)/views/simd_slice_TT.lib"

top-cts: top-place $(FF_LIBS)
	@env $(TOP_ENV) $(BACKEND_ENV) $(TOP_BACKEND_ENV) $(STAGE) $(TOP_BUILD) cts $(TOP_BUILD)/placed.odb $(TOP_VIEWS) $(TOP_INSERTIONS) \
	  $(BACKEND_TCL) $(TOP_SDC) flow/common/mirror.tcl flow/context_engine/cts.tcl -- $(OPENROAD) flow/context_engine/cts.tcl
	@cat $(TOP_BUILD)/reports/cts_summary.txt

# Repairs, the global route and the gate for detailed routing, then the
# detailed route from the saved global route.
top-groute: top-cts
	@env $(TOP_ENV) $(BACKEND_ENV) $(TOP_BACKEND_ENV) $(STAGE) $(TOP_BUILD) groute $(TOP_BUILD)/cts.odb $(TOP_VIEWS) \
	  $(BACKEND_TCL) $(TOP_SDC) flow/common/net_names.tcl flow/context_engine/groute.tcl -- $(OPENROAD) flow/context_engine/groute.tcl
	@cat $(TOP_BUILD)/reports/route_groute_summary.txt

top-route: top-groute
	@env $(TOP_ENV) $(BACKEND_ENV) $(TOP_BACKEND_ENV) $(STAGE) $(TOP_BUILD) route $(TOP_BUILD)/route_global.odb \
	  flow/common/corners.tcl flow/common/layer_adjust.tcl flow/common/net_names.tcl flow/context_engine/route.tcl -- $(OPENROAD) flow/context_engine/route.tcl
	@cat $(TOP_BUILD)/reports/route_summary.txt

# ECO_REPAIR=0 leaves the ECO stage's repairs out (eco_norepair.tcl), in a
# build folder of its own.
TOP_ECO_NOREPAIR = $(if $(filter 0,$(ECO_REPAIR)),flow/context_engine/eco_norepair.tcl)
top-eco: top-route $(TT_LIBS)
	@env $(TOP_ENV) $(BACKEND_ENV) $(TOP_BACKEND_ENV) $(ECO_ENV) $(TOP_ECO_ENV) $(STAGE) $(TOP_BUILD) eco $(TOP_BUILD)/routed.odb \
	  $(TOP_VIEWS) $(SLICE_BUILD)/views/simd_slice_TT.lib $(BACKEND_TCL) $(TOP_SDC) flow/common/eco.tcl flow/common/net_names.tcl flow/context_engine/eco.tcl \
	  $(TOP_ECO_NOREPAIR) -- $(OPENROAD) $(or $(TOP_ECO_NOREPAIR),flow/context_engine/eco.tcl)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

top-gds: top-eco
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) gds $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds flow/common/gds.py \
	  -- $(PYTHON) flow/common/gds.py --def $(TOP_BUILD)/final.def --top context_engine --out $(TOP_BUILD)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --gds $(KIT_GDS) $(SLICE_BUILD)/final.gds

top-final: top-gds
	@for mode in func shift; do \
	  env $(TOP_ENV) $(BACKEND_ENV) $(TOP_BACKEND_ENV) MODE=$$mode SDC_FILE=constraints/context_engine.$$mode.sdc \
	    $(STAGE) $(TOP_BUILD) final_$$mode $(TOP_BUILD)/final.odb $(TOP_VIEWS) $(BACKEND_TCL) constraints/context_engine.$$mode.sdc \
	    flow/common/final_report.tcl -- $(OPENROAD) flow/common/final_report.tcl || exit 1; \
	  cat $(TOP_BUILD)/reports/final_$${mode}_summary.txt; \
	done

top-signoff: top-final slice-signoff
	signoff run signoff/context_engine.toml -D build=$(TOP_BUILD) -D slice_build=$(SLICE_BUILD) -j $(THREADS) --out build/signoff/context_engine

# Every level of both revisions from a clean checkout to GDS, then sign-off of
# each and the project's own checks. The second stepping's layout ECO runs on
# the partition that the base flow routed, and its top is the base top.
signoff: slice-signoff top-signoff
	$(MAKE) --no-print-directory stepping-b-signoff
	$(MAKE) --no-print-directory checks
