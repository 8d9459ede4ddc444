# fcp implementation flow

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad

# The 1.2 GHz grade: its own constraints and build folder
GRADE := fcp_1200
BUILD := build/$(GRADE)/flow
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
SCRATCH := $(BUILD)/scratch

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(GRADE)_func.sdc
SDC_SHIFT := constraints/$(GRADE)_shift.sdc
CLOCK_PERIOD_PS := $(shell sed -n 's/^set clk_period //p' $(SDC_FUNC))
SETTINGS := flow/settings.tcl
LIBRARIES := flow/libraries.tcl
CORNERS := flow/corners.tcl
SETTINGS_ROUTE := flow/settings_route.tcl

export FLOW_HOME NUM_THREADS
export FLOW_DIR := $(BUILD)

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

# One tool at a time, so a run never takes more than NUM_THREADS cores.
.NOTPARALLEL:

# A failed step leaves no checkpoint behind, and its log tail is shown.
.DELETE_ON_ERROR:
define run_logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(3)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

.PHONY: all synth floorplan global place report flow-ci check-design check-floorplan \
  check-negative spares scan cts grt route eco eco_vt final gds pictures clean-flow FORCE

all: report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/3_pdn.odb
global: $(BUILD)/4_1_global.odb
spares: $(BUILD)/4_2_spares.odb
place: $(BUILD)/4_place.odb
report: $(REPORTS)/4_place_timing.txt
scan: $(BUILD)/4_scan.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
eco_vt: $(BUILD)/5_4_vt.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Content keys
# A stage is redone when the content of its inputs changes, not their dates: each key holds
# the hashes of the stage's inputs and of the key before it, and is rewritten only when that
# text changes. The build folder outlives checkouts, whose files all carry new dates. The
# floorplan hashes the netlist itself, so an RTL edit that synthesis ignores (an assertion,
# a comment) stops there.
define content_key
$(KEYS)/$(1).key: FORCE
	@mkdir -p $(KEYS)
	@{ sha256sum $(2); echo "threads $(NUM_THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_key,synth,flow/synth.tcl $(SDC_FUNC) $(RTL_FILES)))
$(eval $(call content_key,floorplan,flow/floorplan.tcl $(SETTINGS) $(LIBRARIES) $(SDC_FUNC) $(BUILD)/1_synth.v))
$(eval $(call content_key,pdn,flow/pdn.tcl $(SETTINGS) $(KEYS)/floorplan.key))
$(eval $(call content_key,global,flow/global_place.tcl $(SETTINGS) $(LIBRARIES) $(KEYS)/pdn.key))
$(eval $(call content_key,spares,flow/spares.tcl $(SETTINGS) $(LIBRARIES) $(KEYS)/global.key))
$(eval $(call content_key,place,flow/place.tcl $(SETTINGS) $(LIBRARIES) $(KEYS)/spares.key))
$(eval $(call content_key,report,flow/report.tcl $(SETTINGS) $(LIBRARIES) $(KEYS)/place.key))
$(eval $(call content_key,scan,flow/scan_chains.tcl $(SETTINGS) $(LIBRARIES) $(KEYS)/place.key))
$(eval $(call content_key,cts,flow/cts.tcl $(SETTINGS) $(SETTINGS_ROUTE) $(CORNERS) $(KEYS)/scan.key))
$(eval $(call content_key,grt,flow/global_route.tcl $(SETTINGS) $(SETTINGS_ROUTE) $(CORNERS) $(KEYS)/cts.key))
$(eval $(call content_key,route,flow/detail_route.tcl $(SETTINGS) $(SETTINGS_ROUTE) $(KEYS)/grt.key))
$(eval $(call content_key,eco,flow/eco.tcl $(SETTINGS) $(SETTINGS_ROUTE) flow/settings_eco.tcl $(CORNERS) $(KEYS)/route.key))
$(eval $(call content_key,eco_vt,flow/eco_vt.tcl flow/eco_vt_apply.tcl $(SETTINGS) $(SETTINGS_ROUTE) flow/settings_eco.tcl flow/settings_vt.tcl $(CORNERS) $(KEYS)/eco.key))
$(eval $(call content_key,final,flow/final.tcl $(SETTINGS) $(SETTINGS_ROUTE) $(KEYS)/eco_vt.key))
$(eval $(call content_key,gds,flow/gds.sh $(KEYS)/final.key))

$(KEYS)/floorplan.key: $(BUILD)/1_synth.v
$(KEYS)/pdn.key: $(KEYS)/floorplan.key
$(KEYS)/global.key: $(KEYS)/pdn.key
$(KEYS)/spares.key: $(KEYS)/global.key
$(KEYS)/place.key: $(KEYS)/spares.key
$(KEYS)/report.key: $(KEYS)/place.key
$(KEYS)/scan.key: $(KEYS)/place.key
$(KEYS)/cts.key: $(KEYS)/scan.key
$(KEYS)/grt.key: $(KEYS)/cts.key
$(KEYS)/route.key: $(KEYS)/grt.key
$(KEYS)/eco.key: $(KEYS)/route.key
$(KEYS)/eco_vt.key: $(KEYS)/eco.key
$(KEYS)/final.key: $(KEYS)/eco_vt.key
$(KEYS)/gds.key: $(KEYS)/final.key

# Stages
$(BUILD)/1_synth.v: $(KEYS)/synth.key
	$(call run_logged,1_synth,RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) -c flow/synth.tcl,Yosys synthesis)

