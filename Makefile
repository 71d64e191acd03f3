# pftau build: synthesis, layout, equivalence and sign-off
# The tool commands and their options live in tools/tools.mk.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := pftau
BUILD := build/$(TOP)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# Sources
RELEASE_RTL := rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL := $(RELEASE_RTL)
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
# The release's constraints; the 1.2 GHz grade's own files (constraints/$(TOP)_1200_*) stay apart
SDC_FILES := $(filter-out constraints/$(TOP)_1200_%,$(sort $(wildcard constraints/*.sdc)))

# Slow-corner libraries, one file a cell group and threshold voltage. The SLVT share is held
# to 32% of the cells, so SLVT joins only by choice (make synth VTS="RVT LVT SLVT").
VTS ?= RVT LVT
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
SS_LIBS := $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib

# Every threshold voltage, for netlists whose repairs may take any of them
ALL_SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))


.PHONY: picture views risk-paths
.PHONY: all synth floorplan place cts route final equiv checks early bench ci ci-parts signoff clean FORCE
all: synth

# Content stamps
# A stamp holds the hashes of a step's inputs and settings, and is rewritten only when they
# change, so a step reruns on a change of content and never on a new date alone.
HASH := sha256sum
define refresh
	@mkdir -p $(dir $(1))
	@{ $(HASH) $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
SYNTH_NETLIST := $(BUILD)/synth.v
SYNTH_STAGES := $(BUILD)/synth_stages
SYNTH_SUMMARY := $(BUILD)/synth.summary
SYNTH_INPUTS = $(RTL) $(SDC_FILES) $(SYNTH_SCRIPTS) tools/tools.mk $(SS_LIBS) $(MACRO_LIBS)

export SYNTH_TOP := $(TOP)
export SYNTH_RTL := $(RTL)
export SYNTH_LIBS := $(SS_LIBS)
export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
export SYNTH_SDC := $(SDC_FUNC)
export SYNTH_NETLIST SYNTH_STAGES SYNTH_SUMMARY
export EQUIV_LIBS := $(ALL_SS_LIBS) $(MACRO_LIBS)

$(BUILD)/synth.stamp: FORCE
	$(call refresh,$@,$(SYNTH_INPUTS),$(VTS) $(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	rm -rf $(SYNTH_STAGES) $(SYNTH_SUMMARY)
	$(SYNTH_CMD) $(BUILD)/synth.log
	cat $(SYNTH_SUMMARY)

$(SYNTH_STAGES)/ladder.txt $(SYNTH_SUMMARY): $(SYNTH_NETLIST)

synth: $(SYNTH_NETLIST)

# Layout
# Each stage is one session of the router's shell on flow/STAGE.tcl, which reads the previous
# stage's database from BUILD_DIR and writes its own there.
export DESIGN := $(TOP)
export BUILD_DIR := $(BUILD)
export PLATFORM_DIR LIB_DIR SDC_FUNC SDC_SHIFT
FLOW_SETTINGS ?=
FLOW_HOOKS ?=
export FLOW_SETTINGS FLOW_HOOKS
FLOW_COMMON = $(wildcard flow/setup.tcl flow/settings.tcl) $(FLOW_SETTINGS) $(FLOW_HOOKS) $(SDC_FILES)

define stage
$(BUILD)/$(2).stamp: FORCE $(3)
	$$(call refresh,$$@,$(3) $$(wildcard flow/$(1).tcl $(4)) $$(FLOW_COMMON),$(1))

$(BUILD)/$(2).odb: $(BUILD)/$(2).stamp
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl is missing" >&2; exit 1; }
	$$(PNR) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(2).log

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call stage,floorplan,2_floorplan,$(SYNTH_NETLIST),flow/pdn.tcl flow/scan_swap.tcl))
$(eval $(call stage,place,3_place,$(BUILD)/2_floorplan.odb,flow/scan_stitch.tcl))
$(eval $(call stage,cts,4_cts,$(BUILD)/3_place.odb))
$(eval $(call stage,route,5_route,$(BUILD)/4_cts.odb))
$(eval $(call stage,final,6_final,$(BUILD)/5_route.odb,flow/eco.tcl flow/gds_merge.py flow/image.tcl))

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.odb
$(BUILD)/3_place.v $(BUILD)/3_place.def: $(BUILD)/3_place.odb

# Equivalence
# CI proves the last netlist of its flow, the placed one, or the synthesized one while the
# layout has no placement script.
EQUIV_NETLIST ?= $(if $(wildcard flow/place.tcl),$(BUILD)/3_place.v,$(SYNTH_NETLIST))

$(BUILD)/equiv.stamp: FORCE $(EQUIV_NETLIST) $(SYNTH_STAGES)/ladder.txt
	$(call refresh,$@,$(EQUIV_NETLIST) $(RTL) $(ALL_SS_LIBS) $(MACRO_LIBS) $(EQUIV_SCRIPTS) tools/tools.mk,$(EQUIV_NETLIST))

$(BUILD)/equiv/pass: $(BUILD)/equiv.stamp
	rm -f $@
	$(EQUIV_CMD) $(EQUIV_NETLIST) $(BUILD)/equiv
	touch $@

equiv: $(BUILD)/equiv/pass

# Floorplan, scan, threshold-voltage and clock-gating targets on the placed design
OPENROAD := openroad -exit -no_splash

checks: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def
	$(PNR) checks/floorplan_check.tcl
	VT_DATABASE=$(BUILD)/3_place.def $(PNR) checks/vt_share.tcl
	GATING_DATABASE=$(BUILD)/3_place.def $(PNR) checks/gating.tcl

# The floorplan check must fail on a placement with a moved pin
checks-test: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def power-checks-test flow-checks-test
	FLOORPLAN_CHECK_SELFTEST=1 $(PNR) checks/floorplan_check.tcl

# The flow's own checks must stop a stage on each bad input
FLOW_CASE_DIR := $(BUILD)/flow_cases
define flow_case
	@mkdir -p $(FLOW_CASE_DIR)
	@if FLOW_CASE=$(1) SDC_FUNC=$(2) $(PNR) tests/flow/flow_case.tcl > $(FLOW_CASE_DIR)/$(1).log 2>&1; then \
	  echo "flow case $(1): the flow passed a bad input" >&2; exit 1; fi
	@grep -q '$(3)' $(FLOW_CASE_DIR)/$(1).log || { \
	  tail -20 $(FLOW_CASE_DIR)/$(1).log >&2; echo "flow case $(1): failed without '$(3)'" >&2; exit 1; }
	@echo "flow case $(1): fails as it must: $$(grep -m1 '$(3)' $(FLOW_CASE_DIR)/$(1).log)"
endef

flow-checks-test: $(BUILD)/3_place.odb
	$(call flow_case,unmatched_constraint,tests/cases/flow_unmatched_constraint.sdc,constraint without a target)
	$(call flow_case,unconstrained_endpoint,tests/cases/flow_unconstrained_endpoint.sdc,FLOW-ERROR: [0-9]* unconstrained endpoints)
	$(call flow_case,unclocked_register,$(SDC_FUNC),FLOW-ERROR: constraints incomplete: 1 unclocked register pins)
	$(call flow_case,closed_function_gate,$(SDC_FUNC),FLOW-ERROR: constraints incomplete: [0-9]* unclocked register pins)
	$(call flow_case,unconnected_supply,$(SDC_FUNC),supply pin .* is unconnected)
	$(call flow_case,illegal_macro,$(SDC_FUNC),DPL-0033)

include tools/power.mk
include tools/dft.mk
include tools/bench.mk

# Scan shift and four-state simulations
DFT_NETLIST ?= $(BUILD)/3_place.v
DFT_DIR := $(BUILD)/dft
DFT_CELLS := $(DFT_DIR)/cells/cells.f
DFT_MACRO_MODEL := tb/fakeregfile_64x64.sv
DFT_CASES := $(sort $(wildcard tests/cases/scan_*.tcl tests/cases/xprop_*.tcl))
export DFT_TIMEOUT := 60

.PHONY: scan xprop dft-cases dft checks-test flow-checks-test

$(DFT_CELLS): tests/scan/cell_models.tcl
	tests/scan/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $(@D)

scan: $(DFT_NETLIST) $(DFT_CELLS)
	tests/scan/scan_check.tcl $(DFT_NETLIST) $(DFT_CELLS) $(DFT_MACRO_MODEL) $(DFT_DIR)/scan

xprop: $(DFT_NETLIST) $(DFT_CELLS)
	tests/xprop/xprop_check.tcl $(DFT_NETLIST) $(DFT_CELLS) $(DFT_MACRO_MODEL) $(DFT_DIR)/xprop

dft-cases: $(DFT_NETLIST) $(DFT_CELLS)
	tests/scan/run_cases.tcl $(DFT_NETLIST) $(DFT_CELLS) $(DFT_MACRO_MODEL) $(DFT_DIR)/cases $(DFT_CASES)

dft: scan xprop dft-cases

# Hand-off views: abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF,
# GDS and the constraints
VIEW_DIR := $(BUILD)/views

views: $(BUILD)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	for corner in SS TT FF; do \
	  FLOW_CORNERS="view $$corner" VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$corner.log >&2; exit 1; }; \
	done
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.slow.spef $(BUILD)/6_final.fast.spef $(VIEW_DIR)/
	cp $(SDC_FILES) $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# Hand-off views read back once against the routed layout: the abstract LEF and the pin order
# file, the Liberty view of each corner with its port timing at SS, and the GDS. It reads the
# views that make views wrote.
.PHONY: views-check views-check-test manifest
VIEW_CHECK_DIR := $(VIEW_DIR)/check
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_CHECK_ENV = THREADS=4 VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)
VIEW_LAYOUT_CMD = $(PNR) checks/views_check.tcl
VIEW_LIBERTY_CMD = $(PNR) checks/views_liberty.tcl
VIEW_GDS_CMD = $(VIEW_PYTHON) checks/views_gds.py

define view_check
	@$(1) > $(2) 2>&1 || { grep -h '^views_' $(2) >&2 || tail -20 $(2) >&2; echo "views-check: log in $(2)" >&2; exit 1; }
	@grep -h '^views_' $(2)
endef

views-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call view_check,$(VIEW_CHECK_ENV) $(VIEW_LAYOUT_CMD),$(VIEW_CHECK_DIR)/layout.log)
	$(call view_check,VIEW_CORNER=SS $(VIEW_CHECK_ENV) $(VIEW_LIBERTY_CMD),$(VIEW_CHECK_DIR)/liberty_SS.log)
	$(call view_check,VIEW_CORNER=TT $(VIEW_CHECK_ENV) $(VIEW_LIBERTY_CMD),$(VIEW_CHECK_DIR)/liberty_TT.log)
	$(call view_check,VIEW_CORNER=FF $(VIEW_CHECK_ENV) $(VIEW_LIBERTY_CMD),$(VIEW_CHECK_DIR)/liberty_FF.log)
	$(call view_check,$(VIEW_CHECK_ENV) $(VIEW_GDS_CMD),$(VIEW_CHECK_DIR)/gds.log)

# Each view check must fail on a bad view made from the good ones
VIEW_CASES := $(sort $(wildcard tests/cases/views_*.tcl))

views-check-test: views-check
	@misses=0; for case in $(VIEW_CASES); do \
	  THREADS=4 VIEW_PYTHON=$(VIEW_PYTHON) VIEW_LAYOUT_CMD="$(VIEW_LAYOUT_CMD)" VIEW_LIBERTY_CMD="$(VIEW_LIBERTY_CMD)" \
	    VIEW_GDS_CMD="$(VIEW_GDS_CMD)" tests/views/view_case.tcl $$case $(VIEW_DIR) $(BUILD)/views_cases || misses=$$((misses + 1)); \
	done; \
	test $$misses -eq 0 || { echo "views-check-test: $$misses of $(words $(VIEW_CASES)) cases missed" >&2; exit 1; }

# Manifest of the views for the release notes
manifest:
	$(VIEW_PYTHON) checks/view_manifest.py $(VIEW_DIR) $(VIEW_DIR)/manifest.rst --require $(TOP).lef \
	  $(TOP)_SS.lib $(TOP)_TT.lib $(TOP)_FF.lib $(TOP)_pins.csv 6_final.gds 6_final.v 6_final.slow.spef \
	  6_final.fast.spef $(notdir $(SDC_FILES))

# The README's small picture of the final layout. OpenROAD draws it, because the router accepts
# save_image and writes nothing, so the picture must exist before it replaces the old one.
PICTURE_FILE ?= doc/images/pftau_layout.png

picture: $(BUILD)/6_final.def
	@mkdir -p doc/images
	rm -f $(BUILD)/layout_picture.png
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$(BUILD)/layout_picture.png IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@test -s $(BUILD)/layout_picture.png || { echo "picture: no image was written" >&2; exit 1; }
	cp $(BUILD)/layout_picture.png $(PICTURE_FILE)

# Sign-off
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS := 8
EARLY_INPUT ?= $(if $(wildcard flow/place.tcl),$(BUILD)/3_place.def,$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff/early

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

# Every bench run and the model at the other CLUSTERS values of the specification's range, from
# a copy of the package in the build folder. SIZES_REPLACE names a folder of files that stand in
# for design files of the same name, to see the target fail on a bad design.
.PHONY: sizes
SIZES_CLUSTERS := 12 16
SIZES_CELL_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIZES_REPLACE ?=

sizes:
	tests/sizes/run_sizes.py --clusters $(SIZES_CLUSTERS) --macro-model tb/fakeregfile_64x64.sv \
	  --cell-model $(SIZES_CELL_MODEL) --out $(BUILD)/sizes $(if $(SIZES_REPLACE),--replace $(SIZES_REPLACE))

# CI: the bench and its runs at the other sizes, the flow through global placement, equivalence
# of the placed netlist, the floorplan and scan checks with their bad inputs, the early
# constraint run, the patched benches of releases 1.1 and 1.5, the grade's synthesis and
# constraints, and the spare scripts on small layouts. The parts run three at a time to stay
# within CI's time.
CI_JOBS := 3

ci:
	$(MAKE) -j $(CI_JOBS) ci-parts

ci-parts: bench sizes equiv checks checks-test dft early eco-ci grade-ci spares-cases count-ci

# Worst paths through the known risks, with the sign-off's slow-corner parasitics
RISK_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef

risk-paths: $(BUILD)/6_final.odb
	FLOW_CORNERS="view SS" RISK_CORNER=SS RISK_SPEF=$(RISK_SPEF) $(PNR) flow/risk_paths.tcl > $(BUILD)/risk_paths.log 2>&1 \
	  || { tail -20 $(BUILD)/risk_paths.log >&2; exit 1; }
	sed -n '/^Worst setup slack through/,$$p' $(BUILD)/risk_paths.log

SIGNOFF_FLAGS ?=

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) risk-paths
	$(MAKE) power-checks POWER_STAGE=6_final POWER_SPEF=$(BUILD)/6_final.slow.spef
	$(MAKE) dft DFT_NETLIST=$(BUILD)/6_final.v
	$(MAKE) signoff-eco
	$(MAKE) signoff-grade
	$(MAKE) signoff-spares
	$(MAKE) signoff-spares-gated
	$(MAKE) signoff-count

clean:
	rm -rf $(BUILD)

# Release 1.1: functional ECO on release 1.0's routed layout
# The patches in eco/ apply to copies of rtl/ and tb/ in the ECO's build folder. The ECO synthesizes
# the patched RTL, carries the changed cones into the routed database and signs off on its own
# configuration, which names release 1.0's layout as its start.
ECO_BUILD := build/$(TOP)_eco
GRADE := 1200
GRADE_BUILD := build/$(TOP)_$(GRADE)
ifeq ($(BUILD),build/$(TOP))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RELEASE_RTL))
ECO_TB := $(ECO_SRC)/tb
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

.PHONY: eco-src eco-synth eco eco-bench eco-ci eco-sizes eco-equiv eco-paths eco-checks eco-views eco-lef-check eco-lef-check-test eco-picture signoff-eco

# rtl/ and tb/ with the patches, copied into the src/ folder of the ECO's and the grade's builds.
# The grade's bench takes grade/tb.patch after release 1.1's patches.
GRADE_PATCHES := $(ECO_PATCHES) grade/tb.patch
$(ECO_BUILD)/src.stamp $(ECO_BUILD)/src/applied: SRC_PATCHES = $(ECO_PATCHES)
$(GRADE_BUILD)/src.stamp $(GRADE_BUILD)/src/applied: SRC_PATCHES = $(GRADE_PATCHES)

$(ECO_BUILD)/src.stamp $(GRADE_BUILD)/src.stamp: FORCE
	$(call refresh,$@,$(RELEASE_RTL) $(wildcard tb/*) $(SRC_PATCHES),src)

%/src/applied: %/src.stamp
	rm -rf $*/src
	mkdir -p $*/src
	cp -r rtl tb $*/src/
	for patch in $(SRC_PATCHES); do patch -d $*/src -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, with release 1.0's script and settings
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied FORCE
	$(ECO_MAKE) synth

eco-synth: $(ECO_BUILD)/synth.v

# Cones of the new registers, from the release's and the patched netlists
$(ECO_BUILD)/eco_cones.tcl: $(SYNTH_NETLIST) $(ECO_BUILD)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --release $(SYNTH_NETLIST) --patched $(ECO_BUILD)/synth.v --out $@.tmp
	mv $@.tmp $@

# The ECO's layout, from release 1.0's routed database
$(ECO_BUILD)/6_final.stamp: FORCE $(BUILD)/6_final.odb $(ECO_BUILD)/eco_cones.tcl
	$(call refresh,$@,$(BUILD)/6_final.def $(ECO_BUILD)/eco_cones.tcl flow/functional_eco.tcl flow/gds_merge.py flow/image.tcl $(FLOW_COMMON),eco)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/6_final.odb ECO_CONES=$(ECO_BUILD)/eco_cones.tcl \
	  $(PNR) flow/functional_eco.tcl 2>&1 | tee $(ECO_BUILD)/6_final.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb

eco: $(ECO_BUILD)/6_final.odb

# Own checks on the ECO's layout, by the release's targets in its build folder: power from the
# patched power bench, gating, threshold voltages, scan shift, the four-state check, equivalence of
# the ECO's netlist with the patched RTL, and the worst paths through the known risks
ECO_OLD := -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.def
ECO_POWER_BENCH = $(ECO_TB)/fakeregfile_64x64.sv $(ECO_SRC)/rtl/$(TOP)_pkg.sv model/$(TOP)_model.sv \
  $(ECO_TB)/$(TOP)_tb.sv $(ECO_TB)/$(TOP)_power_tb.sv

eco-equiv: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_BUILD)/6_final.v

eco-paths: $(ECO_BUILD)/6_final.odb
	for corner in SS FF; do \
	  BUILD_DIR=$(ECO_BUILD) FLOW_CORNERS="view $$corner" PATHS_CORNER=$$corner $(PNR) flow/eco_paths.tcl \
	    > $(ECO_BUILD)/eco_paths_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_paths_$$corner.log >&2; exit 1; }; \
	  grep '^Worst' $(ECO_BUILD)/eco_paths_$$corner.log; \
	done

eco-checks: $(ECO_BUILD)/6_final.odb eco-src
	$(MAKE) eco-paths
	$(ECO_MAKE) $(ECO_OLD) risk-paths RISK_SPEF=build/signoff/$(TOP)_eco/parasitics/SS.spef
	$(ECO_MAKE) power-checks POWER_STAGE=6_final POWER_SPEF=$(ECO_BUILD)/6_final.slow.spef POWER_BENCH="$(ECO_POWER_BENCH)"
	$(ECO_MAKE) dft DFT_NETLIST=$(ECO_BUILD)/6_final.v DFT_MACRO_MODEL=$(ECO_TB)/fakeregfile_64x64.sv

# Hand-off views of the ECO's layout, read back as release 1.0's, with the LEF unchanged from 1.0's
eco-picture: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) $(ECO_OLD) picture PICTURE_FILE=doc/images/pftau_eco_layout.png

