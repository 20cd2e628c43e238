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
SYNTH_INPUTS = $(RTL) design.json constraints/$(DESIGN).sdc flow/config.mk $(GRADE)/grade.mk $(BUILD)/sad_columns
FLOORPLAN_INPUTS = flow/config.mk flow/util.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_replace.tcl \
	flow/tapcell.tcl flow/wrapper_flops.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl

PLACED ?= 3_place
PLACE_TARGET_3_place = place
PLACE_TARGET_3_3_place_gp = $(BUILD)/3_3_place_gp.odb
FLOW_REPORT_3_place = 3_detailed_place.rpt
FLOW_REPORT_3_3_place_gp = 3_global_place.rpt

.PHONY: all grade synth floorplan place report check-placed early test
all: report check-placed

# GRADE
grade: $(GRADE)/grade.mk

$(GRADE)/grade.mk: flow/grade.py signoff/$(DESIGN).limits.toml design.json
	python3 flow/grade.py --out $(GRADE)

# SYNTHESIS
$(BUILD)/sad_columns: FORCE
	@mkdir -p $(BUILD)
	@echo $(SAD_COLUMNS) | cmp -s - $@ || echo $(SAD_COLUMNS) > $@

$(BUILD)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) clean_synth
	$(ORFS) synth

$(BUILD)/1_synth.v: $(BUILD)/1_synth.odb
	cp $(BUILD)/1_2_yosys.v $@
	python3 flow/count_cells.py $@ > $(BUILD)/reports/cell_count.txt
	cat $(BUILD)/reports/cell_count.txt

synth: $(BUILD)/1_synth.v

# FLOORPLAN
# The flow's own rules see only databases, so a changed hook script restarts its stage here.
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

floorplan: $(BUILD)/2_floorplan.odb

# PLACEMENT
$(BUILD)/$(PLACED).odb: $(BUILD)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) $(PLACE_TARGET_$(PLACED))

$(BUILD)/placed.odb: $(BUILD)/$(PLACED).odb
	cp $< $@

place: $(BUILD)/placed.odb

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

# CI
# The test run stops after global placement, without its timing-driven
# repair, in a folder of its own so that it never mixes with a whole run.
# A failing bench does not stop the flow, but fails the test at the end.
test:
	status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench || status=1; \
	python3 model/cases.py --check || status=1; \
	python3 tests/model/run.py || status=1; \
	$(MAKE) grade && \
	python3 flow/check_grade.py && \
	python3 flow/check_grade.py --expect-fail tests/cases/sdc/no_grade.sdc && \
	$(MAKE) BUILD=build/$(DESIGN)_gp PLACED=3_3_place_gp GPL_TIMING_DRIVEN=0 early check-placed || status=1; \
	exit $$status

FORCE:
