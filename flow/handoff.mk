# Hand-off views of the fcp hard macro, all built from the final database

HANDOFF := build/$(GRADE)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_RUN = HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE)
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
handoff_library = fcp_$(if $(filter func,$(1)),,$(1)_)$(2)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(call handoff_library,$(mode),$(corner)).lib $(HANDOFF)/$(call handoff_library,$(mode),$(corner))_early.lib))
HANDOFF_SDC_RESULTS := $(foreach kind,project handoff,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sta_$(kind)_$(mode)_$(corner).txt)))
HANDOFF_ARCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arcs_$(mode)_$(corner).txt))
HANDOFF_PARENT := $(foreach view,model flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/parent_$(view)_$(mode)_$(corner).txt)))
PARENT_FILES := tests/cases/handoff_parent.v flow/handoff_parent.tcl flow/handoff_corner.tcl
handoff_parent_sdc = tests/cases/handoff_parent_$(GRADE)_$(1).sdc

# The grade keeps release 1.3's footprint, so its LEF is held to the committed one of 1.3.
RELEASE_13_LEF := views/fcp.lef

.PHONY: handoff check-views-negative

# Logs of the hand-off sessions stay in the hand-off folder, away from the flow's.
$(HANDOFF)/%: private LOGS := $(HANDOFF)/logs
$(HANDOFF)/%: private REPORTS := $(HANDOFF_WORK)

handoff: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF)/views.txt check-views-negative
	@tail -n 1 $(HANDOFF)/views.txt

# The sign-off run compares the committed views with these, and the own checks hold the LEF
# to release 1.3's.
signoff: handoff
own-checks: handoff

# GDS
$(HANDOFF)/fcp.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# LEF and pin table
$(HANDOFF)/fcp.lef $(HANDOFF)/pins.tsv &: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_abstract.tcl
	$(call run_logged,handoff_abstract,$(HANDOFF_RUN) $(OPENROAD_RUN) flow/handoff_abstract.tcl,abstract and pin table)
	@grep "^pins:\|^lef:" $(LOGS)/handoff_abstract.log

# Netlists
$(HANDOFF)/fcp.v $(HANDOFF)/fcp_pg.v &: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF)/pins.tsv flow/handoff_netlist.tcl
	$(call run_logged,handoff_netlist,$(HANDOFF_RUN) $(OPENROAD_RUN) flow/handoff_netlist.tcl,netlists)

# Parasitics, and the port nets alone for the models and the test parent
$(HANDOFF)/fcp_ss.spef $(HANDOFF)/fcp_ff.spef $(HANDOFF_WORK)/fcp_ports.spef &: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_spef.tcl
	$(call run_logged,handoff_spef,$(HANDOFF_RUN) $(OPENROAD_RUN) flow/handoff_spef.tcl,extraction)

# SDC of each mode, and the copy for the models with port delays at zero from the clock edge
$(HANDOFF)/fcp_%.sdc $(HANDOFF_WORK)/fcp_%_model.sdc: constraints/$(GRADE)_%.sdc $(HANDOFF)/fcp.v $(HANDOFF)/fcp_ss.spef $(HANDOFF)/fcp_ff.spef \
    flow/handoff_sdc.tcl flow/handoff_corner.tcl
	$(call run_logged,handoff_sdc_$*,$(HANDOFF_RUN) HANDOFF_MODE=$* HANDOFF_PROJECT_SDC=$< $(STA_RUN) flow/handoff_sdc.tcl,SDC of $*)

# Liberty
# One session for each corner, which loads only that corner's libraries. Each writes the
# latest and the earliest model of its mode and corner.
define liberty_rule
$(HANDOFF)/$(call handoff_library,$(1),$(2)).lib $(HANDOFF)/$(call handoff_library,$(1),$(2))_early.lib &: \
    $(HANDOFF_WORK)/fcp_$(1)_model.sdc $(HANDOFF)/fcp_$(2).spef $(HANDOFF_WORK)/fcp_ports.spef flow/handoff_liberty.tcl flow/handoff_corner.tcl
	$$(call run_logged,handoff_$(call handoff_library,$(1),$(2)),$$(HANDOFF_RUN) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(OPENROAD_RUN) flow/handoff_liberty.tcl,timing models $(1) at $(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_rule,$(mode),$(corner)))))

# Block STA of every port bit beside the models
define arcs_rule
$(HANDOFF_WORK)/arcs_$(1)_$(2).txt: $(HANDOFF_WORK)/fcp_$(1)_model.sdc $(HANDOFF)/fcp.v $(HANDOFF)/fcp_$(2).spef \
    $(HANDOFF_WORK)/fcp_ports.spef flow/handoff_arcs.tcl flow/handoff_corner.tcl
	$$(call run_logged,handoff_arcs_$(1)_$(2),$$(HANDOFF_RUN) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_RESULT=$$@ $$(STA_RUN) flow/handoff_arcs.tcl,block STA of the ports in $(1) at $(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call arcs_rule,$(mode),$(corner)))))