eco-views: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) $(ECO_OLD) views
	$(ECO_MAKE) views-check
	$(ECO_MAKE) manifest
	$(MAKE) eco-lef-check eco-lef-check-test

eco-lef-check:
	checks/same_lef.py $(BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef

eco-lef-check-test:
	tests/views/move_pin.py $(ECO_BUILD)/views/$(TOP).lef 'tau_data[55]' $(ECO_BUILD)/lef_case.lef
	@if checks/same_lef.py $(BUILD)/views/$(TOP).lef $(ECO_BUILD)/lef_case.lef > $(ECO_BUILD)/lef_case.log 2>&1; then \
	  echo "eco-lef-check-test: a LEF with a moved pin passed" >&2; exit 1; fi
	@echo "eco-lef-check-test: fails as it must: $$(tail -1 $(ECO_BUILD)/lef_case.log)"

signoff-eco: eco eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-equiv eco-checks

# The patched bench and its runs at the other CLUSTERS values, on the patched RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/eco_bench

# CI runs the patched bench without mutants, and at the other sizes
eco-ci: eco-src
	$(MAKE) eco-bench BENCH_CHECKS=lock,design,bench,coverage
	$(MAKE) eco-sizes

eco-sizes: eco-src
	tests/sizes/run_sizes.py --design eco/design.json --clusters $(SIZES_CLUSTERS) \
	  --macro-model $(ECO_TB)/fakeregfile_64x64.sv --cell-model $(SIZES_CELL_MODEL) --out $(ECO_BUILD)/sizes
endif

# Release 1.2: the 1.2 GHz grade of release 1.1
# Release 1.1's function (rtl/ with the patches in eco/) laid out anew from synthesis at 833 ps on
# release 1.1's floorplan, with its own constraints (constraints/$(TOP)_1200_*.sdc), layout settings
# (flow/settings_1200.tcl read after flow/settings.tcl), build folder and sign-off configuration,
# whose start is release 1.1's routed layout.
ifeq ($(BUILD),build/$(TOP))
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RELEASE_RTL))
GRADE_TB := $(GRADE_SRC)/tb
GRADE_DESIGN := grade/design.json
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_SDC_FUNC := constraints/$(TOP)_$(GRADE)_func.sdc
GRADE_SDC_SHIFT := constraints/$(TOP)_$(GRADE)_shift.sdc
GRADE_SDC_FILES := $(sort $(wildcard constraints/$(TOP)_$(GRADE)_*.sdc)) constraints/$(TOP)_ports.sdc
GRADE_SETTINGS := flow/settings_$(GRADE).tcl
GRADE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
# Synthesis may take every threshold voltage; the SLVT share is checked on the layout
GRADE_VTS := RVT LVT SLVT
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" VTS="$(GRADE_VTS)" SDC_FUNC=$(GRADE_SDC_FUNC) \
  SDC_SHIFT=$(GRADE_SDC_SHIFT) SDC_FILES="$(GRADE_SDC_FILES)" FLOW_SETTINGS=$(GRADE_SETTINGS) \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) POWER_PERIOD_NS=$(GRADE_PERIOD_NS)
