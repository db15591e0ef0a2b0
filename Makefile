DESIGN      := merope_rx
NUM_THREADS ?= 8
NODE_UNITS  ?= 8
SIGNOFF_CONFIG ?= $(DESIGN)
RTL_DIR     ?= rtl

PDK_LIBS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL     := $(PDK_LIBS)/sg13g2_stdcell
SRAM        := $(PDK_LIBS)/sg13g2_sram
MACROS      := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

RTL_FILES   ?= $(wildcard rtl/*.v)
BUILD       ?= build/flow
LOGS        := $(BUILD)/logs

export NUM_THREADS NODE_UNITS
export FLOW_DIR          := $(CURDIR)/flow
export TECH_LEF          := $(STDCELL)/lef/sg13g2_tech.lef
export STDCELL_LEF       := $(STDCELL)/lef/sg13g2_stdcell.lef
export MACRO_LEFS        := $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
export SLOW_STDCELL_LIB  := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_STDCELL_LIB  := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_STDCELL_LIB   := $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SLOW_MACRO_LIBS   := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export TYP_MACRO_LIBS    := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export FAST_MACRO_LIBS   := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export FUNC_SDC          := $(CURDIR)/constraints/merope_rx_func.sdc
export SHIFT_SDC         := $(CURDIR)/constraints/merope_rx_shift.sdc
export CLOCK_PERIOD_PS   := 8695
export RTL_FILES
export BUILD_DIR         := $(CURDIR)/$(BUILD)
export MACROS
export REVISION          := $(SIGNOFF_CONFIG)

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: synth floorplan place cts route eco finish gds signoff ci-flow check-constraints check-floorplan test-check-floorplan signoff-early clean-flow

# STAGES
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) flow/synth.tcl flow/abc_speed.script
	mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(CURDIR)/$(@D) yosys -c flow/synth.tcl -l $(LOGS)/synth.log >/dev/null

$(BUILD)/floorplan/unscanned.odb: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/read_views.tcl flow/settings.tcl flow/pins.tcl flow/pdn.tcl $(FUNC_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | { grep -E '^(outline|Error|\[ERROR)' || true; }

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/clock_source.tcl \
		flow/report_place.tcl flow/floorplan_facts.tcl flow/read_views.tcl flow/rc.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log | { grep -E '^(slack|sram|estimator|spares|Error|\[ERROR)' || true; }

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/clock_repair.tcl flow/report_clocks.tcl flow/read_views.tcl \
		flow/rc.tcl flow/settings.tcl $(FUNC_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log | { grep -E '^(reset tree|sram lead|host clock|clock repair|clocks|slack|area|Error|\[ERROR)' || true; }

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl flow/route_shift.tcl flow/shift_list.tcl flow/shift_read.tcl \
		flow/shift_pad.tcl flow/read_views.tcl flow/decap.tcl flow/decap_charge_$(SIGNOFF_CONFIG).tcl \
		flow/rc.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/route_shift.tcl 2>&1 | tee $(LOGS)/route_shift.log | { grep -E '^(shift|Error|\[ERROR)' || true; }
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log | { grep -E '^(antenna|slack|step|shift|sram|route|decap|Error|\[ERROR)|GRT-0096|DRT-0199|ANT-0002' || true; }

# The ECO stage runs rounds on the routed database. Each round extracts its input, lists the shift-mode hold misses
# and repairs, reroutes and mends antennas; the last round's database is the stage's.
ECO_ROUNDS ?= 1

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/extract.tcl flow/eco_shift.tcl flow/eco.tcl flow/read_views.tcl \
		flow/shift_list.tcl flow/shift_read.tcl flow/shift_pad.tcl flow/clock_repair.tcl flow/antenna_diodes.tcl flow/rc.tcl \
		flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)/round0 $(LOGS)
	cp $< $(@D)/round0/$(DESIGN).odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		input=$(CURDIR)/$(@D)/round$$((round - 1))/$(DESIGN).odb; dir=$(CURDIR)/$(@D)/round$$round; mkdir -p $$dir; \
		EXTRACT_DB=$$input EXTRACT_SPEF=$$dir/route.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_$$round.log 2>&1 || exit 1; \
		ECO_INPUT=$$input ECO_DIR=$$dir $(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $(LOGS)/eco_shift_$$round.log \
			| { grep -E '^(eco|shift|Error|\[ERROR)' || true; } || exit 1; \
		rm -f $$dir/$(DESIGN).odb $$dir/route_retry*.tcl; \
		ECO_INPUT=$$input ECO_DIR=$$dir $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_$$round.log \
			| { grep -E '^(eco|shift|clock repair|Error|\[ERROR)|DRT-0199|ANT-0002' || true; } || exit 1; \
		for retry in 1 2; do \
			[ -e $$dir/route_retry.tcl ] || break; \
			mv $$dir/route_retry.tcl $$dir/route_retry_$$retry.tcl; \
			ECO_INPUT=$$input ECO_DIR=$$dir ECO_RETRY=$$dir/route_retry_$$retry.tcl $(OPENROAD) flow/eco.tcl 2>&1 \
				| tee $(LOGS)/eco_$${round}_retry$$retry.log \
				| { grep -E '^(eco|shift|clock repair|Error|\[ERROR)|DRT-0199|ANT-0002' || true; } || exit 1; \
		done; \
		if [ -e $$dir/route_retry.tcl ] || [ ! -e $$dir/$(DESIGN).odb ]; then \
			echo "eco: round $$round wrote no database (see $(LOGS)/eco_$$round*.log)"; exit 1; fi; \
	done
	cp $(@D)/round$(ECO_ROUNDS)/$(DESIGN).odb $@

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl flow/read_views.tcl flow/rc.tcl flow/settings.tcl $(FUNC_SDC)
	mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log | { grep -E '^(slack|Error|\[ERROR)' || true; }

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py flow/picture.py
	klayout -b -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log | { grep -E '^(gds|error)' || true; }
	mkdir -p $(BUILD)/pictures
	klayout -zz -r flow/picture.py 2>&1 | tee $(LOGS)/picture.log

# VIEWS
# The timing models are written from a copy of the func constraints without set_driving_cell, because
# write_timing_model counts the clock port's driving cell into every arc. Each corner gets a session of its own.
VIEWS := $(BUILD)/views

.PHONY: views
views: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds flow/views_layout.tcl flow/views_timing.tcl \
		flow/views_sdc.tcl flow/extract.tcl flow/read_views.tcl flow/settings.tcl scripts/views_manifest.py scripts/lef_antenna.py \
		scripts/spare_list.tcl \
		$(FUNC_SDC) $(SHIFT_SDC)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	cp $(BUILD)/final/$(DESIGN).gds $(VIEWS)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_func_model.sdc
	! grep -q set_driving_cell $(VIEWS)/$(DESIGN)_func_model.sdc
	$(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(LOGS)/views_layout.log | { grep -E '^(views|Error|\[ERROR)' || true; }
	openroad -no_splash -python -exit scripts/lef_antenna.py collect $< $(LOGS)/pin_antenna.json > $(LOGS)/views_lef_antenna.log 2>&1
	python3 scripts/lef_antenna.py annotate $(VIEWS)/$(DESIGN).lef $(LOGS)/pin_antenna.json
	EXTRACT_DB=$(CURDIR)/$< EXTRACT_SPEF=$(CURDIR)/$(VIEWS)/$(DESIGN).spef $(OPENROAD) flow/extract.tcl \
		> $(LOGS)/views_extract.log 2>&1
	mv $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_typ.spef
	mv $(VIEWS)/$(DESIGN)_max.spef $(VIEWS)/$(DESIGN)_slow.spef
	mv $(VIEWS)/$(DESIGN)_min.spef $(VIEWS)/$(DESIGN)_fast.spef
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(LOGS)/views_$$corner.log \
			| { grep -E '^(views|Error|\[ERROR)' || true; } || exit 1; \
	done
	for mode in func shift; do \
		VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$$mode.log \
			| { grep -E '^(views|Error|\[ERROR)' || true; } || exit 1; \
	done
	DATABASE=$(CURDIR)/$< SPARE_LIST=$(CURDIR)/$(VIEWS)/$(DESIGN)_spares.csv $(OPENROAD) scripts/spare_list.tcl 2>&1 \
		| tee $(LOGS)/views_spares.log | { grep -E '^(spares|spare list|Error|\[ERROR)' || true; }
	python3 scripts/views_manifest.py $(VIEWS)

# SIGN-OFF
# A release is made in two steps (scripts/signoff_all.sh runs both revisions' chains side by side):
# - make record, the recording runs: builds what is out of date in both revisions through the GDS, runs each
#   revision's sign-off configuration with --record and every rule (the kit's extra DRC rules among them), builds the
#   views and runs the own checks, and writes runs/signoff.csv and, for each revision that passed, the digests of its
#   GDS and DEF in runs/layouts_$(RELEASE).txt. Both files are then committed.
# - make signoff, the release run: from a clean clone, builds every stage of both revisions, compares each GDS and DEF
#   with runs/layouts_$(RELEASE).txt, runs each configuration at the release bars (--release, whose record check compares the
#   figures with runs/signoff.csv), builds the views and runs the own checks, and keeps the wall time with its commit.
# signoff refuses --record together with --release, so the figures are recorded in runs of their own, and the
# layout digests show that the release run built the layouts that those runs judged.
.PHONY: signoff record signoff-run record-run layout-check layout-record
signoff:
	MAKE="$(MAKE)" bash scripts/signoff_all.sh release

record:
	MAKE="$(MAKE)" bash scripts/signoff_all.sh record

signoff-run:
	signoff run signoff/$(SIGNOFF_CONFIG).toml --release --out build/signoff/$(SIGNOFF_CONFIG)

record-run:
	signoff run signoff/$(SIGNOFF_CONFIG).toml --record --out build/record/$(SIGNOFF_CONFIG)

# Each release keeps its digests in a file of its own, so that a later release can show that its start is the
# released layout.
RELEASE       ?= 1.2
LAYOUT_RECORD ?= runs/layouts_$(RELEASE).txt
RECORD_RUN    ?= make record
layout-check:
	python3 scripts/layout_digest.py check --revision $(SIGNOFF_CONFIG) --gds $(BUILD)/final/$(DESIGN).gds \
		--def $(BUILD)/final/$(DESIGN).def --record $(LAYOUT_RECORD)

layout-record:
	python3 scripts/layout_digest.py record --revision $(SIGNOFF_CONFIG) --gds $(BUILD)/final/$(DESIGN).gds \
		--def $(BUILD)/final/$(DESIGN).def --record $(LAYOUT_RECORD) --run "$(RECORD_RUN)"

# POWER SOURCES
# The [power] table of the sign-off configuration is generated from the floorplan; 200 um is the chip's assumed
# TopMetal2 pitch (doc/integration.rst).
.PHONY: power-sources
power-sources: $(BUILD)/floorplan/$(DESIGN).odb
	DATABASE=$< CONFIG=signoff/$(DESIGN).common.toml CHIP_PITCH=200 $(OPENROAD) scripts/power_sources.tcl

# PIN TABLE
# doc/pins.rst is generated from the floorplan; the pins are the same in both revisions.
.PHONY: pin-table
pin-table: $(BUILD)/floorplan/$(DESIGN).odb
	DATABASE=$< DATABASE_NAME="the floorplan of the base revision" PIN_TABLE=doc/pins.rst $(OPENROAD) scripts/pin_table.tcl

# FINAL REVISION
# The final revision is the base with the patches of eco/ applied to a copy of its sources. The copy runs the base's
# stage scripts, settings and constraints, so it keeps the base's outline, pins and macro plan, in a build folder of
# its own. Its testbench reads its cases from tests/cases, where the final revision's own cases lie beside the base's.
FINAL_DIR     := build/final_rev
FINAL_SRC     := $(FINAL_DIR)/src
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_SOURCES := $(shell git ls-files rtl tb model doc tests design.json 2>/dev/null)

.PHONY: final-src
final-src: $(FINAL_DIR)/design.json

$(FINAL_DIR)/design.json: $(FINAL_PATCHES) $(FINAL_SOURCES) scripts/final_design.py
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	git ls-files -z rtl tb model doc tests design.json | xargs -0 cp --parents -t $(FINAL_SRC)
	for patch in $(FINAL_PATCHES); do patch -d $(FINAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/final_design.py $(FINAL_SRC)/design.json $(FINAL_SRC) > $@

final-%: final-src
	$(MAKE) BUILD=$(FINAL_DIR)/flow RTL_DIR=$(FINAL_SRC)/rtl RTL_FILES="$$(ls $(FINAL_SRC)/rtl/*.v | tr '\n' ' ')" \
		SIGNOFF_CONFIG=merope_rx_final OWN_BUILD=build/own_checks_final $*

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
	grep -q 'posterior0_hi.* input driver 986.2 um from its pin' $(BUILD)/check_floorplan_bad.out

signoff-early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff-early

ci-flow: place check-constraints check-floorplan test-check-floorplan signoff-early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/pictures \
		$(VIEWS) $(LOGS)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# OWN CHECKS
# Each check takes its database as an argument and fails when it cannot read or finish it.
OWN_BUILD       ?= build/own_checks
OWN_BAD         := tests/cases/own_checks_bad.def
OWN_TIMEOUT     := timeout 3600
DATABASE        ?= $(BUILD)/final/$(DESIGN).odb
CLOCK_DATABASE  ?= $(BUILD)/cts/$(DESIGN).odb
UTILIZATION_MIN ?= 49.5
UTILIZATION_MAX ?= 54
FE_SKEW_MAX     ?= 0.3
SRAM_LEAD_MIN   ?= 0.6
SRAM_LEAD_MAX   ?= 1.0
HOLD_CELL_LIMIT ?= 200

.PHONY: own-checks scan-shift-sim four-state-sim utilization clock-report hold-cells spare-check decap-report test-own-checks \
	own-checks-bad-case spare-check-bad-case

own-checks: four-state-sim scan-shift-sim utilization clock-report hold-cells spare-check decap-report

scan-shift-sim: $(DATABASE)
	mkdir -p $(OWN_BUILD)
	python3 scripts/scan_shift_sim.py $< --out $(OWN_BUILD)/scan_shift 2>&1 | tee $(OWN_BUILD)/scan_shift.log

four-state-sim: $(RTL_FILES)
	mkdir -p $(OWN_BUILD)
	python3 scripts/four_state_sim.py --rtl $(RTL_DIR) --out $(OWN_BUILD)/four_state 2>&1 | tee $(OWN_BUILD)/four_state.log

# The outline rule is judged on the synthesized netlist (standard cells plus SRAMs over the core) with the spare
# clusters of the placed database; the routed database's utilization, with scan, tree and repair cells, is reported
# by the sign-off run.
UTILIZATION_DATABASE ?= $(BUILD)/floorplan/unscanned.odb
SPARE_DATABASE       ?= $(BUILD)/place/$(DESIGN).odb

utilization: $(UTILIZATION_DATABASE) $(SPARE_DATABASE)
	mkdir -p $(OWN_BUILD)
	DATABASE=$< SPARE_DATABASE=$(SPARE_DATABASE) UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
		$(OWN_TIMEOUT) \
		$(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(OWN_BUILD)/utilization.log | grep -E '^(utilization|Error|\[ERROR)'

# The SRAM lead is judged at the slow corner only, where the branch was tuned.
clock-report: $(CLOCK_DATABASE)
	mkdir -p $(OWN_BUILD)
	DATABASE=$< CORNER=slow FE_SKEW_MAX=$(FE_SKEW_MAX) SRAM_LEAD_MIN=$(SRAM_LEAD_MIN) SRAM_LEAD_MAX=$(SRAM_LEAD_MAX) \
		$(OWN_TIMEOUT) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(OWN_BUILD)/clock_report_slow.log \
		| grep -E '^(clock report|Error|\[ERROR)'; slow=$$?; \
	DATABASE=$< CORNER=fast FE_SKEW_MAX=$(FE_SKEW_MAX) \
		$(OWN_TIMEOUT) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(OWN_BUILD)/clock_report_fast.log \
		| grep -E '^(clock report|Error|\[ERROR)'; fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

hold-cells: $(DATABASE)
	mkdir -p $(OWN_BUILD)
	DATABASE=$< HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) $(OWN_TIMEOUT) \
		$(OPENROAD) scripts/hold_cells.tcl 2>&1 | tee $(OWN_BUILD)/hold_cells.log | grep -E '^(hold cells|Error|\[ERROR)'

spare-check: $(DATABASE)
	mkdir -p $(OWN_BUILD)
	DATABASE=$< $(OWN_TIMEOUT) $(OPENROAD) scripts/spare_check.tcl 2>&1 | tee $(OWN_BUILD)/spare_check.log \
		| grep -E '^(spare check|Error|\[ERROR)'

# The decaps by tile of the charge table, with their share of each tile's free row area.
decap-report: $(DATABASE)
	mkdir -p $(OWN_BUILD)
	DATABASE=$< DECAP_REPORT=$(OWN_BUILD)/decap_tiles.csv $(OWN_TIMEOUT) $(OPENROAD) scripts/decap_report.tcl 2>&1 \
		| tee $(OWN_BUILD)/decap_report.log | grep -E '^(decap report|Error|\[ERROR)'

# Every check must fail on its bad input, and for the expected reason.
test-own-checks:
	mkdir -p $(OWN_BUILD)
	if python3 scripts/scan_shift_sim.py $(OWN_BAD) --out $(OWN_BUILD)/scan_shift_bad > $(OWN_BUILD)/scan_shift_bad.log 2>&1; then exit 1; fi
	grep 'chain 2: .*pattern seen after 3 cycles' $(OWN_BUILD)/scan_shift_bad.log
	if python3 scripts/four_state_sim.py --replace tests/cases/four_state_bad_fe_interface.v --out $(OWN_BUILD)/four_state_bad \
		> $(OWN_BUILD)/four_state_bad.log 2>&1; then exit 1; fi
	grep -m 1 'unknown fe_corr_valid' $(OWN_BUILD)/four_state_bad.log
	if DATABASE=$(OWN_BAD) UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) $(OWN_TIMEOUT) \
		$(OPENROAD) scripts/utilization.tcl > $(OWN_BUILD)/utilization_bad.log 2>&1; then exit 1; fi
	grep 'utilization: FAIL' $(OWN_BUILD)/utilization_bad.log
	if DATABASE=$(OWN_BAD) CORNER=slow FE_SKEW_MAX=$(FE_SKEW_MAX) SRAM_LEAD_MIN=$(SRAM_LEAD_MIN) SRAM_LEAD_MAX=$(SRAM_LEAD_MAX) \
		$(OWN_TIMEOUT) $(OPENROAD) scripts/clock_report.tcl > $(OWN_BUILD)/clock_report_bad_slow.log 2>&1; then exit 1; fi
	grep 'clock report: FAIL chain0_reg0/CLK' $(OWN_BUILD)/clock_report_bad_slow.log
	grep 'clock report: FAIL .*macro/A_CLK lead' $(OWN_BUILD)/clock_report_bad_slow.log
	if DATABASE=$(OWN_BAD) CORNER=fast FE_SKEW_MAX=$(FE_SKEW_MAX) \
		$(OWN_TIMEOUT) $(OPENROAD) scripts/clock_report.tcl > $(OWN_BUILD)/clock_report_bad_fast.log 2>&1; then exit 1; fi
	grep 'clock report: FAIL chain0_reg0/CLK' $(OWN_BUILD)/clock_report_bad_fast.log
	if DATABASE=$(OWN_BAD) HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) $(OWN_TIMEOUT) \
		$(OPENROAD) scripts/hold_cells.tcl > $(OWN_BUILD)/hold_cells_bad.log 2>&1; then exit 1; fi
	grep 'hold cells: FAIL' $(OWN_BUILD)/hold_cells_bad.log
	cp tests/cases/lef_antenna_bad.lef $(OWN_BUILD)/lef_antenna_bad.lef
	if python3 scripts/lef_antenna.py annotate $(OWN_BUILD)/lef_antenna_bad.lef tests/cases/lef_antenna_bad.json \
		> $(OWN_BUILD)/lef_antenna_bad.log 2>&1; then exit 1; fi
	grep 'lef antenna: FAIL signal pin c of the LEF is not in' $(OWN_BUILD)/lef_antenna_bad.log
	python3 scripts/layout_digest.py check --revision case --gds tests/cases/layout_a_later.gds --def tests/cases/layout_a.def \
		--record tests/cases/layouts_a.txt
	if python3 scripts/layout_digest.py check --revision case --gds tests/cases/layout_b.gds --def tests/cases/layout_a.def \
		--record tests/cases/layouts_a.txt > $(OWN_BUILD)/layout_digest_bad_gds.log 2>&1; then exit 1; fi
	grep 'layout: FAIL case gds differs' $(OWN_BUILD)/layout_digest_bad_gds.log
	if python3 scripts/layout_digest.py check --revision case --gds tests/cases/layout_a.gds --def tests/cases/layout_b.def \
		--record tests/cases/layouts_a.txt > $(OWN_BUILD)/layout_digest_bad_def.log 2>&1; then exit 1; fi
	grep 'layout: FAIL case def differs' $(OWN_BUILD)/layout_digest_bad_def.log
	if DATABASE=$(SPARE_BAD) $(OWN_TIMEOUT) $(OPENROAD) scripts/spare_check.tcl > $(OWN_BUILD)/spare_check_bad.log 2>&1; then exit 1; fi
	grep 'spare check: FAIL spare_1_nand0/A is on net low driven by tie_low/L_LO, not by a tie of cluster 1' $(OWN_BUILD)/spare_check_bad.log
	grep 'spare check: FAIL spare_1_xor0/B is floating' $(OWN_BUILD)/spare_check_bad.log
	grep 'spare check: FAIL spare output spare_2_nor0/Y has a load' $(OWN_BUILD)/spare_check_bad.log
	grep 'spare check: FAIL spare_3_flop0/SCD is on a scan chain' $(OWN_BUILD)/spare_check_bad.log
	grep 'spare check: FAIL spare_4_flop0/CLK is tied off' $(OWN_BUILD)/spare_check_bad.log
	grep 'spare check: FAIL cluster 5 has no spare_5_diode1' $(OWN_BUILD)/spare_check_bad.log
	! grep -E 'spare check: FAIL .*(spare_[06]_|cluster [06] )' $(OWN_BUILD)/spare_check_bad.log
	if python3 scripts/scan_shift_sim.py $(SPARE_BAD) --out $(OWN_BUILD)/scan_shift_spare_bad > $(OWN_BUILD)/scan_shift_spare_bad.log 2>&1; then exit 1; fi
	grep 'scan shift: FAIL chain 3: spare flop spare_3_flop0 is on the chain' $(OWN_BUILD)/scan_shift_spare_bad.log
	if DATABASE=$(OWN_BAD) SPARE_DATABASE=$(SPARE_BAD) UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
		$(OWN_TIMEOUT) $(OPENROAD) scripts/utilization.tcl > $(OWN_BUILD)/utilization_spare_bad.log 2>&1; then exit 1; fi
	grep 'utilization: FAIL .* with the spare clusters, above' $(OWN_BUILD)/utilization_spare_bad.log
	if bash scripts/signoff_all.sh verdict tests/cases/record_verdict_open.json > $(OWN_BUILD)/record_verdict_bad.log 2>&1; then exit 1; fi
	grep 'signoff_all: verdict OPEN in tests/cases/record_verdict_open.json' $(OWN_BUILD)/record_verdict_bad.log

# The bad cases of the own checks are generated; the header line names the generator.
SPARE_BAD := tests/cases/spare_check_bad.def

spare-check-bad-case:
	mkdir -p $(OWN_BUILD)/spare_bad
	cd $(OWN_BUILD)/spare_bad && $(OPENROAD) $(CURDIR)/tests/make_spare_bad.tcl > make_bad.log 2>&1
	{ echo '# generated by tests/make_spare_bad.tcl (make spare-check-bad-case)'; cat $(OWN_BUILD)/spare_bad/spare_bad.def; } > $(SPARE_BAD)

own-checks-bad-case:
	mkdir -p $(OWN_BUILD)/bad
	cd $(OWN_BUILD)/bad && python3 $(CURDIR)/tests/make_own_checks_bad.py
	cd $(OWN_BUILD)/bad && $(OPENROAD) $(CURDIR)/tests/make_own_checks_bad.tcl > make_bad.log 2>&1
	{ echo '# generated by tests/make_own_checks_bad.py and tests/make_own_checks_bad.tcl (make own-checks-bad-case)'; \
		cat $(OWN_BUILD)/bad/bad.def; } > $(OWN_BAD)

# MUTANT PROOF
# Mutant 99 of the sign-off mutant run cannot be caught by a bench run, so it is proved equivalent to rtl/ at llr_rate
# instead. The control loads sym_rate inverted and must give a counterexample, which shows that symbols reach the
# proof. Pointing MUTANT99_CONTROL_PATCH at the mutant's patch must make the target fail.
MUTANT99_BUILD         ?= build/proofs/mutant99
MUTANT99_PATCH         ?= tests/cases/mutant99.patch
MUTANT99_CONTROL_PATCH ?= tests/cases/mutant99_control.patch
PROOF_TIMEOUT          := timeout 3600

.PHONY: proof-mutant99
proof-mutant99:
	rm -rf $(MUTANT99_BUILD)
	mkdir -p $(MUTANT99_BUILD)/mutant $(MUTANT99_BUILD)/control
	cp -r rtl $(MUTANT99_BUILD)/mutant/
	cp -r rtl $(MUTANT99_BUILD)/control/
	patch -d $(MUTANT99_BUILD)/mutant -p1 -s --no-backup-if-mismatch < $(MUTANT99_PATCH)
	patch -d $(MUTANT99_BUILD)/control -p1 -s --no-backup-if-mismatch < $(MUTANT99_CONTROL_PATCH)
	for copy in mutant control; do \
		dir=$(CURDIR)/$(MUTANT99_BUILD)/$$copy; \
		PROOF_SOURCES=$(CURDIR)/tests/proofs/mutant99 GOLD_RTL=$(CURDIR)/rtl GATE_RTL=$$dir/rtl MITER=$$dir/miter.il \
			yosys -c tests/proofs/mutant99/miter.tcl -l $$dir/yosys.log > /dev/null || exit 1; \
		cp tests/proofs/mutant99/miter.sby $$dir/; \
	done
	cd $(MUTANT99_BUILD)/mutant || exit 1; \
	$(PROOF_TIMEOUT) sby -f miter.sby > sby.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q '^PASS 0 ' miter/status && grep -q 'DONE (PASS, rc=0)' miter/logfile.txt; then \
		echo 'proof mutant99: PASS (equivalent at llr_rate)'; \
	else \
		echo "proof mutant99: not proved, sby exit $$rc, status $$(cat miter/status 2>/dev/null || echo missing)"; exit 1; \
	fi
	cd $(MUTANT99_BUILD)/control || exit 1; \
	$(PROOF_TIMEOUT) sby -f miter.sby > sby.log 2>&1; rc=$$?; \
	step=$$(sed -n 's/.*failed assertion .* at *step \([0-9][0-9]*\)$$/\1/p' miter/logfile.txt 2>/dev/null | head -n 1); \
	if [ $$rc -eq 2 ] && grep -q '^FAIL 2 ' miter/status && grep -q 'DONE (FAIL, rc=2)' miter/logfile.txt && [ -n "$$step" ]; then \
		echo "proof mutant99 control: FAIL as expected at step $$step"; \
	else \
		echo "proof mutant99 control: no counterexample, sby exit $$rc, status $$(cat miter/status 2>/dev/null || echo missing)"; \
		exit 1; \
	fi