$(BUILD)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(call run_logged,2_floorplan,SDC_FILE=$(SDC_FUNC) $(OPENROAD_RUN) flow/floorplan.tcl,floorplan)

$(BUILD)/3_pdn.odb: $(KEYS)/pdn.key $(BUILD)/2_floorplan.odb
	$(call run_logged,3_pdn,$(OPENROAD_RUN) flow/pdn.tcl,power grid)

$(BUILD)/4_1_global.odb: $(KEYS)/global.key $(BUILD)/3_pdn.odb
	$(call run_logged,4_1_global,$(OPENROAD_RUN) flow/global_place.tcl,global placement)

$(BUILD)/4_2_spares.odb: $(KEYS)/spares.key $(BUILD)/4_1_global.odb
	$(call run_logged,4_2_spares,$(OPENROAD_RUN) flow/spares.tcl,spare cells)

$(BUILD)/4_place.odb: $(KEYS)/place.key $(BUILD)/4_2_spares.odb
	$(call run_logged,4_place,$(OPENROAD_RUN) flow/place.tcl,setup repair and detailed placement)

$(REPORTS)/4_place_timing.txt: $(KEYS)/report.key $(BUILD)/4_place.odb
	$(call run_logged,4_place_report,REPORT_STAGE=4_place $(OPENROAD_RUN) flow/report.tcl,placement report)
	@tail -n 1 $(LOGS)/4_place_report.log

$(BUILD)/4_scan.odb: $(KEYS)/scan.key $(BUILD)/4_place.odb
	$(call run_logged,4_scan,$(OPENROAD_RUN) flow/scan_chains.tcl,scan chains)

$(BUILD)/5_cts.odb: $(KEYS)/cts.key $(BUILD)/4_scan.odb
	$(call run_logged,5_cts,$(OPENROAD_RUN) flow/cts.tcl,clock trees and repair)

$(BUILD)/5_1_grt.odb: $(KEYS)/grt.key $(BUILD)/5_cts.odb
	$(call run_logged,5_1_grt,$(OPENROAD_RUN) flow/global_route.tcl,global routing and repair)

$(BUILD)/5_2_route.odb: $(KEYS)/route.key $(BUILD)/5_1_grt.odb
	$(call run_logged,5_2_route,$(OPENROAD_RUN) flow/detail_route.tcl,detailed routing)

$(BUILD)/5_3_eco.odb: $(KEYS)/eco.key $(BUILD)/5_2_route.odb
	$(call run_logged,5_3_eco,$(OPENROAD_RUN) flow/eco.tcl,ECO on extracted parasitics)

$(BUILD)/5_4_vt.odb: $(KEYS)/eco_vt.key $(BUILD)/5_3_eco.odb
	$(call run_logged,5_4_vt,$(OPENROAD_RUN) flow/eco_vt.tcl,Vt swaps chosen on extracted parasitics)
	$(call run_logged,5_4_vt_apply,$(OPENROAD_RUN) flow/eco_vt_apply.tcl,Vt swaps applied to the routed cells)

$(BUILD)/6_final.odb: $(KEYS)/final.key $(BUILD)/5_4_vt.odb
	$(call run_logged,6_final,FINAL_SOURCE=5_4_vt $(OPENROAD_RUN) flow/final.tcl,fill and final views)

