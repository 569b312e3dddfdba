# Fill and final views

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 5_2_routed
set block [ord::get_db_block]

# Fill every empty site
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the final database and its DEF
# Both are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $::level_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::level_dir/6_final.v

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing finish
report_hold finish
report_clock_arrivals finish
