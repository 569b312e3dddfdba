# Global placement

source $::env(FLOW_DIR)/common.tcl

load_stage 2_6_pdn

# Check the constraints before placing
# An unconstrained endpoint or a constraint that matches nothing stops the flow here.
check_constraints

# Place timing-driven
# Padding goes in before the placer so it spreads the padded masters as they will be legalized.
set_padding
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage_timing global_place

save_stage 3_1_global
