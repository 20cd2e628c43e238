# DETAILED ROUTE
# The flow's antenna rounds after detailed routing stopped the release run
# with DRT-1231 on a macro address pin, which they cannot recover from. The
# ECO round repairs antennas instead, with the same number of rounds, and
# routes a cell's nets again when a pin loses its access point.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
