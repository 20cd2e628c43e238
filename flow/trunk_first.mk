# TRUNK-FIRST ROUTE
# The trunk nets are routed alone on met3 and met4, then every signal net
# around them while they are held as special nets, from the global route
# into a folder of its own. The ECO round does not yet keep the held wires,
# since it clears every net with a rule before it routes, so this route
# stays beside the flow. The thread count is pinned, since the router's
# result follows it.
TRUNK_FIRST = $(BUILD)/trunk_first
TRUNK_FIRST_THREADS = 6

.PHONY: trunk-first
trunk-first: $(BUILD)/5_1_grt.odb
	@mkdir -p $(TRUNK_FIRST)
	TRUNK_INPUT=$(BUILD)/5_1_grt.odb TRUNK_OUTPUT=$(TRUNK_FIRST)/trunk SIGNAL_GUIDES=$(TRUNK_FIRST)/signal.guides \
		$(OPENROAD) -no_init -exit -threads $(TRUNK_FIRST_THREADS) flow/trunk_route.tcl > $(TRUNK_FIRST)/trunk.log 2>&1
	SIGNAL_INPUT=$(TRUNK_FIRST)/trunk.odb SIGNAL_GUIDES=$(TRUNK_FIRST)/signal.guides SIGNAL_OUTPUT=$(TRUNK_FIRST)/route \
		$(OPENROAD) -no_init -exit -threads $(TRUNK_FIRST_THREADS) flow/signal_route.tcl > $(TRUNK_FIRST)/route.log 2>&1
	grep -h "took" $(TRUNK_FIRST)/trunk.log $(TRUNK_FIRST)/route.log
	$(OPENROAD) -python -no_init -exit -threads 1 flow/trunk_report.py $(TRUNK_FIRST)/route.odb \
		--out $(TRUNK_FIRST)/trunk_report.txt
