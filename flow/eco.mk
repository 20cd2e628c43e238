# ECO ON THE ROUTED DATABASE
# The round runs between detailed routing and the final stage. The flow's
# finish step reads 5_route.odb, so the round keeps the routed database as
# 5_route_pre_eco.odb and writes its result back under the routed name. A
# checksum of that result tells a routed database from one that already
# carries the round, so that a change to the round starts again from the
# kept database and a new route replaces it. A hold pass after the round
# routes a second time only when the routed result leaves a hold endpoint
# under its threshold.
INPUTS_eco = flow/eco.mk flow/eco.tcl flow/eco_procs.tcl flow/eco_route.tcl flow/eco_route_session.tcl flow/trunk_hold.tcl \
	flow/eco_finish.tcl flow/eco_hold.tcl flow/global_route_pre.tcl flow/clock_nets.tcl flow/trunk_guides.tcl constraints/$(DESIGN).sdc $(GRADE)/grade.tcl
ECO_THREADS = 7

.PHONY: eco

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(BUILD)/inputs/eco
	sha256sum --status -c $(BUILD)/5_eco.sha256 2>/dev/null || cp $(BUILD)/5_route.odb $(BUILD)/5_route_pre_eco.odb
	rm -f $(BUILD)/5_eco.tmp.odb $(BUILD)/5_eco_placed.odb $(BUILD)/5_eco_routed.odb
	$(ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	$(ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route run
	$(ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_eco_finish run
	rm -f $(BUILD)/5_eco_placed.odb
	$(ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold run
	if [ -f $(BUILD)/5_eco_placed.odb ]; then \
		$(ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_hold_route run && \
		$(ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_eco_hold_finish run; \
	fi
	mv $(BUILD)/5_eco.tmp.odb $@
	cp $@ $(BUILD)/5_route.odb
	sha256sum $(BUILD)/5_route.odb > $(BUILD)/5_eco.sha256
	touch $@

eco: $(BUILD)/5_eco.odb

$(BUILD)/6_final.gds: $(BUILD)/5_eco.odb
