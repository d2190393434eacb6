# SECOND STEPPING
# The frozen rtl/ and tb/ are copied to ECO_BUILD and eco/stepping_b.patch is
# applied there. The base revision builds from rtl/ as before.
ECO_BUILD := build/eco
ECO_PATCH := eco/stepping_b.patch
ECO_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)

.PHONY: eco-rtl eco-edit eco-patch eco-signoff-function eco-bench-base

$(ECO_BUILD)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	touch $@

eco-rtl: $(ECO_BUILD)/applied

# An editable copy with the patch applied; eco/make_patch.sh turns it back into
# the patch. Rejected hunks are left as .rej files to be merged by hand.
eco-edit:
	rm -rf $(ECO_BUILD)/edit
	mkdir -p $(ECO_BUILD)/edit
	cp -r rtl tb $(ECO_BUILD)/edit/
	cd $(ECO_BUILD)/edit && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)

eco-patch:
	eco/make_patch.sh

# The ECO's bench on the frozen RTL with the base revision's cases
eco-bench-base: $(ECO_BUILD)/applied
	python3 eco/bench_base.py $(ECO_BUILD)/bench_base
	signoff run $(ECO_BUILD)/bench_base/runs.toml --only design,bench -j $(THREADS) --out build/signoff/bench_base
	signoff run $(ECO_BUILD)/bench_base/staging.toml --only design,bench -j $(THREADS) --out build/signoff/bench_base_staging

# Function checks of both levels of the second stepping
eco-signoff-function: $(ECO_BUILD)/applied
	signoff run signoff/simd_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/simd_slice_eco
	signoff run signoff/context_engine_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/context_engine_eco

# Synthesis of the changed partition RTL, the netlist that the layout ECO and
# the second stepping's equivalence check are held to
ECO_SLICE_BUILD := build/simd_slice_eco
ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(SLICE_RTL))

.PHONY: eco-slice-synth
eco-slice-synth: $(ECO_BUILD)/applied $(SS_LIBS)
	@mkdir -p $(ECO_SLICE_BUILD)
	@printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(ECO_SLICE_BUILD)/abc.constr
	@env $(SLICE_ENV) BUILD=$(ECO_SLICE_BUILD) RTL_FILES="$(ECO_SLICE_RTL)" $(SYNTH_ENV) OUTPUT=$(ECO_SLICE_BUILD)/synth.v \
	  ABC_CONSTR=$(ECO_SLICE_BUILD)/abc.constr $(STAGE) $(ECO_SLICE_BUILD) synth flow/synth.tcl $(ECO_SLICE_RTL) -- $(YOSYS) flow/synth.tcl

# LAYOUT OF THE SECOND STEPPING
# A stage on the routed, signed-off partition in STEPPING_B_BASE (its
# final.odb and the final report's final.spef), written to a folder of its
# own. Unlike the ECO stage of the flow (slice-eco), which repairs timing
# before fill, it changes the function: new cells only, every other cell
# locked and only the changed nets routed again.
STEPPING_B_BASE ?= $(SLICE_BUILD)
STEPPING_B_BUILD ?= build/simd_slice_stepping_b
STEPPING_B_ENV = $(SLICE_ENV) $(BACKEND_ENV) $(ECO_ENV) THREADS=$(STEPPING_B_THREADS) BUILD=$(STEPPING_B_BUILD) STEPPING_B_BASE=$(STEPPING_B_BASE)

.PHONY: slice-stepping-b slice-stepping-b-size slice-stepping-b-gds slice-stepping-b-final slice-stepping-b-views
.PHONY: slice-stepping-b-signoff slice-stepping-b-scan

slice-stepping-b: $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@env $(STEPPING_B_ENV) $(STAGE) $(STEPPING_B_BUILD) stepping_b $(STEPPING_B_BASE)/final.odb $(STEPPING_B_BASE)/final.spef \
	  flow/common/constraints.tcl flow/common/layer_adjust.tcl $(SLICE_SDC) flow/simd_slice/stepping_b_patch.tcl flow/simd_slice/stepping_b.tcl \
	  -- $(OPENROAD) flow/simd_slice/stepping_b.tcl
	@cat $(STEPPING_B_BUILD)/reports/stepping_b_summary.txt

# Cells added and moved against the base, and the parts that stay frozen
slice-stepping-b-size: slice-stepping-b
	python3 scripts/eco_size.py --base $(STEPPING_B_BASE)/final.def --eco $(STEPPING_B_BUILD)/final.def
	python3 scripts/eco_size.py --base $(STEPPING_B_BASE)/final.def --eco $(STEPPING_B_BUILD)/final.def --self-test

slice-stepping-b-gds: slice-stepping-b
	@env $(SLICE_ENV) $(STAGE) $(STEPPING_B_BUILD) gds $(STEPPING_B_BUILD)/final.def flow/common/gds.py \
	  -- $(PYTHON) flow/common/gds.py --def $(STEPPING_B_BUILD)/final.def --top simd_slice --out $(STEPPING_B_BUILD)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(SLICE_MACRO_LEFS) --gds $(KIT_GDS)