# Release 1.3
# Release 1.3 is the 1.125 GHz part: release 1.2's base with a metal-only ECO. It is built
# from its own commit, whose make signoff rebuilds release 1.2's base from commit 686e29b
# inside it, so git must find this checkout's history from the extracted copy.
RELEASE_13_COMMIT := c9fbb87
RELEASE_13 := build/release_1.3

.PHONY: release-1.3

$(RELEASE_13)/Makefile:
	@rm -rf $(RELEASE_13) && mkdir -p $(RELEASE_13)
	git archive $(RELEASE_13_COMMIT) | tar -x -C $(RELEASE_13)

release-1.3: $(RELEASE_13)/Makefile
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(RELEASE_13) signoff NUM_THREADS=8

# Pictures of the layout for the run records: final cells by unit with macro outlines and pins, routed metals
pictures: $(BUILD)/6_final.gds
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE_TABLE=$(REPORTS)/6_final_cells.txt $(OPENROAD_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	PICTURE_TABLE=$(REPORTS)/6_final_cells.txt PICTURE_PNG=$(REPORTS)/6_final_units.png PICTURE_WIDTH=800 $(PYTHON_EXE) flow/picture.py
	PICTURE_GDS=$(BUILD)/6_final.gds PICTURE_PNG=$(REPORTS)/6_route.png $(PYTHON_EXE) flow/gds_picture.py

$(BUILD)/6_final.gds: $(KEYS)/gds.key $(BUILD)/6_final.odb
	$(call run_logged,6_gds,flow/gds.sh,GDS stream)
	@grep -q "No orphan cells" $(LOGS)/6_gds.log

# Checks
# check-design holds a checkpoint to its constraints in both modes, to legal macros and to
# connected supplies. check-floorplan holds it and the settings to the floorplan and scan
# targets. Both run on the stitched placement in CI.
CHECK_DB ?= $(BUILD)/4_scan.odb
CHECK_SETTINGS ?= $(SETTINGS)

check-design: $(CHECK_DB)
	$(call run_logged,check_design_func,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC_FUNC) $(OPENROAD_RUN) flow/check_design.tcl,design check in func)
	@tail -n 1 $(LOGS)/check_design_func.log
	$(call run_logged,check_design_shift,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC_SHIFT) $(OPENROAD_RUN) flow/check_design.tcl,design check in shift)
	@tail -n 1 $(LOGS)/check_design_shift.log

check-floorplan: $(CHECK_DB)
	$(call run_logged,check_floorplan,CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD_RUN) flow/check_floorplan.tcl,floorplan check)
	@grep -h "^NOTE\|^check_floorplan" $(LOGS)/check_floorplan.log

# Negative cases
# Each check must fail on a broken input: a constraint naming a register that does not
# exist, a macro moved off its place with an unconnected supply pin, settings that put
# signals on M8, a scan chain cut in two, an outline other than the frozen one and a placed
# ceiling under the placement. Each break is a file in tests/cases, and the
# broken copies live in the scratch folder.
CASES := tests/cases

