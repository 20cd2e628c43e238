# GAIN HOLD ECO
# Release 1.5 is release 1.4's routed database with the gain hold added by
# eco/gain_hold.tcl. The patches apply to a copy of the RTL, the model and
# the tests, and release 1.4's own files stay as they are.
GAIN_HOLD = build/transom_nuc_gain_hold
GAIN_HOLD_SOURCE = build/gain_hold/source
GAIN_HOLD_PATCHES = eco/gain_hold_rtl.patch eco/gain_hold_bench.patch eco/gain_hold_netlist.patch
ORFS_GAIN_HOLD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk SAD_COLUMNS=$(SAD_COLUMNS) \
	WORK_HOME=$(GAIN_HOLD) RESULTS_DIR=$(GAIN_HOLD) LOG_DIR=$(GAIN_HOLD)/logs \
	REPORTS_DIR=$(GAIN_HOLD)/reports OBJECTS_DIR=$(GAIN_HOLD)/objects \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)

GAIN_HOLD_INPUTS_source = $(GAIN_HOLD_PATCHES) $(RTL) $(wildcard tb/*.sv model/*.py tests/model/*.py tests/netlist/*.py tests/netlist/*.sv)
GAIN_HOLD_INPUTS_synth = $(addprefix $(GAIN_HOLD_SOURCE)/,$(RTL)) constraints/$(DESIGN).sdc flow/config.mk flow/synth_names.tcl $(GRADE)/grade.mk
GAIN_HOLD_INPUTS_eco = eco/gain_hold.mk eco/gain_hold.tcl eco/gain_hold_route.tcl eco/gain_hold_route_session.tcl eco/gain_hold_route_check.tcl $(INPUTS_eco)

.PHONY: gain-hold-source gain-hold-synth gain-hold gain-hold-final gain-hold-bench

$(GAIN_HOLD)/inputs/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(GAIN_HOLD_INPUTS_$*) | cmp -s - $@ || sha256sum $(GAIN_HOLD_INPUTS_$*) > $@

# PATCHED COPY
# The test cases are generated again from the patched model.
$(GAIN_HOLD_SOURCE)/applied: $(GAIN_HOLD)/inputs/source
	rm -rf $(GAIN_HOLD_SOURCE)
	mkdir -p $(GAIN_HOLD_SOURCE)
	cp -r rtl tb model tests $(GAIN_HOLD_SOURCE)/
	for patch in $(GAIN_HOLD_PATCHES); do \
		patch -d $(GAIN_HOLD_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(GAIN_HOLD_SOURCE) && python3 model/cases.py
	touch $@

gain-hold-source: $(GAIN_HOLD_SOURCE)/applied

# The ECO's own bench, as CI runs it
gain-hold-bench: $(GAIN_HOLD_SOURCE)/applied
	status=0; \
	signoff run signoff/$(DESIGN)_gain_hold.toml --only lock,design,bench,coverage,mutants --out build/signoff_gain_hold_bench || status=1; \
	cd $(GAIN_HOLD_SOURCE) && python3 tests/model/run.py || status=1; \
	exit $$status

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the ECO's result with this netlist.
$(GAIN_HOLD)/1_synth.v: $(GAIN_HOLD_SOURCE)/applied $(GAIN_HOLD)/inputs/synth
	$(ORFS_GAIN_HOLD) clean_synth
	$(ORFS_GAIN_HOLD) VERILOG_FILES="$(abspath $(addprefix $(GAIN_HOLD_SOURCE)/,$(RTL)))" synth
	cp $(GAIN_HOLD)/1_2_yosys.v $@

gain-hold-synth: $(GAIN_HOLD)/1_synth.v

# ECO ON RELEASE 1.4's ROUTED DATABASE
# The edits, the routing sessions and the finish write to this folder alone,
# so that both databases stand side by side. The hold pass after routing is
# the one of release 1.4's round.
$(GAIN_HOLD)/5_eco.odb: $(BUILD)/6_final.gds $(GAIN_HOLD)/1_synth.v $(GAIN_HOLD)/inputs/eco
	rm -f $(GAIN_HOLD)/5_eco.tmp.odb $(GAIN_HOLD)/5_eco_placed.odb $(GAIN_HOLD)/5_eco_routed.odb
	@mkdir -p $(GAIN_HOLD)/logs $(GAIN_HOLD)/reports $(GAIN_HOLD)/objects
	GAIN_HOLD_START=$(BUILD)/6_final.odb \
		$(ORFS_GAIN_HOLD) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=eco/gain_hold.tcl RUN_LOG_NAME_STEM=5_gain_hold run
	$(ORFS_GAIN_HOLD) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=eco/gain_hold_route.tcl RUN_LOG_NAME_STEM=5_gain_hold_route run
	$(ORFS_GAIN_HOLD) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_gain_hold_finish run
	rm -f $(GAIN_HOLD)/5_eco_placed.odb
	$(ORFS_GAIN_HOLD) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_gain_hold_hold run
	if [ -f $(GAIN_HOLD)/5_eco_placed.odb ]; then \
		$(ORFS_GAIN_HOLD) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=eco/gain_hold_route.tcl RUN_LOG_NAME_STEM=5_gain_hold_hold_route run && \
		$(ORFS_GAIN_HOLD) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_gain_hold_hold_finish run; \
	fi
	mv $(GAIN_HOLD)/5_eco.tmp.odb $@

gain-hold: $(GAIN_HOLD)/5_eco.odb

# FILL, REPORT AND GDS
$(GAIN_HOLD)/6_final.gds: $(GAIN_HOLD)/5_eco.odb
	$(ORFS_GAIN_HOLD) clean_finish
	cp $(GAIN_HOLD)/5_eco.odb $(GAIN_HOLD)/5_route.odb
	cp $(BUILD)/5_route.sdc $(GAIN_HOLD)/5_route.sdc
	$(ORFS_GAIN_HOLD) do-finish do-gds

gain-hold-final: $(GAIN_HOLD)/6_final.gds

# HAND-OFF
# The views of the ECO database, written and checked by the same rules as
# release 1.4's, into build/transom_nuc_gain_hold/handoff/.
.PHONY: gain-hold-handoff
gain-hold-handoff:
	$(MAKE) --no-print-directory handoff handoff-check BUILD=$(GAIN_HOLD)
