# THREADS sets the jobs of signoff and the project's checks, which time and
# measure and do not change a layout. The flow's stages run at a thread count
# pinned for each level, since the flow's layouts repeat exactly only at the
# same count: the partition's flow on 8
# (simd_slice_route_8), the top's on 10 (context_engine_final_9) and the
# second stepping's layout ECO on 2 (simd_slice_stepping_b_5). Each stage's
# stamp holds its count, so a stage run at another count runs again, and
# flow/stage.sh stops an OpenROAD stage with an error where OpenROAD gives
# fewer threads than that count on the machine, or where its log shows
# another count.
THREADS ?= 8
SLICE_THREADS := 8
TOP_THREADS := 10
STEPPING_B_THREADS := 2
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
YOSYS := yosys -c
STAGE := flow/stage.sh

# KIT LIBRARIES
# Unpacked once into build/lib, since abc reads no compressed Liberty.
LIB_BUILD := build/lib
LIB_NAMES = \
  asap7sc7p5t_AO_$(1)_$(2)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122 \
  asap7sc7p5t_OA_$(1)_$(2)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120 \
  asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123
CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(patsubst %,$(LIB_BUILD)/%.lib,$(call LIB_NAMES,$(vt),$(1))))
SS_LIBS := $(call CORNER_LIBS,SS)
TT_LIBS := $(call CORNER_LIBS,TT)
FF_LIBS := $(call CORNER_LIBS,FF)
DFF_LIB := $(LIB_BUILD)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(LIB_BUILD)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB)/$*.lib.gz ]; then zcat $(KIT_LIB)/$*.lib.gz > $@.tmp; else cp $(KIT_LIB)/$*.lib $@.tmp; fi
	mv $@.tmp $@

# SYNTHESIS SETTINGS
# LVT comes first and gives the flops and buffers, and ABC picks RVT and SLVT
# by slack. DFFHQx4 has no scan twin, and the platform bars the xp cells.
SYNTH_ENV := \
  LIB_FILES="$(SS_LIBS)" \
  DFF_LIB_FILE=$(DFF_LIB) \
  ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
  CLOCK_PERIOD=909 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"
PLACE_ENV := LIB_FILES="$(SS_LIBS)"

include flow/simd_slice.mk
include flow/context_engine.mk
include flow/backend.mk
include flow/scripts.mk
include flow/eco.mk
include flow/handoff.mk

COMMON_TCL := flow/common/load.tcl flow/common/constraints.tcl

.PHONY: slice-synth slice-floorplan slice-macros slice-pins slice-pdn slice-taps slice-global slice-place slice-report slice-model slice-views slice
.PHONY: top-synth top-units top-floorplan top-macros top-pins top-pdn top-taps top-global top-place top-report top
.PHONY: ci-flow model flow clean-flow

# PARTITION STAGES
slice-synth: $(SS_LIBS)
	@mkdir -p $(SLICE_BUILD)
	@printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(SLICE_BUILD)/abc.constr
	@env $(SLICE_ENV) $(SYNTH_ENV) OUTPUT=$(SLICE_BUILD)/synth.v ABC_CONSTR=$(SLICE_BUILD)/abc.constr \
	  $(STAGE) $(SLICE_BUILD) synth flow/synth.tcl $(SLICE_RTL) -- $(YOSYS) flow/synth.tcl

slice-floorplan: slice-synth
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) floorplan $(SLICE_BUILD)/synth.v \
	  $(COMMON_TCL) flow/common/views.tcl flow/common/scan.tcl flow/simd_slice/floorplan.tcl \
	  -- $(OPENROAD) flow/simd_slice/floorplan.tcl

slice-macros: slice-floorplan
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) macros $(SLICE_BUILD)/floorplan.odb \
	  flow/simd_slice/macros.tcl -- $(OPENROAD) flow/simd_slice/macros.tcl

slice-pins: slice-macros
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) pins $(SLICE_BUILD)/macros.odb \
	  flow/common/pins.tcl flow/simd_slice/pins.tcl -- $(OPENROAD) flow/simd_slice/pins.tcl

