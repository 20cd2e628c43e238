# HAND-OFF
# The views are written from the routed database as it stands. Nothing here
# restarts the flow, so a release run is built first (make final), and a
# newer 6_final.odb rebuilds every view.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_DB = $(BUILD)/6_final.odb
HANDOFF_CHECK = $(HANDOFF)/check
STA ?= $(shell command -v sta)
KLAYOUT ?= $(shell command -v klayout)
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane

HANDOFF_VIEWS = \
	$(HANDOFF)/$(DESIGN).gds \
	$(HANDOFF)/$(DESIGN).lef \
	$(HANDOFF)/$(DESIGN)_ss_100C_1v60.lib \
	$(HANDOFF)/$(DESIGN)_ss_100C_1v60_early.lib \
	$(HANDOFF)/$(DESIGN)_ff_n40C_1v95.lib \
	$(HANDOFF)/$(DESIGN)_ff_n40C_1v95_early.lib \
	$(HANDOFF)/$(DESIGN).v \
	$(HANDOFF)/$(DESIGN)_pg.v \
	$(HANDOFF)/$(DESIGN)_flow.spef \
	$(HANDOFF)/$(DESIGN)_max.spef \
	$(HANDOFF)/$(DESIGN)_nom.spef \
	$(HANDOFF)/$(DESIGN)_min.spef \
	$(HANDOFF)/$(DESIGN).func.sdc \
	$(HANDOFF)/$(DESIGN).shift.sdc \
	$(HANDOFF)/$(DESIGN)_trunk_report.txt

# Runs one tool into its own log. A step fails on the exit code, and also on
# an error line in the log, since some tools report an error and go on.
define handoff_step
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
	@! grep -E '\[ERROR|^Error|ERROR:| ERROR |Traceback' $(HANDOFF_LOGS)/$(1).log || { echo "handoff: $(1) reported an error, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

.PHONY: handoff handoff-check
handoff: $(HANDOFF_VIEWS)
	database=$$(readlink -f $(HANDOFF_DB)); \
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints signoff || echo ", with local changes"); \
	cd $(HANDOFF) && { echo "database $$database"; echo "scripts at $$commit"; sha256sum $$database $(notdir $(HANDOFF_VIEWS)); } > manifest.txt
	ls -l $(HANDOFF_VIEWS)

# GDS
# The flow's GDS normally holds the SRAM layouts already. The script counts
# their geometry against the kit's and copies the file, or merges the
# layouts that are missing. A GDS older than the database is refused, since
# the flow writes it after the database and a failed stream would leave the
# last run's.
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_DB) flow/handoff_gds.py
	@test $(BUILD)/6_final.gds -nt $(HANDOFF_DB) || { echo "handoff: $(BUILD)/6_final.gds is older than the database"; exit 1; }
	$(call handoff_step,gds,$(KLAYOUT) -b -r flow/handoff_gds.py -rd source=$(BUILD)/6_final.gds -rd kit=$(SRAM_GDS_DIR) -rd out=$@.partial)
	@grep handoff_gds $(HANDOFF_LOGS)/gds.log
	mv $@.partial $@

# ABSTRACT
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_DB) flow/handoff_abstract.py
	$(call handoff_step,abstract,$(OPENROAD) -python -no_init -exit -threads 1 flow/handoff_abstract.py $(HANDOFF_DB) --raw $(HANDOFF_WORK)/abstract_raw.lef --out $@.partial)
	@grep handoff_abstract $(HANDOFF_LOGS)/abstract.log
	mv $@.partial $@

# NETLISTS
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	$(call handoff_step,netlist,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF_WORK)/netlist.v HANDOFF_POWER_NETLIST=$(HANDOFF_WORK)/netlist_pg.v $(OPENROAD_RUN) flow/handoff_netlist.tcl)
	mv $(HANDOFF_WORK)/netlist.v $(HANDOFF)/$(DESIGN).v
	mv $(HANDOFF_WORK)/netlist_pg.v $(HANDOFF)/$(DESIGN)_pg.v

# PARASITICS
# The flow's own rules have a single corner, so its SPEF is copied as it
# is. The kit's rules give the max, nominal and min RC corners that sign-off
# takes for ss, tt and ff.
$(HANDOFF)/$(DESIGN)_flow.spef: $(HANDOFF_DB)
	@test $(BUILD)/6_final.spef -nt $(HANDOFF_DB) || { echo "handoff: $(BUILD)/6_final.spef is older than the database"; exit 1; }
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.spef $@.partial
	mv $@.partial $@

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_DB) flow/handoff_parasitics.tcl
	$(call handoff_step,parasitics_$*,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$*.calibre HANDOFF_SPEF=$@.partial $(OPENROAD_RUN) flow/handoff_parasitics.tcl)
	mv $@.partial $@

# TIMING MODEL
# One model for each corner, each written in a session of its own with the
# parasitics of its RC corner, max for ss and min for ff.
SPEF_ss_100C_1v60 = max
SPEF_ff_n40C_1v95 = min