# Flat timing in the test parent
# The parent is timed once with the models and once with the netlist and parasitics.
define parent_rule
$(HANDOFF_WORK)/parent_model_$(1)_$(2).txt: $(HANDOFF)/$(call handoff_library,$(1),$(2)).lib $(HANDOFF)/$(call handoff_library,$(1),$(2))_early.lib \
    $(call handoff_parent_sdc,$(1)) $(PARENT_FILES)
	$$(call run_logged,handoff_parent_model_$(1)_$(2),$$(HANDOFF_RUN) HANDOFF_PARENT_SDC=$(call handoff_parent_sdc,$(1)) HANDOFF_VIEW=model HANDOFF_MODELS=$(HANDOFF) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_RESULT=$$@ $$(STA_RUN) flow/handoff_parent.tcl,test parent with the models in $(1) at $(2))
$(HANDOFF_WORK)/parent_flat_$(1)_$(2).txt: $(HANDOFF)/fcp.v $(HANDOFF)/fcp_$(2).spef $(HANDOFF_WORK)/fcp_ports.spef \
    $(call handoff_parent_sdc,$(1)) $(PARENT_FILES)
	$$(call run_logged,handoff_parent_flat_$(1)_$(2),$$(HANDOFF_RUN) HANDOFF_PARENT_SDC=$(call handoff_parent_sdc,$(1)) HANDOFF_VIEW=flat HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_RESULT=$$@ $$(STA_RUN) flow/handoff_parent.tcl,test parent flat in $(1) at $(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call parent_rule,$(mode),$(corner)))))

# SDC comparison
# Each SDC in a fresh OpenSTA session on the hand-off netlist and parasitics, once as the
# project writes it and once as handed off.
define sta_rule
$(HANDOFF_WORK)/sta_$(1)_$(2)_$(3).txt: $(4) $(HANDOFF)/fcp.v $(HANDOFF)/fcp_$(3).spef flow/handoff_sta.tcl flow/handoff_corner.tcl
	$$(call run_logged,handoff_sta_$(1)_$(2)_$(3),$$(HANDOFF_RUN) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_SDC_KIND=$(1) HANDOFF_RESULT=$$@ $$(STA_RUN) flow/handoff_sta.tcl,$(1) SDC of $(2) at $(3))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call sta_rule,project,$(mode),$(corner),constraints/$(GRADE)_$(mode).sdc))\
  $(eval $(call sta_rule,handoff,$(mode),$(corner),$(HANDOFF)/fcp_$(mode).sdc))))

# Agreement of the views
$(HANDOFF)/views.txt: $(HANDOFF)/fcp.gds $(HANDOFF)/fcp.lef $(HANDOFF)/fcp.v $(HANDOFF)/fcp_pg.v $(HANDOFF_LIBERTY) \
    $(HANDOFF)/fcp_func.sdc $(HANDOFF)/fcp_shift.sdc $(HANDOFF_SDC_RESULTS) $(HANDOFF_ARCS) $(HANDOFF_PARENT) \
    checks/views.py doc/integration.rst $(RELEASE_13_LEF)
	$(call run_logged,handoff_views,./checks/views.py --handoff $(HANDOFF) --release-lef $(RELEASE_13_LEF),view agreement)
	@cp $(LOGS)/handoff_views.log $@

# Negative cases
# The parent's own case: a copy of the SS models whose earliest output at one register is
# 1 ps later than flat timing allows, timed in the parent like the real ones.
$(HANDOFF_WORK)/broken/fcp_ss.lib $(HANDOFF_WORK)/broken/fcp_ss_early.lib &: $(HANDOFF)/fcp_ss.lib $(HANDOFF)/fcp_ss_early.lib \
    $(HANDOFF_WORK)/parent_model_func_ss.txt $(HANDOFF_WORK)/parent_flat_func_ss.txt checks/views.py
	./checks/views.py --handoff $(HANDOFF) --break-model $(HANDOFF_WORK)/broken

$(HANDOFF_WORK)/parent_broken_func_ss.txt: $(HANDOFF_WORK)/broken/fcp_ss.lib $(HANDOFF_WORK)/broken/fcp_ss_early.lib \
    $(call handoff_parent_sdc,func) $(PARENT_FILES)
	$(call run_logged,handoff_parent_broken_func_ss,$(HANDOFF_RUN) HANDOFF_PARENT_SDC=$(call handoff_parent_sdc,func) HANDOFF_VIEW=model HANDOFF_MODELS=$(HANDOFF_WORK)/broken HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_RESULT=$@ $(STA_RUN) flow/handoff_parent.tcl,test parent with a broken model)

check-views-negative: $(HANDOFF)/views.txt $(HANDOFF_WORK)/parent_broken_func_ss.txt
	@./checks/views.py --handoff $(HANDOFF) --release-lef $(RELEASE_13_LEF) --selftest --scratch $(HANDOFF_WORK)/selftest