GRADE_OLD := -o $(GRADE_BUILD)/6_final.odb -o $(GRADE_BUILD)/6_final.def
GRADE_POWER_BENCH = $(GRADE_TB)/fakeregfile_64x64.sv $(GRADE_SRC)/rtl/$(TOP)_pkg.sv model/$(TOP)_model.sv \
  $(GRADE_TB)/$(TOP)_tb.sv $(GRADE_TB)/$(TOP)_power_tb.sv

.PHONY: grade-src grade-synth grade grade-equiv grade-classes grade-classes-before grade-checks grade-views grade-lef-check
.PHONY: grade-picture grade-early grade-ci signoff-grade

# Release 1.1's sources, as for the ECO
grade-src: $(GRADE_SRC)/applied

grade-synth: grade-src
	$(GRADE_MAKE) synth

# The layout, synthesis to GDS
grade: grade-src
	$(GRADE_MAKE) final

grade-equiv: grade
	$(GRADE_MAKE) equiv EQUIV_NETLIST=$(GRADE_BUILD)/6_final.v

# Setup endpoints by the classes of the grade's plan, with the sign-off's parasitics: the grade's
# layout, and release 1.1's layout under the grade's constraints
grade-classes: grade
	FLOW_CORNERS="view SS" CLASS_SPEF=build/signoff/$(TOP)_$(GRADE)/parasitics/SS.spef \
	  CLASS_REPORT=$(GRADE_BUILD)/reports/path_classes.rpt $(GRADE_MAKE) $(GRADE_OLD) path-classes

