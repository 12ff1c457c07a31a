# Detailed routing of an ECO round in a new session, after the round's own
# session stopped at a pin without an access point (eco_route.tcl). The
# database holds the round's changes and its global route, with the wires
# around that pin taken off.

source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_retry_in.odb 6_eco_start.sdc
eco_detailed_route
eco_route_finish