slice-taps: slice-pins
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) taps $(SLICE_BUILD)/pins.odb \
	  flow/common/taps.tcl -- $(OPENROAD) flow/common/taps.tcl

slice-pdn: slice-taps
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) pdn $(SLICE_BUILD)/taps.odb \
	  flow/simd_slice/pdn.tcl -- $(OPENROAD) flow/simd_slice/pdn.tcl

slice-global: slice-pdn
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) global $(SLICE_BUILD)/pdn.odb \
	  $(COMMON_TCL) $(SLICE_SDC) flow/common/scan.tcl flow/common/port_flops.tcl flow/simd_slice/scan_chains.tcl flow/common/place_global.tcl \
	  -- $(OPENROAD) flow/common/place_global.tcl

slice-place: slice-global
	@env $(SLICE_ENV) $(PLACE_ENV) $(STAGE) $(SLICE_BUILD) place $(SLICE_BUILD)/global.odb \
	  $(COMMON_TCL) $(SLICE_SDC) flow/common/scan.tcl flow/common/mirror.tcl flow/common/place_detail.tcl -- $(OPENROAD) flow/common/place_detail.tcl

slice-report: slice-place
	@env $(SLICE_ENV) $(PLACE_ENV) QT_QPA_PLATFORM=offscreen $(STAGE) $(SLICE_BUILD) report $(SLICE_BUILD)/placed.odb \
	  $(COMMON_TCL) flow/common/layer_adjust.tcl flow/common/report_placed.tcl -- $(OPENROAD) flow/common/report_placed.tcl
	@cat $(SLICE_BUILD)/reports/placed_summary.txt

# Abstract and timing views of the placed partition, one session a corner,
# for the top's placement while the partition is not routed.
slice-model: slice-place $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@env $(SLICE_ENV) $(PLACE_ENV) MODEL_STAGE=placed MODEL_DIR=model $(STAGE) $(SLICE_BUILD) model_lef $(SLICE_BUILD)/placed.odb flow/common/abstract.tcl \
	  -- $(OPENROAD) flow/common/abstract.tcl
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SS_LIBS)";; TT) libs="$(TT_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(SLICE_ENV) LIB_FILES="$$libs" CORNER=$$corner MODEL_STAGE=placed MODEL_DIR=model $(STAGE) $(SLICE_BUILD) model_$$corner \
	    $(SLICE_BUILD)/placed.odb $(COMMON_TCL) $(SLICE_SDC) flow/common/timing_model.tcl flow/common/liberty_buses.py \
	    -- $(OPENROAD) flow/common/timing_model.tcl || exit 1; \
	done

# The same views of the routed partition, from its own extraction, for the
# top's back end and sign-off.
slice-views: slice-final $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@env $(SLICE_ENV) $(PLACE_ENV) MODEL_STAGE=final MODEL_DIR=views $(STAGE) $(SLICE_BUILD) views_lef $(SLICE_BUILD)/final.odb flow/common/abstract.tcl \
	  -- $(OPENROAD) flow/common/abstract.tcl
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SS_LIBS)";; TT) libs="$(TT_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(SLICE_ENV) LIB_FILES="$$libs" CORNER=$$corner MODEL_STAGE=final MODEL_DIR=views $(STAGE) $(SLICE_BUILD) views_$$corner \
	    $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef $(COMMON_TCL) $(SLICE_SDC) flow/common/timing_model.tcl flow/common/liberty_buses.py \
	    -- $(OPENROAD) flow/common/timing_model.tcl || exit 1; \
	done
	@for corner in SS FF; do \
	  case $$corner in SS) libs="$(SS_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(SLICE_ENV) LIB_FILES="$$libs" CORNER=$$corner $(STAGE) $(SLICE_BUILD) insertion_$$corner \
	    $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef flow/common/load.tcl $(SLICE_SDC) flow/common/insertion.tcl \
	    -- $(OPENROAD) flow/common/insertion.tcl || exit 1; \
	done

slice: slice-report slice-model