grade-classes-before: eco
	FLOW_CORNERS="view SS" CLASS_SPEF=build/signoff/$(TOP)_eco/parasitics/SS.spef \
	  CLASS_REPORT=$(GRADE_BUILD)/reports/path_classes_release_1_1.rpt \
	  $(MAKE) BUILD=$(ECO_BUILD) SDC_FUNC=$(GRADE_SDC_FUNC) $(ECO_OLD) path-classes

# Own checks on the grade's layout: the worst paths through the known risks and by class (with
# release 1.1's beside them), power from the patched power bench at the grade's clock, gating,
# threshold voltages, scan shift and the four-state check
grade-checks: grade
	$(GRADE_MAKE) $(GRADE_OLD) risk-paths RISK_SPEF=build/signoff/$(TOP)_$(GRADE)/parasitics/SS.spef
	$(MAKE) grade-classes grade-classes-before
	POWER_SDC=$(GRADE_SDC_FUNC) $(GRADE_MAKE) $(GRADE_OLD) power-checks POWER_STAGE=6_final \
	  POWER_SPEF=$(GRADE_BUILD)/6_final.slow.spef POWER_BENCH="$(GRADE_POWER_BENCH)"
	$(GRADE_MAKE) $(GRADE_OLD) dft DFT_NETLIST=$(GRADE_BUILD)/6_final.v DFT_MACRO_MODEL=$(GRADE_TB)/fakeregfile_64x64.sv

grade-picture: grade
	$(GRADE_MAKE) $(GRADE_OLD) picture PICTURE_FILE=doc/images/pftau_1200_layout.png

# Hand-off views, read back as release 1.1's, with the LEF equal to release 1.1's
grade-views: grade
	$(GRADE_MAKE) $(GRADE_OLD) views
	$(GRADE_MAKE) views-check
	$(GRADE_MAKE) manifest
	$(MAKE) grade-lef-check

grade-lef-check:
	checks/same_lef.py $(ECO_BUILD)/views/$(TOP).lef $(GRADE_BUILD)/views/$(TOP).lef

# Sign-off; its start is release 1.1's routed layout
signoff-grade: grade eco
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) grade-equiv grade-checks

# CI: the grade's synthesis, and its constraints on the placed layout, whose scan chains are
# stitched so that the scan ports' exceptions match paths
grade-early: grade-src
	$(GRADE_MAKE) place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/3_place.def --out build/signoff/grade_early

