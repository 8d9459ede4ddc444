# fcp implementation flow

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad

BUILD := build/flow
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
SCRATCH := $(BUILD)/scratch

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/fcp_func.sdc
SDC_SHIFT := constraints/fcp_shift.sdc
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

$(eval $(call content_key,synth,flow/synth.tcl $(RTL_FILES)))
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
	$(call run_logged,1_synth,RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,Yosys synthesis)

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

# Metal-only ECO on release 1.2
# Release 1.2 is taped out, so its base layers, pins and outline are fixed. Its final
# database is rebuilt by its own flow from its commit, at the thread count of its release
# run, and must match that run's checksum. The patch wires spare cells into it, and only
# the patch's nets are routed: the logic change of release 1.3 reaches silicon in the metal
# layers alone. The full flow above still builds the new RTL for a later base-layer spin.
BASE_COMMIT := 686e29b
BASE_THREADS := 8
BASE_ODB_SHA256 := a6b2d88ce1457ea8a21262b7e8fc6a08e97dcd85b9857c98b277fd300b9510f0
BASE := build/base
BASE_BUILD := $(BASE)/build/flow
ECO := build/eco
ECO_KEYS := $(ECO)/keys
ECO_RUN = ECO_BASE_DB=$(BASE_BUILD)/6_final.odb ECO_BASE_SDC=$(BASE_BUILD)/6_final.sdc ECO_DIR=$(ECO) FLOW_DIR=$(ECO)

.PHONY: base metal-eco

base: $(BASE_BUILD)/6_final.odb
metal-eco: $(ECO)/6_final.gds

$(BASE)/Makefile:
	@rm -rf $(BASE) && mkdir -p $(BASE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)

$(BASE_BUILD)/6_final.odb: $(BASE)/Makefile FORCE
	@$(MAKE) --no-print-directory -C $(BASE) gds NUM_THREADS=$(BASE_THREADS)
	@echo "$(BASE_ODB_SHA256)  $@" | sha256sum --check --quiet || { echo "base: $@ differs from release 1.2's final database"; exit 1; }
	@echo "base: $@ equals release 1.2's final database (sha256 $(BASE_ODB_SHA256))"

# The ECO's logs stay in its own folder.
$(ECO)/%: private LOGS := $(ECO)/logs