# CI: partition through global placement
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or overlapping macro, or a supply pin off its net.
ci-flow: slice-global
	@env $(SLICE_ENV) $(PLACE_ENV) CHECK_ODB=$(SLICE_BUILD)/global.odb \
	  $(OPENROAD) -log $(SLICE_BUILD)/ci_check.log flow/common/check_placed.tcl > /dev/null
	@if grep -E 'WARNING STA-[0-9]+\].*not found' $(SLICE_BUILD)/ci_check.log; then \
	  echo "CI FAIL: a constraint matches nothing"; exit 1; fi
	@grep 'CI PASS' $(SLICE_BUILD)/ci_check.log

# TOP STAGES
top-synth: $(SS_LIBS)
	@mkdir -p $(TOP_BUILD)
	@printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(TOP_BUILD)/abc.constr
	@env $(TOP_ENV) $(SYNTH_ENV) MACRO_LIB_FILES="$(TOP_SYNTH_LIBS)" OUTPUT=$(TOP_BUILD)/synth.v ABC_CONSTR=$(TOP_BUILD)/abc.constr \
	  $(STAGE) $(TOP_BUILD) synth flow/synth.tcl $(TOP_RTL) -- $(YOSYS) flow/synth.tcl

# Cells and flops by unit, from a synthesis that keeps each unit and skid
# buffer a module of its own. It is not a flow stage, and nothing reads it.
TOP_UNITS_BUILD := build/context_engine_units
top-units: $(SS_LIBS)
	@mkdir -p $(TOP_UNITS_BUILD)
	@printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(TOP_UNITS_BUILD)/abc.constr
	env $(TOP_ENV) $(SYNTH_ENV) MACRO_LIB_FILES="$(TOP_SYNTH_LIBS)" OUTPUT=$(TOP_UNITS_BUILD)/synth.v ABC_CONSTR=$(TOP_UNITS_BUILD)/abc.constr \
	  $(YOSYS) scripts/unit_sizes.tcl > $(TOP_UNITS_BUILD)/synth.log
	python3 scripts/size_check.py $(TOP_UNITS_BUILD)/synth.v --top context_engine --units

top-floorplan: top-synth
	@$(if $(TOP_PARTITION_STEP),$(MAKE) --no-print-directory $(TOP_PARTITION_STEP))
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) floorplan $(TOP_BUILD)/synth.v \
	  $(SLICE_BUILD)/views/simd_slice.lef $(SLICE_BUILD)/views/simd_slice_SS.lib \
	  $(COMMON_TCL) flow/common/views.tcl flow/common/scan.tcl flow/context_engine/outline.tcl flow/context_engine/floorplan.tcl \
	  -- $(OPENROAD) flow/context_engine/floorplan.tcl

top-macros: top-floorplan
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) macros $(TOP_BUILD)/floorplan.odb \
	  flow/context_engine/outline.tcl flow/context_engine/macros.tcl -- $(OPENROAD) flow/context_engine/macros.tcl

top-pins: top-macros
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) pins $(TOP_BUILD)/macros.odb \
	  flow/common/pins.tcl flow/context_engine/pins.tcl -- $(OPENROAD) flow/context_engine/pins.tcl

top-taps: top-pins
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) taps $(TOP_BUILD)/pins.odb \
	  flow/common/taps.tcl -- $(OPENROAD) flow/common/taps.tcl

top-pdn: top-taps
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) pdn $(TOP_BUILD)/taps.odb \
	  flow/context_engine/pdn.tcl -- $(OPENROAD) flow/context_engine/pdn.tcl

top-global: top-pdn
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) global $(TOP_BUILD)/pdn.odb $(SLICE_BUILD)/views/simd_slice_SS.lib \
	  $(COMMON_TCL) $(TOP_SDC) flow/common/scan.tcl flow/common/port_flops.tcl flow/context_engine/outline.tcl flow/context_engine/anchors.tcl flow/context_engine/scan_chains.tcl \
	  flow/context_engine/spread.tcl flow/context_engine/place_global.tcl -- $(OPENROAD) flow/context_engine/place_global.tcl