slice-stepping-b-final: slice-stepping-b-gds
	@for mode in func shift; do \
	  env $(SLICE_ENV) $(BACKEND_ENV) BUILD=$(STEPPING_B_BUILD) MODE=$$mode SDC_FILE=constraints/simd_slice.$$mode.sdc \
	    $(STAGE) $(STEPPING_B_BUILD) final_$$mode $(STEPPING_B_BUILD)/final.odb $(BACKEND_TCL) constraints/simd_slice.$$mode.sdc \
	    flow/common/final_report.tcl -- $(OPENROAD) flow/common/final_report.tcl || exit 1; \
	  cat $(STEPPING_B_BUILD)/reports/final_$${mode}_summary.txt; \
	done

slice-stepping-b-views: slice-stepping-b-final
	@env $(SLICE_ENV) $(PLACE_ENV) BUILD=$(STEPPING_B_BUILD) MODEL_STAGE=final MODEL_DIR=views $(STAGE) $(STEPPING_B_BUILD) views_lef \
	  $(STEPPING_B_BUILD)/final.odb flow/common/abstract.tcl -- $(OPENROAD) flow/common/abstract.tcl
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SS_LIBS)";; TT) libs="$(TT_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(SLICE_ENV) BUILD=$(STEPPING_B_BUILD) LIB_FILES="$$libs" CORNER=$$corner MODEL_STAGE=final MODEL_DIR=views $(STAGE) $(STEPPING_B_BUILD) views_$$corner \
	    $(STEPPING_B_BUILD)/final.odb $(STEPPING_B_BUILD)/final.spef $(COMMON_TCL) $(SLICE_SDC) flow/common/timing_model.tcl flow/common/liberty_buses.py \
	    -- $(OPENROAD) flow/common/timing_model.tcl || exit 1; \
	done
	@for corner in SS FF; do \
	  case $$corner in SS) libs="$(SS_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	  env $(SLICE_ENV) BUILD=$(STEPPING_B_BUILD) LIB_FILES="$$libs" CORNER=$$corner $(STAGE) $(STEPPING_B_BUILD) insertion_$$corner \
	    $(STEPPING_B_BUILD)/final.odb $(STEPPING_B_BUILD)/final.spef flow/common/load.tcl $(SLICE_SDC) flow/common/insertion.tcl \
	    -- $(OPENROAD) flow/common/insertion.tcl || exit 1; \
	done

slice-stepping-b-signoff: slice-stepping-b-final eco-slice-synth
	signoff run signoff/simd_slice_eco.toml -D build=$(STEPPING_B_BUILD) -D base_build=$(STEPPING_B_BASE) \
	  -D synth_build=$(ECO_SLICE_BUILD) -j $(THREADS) --out build/signoff/simd_slice_eco

slice-stepping-b-scan: check-scan-slice-stepping-b

# TOP OF THE SECOND STEPPING
# The base top's netlist and extraction are used as they are. Its routed
# layout is read again from its DEF against the second stepping's partition
# abstract into a database of its own, which sign-off's frozen check compares
# with the base top's, and its GDS is streamed with the second stepping's
# partition.
TOP_STEPPING_B_BUILD ?= build/context_engine_stepping_b
TOP_STEPPING_B_LEFS = $(filter-out %/simd_slice.lef,$(TOP_MACRO_LEFS)) $(STEPPING_B_BUILD)/views/simd_slice.lef

.PHONY: top-stepping-b top-stepping-b-signoff stepping-b-signoff

top-stepping-b: top-final slice-stepping-b-views
	@mkdir -p $(TOP_STEPPING_B_BUILD)
	@for file in synth.v final.def final.spef; do \
	  ln -sfn $(abspath $(TOP_BUILD))/$$file $(TOP_STEPPING_B_BUILD)/$$file || exit 1; \
	done
	@if [ -L $(TOP_STEPPING_B_BUILD)/final.odb ]; then rm -f $(TOP_STEPPING_B_BUILD)/final.odb $(TOP_STEPPING_B_BUILD)/odb.stamp; fi
	@env $(TOP_ENV) BUILD=$(TOP_STEPPING_B_BUILD) LEF_FILES="$(KIT_LEFS) $(TOP_STEPPING_B_LEFS)" DEF_FILE=$(TOP_BUILD)/final.def \
	  OUT_ODB=$(TOP_STEPPING_B_BUILD)/final.odb $(STAGE) $(TOP_STEPPING_B_BUILD) odb $(TOP_BUILD)/final.def \
	  $(STEPPING_B_BUILD)/views/simd_slice.lef flow/common/relink.tcl \
	  -- $(OPENROAD) flow/common/relink.tcl
	@env $(TOP_ENV) BUILD=$(TOP_STEPPING_B_BUILD) $(STAGE) $(TOP_STEPPING_B_BUILD) gds $(TOP_BUILD)/final.def $(STEPPING_B_BUILD)/final.gds \
	  $(STEPPING_B_BUILD)/views/simd_slice.lef flow/common/gds.py \
	  -- $(PYTHON) flow/common/gds.py --def $(TOP_BUILD)/final.def --top context_engine --out $(TOP_STEPPING_B_BUILD)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(TOP_STEPPING_B_LEFS) --gds $(KIT_GDS) $(STEPPING_B_BUILD)/final.gds

top-stepping-b-signoff: top-stepping-b eco-rtl
	signoff run signoff/context_engine_eco.toml -D build=$(TOP_STEPPING_B_BUILD) -D slice_build=$(STEPPING_B_BUILD) \
	  -D base_build=$(TOP_BUILD) -j $(THREADS) --out build/signoff/context_engine_eco

# Both levels of the second stepping, after the base's sign-off
stepping-b-signoff: slice-stepping-b-signoff top-stepping-b-signoff
