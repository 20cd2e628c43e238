export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SAD_COLUMNS ?= 9
DESIGN = transom_nuc
BUILD = build/$(DESIGN)
GRADE = build/grade
export TMPDIR = /tmp

OPENROAD ?= $(shell command -v openroad)
OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads 1
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk SAD_COLUMNS=$(SAD_COLUMNS) \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INPUTS_synth = $(RTL) constraints/$(DESIGN).sdc constraints/nuc_drift.sdc flow/config.mk flow/synth_names.tcl flow/drift_netlist.py $(GRADE)/grade.mk $(BUILD)/sad_columns
INPUTS_floorplan = flow/config.mk flow/util.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_replace.tcl \
	flow/tapcell.tcl flow/wrapper_flops.tcl flow/pdn.tcl
INPUTS_place = flow/config.mk flow/scan_stitch.tcl flow/detail_place.tcl
INPUTS_cts = flow/clock_tree.mk flow/clock_nets.tcl flow/clock_tree_build.tcl flow/clock_tree_pre.tcl flow/clock_tree_post.tcl
INPUTS_grt = flow/routing.mk flow/clock_nets.tcl flow/global_route_pre.tcl flow/global_route_post.tcl flow/trunk_guides.tcl
INPUTS_route = flow/routing.mk flow/detail_route.mk flow/clock_nets.tcl flow/trunk_route.tcl flow/signal_route.tcl flow/trunk_hold.tcl

PLACED ?= 3_place
PLACE_TARGET_3_place = do-place
PLACE_TARGET_3_3_place_gp = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_REPORT_3_place = 3_detailed_place.rpt
FLOW_REPORT_3_3_place_gp = 3_global_place.rpt

.PHONY: all grade synth floorplan place report check-placed early test cts grt route final signoff
all: report check-placed

# STAGE INPUTS
# A stage restarts when the content of its inputs changes, not their dates.
$(BUILD)/inputs/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | cmp -s - $@ || sha256sum $(INPUTS_$*) > $@

# GRADE
grade: $(GRADE)/grade.mk

$(GRADE)/grade.mk: flow/grade.py signoff/$(DESIGN).limits.toml design.json
	python3 flow/grade.py --out $(GRADE)

# SYNTHESIS
$(BUILD)/sad_columns: FORCE
	@mkdir -p $(BUILD)
	@echo $(SAD_COLUMNS) | cmp -s - $@ || echo $(SAD_COLUMNS) > $@

$(BUILD)/inputs/synth: $(GRADE)/grade.mk $(BUILD)/sad_columns

# nuc_drift holds the coefficient loop, the block's critical path, and is
# synthesized on its own. In the block's synthesis its mapping follows the
# names that every other unit gives the tools, and the same RTL mapped its
# worst cone at 9.3 ns in release 1.4 and at 12.1 ns in release 1.5. The
# unit holds no macro, so the SRAM views stay out of its mapping.
DRIFT = $(BUILD)/drift
ORFS_DRIFT = $(ORFS) WORK_HOME=$(DRIFT) RESULTS_DIR=$(DRIFT) LOG_DIR=$(DRIFT)/logs \
	REPORTS_DIR=$(DRIFT)/reports OBJECTS_DIR=$(DRIFT)/objects \
	DESIGN_NAME=nuc_drift DESIGN_NICKNAME=nuc_drift VERILOG_FILES=$(abspath rtl/nuc_drift.sv) \
	VERILOG_TOP_PARAMS="TAG_WIDTH 19" SDC_FILE=$(abspath constraints/nuc_drift.sdc) ADDITIONAL_LIBS= ADDITIONAL_LEFS=

$(BUILD)/1_synth.odb: $(BUILD)/inputs/synth
	$(ORFS) clean_synth
	$(ORFS) $(BUILD)/1_2_yosys.v
	$(ORFS_DRIFT) clean_synth
	$(ORFS_DRIFT) $(DRIFT)/1_2_yosys.v
	python3 flow/drift_netlist.py $(BUILD)/1_2_yosys.v $(DRIFT)/1_2_yosys.v
	$(ORFS) do-1_synth

$(BUILD)/1_synth.v: $(BUILD)/1_synth.odb
	cp $(BUILD)/1_2_yosys.v $@
	python3 flow/count_cells.py $@ > $(BUILD)/reports/cell_count.txt
	cat $(BUILD)/reports/cell_count.txt

synth: $(BUILD)/1_synth.v

# FLOORPLAN
# Each stage runs through the flow's do- targets, whose own rules would
# restart from synthesis on any newer file. This Makefile decides instead.
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/inputs/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

floorplan: $(BUILD)/2_floorplan.odb

# PLACEMENT
$(BUILD)/$(PLACED).odb: $(BUILD)/2_floorplan.odb $(BUILD)/inputs/place
	$(ORFS) clean_place
	$(ORFS) $(PLACE_TARGET_$(PLACED))

$(BUILD)/placed.odb: $(BUILD)/$(PLACED).odb
	cp $< $@

place: $(BUILD)/placed.odb

# CLOCK TREE
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/inputs/cts
	$(ORFS) clean_cts
	$(ORFS) do-cts

cts: $(BUILD)/4_cts.odb

# ROUTING
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/inputs/grt
	$(ORFS) clean_route
	$(ORFS) do-grt

grt: $(BUILD)/5_1_grt.odb

