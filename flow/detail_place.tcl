# Detailed placement

source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_resized

# Legalize with padding
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
report_congestion place

save_stage 3_3_placed
