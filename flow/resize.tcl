# Electrical repair

source $::env(FLOW_DIR)/common.tcl

load_stage 3_1_global
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 [lindex $::kit(tie_low) 0]/[lindex $::kit(tie_low) 1]
repair_tie_fanout -separation 2 [lindex $::kit(tie_high) 0]/[lindex $::kit(tie_high) 1]

estimate_parasitics -placement
report_stage_timing resize

save_stage 3_2_resized
