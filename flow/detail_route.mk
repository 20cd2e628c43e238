# DETAILED ROUTE
# The flow's antenna rounds after detailed routing stopped the release run
# with DRT-1231 on a macro address pin, which they cannot recover from. The
# ECO round repairs antennas instead, with the same number of rounds, and
# routes a cell's nets again when a pin loses its access point.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# TRUNK-FIRST ROUTE
# The trunk nets are routed alone on met3 and met4 (flow/trunk_route.tcl),
# then every signal net while they are held as special nets with the rule's
# spacing drawn around them (flow/signal_route.tcl). The flow's own route of
# r23 left 306 of 456 trunk nets with jogs on met1 and met2. The thread count
# is pinned, since the router's result follows it.
ROUTE_THREADS = 6