# The grade's bench (release 1.1's with grade/tb.patch) and its runs through the sign-off
grade-bench: grade-src
	signoff run $(GRADE_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/grade_bench

# The cfg_reset run of the grade's bench at core periods from 700 to 1000 ps, among them the
# periods nearest 10 ns / 13, 10 ns / 12 and 10 ns / 11 that the bench's clock can make (769, 833
# and 909 ps), and every run at 833 and 941 ps
GRADE_SWEEP_PERIODS := 0.700 0.725 0.750 0.7692 0.775 0.800 0.825 0.833 0.8333 0.850 0.875 0.900 \
  0.9091 0.925 0.941 0.950 0.975 1.000
GRADE_SWEEP = tests/cfg_phase/run_sweep.py --design $(GRADE_DESIGN) --macro-model $(GRADE_TB)/fakeregfile_64x64.sv \
  --cell-model $(SIZES_CELL_MODEL)

.PHONY: grade-bench grade-sweep grade-sweep-test
grade-sweep: grade-src
	$(GRADE_SWEEP) --tests cfg_reset --periods $(GRADE_SWEEP_PERIODS) --out $(GRADE_BUILD)/sweep/cfg_reset
	$(GRADE_SWEEP) --tests all --periods 0.833 0.941 --out $(GRADE_BUILD)/sweep/all

# The sweep must fail on release 1.1's bench (without grade/tb.patch) at 833 ps, on its reach check
grade-sweep-test: grade-src eco-src
	@mkdir -p $(GRADE_BUILD)/sweep
	if $(GRADE_SWEEP) --bench $(ECO_TB)/$(TOP)_tb.sv --tests cfg_reset --periods 0.833 \
	  --out $(GRADE_BUILD)/sweep/release_1_1_bench > $(GRADE_BUILD)/sweep/release_1_1_bench.log 2>&1; then \
	  echo "grade-sweep-test FAIL: the sweep passed release 1.1's bench at 833 ps"; exit 1; fi
	grep -q "no case sampled cfg_rst_n low and rst_n high at the same clk edge first" $(GRADE_BUILD)/sweep/release_1_1_bench/cfg_reset_0.8330.log \
	  || { echo "grade-sweep-test FAIL: release 1.1's bench failed at 833 ps, but not on its reach check"; exit 1; }
	@echo "grade-sweep-test PASS: release 1.1's bench fails its cfg_reset reach check at 833 ps, as expected"

grade-ci: grade-early grade-sweep grade-sweep-test
	$(MAKE) grade-bench BENCH_CHECKS=lock,design,bench,coverage
endif

# Worst paths by class on a routed layout (see grade-classes)
.PHONY: path-classes
path-classes: $(BUILD)/6_final.odb
	$(PNR) flow/path_classes.tcl > $(BUILD)/path_classes.log 2>&1 || { tail -20 $(BUILD)/path_classes.log >&2; exit 1; }
	sed -n '/^sort_key/,/^total/p' $(BUILD)/path_classes.log

# Release 1.3: release 1.1 with spare cells
# Release 1.1's routed layout without its fill, clock trees and hold buffers, with spare clusters
# placed on a grid, tied off, and their flops linked into the scan chains; then a new clock tree,
# repair and routing with release 1.1's settings (flow/settings_spares.tcl read after
# flow/settings.tcl). Its configuration's start is release 1.1's routed layout.
ifeq ($(BUILD),build/$(TOP))
SPARES_BUILD := build/$(TOP)_spares
SPARES_SETTINGS := flow/settings_spares.tcl
SPARES_CONFIG := signoff/$(TOP)_spares.toml
# Repair keeps release 1.1's logic: sizes and buffers only
SPARES_MAKE = $(MAKE) BUILD=$(SPARES_BUILD) RTL="$(ECO_RTL)" FLOW_SETTINGS=$(SPARES_SETTINGS) FLOW_HOOKS=$(KEEP_LOGIC_HOOK) \
  SIGNOFF_CONFIG=$(SPARES_CONFIG)
SPARES_OLD := -o $(SPARES_BUILD)/6_final.odb -o $(SPARES_BUILD)/6_final.def
SPARES_PLACE_INPUTS = $(ECO_BUILD)/6_final.def flow/spares_place.tcl flow/spares.tcl $(FLOW_COMMON) $(SPARES_SETTINGS) \
  $(KEEP_LOGIC_HOOK)

.PHONY: spares spares-place

$(SPARES_BUILD)/3_place.stamp: FORCE $(ECO_BUILD)/6_final.odb
	$(call refresh,$@,$(SPARES_PLACE_INPUTS),spares)

$(SPARES_BUILD)/3_place.odb: $(SPARES_BUILD)/3_place.stamp
	BUILD_DIR=$(SPARES_BUILD) FLOW_SETTINGS=$(SPARES_SETTINGS) FLOW_HOOKS=$(KEEP_LOGIC_HOOK) \
	  SPARES_START=$(ECO_BUILD)/6_final.odb $(PNR) flow/spares_place.tcl 2>&1 | tee $(SPARES_BUILD)/3_place.log

$(SPARES_BUILD)/3_place.def $(SPARES_BUILD)/3_place.v: $(SPARES_BUILD)/3_place.odb

spares-place: $(SPARES_BUILD)/3_place.odb

# The clock tree, routing and final stages, in the build folder of release 1.3
spares: spares-place eco-src
	$(SPARES_MAKE) -o $(SPARES_BUILD)/3_place.odb final

# Own checks on release 1.3: every site within reach of each spare type, the hand-off list of
# spares written and read back, equivalence of the final netlist with release 1.1's RTL, the worst
# paths through the known risks, power from release 1.1's power bench, gating, threshold voltages,
# scan shift and the four-state check, and the placement density by region
.PHONY: spares-spread spares-list spares-equiv spares-checks spares-room spares-cases
SPARES_MASTERS := $(shell awk '/^set spare_mix/ {p = 1; next} p && /^}/ {p = 0} p {print $$2} \
  /^set spare_tie_(high|low)/ {print $$3}' $(SPARES_SETTINGS))
SPARES_CLUSTERS := $(shell awk '/^set spare_grid/ {gsub(/[{}]/, ""); print $$3 * $$4}' $(SPARES_SETTINGS))
SPARES_COUNTS := $(shell awk -v clusters=$(SPARES_CLUSTERS) '/^set spare_mix/ {p = 1; next} p && /^}/ {p = 0} \
  p {print $$2 "=" $$3 * clusters} /^set spare_tie_(high|low)/ {print $$3 "=" clusters}' $(SPARES_SETTINGS))
SPARES_REACH_UM := 20
SPARES_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SPARES_LIST := $(SPARES_BUILD)/views/$(TOP)_spares.csv

spares-spread: spares
	$(VIEW_PYTHON) checks/spare_distance.py $(SPARES_BUILD)/6_final.def --lef $(SPARES_LEFS) --prefix spare_ \
	  --require $(SPARES_MASTERS) --expect $(SPARES_COUNTS) --limit $(SPARES_REACH_UM) \
	  --report $(SPARES_BUILD)/spare_distance.rpt

spares-list: spares
	@mkdir -p $(dir $(SPARES_LIST))
	$(VIEW_PYTHON) checks/spare_list.py write $(SPARES_BUILD)/6_final.def --prefix spare_ --out $(SPARES_LIST)
	$(VIEW_PYTHON) checks/spare_list.py check $(SPARES_LIST) $(SPARES_BUILD)/6_final.def --prefix spare_

spares-equiv: spares
	$(SPARES_MAKE) $(SPARES_OLD) -o $(ECO_BUILD)/synth.v equiv EQUIV_NETLIST=$(SPARES_BUILD)/6_final.v \
	  SYNTH_NETLIST=$(ECO_BUILD)/synth.v SYNTH_STAGES=$(ECO_BUILD)/synth_stages

spares-room: spares
	for database in $(ECO_BUILD)/6_final.odb $(SPARES_BUILD)/6_final.odb; do \
	  ROOM_DATABASE=$$database FLOW_SETTINGS=$(SPARES_SETTINGS) $(PNR) flow/spare_room.tcl 2>&1 | grep '^room' \
	    > $$(dirname $$database)/spare_room.txt || exit 1; \
	  grep -E 'all|fullest' $$(dirname $$database)/spare_room.txt; \
	done

spares-checks: spares eco-src
	$(MAKE) spares-spread spares-list spares-room
	$(SPARES_MAKE) $(SPARES_OLD) risk-paths RISK_SPEF=build/signoff/$(TOP)_spares/parasitics/SS.spef
	POWER_SPARES=spare_ $(SPARES_MAKE) $(SPARES_OLD) power-checks POWER_STAGE=6_final \
	  POWER_SPEF=$(SPARES_BUILD)/6_final.slow.spef POWER_BENCH="$(ECO_POWER_BENCH)"
	$(SPARES_MAKE) $(SPARES_OLD) dft DFT_NETLIST=$(SPARES_BUILD)/6_final.v DFT_MACRO_MODEL=$(ECO_TB)/fakeregfile_64x64.sv

# The spread and list scripts on small layouts, bad ones among them
spares-cases:
	$(VIEW_PYTHON) tests/spares/run_cases.py --out $(BUILD)/spare_cases --python $(VIEW_PYTHON)

# Hand-off views of release 1.3, read back as release 1.1's, with the LEF equal to release 1.1's and
# the list of spares beside them. Release 1.1's views are written for the comparison, but not
# checked against release 1.0's, whose views the sign-off does not build.
.PHONY: spares-views spares-lef-check spares-picture signoff-spares
spares-views: spares eco
	$(ECO_MAKE) $(ECO_OLD) views
	$(SPARES_MAKE) $(SPARES_OLD) views
	$(SPARES_MAKE) views-check
	$(MAKE) spares-list
	$(SPARES_MAKE) manifest
	$(MAKE) spares-lef-check

spares-lef-check:
	checks/same_lef.py $(ECO_BUILD)/views/$(TOP).lef $(SPARES_BUILD)/views/$(TOP).lef

spares-picture: spares
	$(SPARES_MAKE) $(SPARES_OLD) picture PICTURE_FILE=doc/images/pftau_spares_layout.png

# Sign-off of release 1.3; its start is release 1.1's routed layout
signoff-spares: spares eco
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spares-equiv spares-checks spares-views
	$(MAKE) signoff-spares-eco

# Metal-only ECO on release 1.3's routed layout, rehearsed on spares/rehearsal.eco, which keeps the
# function. make spares-pick writes that change list anew from release 1.3's layout.
.PHONY: spares-pick spares-eco spares-eco-equiv signoff-spares-eco
SPARES_ECO_BUILD := build/$(TOP)_spares_eco
SPARES_ECO_CHANGES ?= spares/rehearsal.eco
SPARES_ECO_CONFIG := signoff/$(TOP)_spares_eco.toml

spares-pick: spares-room
	BUILD_DIR=$(SPARES_BUILD) FLOW_SETTINGS=$(SPARES_SETTINGS) PICK_OUTPUT=spares/rehearsal.eco \
	  $(PNR) flow/spare_pick.tcl 2>&1 | tee $(SPARES_BUILD)/spare_pick.log

$(SPARES_ECO_BUILD)/6_final.stamp: FORCE
	$(call refresh,$@,$(SPARES_BUILD)/6_final.def $(SPARES_ECO_CHANGES) flow/spare_eco.tcl flow/gds_merge.py \
	  flow/image.tcl $(FLOW_COMMON) $(SPARES_SETTINGS),spare eco)

$(SPARES_ECO_BUILD)/6_final.odb: $(SPARES_ECO_BUILD)/6_final.stamp
	BUILD_DIR=$(SPARES_ECO_BUILD) FLOW_SETTINGS=$(SPARES_SETTINGS) SPARE_ECO_START=$(SPARES_BUILD)/6_final.odb \
	  SPARE_ECO_CHANGES=$(SPARES_ECO_CHANGES) $(PNR) flow/spare_eco.tcl 2>&1 | tee $(SPARES_ECO_BUILD)/6_final.log

spares-eco: spares
	$(MAKE) $(SPARES_ECO_BUILD)/6_final.odb

spares-eco-equiv: spares-eco
	$(MAKE) BUILD=$(SPARES_ECO_BUILD) RTL="$(ECO_RTL)" -o $(SPARES_ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/synth.v equiv \
	  EQUIV_NETLIST=$(SPARES_ECO_BUILD)/6_final.v SYNTH_NETLIST=$(ECO_BUILD)/synth.v SYNTH_STAGES=$(ECO_BUILD)/synth_stages

signoff-spares-eco: spares-eco eco-src
	signoff run $(SPARES_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spares-eco-equiv
	$(MAKE) BUILD=$(SPARES_ECO_BUILD) -o $(SPARES_ECO_BUILD)/6_final.odb dft DFT_NETLIST=$(SPARES_ECO_BUILD)/6_final.v \
	  DFT_MACRO_MODEL=$(ECO_TB)/fakeregfile_64x64.sv
endif

# Release 1.4: release 1.3 with its spare flops behind spare clock gates, closed in functional
# mode, and off the scan chains. Built as release 1.3 is, from release 1.1's routed layout, with
# flow/settings_spares_gated.tcl read after release 1.3's settings.
ifeq ($(BUILD),build/$(TOP))
GATED_BUILD := build/$(TOP)_spares_gated
GATED_SETTINGS := $(SPARES_SETTINGS) flow/settings_spares_gated.tcl
GATED_CONFIG := signoff/$(TOP)_spares_gated.toml
GATED_MAKE = $(MAKE) BUILD=$(GATED_BUILD) RTL="$(ECO_RTL)" FLOW_SETTINGS="$(GATED_SETTINGS)" \
  FLOW_HOOKS=$(KEEP_LOGIC_HOOK) SIGNOFF_CONFIG=$(GATED_CONFIG)
GATED_OLD := -o $(GATED_BUILD)/6_final.odb -o $(GATED_BUILD)/6_final.def
GATED_PLACE_INPUTS = $(ECO_BUILD)/6_final.def flow/spares_place.tcl flow/spares.tcl $(FLOW_COMMON) $(GATED_SETTINGS) \
  $(KEEP_LOGIC_HOOK)
GATED_FLOPS := spare_*_dff_*
GATED_GATES := spare_*_cg
GATED_COUNT := $(shell awk '/^set spare_grid/ {gsub(/[{}]/, ""); print $$3}' $(SPARES_SETTINGS))
GATED_MASTER := $(shell awk '/^set spare_clock_gate/ {print $$3}' flow/settings_spares_gated.tcl)
GATED_PER_GATE := $(shell awk '/^set spare_grid/ {gsub(/[{}]/, ""); print $$4}' $(SPARES_SETTINGS))

.PHONY: spares-gated spares-gated-place

$(GATED_BUILD)/3_place.stamp: FORCE $(ECO_BUILD)/6_final.odb
	$(call refresh,$@,$(GATED_PLACE_INPUTS),spares gated)

$(GATED_BUILD)/3_place.odb: $(GATED_BUILD)/3_place.stamp
	BUILD_DIR=$(GATED_BUILD) FLOW_SETTINGS="$(GATED_SETTINGS)" FLOW_HOOKS=$(KEEP_LOGIC_HOOK) \
	  SPARES_START=$(ECO_BUILD)/6_final.odb $(PNR) flow/spares_place.tcl 2>&1 | tee $(GATED_BUILD)/3_place.log

$(GATED_BUILD)/3_place.def $(GATED_BUILD)/3_place.v: $(GATED_BUILD)/3_place.odb

spares-gated-place: $(GATED_BUILD)/3_place.odb

spares-gated: spares-gated-place eco-src
	$(GATED_MAKE) -o $(GATED_BUILD)/3_place.odb final

# Own checks on release 1.4, as on release 1.3, with the spare clock gates: each spare flop behind
# a closed gate on a tie-low, the gates left out of the spread rule and counted beside the mix,
# the spares' own power, and the scan check with the spare flops off the chains
.PHONY: spares-gated-spread spares-gated-gates spares-gated-list spares-gated-equiv spares-gated-checks \
  spares-gated-room spares-gated-power spares-gated-dft
GATED_LIST := $(GATED_BUILD)/views/$(TOP)_spares.csv

spares-gated-spread: spares-gated
	$(VIEW_PYTHON) checks/spare_distance.py $(GATED_BUILD)/6_final.def --lef $(SPARES_LEFS) --prefix spare_ \
	  --require $(SPARES_MASTERS) --expect $(SPARES_COUNTS) --limit $(SPARES_REACH_UM) \
	  --skip '$(GATED_GATES)' --skip-expect $(GATED_MASTER)=$(GATED_COUNT) --report $(GATED_BUILD)/spare_distance.rpt

spares-gated-gates: spares-gated
	$(VIEW_PYTHON) checks/spare_gates.py $(GATED_BUILD)/6_final.def --lef $(SPARES_LEFS) --flops '$(GATED_FLOPS)' \
	  --gates '$(GATED_GATES)' --flops-per-gate $(GATED_PER_GATE) --report $(GATED_BUILD)/spare_gates.rpt

spares-gated-list: spares-gated
	@mkdir -p $(dir $(GATED_LIST))
	$(VIEW_PYTHON) checks/spare_list.py write $(GATED_BUILD)/6_final.def --prefix spare_ --out $(GATED_LIST)
	$(VIEW_PYTHON) checks/spare_list.py check $(GATED_LIST) $(GATED_BUILD)/6_final.def --prefix spare_

spares-gated-equiv: spares-gated
	$(GATED_MAKE) $(GATED_OLD) -o $(ECO_BUILD)/synth.v equiv EQUIV_NETLIST=$(GATED_BUILD)/6_final.v \
	  SYNTH_NETLIST=$(ECO_BUILD)/synth.v SYNTH_STAGES=$(ECO_BUILD)/synth_stages

spares-gated-room: spares-gated
	ROOM_DATABASE=$(GATED_BUILD)/6_final.odb FLOW_SETTINGS="$(GATED_SETTINGS)" $(PNR) flow/spare_room.tcl 2>&1 \
	  | grep '^room' > $(GATED_BUILD)/spare_room.txt
	grep -E 'all|fullest' $(GATED_BUILD)/spare_room.txt

spares-gated-power: spares-gated eco-src
	POWER_SPARES=spare_ $(GATED_MAKE) $(GATED_OLD) power-checks POWER_STAGE=6_final \
	  POWER_SPEF=$(GATED_BUILD)/6_final.slow.spef POWER_BENCH="$(ECO_POWER_BENCH)"

spares-gated-dft: spares-gated eco-src
	SCAN_OFF_CHAIN='$(GATED_FLOPS)' $(GATED_MAKE) $(GATED_OLD) dft DFT_NETLIST=$(GATED_BUILD)/6_final.v \
	  DFT_MACRO_MODEL=$(ECO_TB)/fakeregfile_64x64.sv

spares-gated-checks: spares-gated eco-src
	$(MAKE) spares-gated-spread spares-gated-gates spares-gated-list spares-gated-room
	$(GATED_MAKE) $(GATED_OLD) risk-paths RISK_SPEF=build/signoff/$(TOP)_spares_gated/parasitics/SS.spef
	$(MAKE) spares-gated-power spares-gated-dft

# Hand-off views, read back, with the LEF equal to release 1.1's and the list of spares beside them
.PHONY: spares-gated-views spares-gated-lef-check spares-gated-picture signoff-spares-gated
spares-gated-views: spares-gated eco
	$(ECO_MAKE) $(ECO_OLD) views
	$(GATED_MAKE) $(GATED_OLD) views
	$(GATED_MAKE) views-check
	$(MAKE) spares-gated-list
	$(GATED_MAKE) manifest
	$(MAKE) spares-gated-lef-check

spares-gated-lef-check:
	checks/same_lef.py $(ECO_BUILD)/views/$(TOP).lef $(GATED_BUILD)/views/$(TOP).lef

spares-gated-picture: spares-gated
	$(GATED_MAKE) $(GATED_OLD) picture PICTURE_FILE=doc/images/pftau_spares_gated_layout.png

# Sign-off of release 1.4, whose start is release 1.1's routed layout, and of its rehearsal
signoff-spares-gated: spares-gated eco
	signoff run $(GATED_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spares-gated-equiv spares-gated-checks spares-gated-views
	$(MAKE) signoff-spares-gated-eco

# Metal-only ECO on release 1.4's routed layout, rehearsed on spares/rehearsal_gated.eco, which keeps
# the function and opens one spare clock gate. make spares-gated-pick writes that list anew.
.PHONY: spares-gated-pick spares-gated-eco spares-gated-eco-equiv spares-gated-eco-checks signoff-spares-gated-eco
GATED_ECO_BUILD := build/$(TOP)_spares_gated_eco
GATED_ECO_CHANGES ?= spares/rehearsal_gated.eco
GATED_ECO_CONFIG := signoff/$(TOP)_spares_gated_eco.toml

spares-gated-pick: spares-gated-room
	BUILD_DIR=$(GATED_BUILD) FLOW_SETTINGS="$(GATED_SETTINGS)" PICK_OUTPUT=spares/rehearsal_gated.eco PICK_RELEASE=1.4 \
	  $(PNR) flow/spare_pick.tcl 2>&1 | tee $(GATED_BUILD)/spare_pick.log

$(GATED_ECO_BUILD)/6_final.stamp: FORCE
	$(call refresh,$@,$(GATED_BUILD)/6_final.def $(GATED_ECO_CHANGES) flow/spare_eco.tcl flow/gds_merge.py \
	  flow/image.tcl $(FLOW_COMMON) $(GATED_SETTINGS),spare eco gated)

$(GATED_ECO_BUILD)/6_final.odb: $(GATED_ECO_BUILD)/6_final.stamp
	BUILD_DIR=$(GATED_ECO_BUILD) FLOW_SETTINGS="$(GATED_SETTINGS)" SPARE_ECO_START=$(GATED_BUILD)/6_final.odb \
	  SPARE_ECO_CHANGES=$(GATED_ECO_CHANGES) $(PNR) flow/spare_eco.tcl 2>&1 | tee $(GATED_ECO_BUILD)/6_final.log

spares-gated-eco: spares-gated
	$(MAKE) $(GATED_ECO_BUILD)/6_final.odb

spares-gated-eco-equiv: spares-gated-eco
	$(MAKE) BUILD=$(GATED_ECO_BUILD) RTL="$(ECO_RTL)" -o $(GATED_ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/synth.v equiv \
	  EQUIV_NETLIST=$(GATED_ECO_BUILD)/6_final.v SYNTH_NETLIST=$(ECO_BUILD)/synth.v SYNTH_STAGES=$(ECO_BUILD)/synth_stages

# The opened gate in the gate check, and the three power runs with it open
GATED_OPENED = $(shell awk '$$1 == "connect" && $$3 == "ENA" {print $$2}' $(GATED_ECO_CHANGES))

spares-gated-eco-checks: spares-gated-eco eco-src
	$(VIEW_PYTHON) checks/spare_gates.py $(GATED_ECO_BUILD)/6_final.def --lef $(SPARES_LEFS) --flops '$(GATED_FLOPS)' \
	  --gates '$(GATED_GATES)' --flops-per-gate $(GATED_PER_GATE) --open $(GATED_OPENED) \
	  --report $(GATED_ECO_BUILD)/spare_gates.rpt
	POWER_SPARES=spare_ $(MAKE) BUILD=$(GATED_ECO_BUILD) RTL="$(ECO_RTL)" -o $(GATED_ECO_BUILD)/6_final.odb power-checks \
	  POWER_STAGE=6_final POWER_SPEF=$(GATED_ECO_BUILD)/6_final.slow.spef POWER_BENCH="$(ECO_POWER_BENCH)"

signoff-spares-gated-eco: spares-gated-eco eco-src
	signoff run $(GATED_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spares-gated-eco-equiv spares-gated-eco-checks
	SCAN_OFF_CHAIN='$(GATED_FLOPS)' $(MAKE) BUILD=$(GATED_ECO_BUILD) -o $(GATED_ECO_BUILD)/6_final.odb dft \
	  DFT_NETLIST=$(GATED_ECO_BUILD)/6_final.v DFT_MACRO_MODEL=$(ECO_TB)/fakeregfile_64x64.sv
endif

# Release 1.5: the charged count takes only tracks of at least CHARGED_PT_MIN
# A metal-only functional ECO on release 1.4's routed layout. The patches in eco_count/ apply after
# those of eco/ to copies of rtl/, tb/ and model/ in the release's build folder. The change list
# (eco_count/count.eco) takes spare cells of release 1.4 by new wires only, and the release signs
# off on its own configuration, whose start is release 1.4's final layout.
ifeq ($(BUILD),build/$(TOP))
COUNT_BUILD := build/$(TOP)_count
COUNT_SRC := $(COUNT_BUILD)/src
COUNT_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco_count/*.patch))
COUNT_RTL := $(addprefix $(COUNT_SRC)/,$(RELEASE_RTL))
COUNT_TB := $(COUNT_SRC)/tb
COUNT_DESIGN := eco_count/design.json
COUNT_CONFIG := signoff/$(TOP)_count.toml
COUNT_CHANGES ?= eco_count/count.eco
COUNT_MAKE = $(MAKE) BUILD=$(COUNT_BUILD) RTL="$(COUNT_RTL)"
COUNT_OLD := -o $(COUNT_BUILD)/6_final.odb -o $(COUNT_BUILD)/6_final.def
COUNT_POWER_BENCH = $(COUNT_TB)/fakeregfile_64x64.sv $(COUNT_SRC)/rtl/$(TOP)_pkg.sv $(COUNT_SRC)/model/$(TOP)_model.sv \
  $(COUNT_TB)/$(TOP)_tb.sv $(COUNT_TB)/$(TOP)_power_tb.sv
COUNT_LIST := $(COUNT_BUILD)/views/$(TOP)_spares.csv

.PHONY: count-src count-synth count count-survey count-equiv count-paths count-gates count-spread count-list count-power \
  count-dft count-checks count-views count-lef-check count-liberty-check count-picture count-bench count-sizes count-ci signoff-count

# rtl/, tb/ and model/ with release 1.1's patches and then the count's
$(COUNT_BUILD)/src.stamp: FORCE
	$(call refresh,$@,$(RELEASE_RTL) $(wildcard tb/* model/*) $(COUNT_PATCHES),src)

$(COUNT_SRC)/applied: $(COUNT_BUILD)/src.stamp
	rm -rf $(COUNT_SRC)
	mkdir -p $(COUNT_SRC)
	cp -r rtl tb model $(COUNT_SRC)/
	for patch in $(COUNT_PATCHES); do patch -d $(COUNT_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

count-src: $(COUNT_SRC)/applied

# The patched RTL resynthesized with the release's script and settings, for equivalence
$(COUNT_BUILD)/synth.v: $(COUNT_SRC)/applied FORCE
	$(COUNT_MAKE) synth

count-synth: $(COUNT_BUILD)/synth.v

# The metal-only change on release 1.4's routed database
$(COUNT_BUILD)/6_final.stamp: FORCE
	$(call refresh,$@,$(GATED_BUILD)/6_final.def $(COUNT_CHANGES) flow/spare_eco.tcl flow/gds_merge.py \
	  flow/image.tcl $(FLOW_COMMON) $(GATED_SETTINGS),count)

$(COUNT_BUILD)/6_final.odb: $(COUNT_BUILD)/6_final.stamp
	BUILD_DIR=$(COUNT_BUILD) FLOW_SETTINGS="$(GATED_SETTINGS)" SPARE_ECO_START=$(GATED_BUILD)/6_final.odb \
	  SPARE_ECO_CHANGES=$(COUNT_CHANGES) $(PNR) flow/spare_eco.tcl 2>&1 | tee $(COUNT_BUILD)/6_final.log

$(COUNT_BUILD)/6_final.def $(COUNT_BUILD)/6_final.v $(COUNT_BUILD)/6_final.gds: $(COUNT_BUILD)/6_final.odb

count: spares-gated
	$(MAKE) $(COUNT_BUILD)/6_final.odb

# The registers of the change, their nets, slack and nearby spare clusters in release 1.4, for the plan
count-survey: spares-gated
	@mkdir -p $(COUNT_BUILD)
	BUILD_DIR=$(GATED_BUILD) FLOW_SETTINGS="$(GATED_SETTINGS)" $(PNR) flow/count_survey.tcl > $(COUNT_BUILD)/survey.log 2>&1 \
	  || { tail -20 $(COUNT_BUILD)/survey.log >&2; exit 1; }
	grep '^survey' $(COUNT_BUILD)/survey.log

# Own checks on release 1.5: equivalence with the resynthesized patched RTL, the paths through the
# new logic, every spare clock gate still closed, the remaining spares' reach and hand-off list,
# power from the patched power bench with the spares' own share, and scan with the spare flops off
# the chains
count-equiv: count count-synth
	$(COUNT_MAKE) $(COUNT_OLD) -o $(COUNT_BUILD)/synth.v equiv EQUIV_NETLIST=$(COUNT_BUILD)/6_final.v

# Worst paths through the spares that the change takes, and from the pT flops through them, at SS
# and FF with the sign-off's parasitics
COUNT_USED_CELLS = $(shell awk '$$1 == "use" {print $$2}' $(COUNT_CHANGES))

count-paths: count
	grep -E 'worst|router|spares|nets' $(COUNT_BUILD)/reports/6_final_summary.rpt
	for corner in SS FF; do \
	  BUILD_DIR=$(COUNT_BUILD) FLOW_CORNERS="view $$corner" PATHS_CORNER=$$corner \
	    PATHS_SPEF=build/signoff/$(TOP)_count/parasitics/$$corner.spef PATHS_CELLS="$(COUNT_USED_CELLS)" \
	    PATHS_FROM='u_cone.distance_pt*' $(PNR) flow/eco_paths.tcl > $(COUNT_BUILD)/count_paths_$$corner.log 2>&1 \
	    || { tail -20 $(COUNT_BUILD)/count_paths_$$corner.log >&2; exit 1; }; \
	  grep '^Worst' $(COUNT_BUILD)/count_paths_$$corner.log; \
	done
	$(COUNT_MAKE) $(COUNT_OLD) risk-paths RISK_SPEF=build/signoff/$(TOP)_count/parasitics/SS.spef

count-gates: count
	$(VIEW_PYTHON) checks/spare_gates.py $(COUNT_BUILD)/6_final.def --lef $(SPARES_LEFS) --flops '$(GATED_FLOPS)' \
	  --gates '$(GATED_GATES)' --flops-per-gate $(GATED_PER_GATE) --report $(COUNT_BUILD)/spare_gates.rpt

# The remaining spares: each type's worst distance to a free spare, reported without release 1.4's
# bar, with the used ones counted apart by master and the emptied clusters named
COUNT_USED := $(shell awk 'FNR == NR && /^set spare_mix/ {p = 1; next} FNR == NR && p && /^}/ {p = 0} \
  FNR == NR && p {master[$$1] = $$2} FNR == NR {next} $$1 == "use" {split($$2, part, "_"); used[master[part[4]]]++} \
  END {for (m in used) print m "=" used[m]}' $(SPARES_SETTINGS) $(COUNT_CHANGES))
COUNT_FREE := $(shell awk -v clusters=$(SPARES_CLUSTERS) 'FNR == NR && /^set spare_mix/ {p = 1; next} \
  FNR == NR && p && /^}/ {p = 0} FNR == NR && p {master[$$1] = $$2; free[$$2] = $$3 * clusters} \
  FNR == NR && /^set spare_tie_(high|low)/ {free[$$3] = clusters} FNR == NR {next} \
  $$1 == "use" {split($$2, part, "_"); free[master[part[4]]]--} END {for (m in free) print m "=" free[m]}' \
  $(SPARES_SETTINGS) $(COUNT_CHANGES))

count-spread: count
	$(VIEW_PYTHON) checks/spare_distance.py $(COUNT_BUILD)/6_final.def --lef $(SPARES_LEFS) --prefix spare_ \
	  --free-only --require $(SPARES_MASTERS) --expect $(COUNT_FREE) --used-expect $(COUNT_USED) \
	  --skip '$(GATED_GATES)' --skip-expect $(GATED_MASTER)=$(GATED_COUNT) --report $(COUNT_BUILD)/spare_distance.rpt

# The hand-off list with each spare's state, free or used, read back against the final DEF
count-list: count
	@mkdir -p $(dir $(COUNT_LIST))
	$(VIEW_PYTHON) checks/spare_list.py write $(COUNT_BUILD)/6_final.def --prefix spare_ --state --lef $(SPARES_LEFS) \
	  --out $(COUNT_LIST)
	$(VIEW_PYTHON) checks/spare_list.py check $(COUNT_LIST) $(COUNT_BUILD)/6_final.def --prefix spare_ --state \
	  --lef $(SPARES_LEFS)

count-power: count count-src
	POWER_SPARES=spare_ $(COUNT_MAKE) $(COUNT_OLD) power-checks POWER_STAGE=6_final \
	  POWER_SPEF=$(COUNT_BUILD)/6_final.slow.spef POWER_BENCH="$(COUNT_POWER_BENCH)"

count-dft: count count-src
	SCAN_OFF_CHAIN='$(GATED_FLOPS)' $(COUNT_MAKE) $(COUNT_OLD) dft DFT_NETLIST=$(COUNT_BUILD)/6_final.v \
	  DFT_MACRO_MODEL=$(COUNT_TB)/fakeregfile_64x64.sv

count-checks: count count-src
	$(MAKE) count-paths count-gates count-spread count-list
	$(MAKE) count-power count-dft

# Hand-off views, read back, with the LEF equal to release 1.1's and the Liberty views' pins too
count-views: count eco
	$(ECO_MAKE) $(ECO_OLD) views
	$(COUNT_MAKE) $(COUNT_OLD) views
	$(COUNT_MAKE) views-check
	$(MAKE) count-list
	$(COUNT_MAKE) manifest
	$(MAKE) count-lef-check count-liberty-check

count-lef-check:
	checks/same_lef.py $(ECO_BUILD)/views/$(TOP).lef $(COUNT_BUILD)/views/$(TOP).lef

count-liberty-check:
	for corner in SS TT FF; do \
	  $(VIEW_PYTHON) checks/same_liberty_pins.py $(ECO_BUILD)/views/$(TOP)_$$corner.lib $(COUNT_BUILD)/views/$(TOP)_$$corner.lib \
	    || exit 1; \
	done

count-picture: count
	$(COUNT_MAKE) $(COUNT_OLD) picture PICTURE_FILE=doc/images/pftau_count_layout.png

# The patched bench on the patched RTL; CI leaves out the mutants
count-bench: count-src
	signoff run $(COUNT_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/count_bench

# make sizes runs release 1.5's RTL and bench at the other sizes too
count-sizes: count-src
	tests/sizes/run_sizes.py --design $(COUNT_DESIGN) --clusters $(SIZES_CLUSTERS) \
	  --macro-model $(COUNT_TB)/fakeregfile_64x64.sv --cell-model $(SIZES_CELL_MODEL) --out $(COUNT_BUILD)/sizes

sizes: count-sizes

count-ci: count-src
	$(MAKE) count-bench BENCH_CHECKS=lock,design,bench,coverage

# Sign-off of release 1.5, whose start is release 1.4's final layout
signoff-count: count count-synth
	signoff run $(COUNT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) count-equiv count-checks count-views
endif