# The trunk nets are routed alone first, then the signal nets around them
# (flow/detail_route.mk).
$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/inputs/route
	rm -f $(BUILD)/5_2_route.odb $(BUILD)/5_3_fillcell.odb $(BUILD)/5_route.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/objects
	TRUNK_INPUT=$(BUILD)/5_1_grt.odb TRUNK_OUTPUT=$(BUILD)/objects/5_2_trunk SIGNAL_GUIDES=$(BUILD)/objects/5_2_signal.guides \
		$(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) flow/trunk_route.tcl > $(BUILD)/logs/5_2_1_trunk_route.log 2>&1
	SIGNAL_INPUT=$(BUILD)/objects/5_2_trunk.odb SIGNAL_GUIDES=$(BUILD)/objects/5_2_signal.guides SIGNAL_OUTPUT=$(BUILD)/5_2_route \
		$(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) flow/signal_route.tcl > $(BUILD)/logs/5_2_2_signal_route.log 2>&1
	grep -h took $(BUILD)/logs/5_2_1_trunk_route.log $(BUILD)/logs/5_2_2_signal_route.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(BUILD)/5_route.odb

# FILL, REPORT AND GDS
$(BUILD)/6_final.gds: $(BUILD)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds

final: $(BUILD)/6_final.gds

# REPORTS
report: $(BUILD)/placed.odb
	sed -n '/report_tns/,/report_clock_min_period/p' $(BUILD)/reports/$(FLOW_REPORT_$(PLACED))
	PLACED_DB=$(BUILD)/placed.odb PLACED_SDC=constraints/$(DESIGN).sdc GRADE_DIR=$(GRADE) GRADE_TCL=$(GRADE)/grade.tcl \
		$(OPENROAD_RUN) flow/report_placed.tcl > $(BUILD)/reports/placed_timing.txt
	head -40 $(BUILD)/reports/placed_timing.txt
	PLACED_DB=$(BUILD)/placed.odb IMAGE=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) flow/image.tcl

check-placed: $(BUILD)/placed.odb
	$(OPENROAD) -python -no_init -exit -threads 1 flow/check_placed.py $(BUILD)/placed.odb $(BUILD)/1_synth.odb
	$(OPENROAD) -python -no_init -exit -threads 1 flow/check_placed.py $(BUILD)/placed.odb $(BUILD)/1_synth.odb --expect-fail

early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.odb --out build/signoff_early

# SIGN-OFF
# The command judges the routed block in both modes. Our own scripts then
# cover what it does not: the trunk report, the scan-shift and four-state
# netlist simulations and the layout figures. Each of them is also run once
# on a bad input that it must reject. Every step runs, and the target fails
# at the end if any of them failed.
# SIGNOFF_ARGS passes options such as --record or -j to the command.
NETLIST = $(BUILD)/6_final.v
signoff: $(BUILD)/6_final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff $(SIGNOFF_ARGS) || status=1; \
	$(OPENROAD) -python -no_init -exit -threads 1 flow/trunk_report.py $(BUILD)/6_final.odb \
		--out $(BUILD)/reports/trunk_report.txt || status=1; \
	$(OPENROAD) -python -no_init -exit -threads 1 flow/trunk_report.py $(BUILD)/6_final.odb \
		--out $(BUILD)/reports/trunk_report_fault.txt --expect-fail || status=1; \
	python3 tests/netlist/scan_shift.py $(NETLIST) || status=1; \
	python3 tests/netlist/scan_shift.py $(NETLIST) --break > $(BUILD)/reports/scan_shift_broken.txt 2>&1; \
		test $$? -eq 1 || { echo "scan shift did not reject a broken chain"; status=1; }; \
	python3 tests/netlist/four_state.py $(NETLIST) || status=1; \
	python3 tests/netlist/four_state.py $(NETLIST) --no-reset > $(BUILD)/reports/four_state_no_reset.txt 2>&1; \
		test $$? -eq 1 || { echo "four-state run did not reject a netlist without reset"; status=1; }; \
	for corner in slow fast; do \
		FIGURES_DB=$(BUILD)/6_final.odb FIGURES_SPEF=$(BUILD)/6_final.spef GRADE_TCL=$(GRADE)/grade.tcl \
		FIGURES_CORNER=$$corner FIGURES_OUT=$(BUILD)/reports/figures_$$corner.txt \
		$(OPENROAD_RUN) flow/figures.tcl || status=1; \
	done; \
	FIGURES_DB=$(BUILD)/6_final.odb sh tests/figures/run.sh || status=1; \
	exit $$status

# ROUTED ECO AND HAND-OFF
include flow/detail_route.mk
include flow/eco.mk
include flow/handoff.mk

# CI
# The test run stops after global placement, without its timing-driven
# repair, in a folder of its own so that it never mixes with a whole run.
# A failing bench does not stop the flow, but fails the test at the end.
test:
	status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench || status=1; \
	python3 model/cases.py --check || status=1; \
	python3 tests/model/run.py || status=1; \
	python3 tests/crossing/run.py || status=1; \
	python3 tests/crossing/run.py --expect-fail || status=1; \
	$(MAKE) grade && \
	python3 flow/check_grade.py && \
	python3 flow/check_grade.py --expect-fail tests/cases/sdc/no_grade.sdc && \
	$(MAKE) BUILD=build/$(DESIGN)_gp PLACED=3_3_place_gp GPL_TIMING_DRIVEN=0 early check-placed || status=1; \
	exit $$status

FORCE:
