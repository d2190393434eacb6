# PROJECT CHECKS
# Each runs on a level's final database unless SLICE_DB or TOP_DB names
# another, for example build/simd_slice/cts.odb before routing.
CHECK_BUILD ?= build/checks
SLICE_DB ?= $(SLICE_BUILD)/final.odb
TOP_DB ?= $(TOP_BUILD)/final.odb
SLICE_MACRO_SS = $(KIT_LIB)/fakeram7_64x256.lib
# The routed partition's view where it exists, else the placed one's
SLICE_VIEW_SS = $(firstword $(wildcard $(SLICE_BUILD)/views/simd_slice_SS.lib) $(SLICE_BUILD)/model/simd_slice_SS.lib)
TOP_MACRO_SS = $(TOP_SRAM_LIBS) $(SLICE_VIEW_SS)
SLICE_SCRIPT_ENV = $(SLICE_ENV) LIB_FILES="$(SS_LIBS)" MACRO_LIB_FILES="$(SLICE_MACRO_SS)"
TOP_SCRIPT_ENV = $(TOP_ENV) LIB_FILES="$(SS_LIBS)" MACRO_LIB_FILES="$(TOP_MACRO_SS)"

.PHONY: check-scan-slice check-scan-top check-scan-slice-stepping-b check-scan-top-stepping-b check-scan-self-test
.PHONY: check-figures-slice check-figures-top check-figures-self-test
.PHONY: check-clock-slice check-clock-top check-clock-self-test
.PHONY: check-views-slice check-views-top check-flat check-flat-self-test checks

# SCAN SHIFT
check-scan-slice:
	python3 scripts/scan_shift.py --odb $(SLICE_DB) --build $(CHECK_BUILD)/scan_shift/simd_slice

check-scan-top:
	python3 scripts/scan_shift.py --odb $(TOP_DB) --partition-odb $(SLICE_DB) --build $(CHECK_BUILD)/scan_shift/context_engine

# The second stepping's partition, alone and in the base top
check-scan-slice-stepping-b:
	python3 scripts/scan_shift.py --odb $(STEPPING_B_BUILD)/final.odb --build $(CHECK_BUILD)/scan_shift/simd_slice_stepping_b

check-scan-top-stepping-b:
	python3 scripts/scan_shift.py --odb $(TOP_DB) --partition-odb $(STEPPING_B_BUILD)/final.odb \
	  --build $(CHECK_BUILD)/scan_shift/context_engine_stepping_b

check-scan-self-test:
	python3 scripts/scan_shift.py --odb $(SLICE_DB) --build $(CHECK_BUILD)/scan_shift/self_test --self-test

# UTILIZATION, SLVT SHARE AND CHANNELS
check-figures-slice:
	env $(SLICE_SCRIPT_ENV) FIGURES_ODB=$(SLICE_DB) $(OPENROAD) scripts/level_figures.tcl

check-figures-top:
	env $(TOP_SCRIPT_ENV) FIGURES_ODB=$(TOP_DB) $(OPENROAD) scripts/level_figures.tcl

check-figures-self-test:
	env $(TOP_SCRIPT_ENV) FIGURES_ODB=$(TOP_DB) FIGURES_SELF_TEST=1 $(OPENROAD) scripts/level_figures.tcl

# CLOCK ARRIVAL AT THE PARTITION BOUNDARY
# The routed partition is timed with its extracted parasitics.
SLICE_CLOCK_SPEF = $(if $(filter $(SLICE_BUILD)/final.odb,$(SLICE_DB)),$(SLICE_BUILD)/final.spef)
check-clock-slice: $(SS_LIBS)
	env $(SLICE_SCRIPT_ENV) CLOCK_ODB=$(SLICE_DB) CLOCK_SPEF=$(SLICE_CLOCK_SPEF) $(OPENROAD) scripts/clock_boundary.tcl

# The top's check times the partitions in context, from the netlist that
# check-views-slice writes and the partition's routed SPEF, and the routed
# top with its own extraction.
TOP_CLOCK_SPEF = $(if $(filter $(TOP_BUILD)/final.odb,$(TOP_DB)),$(TOP_BUILD)/final.spef)
check-clock-top: check-views-slice $(SS_LIBS) $(FF_LIBS)
	env $(TOP_SCRIPT_ENV) CLOCK_ODB=$(TOP_DB) CLOCK_SPEF=$(TOP_CLOCK_SPEF) FAST_LIB_FILES="$(FF_LIBS)" CLOCK_BUILD=$(CHECK_BUILD)/clock_boundary \
	  CLOCK_PARTITION_NETLIST=$(FLAT_BUILD)/simd_slice.v CLOCK_PARTITION_SPEF=$(SLICE_BUILD)/final.spef \
	  CLOCK_PARTITION_LIBS="$(SLICE_MACRO_SS)" $(OPENROAD) scripts/clock_boundary.tcl