define eco_key
$(ECO_KEYS)/$(1).key: FORCE
	@mkdir -p $(ECO_KEYS)
	@{ sha256sum $(2); echo "threads $(NUM_THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_key,patch,flow/eco_patch.tcl $(SETTINGS) $(BASE_BUILD)/6_final.odb))
$(eval $(call eco_key,route,flow/eco_route.sh flow/eco_route.tcl flow/eco_splice.tcl $(SETTINGS) $(ECO_KEYS)/patch.key))
$(eval $(call eco_key,final,flow/eco_final.tcl $(ECO_KEYS)/route.key))
$(eval $(call eco_key,gds,flow/gds.sh $(ECO_KEYS)/final.key))

$(ECO_KEYS)/patch.key: $(BASE_BUILD)/6_final.odb
$(ECO_KEYS)/route.key: $(ECO_KEYS)/patch.key
$(ECO_KEYS)/final.key: $(ECO_KEYS)/route.key
$(ECO_KEYS)/gds.key: $(ECO_KEYS)/final.key

$(ECO)/eco_patch.odb: $(ECO_KEYS)/patch.key
	$(call run_logged,7_1_eco_patch,$(ECO_RUN) $(OPENROAD_RUN) flow/eco_patch.tcl,metal-only ECO: patch from spare cells)
	@tail -n 1 $(LOGS)/7_1_eco_patch.log

$(ECO)/eco_route.odb: $(ECO_KEYS)/route.key $(ECO)/eco_patch.odb
	$(call run_logged,7_2_eco_route,$(ECO_RUN) flow/eco_route.sh,metal-only ECO: routing rounds of the patch's nets)
	@grep "^ECO route: clean" $(LOGS)/7_2_eco_route.log

$(ECO)/6_final.odb: $(ECO_KEYS)/final.key $(ECO)/eco_route.odb
	$(call run_logged,7_4_eco_final,$(ECO_RUN) $(OPENROAD_RUN) flow/eco_final.tcl,metal-only ECO: final views)

$(ECO)/6_final.gds: $(ECO_KEYS)/gds.key $(ECO)/6_final.odb
	$(call run_logged,7_5_eco_gds,FLOW_DIR=$(ECO) flow/gds.sh,metal-only ECO: GDS stream)
	@grep -q "No orphan cells" $(LOGS)/7_5_eco_gds.log

# Timing of the ECO against its base
# Both databases are extracted with the kit's rules and timed at SS and FF, one corner a
# session, so that checks/eco_timing.py can compare every endpoint and the patch's paths.
ECO_TIMING := $(ECO)/timing
ECO_TIMING_TABLES := $(foreach db,base eco,$(foreach corner,SS FF,$(ECO_TIMING)/$(db)/$(corner).slack.tsv))
eco_timing_db = $(if $(filter base,$(1)),$(BASE_BUILD)/6_final.odb,$(ECO)/6_final.odb)

.PHONY: eco-timing
eco-timing: $(ECO)/reports/eco_timing.txt

$(eval $(call eco_key,base,$(BASE_BUILD)/6_final.odb))
$(ECO_KEYS)/base.key: $(BASE_BUILD)/6_final.odb
$(ECO)/eco_nets.txt $(ECO)/eco_spares.tsv: $(ECO)/eco_patch.odb

$(ECO_TIMING)/base.spef: flow/eco_extract.tcl $(ECO_KEYS)/base.key
$(ECO_TIMING)/eco.spef: flow/eco_extract.tcl $(ECO_KEYS)/final.key
$(ECO_TIMING)/%.spef:
	@mkdir -p $(@D)
	$(call run_logged,7_6_extract_$*,ECO_TIMING_DB=$(call eco_timing_db,$*) ECO_TIMING_SPEF=$@ $(OPENROAD_RUN) flow/eco_extract.tcl,ECO timing: extraction of $*)

define eco_timing_rule
$(ECO_TIMING)/$(1)/$(2).slack.tsv: $(ECO_TIMING)/$(1).spef flow/eco_timing.tcl $(SDC_FUNC) $(ECO)/eco_nets.txt $(ECO)/eco_spares.tsv \
    $(if $(filter eco,$(1)),$(ECO_TIMING)/base/$(2).slack.tsv)
	@mkdir -p $$(@D)
	$$(call run_logged,7_7_timing_$(1)_$(2),ECO_TIMING_DB=$(call eco_timing_db,$(1)) ECO_TIMING_SPEF=$(ECO_TIMING)/$(1).spef \
	  ECO_TIMING_SDC=$(SDC_FUNC) ECO_TIMING_CORNER=$(2) ECO_TIMING_OUT=$(ECO_TIMING)/$(1)/$(2) ECO_TIMING_NETS=$(ECO)/eco_nets.txt \
	  $(if $(filter eco,$(1)),ECO_TIMING_SPARES=$(ECO)/eco_spares.tsv ECO_TIMING_BASE=$(ECO_TIMING)/base/$(2).slack.tsv) \
	  $(OPENROAD_RUN) flow/eco_timing.tcl,ECO timing: $(1) at $(2))
endef
$(foreach db,base eco,$(foreach corner,SS FF,$(eval $(call eco_timing_rule,$(db),$(corner)))))

# The report is the own check's; its verdict is judged by checks/own.sh with signoff/pending.
$(ECO)/reports/eco_timing.txt: $(ECO_TIMING_TABLES) checks/eco_timing.py
	@mkdir -p $(@D)
	@python3 checks/eco_timing.py --base $(ECO_TIMING)/base --eco $(ECO_TIMING)/eco > $@; tail -n 1 $@

# Picture of the patch: used spares, tapped cells and the patch's new wires by layer
.PHONY: eco-picture
eco-picture: $(ECO)/6_final.odb
	@mkdir -p $(ECO)/reports $(ECO)/logs
	PICTURE_DB=$(ECO)/6_final.odb PICTURE_BASE_DB=$(BASE_BUILD)/6_final.odb PICTURE_SPARES=$(ECO)/eco_spares.tsv PICTURE_NETS=$(ECO)/eco_nets.txt \
	  PICTURE_TABLE=$(ECO)/reports/eco_patch_cells.txt $(OPENROAD_RUN) flow/eco_picture.tcl > $(ECO)/logs/eco_picture.log 2>&1
	PICTURE_TABLE=$(ECO)/reports/eco_patch_cells.txt PICTURE_PNG=$(ECO)/reports/eco_patch.png PICTURE_WIDTH=1000 \
	  $(PYTHON_EXE) flow/eco_picture.py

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
# signals on M8, and a scan chain cut in two. Each break is a file in tests/cases, and the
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
	signoff run signoff/fcp.toml --only $(SIGNOFF_FUNCTION) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/4_scan.odb
	signoff run signoff/fcp.toml --early $(BUILD)/4_scan.odb --out $(SIGNOFF_OUT)/early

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
# The release 1.2 base and the metal-only ECO to GDS, the new RTL's synthesis for the
# equivalence check, every check of the sign-off command, then the project's own scripts on
# the final database. The command's verdict stands as it is: OPEN passes only
# when every miss is listed in signoff/pending, and so does an own script.
.PHONY: signoff own-checks

signoff: $(ECO)/6_final.gds $(BUILD)/1_synth.v $(ECO)/reports/eco_timing.txt
	signoff run signoff/fcp.toml --out $(SIGNOFF_OUT)/full
	./checks/own.sh $(SIGNOFF_OUT)/full/report.json

own-checks: $(ECO)/6_final.gds
	./checks/own.sh $(SIGNOFF_OUT)/full/report.json
HANDOFF_SOURCE := $(ECO)
include flow/handoff.mk