top-place: top-global
	@env $(TOP_ENV) $(PLACE_ENV) $(STAGE) $(TOP_BUILD) place $(TOP_BUILD)/global.odb $(SLICE_BUILD)/views/simd_slice_SS.lib \
	  $(COMMON_TCL) $(TOP_SDC) flow/common/scan.tcl flow/context_engine/spread.tcl flow/common/mirror.tcl flow/context_engine/place_detail.tcl \
	  -- $(OPENROAD) flow/context_engine/place_detail.tcl

top-report: top-place
	@env $(TOP_ENV) $(PLACE_ENV) QT_QPA_PLATFORM=offscreen $(STAGE) $(TOP_BUILD) report $(TOP_BUILD)/placed.odb $(SLICE_BUILD)/views/simd_slice_SS.lib \
	  $(COMMON_TCL) flow/common/layer_adjust.tcl flow/common/report_placed.tcl -- $(OPENROAD) flow/common/report_placed.tcl
	@cat $(TOP_BUILD)/reports/placed_summary.txt

top: top-report

flow: slice top

# REFERENCE MODELS
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD)

# CHECKS AND CI
# Each step's verdict is printed by scripts/run_checks.py; a project's own
# check that fails passes the run only while its key stands in signoff/pending.
CI_BUILD := build/ci
SLICE_CHECK_ENV := CHECK_LEVEL=simd_slice CHECK_ODB=$(SLICE_BUILD)/placed.odb MAX_ROUTING_LAYER=M6

ci-floorplan: slice-place
	env $(SLICE_CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl
	@if env $(SLICE_CHECK_ENV) CHECK_SELF_TEST=1 $(OPENROAD) scripts/check_floorplan.tcl > $(CI_BUILD)/floorplan_self_test.log 2>&1; then \
	  echo "floorplan check passed a damaged design"; exit 1; fi
	@grep -c 'FLOORPLAN FAIL' $(CI_BUILD)/floorplan_self_test.log

ci: $(SS_LIBS)
	@mkdir -p $(CI_BUILD)
	python3 scripts/run_checks.py \
	  context_engine:function "signoff run signoff/context_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_BUILD)/context_engine" \
	  simd_slice:function "signoff run signoff/simd_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_BUILD)/simd_slice" \
	  context_engine_eco:function "$(MAKE) --no-print-directory eco-rtl && signoff run signoff/context_engine_eco.toml --only lock,design,bench -j $(THREADS) --out $(CI_BUILD)/context_engine_eco" \
	  simd_slice_eco:function "$(MAKE) --no-print-directory eco-rtl && signoff run signoff/simd_slice_eco.toml --only lock,design,bench -j $(THREADS) --out $(CI_BUILD)/simd_slice_eco" \
	  flow_simd_slice "$(MAKE) --no-print-directory ci-flow slice-place" \
	  early/simd_slice "signoff run signoff/simd_slice.toml --early $(SLICE_BUILD)/placed.odb -j $(THREADS) --out $(CI_BUILD)/simd_slice.early" \
	  synth_context_engine "$(MAKE) --no-print-directory top-synth" \
	  early/context_engine "signoff run signoff/context_engine.toml --early $(TOP_BUILD)/synth.v -j $(THREADS) --out $(CI_BUILD)/context_engine.early" \
	  floorplan_simd_slice "$(MAKE) --no-print-directory ci-floorplan" \
	  reset_xcheck "python3 scripts/reset_xcheck.py && python3 scripts/reset_xcheck.py --self-test" \
	  stage_threads "sh tests/stage_threads.sh" \
	  layout_record_self_test "python3 scripts/layout_record.py --self-test" \
	  size_check_simd_slice "python3 scripts/size_check.py $(SLICE_BUILD)/synth.v --top simd_slice --plan 23000 && python3 scripts/size_check.py --self-test" \
	  size_check_context_engine "python3 scripts/size_check.py $(TOP_BUILD)/synth.v --top context_engine --plan 37000"

.PHONY: ci ci-floorplan
