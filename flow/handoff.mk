# HAND-OFF VIEWS
# Made from the routed databases in SLICE_BUILD and TOP_BUILD, which are only
# read, so no layout stage runs here. A later revision gets a folder of its
# own, for example
#   make handoff REVISION=eco SLICE_BUILD=build/simd_slice_stepping_b
# and the frozen top is then streamed and timed with that revision's partition.
REVISION ?=
HANDOFF_DIR = build/handoff$(if $(REVISION),/$(REVISION))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SLICE = $(HANDOFF_DIR)/simd_slice
HANDOFF_TOP = $(HANDOFF_DIR)/context_engine
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The scripts read BUILD/final.odb and write beside it, so each level gets a
# work folder with links to its database and SPEF, and its views are written
# one level up from there. The source build folders are only read.
SLICE_WORK = $(HANDOFF_WORK)/simd_slice
TOP_WORK = $(HANDOFF_WORK)/context_engine
define link_database
@mkdir -p $(2) $(3)
@ln -sfn $(abspath $(1)/final.odb) $(2)/final.odb
@ln -sfn $(abspath $(1)/final.spef) $(2)/final.spef
endef

HANDOFF_TOP_LEFS = $(filter-out %/simd_slice.lef,$(TOP_MACRO_LEFS)) $(HANDOFF_SLICE)/simd_slice.lef
HANDOFF_TOP_ENV = $(TOP_ENV) BUILD=$(TOP_WORK) MACRO_LEF_FILES="$(HANDOFF_TOP_LEFS)" \
  MACRO_LIB_FILES="$(TOP_SRAM_LIBS) $(HANDOFF_SLICE)/simd_slice_SS.lib"
HANDOFF_SLICE_ENV = $(SLICE_ENV) BUILD=$(SLICE_WORK)

handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top
	@for level in simd_slice context_engine; do \
	  (cd $(HANDOFF_DIR)/$$level && sha256sum $(call handoff_files,$${level}) > SHA256SUMS) || exit 1; \
	  ls -l $(HANDOFF_DIR)/$$level; \
	done

# PARTITION
handoff-slice: $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(HANDOFF_SLICE)/simd_slice.gds $(HANDOFF_SLICE)/simd_slice.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/simd_slice.$(mode).sdc)
	$(call link_database,$(SLICE_BUILD),$(SLICE_WORK),$(HANDOFF_SLICE))
	@env $(HANDOFF_SLICE_ENV) $(PLACE_ENV) MODEL_STAGE=final MODEL_DIR=../../simd_slice $(STAGE) $(SLICE_WORK) lef \
	  $(SLICE_WORK)/final.odb flow/common/abstract.tcl -- $(OPENROAD) flow/common/abstract.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) libs="$(SS_LIBS)";; TT) libs="$(TT_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(HANDOFF_SLICE_ENV) LIB_FILES="$$libs" CORNER=$$corner MODEL_STAGE=final MODEL_DIR=../../simd_slice \
	    $(STAGE) $(SLICE_WORK) lib_$$corner $(SLICE_WORK)/final.odb $(SLICE_WORK)/final.spef $(COMMON_TCL) $(SLICE_SDC) \
	    flow/common/timing_model.tcl flow/common/liberty_buses.py -- $(OPENROAD) flow/common/timing_model.tcl || exit 1; \
	done
	@env $(HANDOFF_SLICE_ENV) $(PLACE_ENV) VIEW_ODB=$(SLICE_WORK)/final.odb VIEW_OUT=$(HANDOFF_SLICE)/simd_slice VIEW_ESTIMATE=0 \
	  $(STAGE) $(SLICE_WORK) netlist $(SLICE_WORK)/final.odb $(COMMON_TCL) $(SLICE_SDC) scripts/level_views.tcl \
	  -- $(OPENROAD) scripts/level_views.tcl

$(HANDOFF_SLICE)/simd_slice.gds: $(SLICE_BUILD)/final.gds
$(HANDOFF_SLICE)/simd_slice.spef: $(SLICE_BUILD)/final.spef
$(HANDOFF_TOP)/context_engine.spef: $(TOP_BUILD)/final.spef
$(HANDOFF_SLICE)/simd_slice.gds $(HANDOFF_SLICE)/simd_slice.spef $(HANDOFF_TOP)/context_engine.spef:
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF_SLICE)/simd_slice.%.sdc: constraints/simd_slice.%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/context_engine.%.sdc: constraints/context_engine.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# TOP
# Timed and streamed with the partition's hand-off views and GDS above. Its
# constraints put the port driver on every input, clocks included, and the
# timing views keep it (integration notes, Timing views).
handoff-top: handoff-slice $(HANDOFF_TOP)/context_engine.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/context_engine.$(mode).sdc)
	$(call link_database,$(TOP_BUILD),$(TOP_WORK),$(HANDOFF_TOP))
	@env $(HANDOFF_TOP_ENV) $(STAGE) $(TOP_WORK) gds $(TOP_BUILD)/final.def $(HANDOFF_SLICE)/simd_slice.gds flow/common/gds.py \
	  -- $(PYTHON) flow/common/gds.py --def $(TOP_BUILD)/final.def --top context_engine --out $(HANDOFF_TOP)/context_engine.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(HANDOFF_TOP_LEFS) --gds $(KIT_GDS) $(HANDOFF_SLICE)/simd_slice.gds
	@env $(HANDOFF_TOP_ENV) $(PLACE_ENV) MODEL_STAGE=final MODEL_DIR=../../context_engine $(STAGE) $(TOP_WORK) lef \
	  $(TOP_WORK)/final.odb $(HANDOFF_SLICE)/simd_slice.lef $(HANDOFF_SLICE)/simd_slice_SS.lib flow/common/abstract.tcl -- $(OPENROAD) flow/common/abstract.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) libs="$(SS_LIBS)";; TT) libs="$(TT_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(HANDOFF_TOP_ENV) LIB_FILES="$$libs" MACRO_LIB_FILES="$(TOP_SRAM_LIBS) $(HANDOFF_SLICE)/simd_slice_$$corner.lib" \
	    CORNER=$$corner MODEL_STAGE=final MODEL_DIR=../../context_engine \
	    $(STAGE) $(TOP_WORK) lib_$$corner $(TOP_WORK)/final.odb $(TOP_WORK)/final.spef $(HANDOFF_SLICE)/simd_slice_$$corner.lib \
	    $(COMMON_TCL) $(TOP_SDC) flow/common/timing_model.tcl flow/common/liberty_buses.py -- $(OPENROAD) flow/common/timing_model.tcl || exit 1; \
	done
	@env $(HANDOFF_TOP_ENV) $(PLACE_ENV) VIEW_ODB=$(TOP_WORK)/final.odb VIEW_OUT=$(HANDOFF_TOP)/context_engine VIEW_ESTIMATE=0 \
	  $(STAGE) $(TOP_WORK) netlist $(TOP_WORK)/final.odb $(HANDOFF_SLICE)/simd_slice.lef $(HANDOFF_SLICE)/simd_slice_SS.lib $(COMMON_TCL) $(TOP_SDC) scripts/level_views.tcl \
	  -- $(OPENROAD) scripts/level_views.tcl