define timing_model
$(HANDOFF)/$(DESIGN)_$(1).lib $(HANDOFF)/$(DESIGN)_$(1)_early.lib &: $(HANDOFF_DB) $(HANDOFF)/$(DESIGN)_$(SPEF_$(1)).spef \
		flow/handoff_timing.tcl flow/handoff_liberty.py constraints/$(DESIGN).sdc $(GRADE)/grade.tcl signoff/$(DESIGN).toml
	$$(call handoff_step,timing_model_$(1),HANDOFF_CORNER=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(SPEF_$(1)).spef HANDOFF_SDC=constraints/$(DESIGN).sdc GRADE_DIR=$(GRADE) HANDOFF_WORK=$(HANDOFF_WORK) $(OPENROAD_RUN) flow/handoff_timing.tcl)
	$$(call handoff_step,liberty_$(1),python3 flow/handoff_liberty.py $(HANDOFF_WORK)/model_raw_$(1).lib --arcs $(HANDOFF_WORK)/model_arcs_$(1).txt --late $(HANDOFF_WORK)/model_late_$(1).lib --early $(HANDOFF_WORK)/model_early_$(1).lib --grade $(GRADE)/grade.tcl --config signoff/$(DESIGN).toml --corner $(1) --parasitics $(SPEF_$(1))-RC)
	@grep handoff $(HANDOFF_LOGS)/timing_model_$(1).log $(HANDOFF_LOGS)/liberty_$(1).log
	mv $(HANDOFF_WORK)/model_late_$(1).lib $(HANDOFF)/$(DESIGN)_$(1).lib
	mv $(HANDOFF_WORK)/model_early_$(1).lib $(HANDOFF)/$(DESIGN)_$(1)_early.lib
endef
$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(eval $(call timing_model,$(corner))))

# CONSTRAINTS BY MODE
$(HANDOFF)/$(DESIGN).%.sdc: $(HANDOFF_DB) $(HANDOFF)/$(DESIGN)_max.spef $(HANDOFF)/$(DESIGN)_min.spef \
		flow/handoff_constraints.tcl constraints/$(DESIGN).sdc $(GRADE)/grade.tcl
	$(call handoff_step,constraints_$*,HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SLOW_SPEF=$(HANDOFF)/$(DESIGN)_max.spef HANDOFF_FAST_SPEF=$(HANDOFF)/$(DESIGN)_min.spef HANDOFF_SDC=constraints/$(DESIGN).sdc GRADE_DIR=$(GRADE) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@.partial $(OPENROAD_RUN) flow/handoff_constraints.tcl)
	mv $@.partial $@

# TRUNK REPORT
# The report exits 1 when a trunk net is out of rule, which is its finding
# and not a failure to write it. Only a report without its summary fails.
$(HANDOFF)/$(DESIGN)_trunk_report.txt: $(HANDOFF_DB) flow/trunk_report.py
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@.partial
	@$(OPENROAD) -python -no_init -exit -threads 1 flow/trunk_report.py $(HANDOFF_DB) --out $@.partial > $(HANDOFF_LOGS)/trunk_report.log 2>&1; \
		status=$$?; \
		if [ $$status -gt 1 ] || ! grep -q '^trunk nets [0-9]*, compliant' $@.partial 2>/dev/null || grep -q Traceback $(HANDOFF_LOGS)/trunk_report.log; then \
			tail -20 $(HANDOFF_LOGS)/trunk_report.log; echo "handoff: trunk report failed"; exit 1; \
		fi; \
		grep -E '^(trunk|leaf) nets' $@.partial
	mv $@.partial $@

# RELEASE CHECK
# The model is read in OpenSTA and, with the abstract, in OpenROAD. Both are
# compared with the block's own timing from the hand-off netlist and SPEF,
# and each mode's constraints are read alone on the same netlist.
handoff-check: handoff
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	$(call handoff_step,check_func,CHECK_STEP=func CHECK_CORNER=ss_100C_1v60 CHECK_WORK=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) GRADE_DIR=$(GRADE) $(STA) -no_init -exit -threads 1 flow/handoff_check.tcl)
	$(call handoff_step,check_shift,CHECK_STEP=shift CHECK_CORNER=ss_100C_1v60 CHECK_WORK=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) GRADE_DIR=$(GRADE) $(STA) -no_init -exit -threads 1 flow/handoff_check.tcl)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
		$(MAKE) --no-print-directory handoff-check-corner CHECK_CORNER=$$corner || exit 1; \
	done
	@grep -h -E 'handoff_check: (mode )' $(HANDOFF_LOGS)/check_func.log $(HANDOFF_LOGS)/check_shift.log

.PHONY: handoff-check-corner
handoff-check-corner:
	$(call handoff_step,check_block_$(CHECK_CORNER),CHECK_STEP=block CHECK_CORNER=$(CHECK_CORNER) CHECK_WORK=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) GRADE_DIR=$(GRADE) $(STA) -no_init -exit -threads 1 flow/handoff_check.tcl)
	$(call handoff_step,check_model_sta_$(CHECK_CORNER),CHECK_STEP=model CHECK_CORNER=$(CHECK_CORNER) CHECK_WORK=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) GRADE_DIR=$(GRADE) $(STA) -no_init -exit -threads 1 flow/handoff_check.tcl)
	$(call handoff_step,check_model_openroad_$(CHECK_CORNER),CHECK_STEP=model CHECK_CORNER=$(CHECK_CORNER) CHECK_WORK=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) GRADE_DIR=$(GRADE) $(OPENROAD_RUN) flow/handoff_check.tcl)
	@grep -h -E 'handoff_check: (abstract|model at)' $(HANDOFF_LOGS)/check_model_sta_$(CHECK_CORNER).log $(HANDOFF_LOGS)/check_model_openroad_$(CHECK_CORNER).log
	$(call handoff_step,check_compare_$(CHECK_CORNER),CHECK_STEP=compare CHECK_CORNER=$(CHECK_CORNER) CHECK_WORK=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) GRADE_DIR=$(GRADE) $(STA) -no_init -exit -threads 1 flow/handoff_check.tcl)
	@sed -n '/^port /,$$p' $(HANDOFF_LOGS)/check_compare_$(CHECK_CORNER).log