check-negative: $(BUILD)/4_scan.odb
	@mkdir -p $(SCRATCH) $(LOGS)
	@sed -f $(CASES)/sdc_missing_register.sed $(SDC_FUNC) > $(SCRATCH)/broken.sdc
	@sed -f $(CASES)/settings_signal_m8.sed $(SETTINGS) > $(SCRATCH)/broken_settings.tcl
	@CHECK_DB=$(BUILD)/4_1_global.odb SCRATCH_DB=$(SCRATCH)/broken.odb $(OPENROAD_RUN) $(CASES)/macro_moved_tap_unpowered.tcl > $(LOGS)/break_design.log 2>&1
	@! CHECK_DB=$(BUILD)/4_1_global.odb CHECK_SDC=$(SCRATCH)/broken.sdc $(OPENROAD_RUN) flow/check_design.tcl \
	  > $(LOGS)/negative_sdc.log 2>&1 || { echo "check_design passed a broken SDC"; exit 1; }
	@grep -q "FAIL sdc" $(LOGS)/negative_sdc.log
	@! CHECK_DB=$(SCRATCH)/broken.odb CHECK_SDC=$(SDC_FUNC) $(OPENROAD_RUN) flow/check_design.tcl \
	  > $(LOGS)/negative_macro.log 2>&1 || { echo "check_design passed a broken database"; exit 1; }
	@grep -q "FAIL macros" $(LOGS)/negative_macro.log && grep -q "FAIL supply" $(LOGS)/negative_macro.log
	@! CHECK_DB=$(BUILD)/4_1_global.odb CHECK_SETTINGS=$(SCRATCH)/broken_settings.tcl $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(LOGS)/negative_settings.log 2>&1 || { echo "check_floorplan passed broken settings"; exit 1; }
	@grep -q "FAIL layers" $(LOGS)/negative_settings.log
	@! CHECK_DB=$(SCRATCH)/broken.odb CHECK_SETTINGS=$(SETTINGS) $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(LOGS)/negative_floorplan.log 2>&1 || { echo "check_floorplan passed a moved macro"; exit 1; }
	@grep -q "FAIL macros" $(LOGS)/negative_floorplan.log
	@CHECK_DB=$(BUILD)/4_scan.odb SCRATCH_DB=$(SCRATCH)/broken_chains.odb $(OPENROAD_RUN) $(CASES)/scan_flop_own_output.tcl > $(LOGS)/break_chains.log 2>&1
	@! CHECK_DB=$(SCRATCH)/broken_chains.odb CHECK_SETTINGS=$(SETTINGS) $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(LOGS)/negative_chains.log 2>&1 || { echo "check_floorplan passed a broken scan chain"; exit 1; }
	@grep -q "FAIL scan" $(LOGS)/negative_chains.log
	@cat $(SETTINGS) $(CASES)/outline_wrong.tcl > $(SCRATCH)/wrong_outline_settings.tcl
	@cat $(SETTINGS) $(CASES)/placed_ceiling_low.tcl > $(SCRATCH)/low_ceiling_settings.tcl
	@! CHECK_DB=$(BUILD)/4_1_global.odb CHECK_SETTINGS=$(SCRATCH)/wrong_outline_settings.tcl $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(LOGS)/negative_outline.log 2>&1 || { echo "check_floorplan passed a wrong outline"; exit 1; }
	@grep -q "FAIL outline" $(LOGS)/negative_outline.log
	@! CHECK_DB=$(BUILD)/4_1_global.odb CHECK_SETTINGS=$(SCRATCH)/low_ceiling_settings.tcl $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(LOGS)/negative_ceiling.log 2>&1 || { echo "check_floorplan passed a ceiling under the placement"; exit 1; }
	@grep -q "FAIL utilization" $(LOGS)/negative_ceiling.log
	@echo "check-negative: every check failed on its broken input"

# CI: synthesis through scan stitching, then the checks
flow-ci: $(BUILD)/4_scan.odb
	$(MAKE) --no-print-directory check-design check-floorplan check-negative

clean-flow:
	rm -rf $(BUILD)

# Project checks
# The sign-off command judges lock, design, bench, mutants and coverage; the flow runs
# through scan stitching; signoff --early holds the placed design's constraints; the
# four-state run checks the reset of every control output.
SIGNOFF_OUT := build/signoff
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci function early fourstate mutants-status test

function:
	signoff run signoff/$(GRADE).toml --only $(SIGNOFF_FUNCTION) --out $(SIGNOFF_OUT)/$(GRADE)_function

early: $(BUILD)/4_scan.odb
	signoff run signoff/$(GRADE).toml --early $(BUILD)/4_scan.odb --out $(SIGNOFF_OUT)/$(GRADE)_early

fourstate:
	./checks/fourstate.sh
	./checks/fourstate.sh --selftest

# Mutants of STATUS.under_floor_seen, which the sign-off command's draw may miss
mutants-status:
	./checks/mutants_status.sh
	./checks/mutants_status.sh --selftest

ci: function flow-ci early fourstate mutants-status

test: ci

# Sign-off
# The grade's flow to GDS, the hand-off views, every check of the sign-off command, then the
# project's own scripts on the final database. The command's verdict stands as it is: OPEN
# passes only when every miss is listed in signoff/pending, and so does an own script.
.PHONY: signoff own-checks

signoff: $(BUILD)/6_final.gds
	signoff run signoff/$(GRADE).toml --out $(SIGNOFF_OUT)/$(GRADE)
	./checks/own.sh $(SIGNOFF_OUT)/$(GRADE)/report.json

own-checks: $(BUILD)/6_final.gds
	./checks/own.sh $(SIGNOFF_OUT)/$(GRADE)/report.json
include flow/handoff.mk