check-clock-self-test: $(SS_LIBS)
	env $(SLICE_SCRIPT_ENV) CLOCK_ODB=$(SLICE_DB) CLOCK_SELF_TEST=1 $(OPENROAD) scripts/clock_boundary.tcl

# FLAT TIMING
# Each level's netlist, then one sta session over both. Routed levels bring
# the SPEF that their final report extracts. Until then the parasitics are
# the placement estimate, and FLAT_CLOCKS=ideal serves a top without its
# tree. Sign-off's own extraction can be given instead, for example
# FLAT_SPEFS="context_engine=A.spef simd_slice=B.spef".
FLAT_BUILD = $(CHECK_BUILD)/flat_timing
FLAT_MODE ?= func
FLAT_CLOCKS ?= propagated
FLAT_ROUTED = $(and $(wildcard $(TOP_BUILD)/final.spef),$(wildcard $(SLICE_BUILD)/final.spef))
FLAT_SPEFS ?= $(if $(FLAT_ROUTED),context_engine=$(TOP_BUILD)/final.spef simd_slice=$(SLICE_BUILD)/final.spef,context_engine=$(FLAT_BUILD)/context_engine.spef simd_slice=$(FLAT_BUILD)/simd_slice.spef)
FLAT_PARASITICS ?= $(if $(FLAT_ROUTED),extracted after routing,placement estimate)
FLAT_ESTIMATE = $(if $(FLAT_ROUTED),0,1)
# The partitions' done_wave is not read at the top, since trap control keeps
# the wave in its record (Top units and pipelines, Slice ports).
FLAT_ENV = \
  FLAT_TOP=context_engine \
  FLAT_UNUSED_OUTPUTS=done_wave \
  FLAT_NETLISTS="$(FLAT_BUILD)/context_engine.v $(FLAT_BUILD)/simd_slice.v" \
  FLAT_SPEFS="$(FLAT_SPEFS)" \
  FLAT_PARASITICS="$(FLAT_PARASITICS)" \
  FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_SDC=constraints/context_engine.$(FLAT_MODE).sdc \
  FLAT_BUILD=$(FLAT_BUILD)/$(FLAT_MODE) \
  LIB_FILES="$(SS_LIBS)" \
  FAST_LIB_FILES="$(FF_LIBS)" \
  MACRO_LIB_FILES="$(TOP_SRAM_LIBS) $(SLICE_MACRO_SS)"

check-views-slice: $(SS_LIBS)
	env $(SLICE_SCRIPT_ENV) VIEW_ODB=$(SLICE_DB) VIEW_OUT=$(FLAT_BUILD)/simd_slice VIEW_ESTIMATE=$(FLAT_ESTIMATE) \
	  $(OPENROAD) scripts/level_views.tcl

check-views-top: $(SS_LIBS)
	env $(TOP_SCRIPT_ENV) VIEW_ODB=$(TOP_DB) VIEW_OUT=$(FLAT_BUILD)/context_engine VIEW_ESTIMATE=$(FLAT_ESTIMATE) \
	  $(OPENROAD) scripts/level_views.tcl

check-flat: check-views-slice check-views-top $(FF_LIBS)
	env $(FLAT_ENV) sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

check-flat-self-test: check-views-slice check-views-top $(FF_LIBS)
	env $(FLAT_ENV) FLAT_SELF_TEST=1 sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

# ALL CHECKS
# Each verdict is printed by scripts/run_checks.py. A check that fails passes
# the run only while its key stands in signoff/pending.
checks:
	python3 scripts/run_checks.py \
	  scan_shift_simd_slice "$(MAKE) --no-print-directory check-scan-slice" \
	  scan_shift_context_engine "$(MAKE) --no-print-directory check-scan-top" \
	  eco_size_simd_slice "$(MAKE) --no-print-directory slice-stepping-b-size" \
	  scan_shift_simd_slice_stepping_b "$(MAKE) --no-print-directory check-scan-slice-stepping-b" \
	  scan_shift_context_engine_stepping_b "$(MAKE) --no-print-directory check-scan-top-stepping-b" \
	  figures_simd_slice "$(MAKE) --no-print-directory check-figures-slice" \
	  figures_context_engine "$(MAKE) --no-print-directory check-figures-top" \
	  clock_boundary_simd_slice "$(MAKE) --no-print-directory check-clock-slice" \
	  clock_boundary_context_engine "$(MAKE) --no-print-directory check-clock-top" \
	  flat_timing_func "$(MAKE) --no-print-directory check-flat FLAT_MODE=func" \
	  flat_timing_shift "$(MAKE) --no-print-directory check-flat FLAT_MODE=shift" \
	  layout_record "python3 scripts/layout_record.py" \
	  checks_self_test "$(MAKE) --no-print-directory check-scan-self-test check-figures-self-test check-clock-self-test check-flat-self-test"
