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
