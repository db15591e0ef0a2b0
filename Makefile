DESIGN      := merope_rx
NUM_THREADS ?= 8
NODE_UNITS  ?= 8

PDK_LIBS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL     := $(PDK_LIBS)/sg13g2_stdcell
SRAM        := $(PDK_LIBS)/sg13g2_sram
MACROS      := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

RTL_FILES   ?= $(wildcard rtl/*.v)
BUILD       := build/flow
LOGS        := $(BUILD)/logs

export NUM_THREADS NODE_UNITS
export FLOW_DIR          := $(CURDIR)/flow
export TECH_LEF          := $(STDCELL)/lef/sg13g2_tech.lef
export STDCELL_LEF       := $(STDCELL)/lef/sg13g2_stdcell.lef
export MACRO_LEFS        := $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
export SLOW_STDCELL_LIB  := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_STDCELL_LIB  := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SLOW_MACRO_LIBS   := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_MACRO_LIBS   := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export FUNC_SDC          := $(CURDIR)/constraints/merope_rx_func.sdc
export SHIFT_SDC         := $(CURDIR)/constraints/merope_rx_shift.sdc
export CLOCK_PERIOD_PS   := 8695
export RTL_FILES
export BUILD_DIR         := $(CURDIR)/$(BUILD)

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: synth floorplan place cts route gds ci-flow check-constraints check-floorplan test-check-floorplan signoff-early clean-flow

# STAGES
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) flow/synth.tcl flow/abc_speed.script
	mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(CURDIR)/$(@D) yosys -c flow/synth.tcl -l $(LOGS)/synth.log >/dev/null

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/read_views.tcl flow/settings.tcl flow/pins.tcl flow/pdn.tcl $(FUNC_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | { grep -E '^(outline|Error|\[ERROR)' || true; }

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/place.tcl flow/scan_stitch.tcl flow/clock_source.tcl flow/report_place.tcl \
		flow/floorplan_facts.tcl flow/read_views.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log | { grep -E '^(slack|Error|\[ERROR)' || true; }

cts route gds:
	@echo "$@: this stage is not written yet" >&2
	@exit 1

# CI CHECKS
check-constraints: place
	! grep -E '^\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LOGS)/floorplan.log $(LOGS)/place.log
	grep -q '^unconstrained endpoints: 0$$' $(BUILD)/place/check_setup.rpt

check-floorplan: place
	python3 scripts/check_floorplan.py --facts $(BUILD)/place/floorplan_facts.json --settings flow/settings.tcl

test-check-floorplan:
	mkdir -p $(BUILD)
	if python3 scripts/check_floorplan.py --facts tests/cases/check_floorplan_bad.json --settings flow/settings.tcl \
		> $(BUILD)/check_floorplan_bad.out; then exit 1; fi
	grep -q 'posterior1_lo.* has orientation R0' $(BUILD)/check_floorplan_bad.out

signoff-early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff-early

ci-flow: place check-constraints check-floorplan test-check-floorplan signoff-early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(LOGS)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh
