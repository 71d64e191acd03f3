# Power, clock-gating and threshold-voltage checks, included by the top Makefile after tools/tools.mk

.PHONY: power power-runs gating vt-share power-checks power-checks-test

# The placed layout by default; the final one with POWER_STAGE=6_final
POWER_STAGE ?= 3_place
POWER_NETLIST ?= $(BUILD)/$(POWER_STAGE).v
POWER_DATABASE ?= $(BUILD)/$(POWER_STAGE).odb
POWER_SPEF ?= $(wildcard $(BUILD)/$(POWER_STAGE).spef)
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)
POWER_RUNS := workload partial idle
POWER_THREADS := 8

# Every run uses the bench's clock period, as sign-off does
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Gate-level simulation
# The kit ships RVT models only. LVT and SLVT copies are made at run time with the cell names and
# the shared primitives renamed, so that the three libraries can be compiled together.
POWER_CELL_SOURCE := $(PLATFORM_DIR)/verilog/stdcell
POWER_CELL_DIR := $(BUILD)/power/cells
POWER_CELL_FILES := $(notdir $(wildcard $(POWER_CELL_SOURCE)/asap7sc7p5t_*_RVT_TT_*.v))
POWER_CELLS := $(foreach vt,RVT LVT SLVT,$(addprefix $(POWER_CELL_DIR)/,$(subst _RVT_,_$(vt)_,$(POWER_CELL_FILES))))
POWER_BENCH := tb/fakeregfile_64x64.sv rtl/$(TOP)_pkg.sv model/$(TOP)_model.sv tb/$(TOP)_tb.sv tb/$(TOP)_power_tb.sv
POWER_SIM_CMD = $(SIM) sim -nospecify --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --seed 1 \
	--top $(TOP)_power_tb $(POWER_BENCH) $(POWER_NETLIST) $(POWER_CELLS) $(POWER_CELL_SOURCE)/empty.v
POWER_SCOPE := $(TOP)_power_tb/bench/dut

$(POWER_CELLS): $(wildcard $(POWER_CELL_SOURCE)/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(POWER_CELL_DIR)
	name=$(notdir $@); vt=$$(sed -E 's/.*_(R|L|SL)VT_TT_.*/\1/' <<< "$$name"); \
	sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g; s/altos_/altos_$${vt,,}_/g" \
	  $(POWER_CELL_SOURCE)/$${name/_$${vt}VT_/_RVT_} > $@.tmp
	mv $@.tmp $@

# The harness dumps a window of whole region periods and ends the run there. The dumps are kept
# for per-instance reports.
.PRECIOUS: $(POWER_DIR)/%.vcd
$(POWER_DIR)/%.vcd: FORCE $(POWER_CELLS)
	@test -s $(POWER_NETLIST) || { echo "power: netlist $(POWER_NETLIST) is missing" >&2; exit 1; }
	@mkdir -p $(POWER_DIR)
	rm -f $@ $(POWER_DIR)/$*.sim.log
	$(POWER_SIM_CMD) +test=$* +period_ns=$(POWER_PERIOD_NS) +activity=$@ > $(POWER_DIR)/$*.sim.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.sim.log >&2; echo "power: $* run failed" >&2; exit 1; }
	grep ACTIVITY $(POWER_DIR)/$*.sim.log
	@grep -q '^ACTIVITY PASS$$' $(POWER_DIR)/$*.sim.log && test -s $@ \
	  || { echo "power: $* run gave no activity window" >&2; exit 1; }

# Power of each run on the layout
$(POWER_DIR)/%.power: $(POWER_DIR)/%.vcd
	POWER_DATABASE=$(POWER_DATABASE) POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_SCOPE) \
	POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_SPEF=$(POWER_SPEF) POWER_REPORT=$@.tmp \
	  $(PNR) checks/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.power.log >&2; exit 1; }
	mv $@.tmp $@
	grep '^power:' $(POWER_DIR)/$*.power.log

power-runs: $(addprefix $(POWER_DIR)/,$(addsuffix .power,$(POWER_RUNS)))

power: power-runs
	python3 checks/power_ratio.py --full $(POWER_DIR)/workload.power \
	  --partial $(POWER_DIR)/partial.power --idle $(POWER_DIR)/idle.power 2>&1 | tee $(POWER_DIR)/power_ratio.txt

# Clock gating and threshold voltages on the same layout
gating:
	GATING_DATABASE=$(POWER_DATABASE) $(PNR) checks/gating.tcl

vt-share:
	VT_DATABASE=$(POWER_DATABASE) $(PNR) checks/vt_share.tcl

power-checks: power gating vt-share

# Each check must fail on its bad input, with its own message
POWER_TEST_DIR := $(BUILD)/power/tests
POWER_CASES := tests/cases

define expect_failure
	@mkdir -p $(POWER_TEST_DIR)
	@if $(2) > $(POWER_TEST_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input" >&2; exit 1; fi
	@grep -q '$(3)' $(POWER_TEST_DIR)/$(1).log || { \
	  cat $(POWER_TEST_DIR)/$(1).log >&2; echo "$(1): the check failed without '$(3)'" >&2; exit 1; }
	@echo "$(1): fails as it must: $$(grep -m1 'FAIL' $(POWER_TEST_DIR)/$(1).log)"
endef

power-checks-test:
	$(call expect_failure,gating_free_flop,GATING_DATABASE=$(POWER_CASES)/gating_free_flop/layout.def \
	  $(PNR) checks/gating.tcl,at least 90% required)
	$(call expect_failure,gating_missing_layout,GATING_DATABASE=$(POWER_TEST_DIR)/missing.odb \
	  $(PNR) checks/gating.tcl,cannot read)
	$(call expect_failure,vt_share_over,VT_DATABASE=$(POWER_CASES)/vt_share_over/layout.def \
	  $(PNR) checks/vt_share.tcl,at most 32% allowed)
	$(call expect_failure,vt_share_missing_layout,VT_DATABASE=$(POWER_TEST_DIR)/missing.odb \
	  $(PNR) checks/vt_share.tcl,cannot read)
	$(call expect_failure,power_unannotated,POWER_DATABASE=$(POWER_CASES)/power_unannotated/layout.def \
	  POWER_SDC=$(POWER_CASES)/power_unannotated/constraints.sdc \
	  POWER_ACTIVITY=$(POWER_CASES)/power_unannotated/activity.vcd POWER_SCOPE=bench/other \
	  POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_REPORT=$(POWER_TEST_DIR)/power_unannotated.power \
	  $(PNR) checks/power.tcl,the activity covers)
	$(call expect_failure,power_ratio_partial_over,python3 checks/power_ratio.py \
	  --full $(POWER_CASES)/power_ratio_partial_over/full.power \
	  --partial $(POWER_CASES)/power_ratio_partial_over/partial.power \
	  --idle $(POWER_CASES)/power_ratio_partial_over/idle.power,partial power is 50.00%)
	$(call expect_failure,power_ratio_missing_figure,python3 checks/power_ratio.py \
	  --full $(POWER_CASES)/power_ratio_missing_figure/full.power \
	  --partial $(POWER_CASES)/power_ratio_missing_figure/partial.power \
	  --idle $(POWER_CASES)/power_ratio_missing_figure/idle.power,no stdcell_mw line)
