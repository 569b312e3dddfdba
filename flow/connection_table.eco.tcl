# Routed database of the top, without a repair round
# The repair round of flow/eco.tcl routes the whole design again, which at the top would double the time of
# detailed routing. The top's routed database is taken to fill as it is, and its misses are left to signoff.

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 5_2_routed
save_stage 5_3_eco
